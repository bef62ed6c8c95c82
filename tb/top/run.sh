#!/usr/bin/env bash
# Build the top-level testbench with Verilator, run tests, and check each record against the reference model.
# Usage: tb/top/run.sh [ci | misses | long | all | ports | ports_long | order | errors | load | load_short |
#                       saturation | full | memory_errors | cuts | regs | xcheck | TEST...]
# SEED, OPS, JOBS (also the cap on tests run at once), CUTS or CUT_SEEDS, PARALLEL and TOP_BUILD (build folder)
# override the defaults. PGO=1 builds the model with gcc profile-guided optimization, and BUILD_ONLY=1 stops
# after the build.
set -uo pipefail
cd "$(dirname "$0")/../.."
root=$PWD
build=$root/build/${TOP_BUILD:-top}
mkdir -p "$build"
export TMPDIR=/tmp

# REGISTER BLOCK ALONE, BOTH SIMULATORS
if [ "${1:-}" = regs ]; then
  sources="rtl/common/nd_sync.sv rtl/common/nd_reset_sync.sv rtl/common/nd_pulse_sync.sv rtl/common/nd_async_fifo.sv
           rtl/top/nd_regs.sv tb/top/nd_regs_tb.sv"
  status=0
  echo "== regs (verilator)"
  if verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module nd_regs_tb -Mdir "$build/regs_obj" \
       $sources > "$build/regs_build.log" 2>&1; then
    "$build/regs_obj/Vnd_regs_tb" > "$build/regs_verilator.log" 2>&1
    grep -E "FAIL|passed" "$build/regs_verilator.log" | sed 's/^/   /'
    grep -qE "^[1-9][0-9]* passed, 0 failed" "$build/regs_verilator.log" || status=1
  else
    echo "   build failed, see $build/regs_build.log"; status=1
  fi
  echo "== regs (icarus)"
  if iverilog -g2012 -o "$build/regs.vvp" -s nd_regs_tb $sources > "$build/regs_icarus_build.log" 2>&1; then
    vvp -n "$build/regs.vvp" > "$build/regs_icarus.log" 2>&1
    grep -E "FAIL|passed" "$build/regs_icarus.log" | sed 's/^/   /'
    grep -qE "^[1-9][0-9]* passed, 0 failed" "$build/regs_icarus.log" || status=1
  else
    echo "   build failed, see $build/regs_icarus_build.log"; status=1
  fi
  exit $status
fi

# SOURCES
# Packages first, then the RTL in the order of rtl/files.f, then any RTL file the list does not name yet.
missing=0
for unit in rtl/link/nd_link_port.sv rtl/sdram/nd_sdram_channel.sv rtl/shard/nd_shard.sv rtl/hub/nd_hub.sv \
            rtl/top/nd_top.sv tb/models/nd_link_peer.sv tb/models/nd_sdram_model.sv tb/prims/EHXPLLL.v; do
  if [ ! -f "$unit" ]; then
    echo "run.sh: $unit does not exist yet, so the top-level testbench cannot be built"
    missing=1
  fi
done
[ "$missing" = 0 ] || exit 1

listed=$(grep -v '^\s*#' rtl/files.f | grep -v '^\s*$')
on_disk=$(ls rtl/*/*.sv)
packages=$(ls rtl/*/*_pkg.sv | sort -r)
rtl=""
for f in $packages $listed $on_disk; do
  case " $rtl " in *" $f "*) ;; *) rtl="$rtl $f" ;; esac
done
for f in $on_disk; do
  echo "$listed" | grep -qx "$f" || echo "run.sh: note: $f is not in rtl/files.f"
done
models="tb/prims/*.v tb/models/nd_link_peer.sv tb/models/nd_sdram_model.sv ${EXTRA_MODELS:-}"
bench="tb/top/nd_tb_pkg.sv tb/top/nd_soc_model.sv tb/top/nd_top_tb.sv"

# FOUR-STATE START-UP RUN (ICARUS)
if [ "${1:-}" = xcheck ]; then
  echo "== xcheck (icarus)"
  if ! iverilog -g2012 -o "$build/xcheck.vvp" -s nd_top_xcheck_tb $models $rtl tb/top/nd_top_xcheck_tb.sv \
        > "$build/xcheck_build.log" 2>&1; then
    grep -iE "error" "$build/xcheck_build.log" | head -20
    echo "top-level: 0 passed, 1 failed"
    exit 1
  fi
  timeout 900 vvp -n "$build/xcheck.vvp" "${@:2}" > "$build/xcheck.log" 2>&1
  grep "^xcheck" "$build/xcheck.log" | tail -12
  grep -q "^xcheck: 1 passed, 0 failed" "$build/xcheck.log"
  exit $?
fi

# LINE COVERAGE OF THE CI SET AND THE SHORT PORT TESTS
# Every test of both sets runs, the listed misses too, since a failing test still covers its lines. The figure is
# taken from the merged file, and a failing test is reported but does not stop the merge.
if [ "${1:-}" = coverage ]; then
  cov=$root/build/coverage
  mkdir -p "$cov"
  start=$SECONDS
  echo "== build with line coverage (verilator)"
  if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN --output-split-cfuncs 1000 \
        --coverage-line --top-module nd_top_tb -Mdir "$cov/obj" -j "${JOBS:-4}" -O2 -Itb/top \
        $models $rtl $bench > "$cov/build.log" 2>&1; then
    grep -E "^%Error" "$cov/build.log" | head -30
    echo "run.sh: coverage build failed, see $cov/build.log"
    exit 1
  fi
  echo "   built in $((SECONDS - start)) s"

  specs="same_page_merge:300:6000 same_page_snapshot:300:6000 epoch_inflight_cut:0:3000 full_bucket:0:3000
    hot_conflict:200:6000 power_cut:0:3000
    port_loss_clock1:150:3000 port_loss_framing1:150:3000 port_loss_clock0:150:3000 port_loss_framing0:150:3000
    reset_core:150:3000 reset_mgmt:150:3000 reset_sdram:150:3000 reset_link:150:3000 parked_full:100:6000
    delta_full:100:3000 credit_exhaust:100:3000 registers:100:6000 order_reference_between:0:3000
    order_zero_race:0:3000 order_reset_flushed:0:3000 reference_burst:0:3000 error_absent:150:3000
    error_underflow:150:3000 landed_full:100:3000 sdram_reset_merge:0:3000 refill_ack_held:0:3000
    old_session_image:0:3000"
  seed=${SEED:-1}
  for spec in $specs; do
    IFS=: read -r name ops limit <<< "$spec"
    while [ "$(jobs -rp | wc -l)" -ge "${JOBS:-4}" ]; do sleep 2; done
    (
      dir=$cov/$name
      rm -rf "$dir"
      mkdir -p "$dir"
      cd "$dir"
      timeout 1800 "$cov/obj/Vnd_top_tb" +test="$name" +seed="$seed" +ops="$ops" +limit_us="$limit" \
        +record=record_raw.txt +verilator+seed+"$seed" +verilator+coverage+file+coverage.dat > sim.log 2>&1
      verdict=pass
      grep -q "^tb: 0 failures" sim.log || verdict=FAIL
      if [ -s record_raw.txt ]; then
        sort -s -n -k1,1 record_raw.txt > record.txt
        PYTHONPATH="$root/model" python3 -m nd_model.check record.txt > check.log 2>&1 || verdict=FAIL
      else
        verdict=FAIL
      fi
      echo "$verdict" > verdict
    ) &
  done
  wait

  files=()
  for spec in $specs; do
    name=${spec%%:*}
    printf '   %-24s %s\n' "$name" "$(cat "$cov/$name/verdict" 2>/dev/null || echo FAIL)"
    if [ -s "$cov/$name/coverage.dat" ]; then files+=("$cov/$name/coverage.dat"); else echo "   $name wrote no coverage"; fi
  done
  [ "${#files[@]}" -gt 0 ] || { echo "run.sh: no coverage file written"; exit 1; }
  verilator_coverage --write "$cov/merged.dat" "${files[@]}" > "$cov/merge.log" 2>&1 &&
    verilator_coverage --write-info "$cov/merged.info" "$cov/merged.dat" >> "$cov/merge.log" 2>&1 ||
    { echo "run.sh: merge failed, see $cov/merge.log"; exit 1; }
  echo "   ${#files[@]} coverage files merged in $((SECONDS - start)) s"
  python3 scripts/coverage_table.py "$cov/merged.info"
  exit $?
fi

# BUILD
# The long tests are built only for the modes that run them, because each one inlines into a function that
# takes minutes to compile.
obj=obj
defines=""
for word in "$@"; do
  case "$word" in
    saturation | full | memory_errors | cuts | cut_mix) obj=obj_long; defines="+define+ND_LONG_TESTS" ;;
  esac
done

# Large always blocks are split into functions of at most 1,000 statements, because one 11,000-line function of
# the design's core-clock logic took gcc about half an hour; split, the whole build takes under two minutes.
# The model and the Verilator runtime are compiled with -O2 instead of the default -Os, because most of the run
# goes to the event scheduling of the clock, link and memory models, which -O2 makes about a third faster.
# The hierarchy is flattened, because the port copies of the link, channel and hub instances otherwise add
# triggers and active-region work to every time step.
build_model() {
  if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN --output-split-cfuncs 1000 \
        --flatten $defines --top-module nd_top_tb -Mdir "$build/$obj" -j "${JOBS:-8}" -O2 -Itb/top \
        -MAKEFLAGS "OPT_FAST=-O2 OPT_GLOBAL=-O2" "$@" $models $rtl $bench > "$build/build.log" 2>&1; then
    grep -E "^%Error" "$build/build.log" | head -30
    echo "run.sh: build failed, see $build/build.log"
    exit 1
  fi
}

start=$SECONDS
echo "== build (verilator)"
if [ "${PGO:-0}" = 1 ]; then
  # Profile-guided build: an instrumented model runs the first 1,500 us of load_short, and the objects are
  # compiled again from its profile. The old objects are removed, because make would keep them.
  rm -rf "$build/$obj" "$build/pgo-training"
  build_model -CFLAGS -fprofile-generate -LDFLAGS -fprofile-generate
  mkdir -p "$build/pgo-training"
  ( cd "$build/pgo-training" && "$build/$obj/Vnd_top_tb" +test=load_short +seed=1 +ops=2000 +limit_us=1500 \
      +record=record_raw.txt +verilator+seed+1 > sim.log 2>&1 )
  ls "$build/$obj"/*.gcda > /dev/null 2>&1 || { echo "run.sh: the training run wrote no profile"; exit 1; }
  rm -f "$build/$obj"/*.o "$build/$obj"/*.gch "$build/$obj/Vnd_top_tb"
  build_model -CFLAGS "-fprofile-use -fprofile-partial-training -Wno-missing-profile"
else
  build_model
fi
echo "   built in $((SECONDS - start)) s"
[ "${BUILD_ONLY:-0}" = 1 ] && exit 0

# RUN ONE TEST
# Each test writes its verdict to its own folder, so tests can run side by side.
run_test() {
  local name=$1 seed=$2 ops=$3 limit=$4 seconds=${5:-900}
  local dir=$build/$name-$seed
  rm -rf "$dir"
  mkdir -p "$dir"
  local t0=$SECONDS
  {
    echo "== $name (seed $seed, $ops operations per host)"
    ( cd "$dir" && timeout "$seconds" "$build/$obj/Vnd_top_tb" +test="$name" +seed="$seed" +ops="$ops" \
        +limit_us="$limit" +record=record_raw.txt +verilator+seed+"$seed" +verilator+error+limit+100000 > sim.log 2>&1 )
    local sim_status=$?
    grep -E "^RESULT|^tb:|TB FAIL" "$dir/sim.log" | grep -v "^RESULT latency_" | sed 's/^/   /'
    local ok=1
    if [ "$sim_status" != 0 ]; then echo "   simulation exit $sim_status"; ok=0; fi
    grep -q "^tb: 0 failures" "$dir/sim.log" || { echo "   testbench reported failures"; ok=0; }

    # The record is written as events become known, so it is put in time order first.
    if [ -s "$dir/record_raw.txt" ]; then
      sort -s -n -k1,1 "$dir/record_raw.txt" > "$dir/record.txt"
      if PYTHONPATH="$root/model" python3 -m nd_model.check "$dir/record.txt" > "$dir/check.log" 2>&1; then
        echo "   model check: pass"
      else
        echo "   model check: FAIL"
        tail -15 "$dir/check.log" | sed 's/^/   | /'
        ok=0
      fi
    else
      echo "   no record written"
      ok=0
    fi
    echo "   wall time $((SECONDS - t0)) s"
    echo "$ok" > "$dir/verdict"
  } > "$dir/summary.txt" 2>&1
}

# POWER CUTS, ONE PER RUN, SEVERAL RUNS SIDE BY SIDE
if [ "${1:-}" = cuts ]; then
  seeds=${CUT_SEEDS:-$(seq 1 "${CUTS:-200}")}
  for seed in $seeds; do
    while [ "$(jobs -rp | wc -l)" -ge "${PARALLEL:-4}" ]; do sleep 1; done
    run_test cut_mix "$seed" 0 3000 600 &
  done
  wait
  passed=0
  failed=0
  for seed in $seeds; do
    if [ "$(cat "$build/cut_mix-$seed/verdict" 2>/dev/null)" = 1 ]; then
      passed=$((passed + 1))
    else
      failed=$((failed + 1))
      echo "-- seed $seed"
      cat "$build/cut_mix-$seed/summary.txt"
    fi
  done
  echo "== cuts by kind (runs, passed)"
  for seed in $seeds; do
    kind=$(grep -oE "^RESULT cut kind [a-z_]+" "$build/cut_mix-$seed/sim.log" 2>/dev/null | awk '{print $4}')
    echo "${kind:-none} $(cat "$build/cut_mix-$seed/verdict" 2>/dev/null || echo 0)"
  done | sort | awk '{runs[$1]++; ok[$1]+=$2} END {for (k in runs) printf "   %-14s %4d %4d\n", k, runs[k], ok[k]}'
  echo "== state at the cut (runs with each flag set)"
  for seed in $seeds; do cat "$build/cut_mix-$seed/sim.log"; done 2>/dev/null | grep "^RESULT cut kind" | \
    awk '{for (i = 7; i <= 17; i += 2) n[$i] += $(i + 1)} END {for (k in n) printf "   %-14s %4d\n", k, n[k]}'
  echo "top-level: $passed passed, $failed failed"
  [ "$failed" = 0 ]
  exit $?
fi

seed=${SEED:-1}
tests=${*:-ci}

# Port loss, resets, full tables, registers and the ordering cases, short and long, and the ERROR replies of a -1.
ports_short="port_loss_clock1:${OPS:-150}:3000 port_loss_framing1:${OPS:-150}:3000 port_loss_clock0:${OPS:-150}:3000
  port_loss_framing0:${OPS:-150}:3000 reset_core:${OPS:-150}:3000 reset_mgmt:${OPS:-150}:3000
  reset_sdram:${OPS:-150}:3000 reset_link:${OPS:-150}:3000 parked_full:${OPS:-100}:6000 delta_full:${OPS:-100}:3000
  credit_exhaust:${OPS:-100}:3000 registers:${OPS:-100}:6000 order_reference_between:0:3000 order_zero_race:0:3000
  order_reset_flushed:0:3000 reference_burst:0:3000 error_absent:${OPS:-150}:3000 error_underflow:${OPS:-150}:3000
  landed_full:${OPS:-100}:3000 sdram_reset_merge:0:3000 refill_ack_held:0:3000 old_session_image:0:3000"
ports_long="port_loss_clock1:${OPS:-2000}:20000 port_loss_framing1:${OPS:-2000}:20000 port_loss_clock0:${OPS:-2000}:20000
  port_loss_framing0:${OPS:-2000}:20000 reset_core:${OPS:-2000}:20000 reset_mgmt:${OPS:-2000}:20000
  reset_sdram:${OPS:-2000}:20000 reset_link:${OPS:-2000}:20000 parked_full:${OPS:-1500}:20000
  delta_full:${OPS:-1500}:20000 credit_exhaust:${OPS:-1500}:20000 registers:${OPS:-1500}:20000
  reference_burst:${OPS:-1000}:20000 landed_full:${OPS:-1500}:20000"

# Directed tests of the malformed-message credit and the re-send count. The flush copies after a port loss stay a
# listed miss, because a copy behind a long snapshot of its shard can still arrive past its bound.
faults_port="malformed_credit:0:3000 resend_count:0:3000"

# Short tests that fail on the design as it stands, each for the reason in the README's known issues. They run in
# the misses mode and stay out of the CI set until they pass.
misses="port_loss_framing1 port_loss_clock0 port_loss_framing0 old_session_image"
ports_ci=""
ports_missed=""
for spec in $ports_short; do
  if [[ " $(echo $misses) " == *" ${spec%%:*} "* ]]; then ports_missed="$ports_missed $spec"; else ports_ci="$ports_ci $spec"; fi
done

# Directed shard cases join the CI set
ports_ci="$ports_ci refill_cancel_kept:0:3000 refill_cancel_lost:0:3000 removal_records:0:3000 fill_check_logged:0:3000"
ports_ci="$ports_ci fill_check_word0:0:3000"
ports_ci="$ports_ci copies_after_loss:300:3000 copies_after_loss_mixed:0:4000 copies_after_loss_any:0:4000"

# The CI set is the short mixed test, the directed tests of the review findings on the main path and the short
# port, reset, table and ordering tests that pass.
case "$tests" in
  ci)   set -- "ci:${OPS:-300}:3000" "same_page_merge:${OPS:-300}:6000" "same_page_snapshot:${OPS:-300}:6000" \
              "epoch_inflight_cut:0:3000" "full_bucket:0:3000" "hot_conflict:${OPS:-200}:6000" "power_cut:0:3000" \
              $ports_ci $faults_port ;;
  misses) set -- $ports_missed "load_short:${OPS:-2000}:12000" ;;
  ports) set -- $ports_short ;;
  ports_long) set -- $ports_long ;;
  long) set -- "ci:${OPS:-8000}:60000" "power_cut:0:3000" "hot_conflict:${OPS:-2000}:20000" $ports_long ;;
  all)  set -- "ci:${OPS:-300}:3000" "load:${OPS:-1000}:6000" "same_page_merge:${OPS:-300}:6000" "same_page_snapshot:${OPS:-300}:6000" \
              "epoch_inflight_cut:0:3000" "full_bucket:0:3000" "hot_conflict:${OPS:-200}:6000" "power_cut:0:3000" \
              $ports_short ;;
  errors)     set -- "error_absent:${OPS:-150}:3000" "error_underflow:${OPS:-150}:3000" ;;
  order)      set -- "order_reference_between:0:3000" "order_zero_race:0:3000" "order_reset_flushed:0:3000" \
                     "power_cut:0:3000" ;;
  load)       set -- "load:${OPS:-10000}:40000:3600" ;;
  load_short) set -- "load_short:${OPS:-2000}:12000" ;;
  saturation) set -- "saturation:0:40000:3600" ;;
  full)       set -- "full:${OPS:-491520}:1200000:86400" ;;
  memory_errors) set -- "memory_errors:${OPS:-1500}:20000:3600" ;;
  *)    set -- $(for t in $tests; do echo "$t:${OPS:-300}:6000"; done) ;;
esac

names=()
for spec in "$@"; do
  IFS=: read -r name ops limit seconds <<< "$spec"
  while [ "$(jobs -rp | wc -l)" -ge "${JOBS:-8}" ]; do sleep 2; done
  run_test "$name" "$seed" "$ops" "$limit" "${seconds:-900}" &
  names+=("$name")
done
wait

passed=0
failed=0
for name in "${names[@]}"; do
  dir=$build/$name-$seed
  cat "$dir/summary.txt"
  if [ "$(cat "$dir/verdict" 2>/dev/null)" = 1 ]; then passed=$((passed + 1)); else failed=$((failed + 1)); fi
done

echo "top-level: $passed passed, $failed failed"
[ "$failed" = 0 ]
