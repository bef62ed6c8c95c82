export TMPDIR := /tmp
BUILD   := build
PRIMS   := flow/ecp5_blackboxes.sv
RTL     := $(shell grep -v '^\s*\#' rtl/files.f | grep -v '^\s*$$')
LPF     := constraints/nd_top.lpf
DEVICE  := --85k --package CABGA756 --speed 8
SEED    ?= 1
SEEDS   ?= 1 2 3 4

.PHONY: check lint model model-planted ooc synth elab synchronizers ports pins constraints pack pnr seeds coverage smoke full clean

# CI: lint, model tests, unit and top-level tests, synthesis, pins, pack, planted bugs
check:
	scripts/check_all.sh

lint:
	scripts/lint.sh

# Protocol models (rumur), outside CI
model:
	proto/run.sh

# Planted bad rules in copies of the protocol models, each must be caught
model-planted:
	proto/plant.sh

# SYNTHESIS
# Stages rerun when the content of their inputs changes, not their dates
synth:
	mkdir -p $(BUILD)/synth
	scripts/stage.py $(BUILD)/synth/stamp $(BUILD)/synth/nd_top.json $(PRIMS) $(RTL) rtl/files.f flow/synth.ys flow/map_luts.ys -- \
	  yosys -q -l $(BUILD)/synth/yosys.log -p \"read_slang $(PRIMS) $(RTL) --top nd_top --keep-hierarchy\; script flow/synth.ys\; write_json $(BUILD)/synth/nd_top.json\"

# Elaborated netlist with flops, before synthesis can re-encode a state machine, for the synchronizer check
elab:
	mkdir -p $(BUILD)/elab
	scripts/stage.py $(BUILD)/elab/stamp $(BUILD)/elab/nd_top.json $(PRIMS) $(RTL) rtl/files.f -- \
	  yosys -q -p \"read_slang $(PRIMS) $(RTL) --top nd_top --keep-hierarchy\; hierarchy -top nd_top\; proc\; write_json $(BUILD)/elab/nd_top.json\"

# Every two-flop synchronizer samples a flop of its source clock, in both netlists
synchronizers: synth elab
	python3 scripts/check_synchronizers.py --self-test $(BUILD)/synth/nd_top.json $(BUILD)/elab/nd_top.json

# Elaborated port list, quicker than synthesis, for the pin check
ports:
	mkdir -p $(BUILD)/ports
	scripts/stage.py $(BUILD)/ports/stamp $(BUILD)/ports/nd_top.json $(PRIMS) $(RTL) rtl/files.f -- \
	  yosys -q -p \"read_slang $(PRIMS) $(RTL) --top nd_top\; hierarchy -top nd_top\; write_json $(BUILD)/ports/nd_top.json\"

pins: ports
	python3 scripts/pinout.py --check
	python3 scripts/check_pins.py $(BUILD)/ports/nd_top.json $(LPF)

constraints:
	python3 scripts/check_constraints.py $(LPF)

# PACK ONLY (CI)
pack: synth
	mkdir -p $(BUILD)/pack
	nextpnr-ecp5 $(DEVICE) --json $(BUILD)/synth/nd_top.json --lpf $(LPF) --pack-only --log $(BUILD)/pack/nextpnr.log

# PLACE AND ROUTE, one seed
# The image is placed without regions: with the shard regions no seed has finished routing since the design
# passed 90% of the LUTs (runs 6 to 9), and without them runs 4, 9 and 10 routed.
pnr: synth
	REGIONS=0 scripts/pnr.sh $(SEED)

# Four seeds side by side, then the timing summary, the committed seed first, the routed delays of the clock
# crossings, and the transmit stop path of each link, which nextpnr does not time
RUNS := $(foreach s,$(SEED) $(filter-out $(SEED),$(SEEDS)),$(BUILD)/pnr/open-seed$(s))
seeds: synth
	for s in $(SEEDS); do REGIONS=0 scripts/pnr.sh $$s & done; wait
	status=0; python3 scripts/timing_summary.py $(RUNS) || status=1; \
	python3 scripts/check_tx_stop.py --self-test > $(BUILD)/pnr/tx_stop_self_test.txt || \
	  { grep -v '^pass' $(BUILD)/pnr/tx_stop_self_test.txt; status=1; }; \
	for run in $(RUNS); do echo "## $$run"; \
	  python3 scripts/check_crossings.py $$run/report.json > $$run/crossings.txt || status=1; \
	  tail -1 $$run/crossings.txt; \
	  python3 scripts/check_tx_stop.py $$run/report.json > $$run/tx_stop.txt || status=1; \
	  cat $$run/tx_stop.txt; done; exit $$status

# Units alone, out of context, seeds 1 and 2
ooc:
	for u in shard hub link sdram regs; do scripts/ooc.sh $$u 1 2 > $(BUILD)/ooc_$$u.txt 2>&1; done; cat $(BUILD)/ooc_*.txt

# SIGN-OFF CHECKS, outside CI
# Line coverage of the CI set and the short port tests, at least 90% of the RTL's lines
coverage:
	tb/top/run.sh coverage

# Short directed test on the synthesized netlist with the Yosys ECP5 cell models
smoke: synth
	scripts/smoke.sh netlist

# Every result from committed files: models, long runs, place and route on four seeds, sign-off checks
full: model ooc seeds
	status=0; for mode in long load saturation memory_errors cuts; do tb/top/run.sh $$mode || status=1; done; \
	PGO=1 tb/top/run.sh full || status=1; tb/top/run.sh coverage || status=1; \
	scripts/smoke.sh netlist || status=1; exit $$status

clean:
	rm -rf $(BUILD)/*
