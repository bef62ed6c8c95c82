# Sign-off checks: line coverage and the netlist smoke test

Two of the release checks had not run before: line coverage of the top-level testbench (at least 90% of the
RTL's lines) and the smoke test on the synthesized netlist. Both now have a make target outside CI, and both
are part of `make full`.

## Line coverage

`make coverage` (`tb/top/run.sh coverage`) builds the top-level testbench with Verilator `--coverage-line`,
runs every test of the CI set and every short port test (22 tests, six of them the listed misses, which still
cover their lines), merges the 22 coverage files with `verilator_coverage --write` and writes an lcov file.
`scripts/coverage_table.py` prints covered and total lines per file under `rtl/` and fails below 90% in total.
It also fails when a listed RTL file with procedural code has no line in the file, so a source dropped from the
build cannot raise the figure. Verilator counts lines of procedural code only, so the files of instances and
assigns (`nd_top`, `nd_clocks`, `nd_link_port`, `nd_link_phy`, `nd_sdram_channel`) and the three packages have
no lines.

RTL of 33d14db, run at 246473c with `JOBS=4 tb/top/run.sh coverage`: the build took 140 s and the 22 tests with
the merge 354 s. `JOBS=4 make coverage` at de777e7 gave the same figures in 385 s, with the build reused.

| file | covered | lines | percent |
|---|---|---|---|
| rtl/common (six files) | 67 | 67 | 100.0% |
| rtl/hub/nd_hub.sv | 189 | 208 | 90.9% |
| rtl/hub/nd_hub_fill.sv | 216 | 220 | 98.2% |
| rtl/hub/nd_hub_flush.sv | 378 | 395 | 95.7% |
| rtl/hub/nd_hub_order.sv | 325 | 392 | 82.9% |
| rtl/hub/nd_hub_port_in.sv | 186 | 186 | 100.0% |
| rtl/hub/nd_hub_ram.sv | 6 | 6 | 100.0% |
| rtl/hub/nd_hub_reply.sv | 90 | 91 | 98.9% |
| rtl/hub/nd_hub_writer.sv | 243 | 254 | 95.7% |
| rtl/link/nd_link_ctrl.sv | 275 | 277 | 99.3% |
| rtl/link/nd_link_frame_fifo.sv | 56 | 56 | 100.0% |
| rtl/link/nd_link_layer.sv | 11 | 11 | 100.0% |
| rtl/link/nd_link_rx.sv | 139 | 145 | 95.9% |
| rtl/link/nd_link_slice.sv | 18 | 18 | 100.0% |
| rtl/link/nd_link_start.sv | 57 | 58 | 98.3% |
| rtl/link/nd_link_tx.sv | 96 | 100 | 96.0% |
| rtl/sdram (four files) | 345 | 345 | 100.0% |
| rtl/shard/nd_shard.sv | 1267 | 1436 | 88.2% |
| rtl/shard/nd_shard_access.sv | 110 | 114 | 96.5% |
| rtl/shard (six other files) | 182 | 182 | 100.0% |
| rtl/top/nd_regs.sv | 209 | 210 | 99.5% |
| total | 4465 | 4771 | 93.6% |

```
coverage: pass, 93.6% of RTL lines covered, at least 90%
```

The target is met. The six tests that fail are those of the README's known issues (`port_loss_clock0`,
`port_loss_clock1`, `port_loss_framing0`, `port_loss_framing1`, `registers`, `reset_link`), each for its listed
reason. The other 16 pass their record check.

### What the tests miss

Of the 306 lines not reached, most belong to memory errors and to error replies, which no test of these two sets
provokes:

- **Uncorrectable memory errors** (about 230 lines). The shard's refill after an unreadable page, the re-fetch and
  the give-up, the rebuild of a snapshot re-send (`OP_REBUILD`), the abandon, re-push and drop of a page, the
  restore of the host tokens, and the FAILED replay. In the hub, the lost-entry drain and scan (`nd_hub.sv`
  636 to 661, `nd_hub_order.sv` 168 to 215 and 746 to 891) and the `ERR_LOST` reply. Errors are injected by the
  long `memory_errors` run, which is not in either set.
- **Error replies.** A DEREFERENCE of an absent entry (`ERR_ABSENT`) and a count that would go below zero
  (`ERR_UNDERFLOW`) are never answered in these tests.
- **Link corners.** Junk words between frames while the receiver hunts for a start of frame (`nd_link_rx.sv` 186
  to 190), since the SoC model corrupts headers and CRCs but never the idle words. A frame whose transmit data runs
  dry and is closed with a bad CRC, which no run provokes. Alignment lost in the second training phase.
- **Port loss in mid-image.** A few flush and fill states after a port is lost, partly in the failing
  port-loss tests.
- **Back-pressure corners.** The second word of the shard's stream and access buffers, the writer's rewind, and
  the look-ahead's hold with the waiting-request table full.
- **Unreachable `default` arms** of state machines, 14 lines.

The five case items of the writer's `reply_recipe` function, each a bare `return`, read zero although every
reply passes through that function, so the figure understates that file by five lines. We did not find out why
Verilator leaves them uncounted.

### The check fails on bad input

One test's coverage file (`full_bucket` alone) gives 83.5%, and an lcov file with `nd_hub_order.sv` removed
fails although the rest is at 94.5%:

```
coverage: FAIL, 83.5% of RTL lines covered, below 90%
coverage: FAIL, 94.5% of the RTL lines found, but 1 file(s) missing
```

Both exit with status 1, as does a missing input file.

## Netlist smoke test

`make smoke` (`scripts/smoke.sh netlist`) takes `build/synth/nd_top.json` from `make synth`, writes it out with
`write_verilog -noattr -decimal`, and builds it in Verilator with the installed Yosys cell models
(`share/ecp5/cells_sim.v`, read as a library from its installed path) and the testbench's models of the ECP5
primitives in `tb/prims` (PLL, edge clock, clock divider, delay, DDR registers). The test bench
(`tb/top/nd_smoke_tb.sv`) uses only the pins, so it runs unchanged on the RTL (`scripts/smoke.sh rtl`) and on the
netlist. It trains both links, reads STATUS and SESSION, then sends two REFERENCEs from different hosts to new
buckets in shards 1 and 2 (each a miss, a fill and an insert), a second REFERENCE of the first fingerprint from the
other host, two LOOKUPs that hit and one that finds nothing, and after the first RELEASE a DEREFERENCE, its
LANDED and the DONE. Flushes and their acknowledgements follow from a 5 us epoch. The record is checked against
the reference model as in the top-level tests, and the test fails unless three lookups, three RELEASEs, one DONE,
at least one fill and one flush acknowledgement came back with no FULL or error.

Two cells needed the testbench's own models, both in `tb/top` and named ahead of the library:

- DP16KD is an empty black box in `cells_sim.v`. `tb/top/DP16KD.v` models it in the modes Yosys maps to: widths
  1, 2, 4, 9, 18 and the 36-bit pseudo dual port, byte enables on the low address bits, the three write modes,
  synchronous and asynchronous output reset and INITVAL. The netlist uses 18/18, 9/9, 1/1 (READBEFOREWRITE) and
  36/36, none with an initial value.
- The Yosys TRELLIS_IO compares T with `1'bz`, which Verilator rejects as a tristate at the top level.
  `tb/top/TRELLIS_IO.v` drives the pad from I when T is low, as the Yosys model does for a driven T.

Icarus was not used: Icarus 13 stops on the testbench package (`unpacked array parameters are not supported yet`),
so the top-level testbench only builds in Verilator, for the RTL as for the netlist.

### First run: the SDRAM channels never came up

The first netlist run (de777e7 without `-decimal`) trained both links but never reached the running state:

```
TB FAIL at 602960000 ps: image not ready within 600 us (pins 11, STATUS 0000201f)
```

STATUS bits 11:8 (channels initialized) stayed zero. Running the RTL with one netlist unit at a time in its place
narrowed it down. The netlist channel passed the channel's own testbench (485,646 checks, no error) and the smoke
test inside the RTL, while the netlist `nd_clocks` alone reproduced the failure. `write_verilog` writes the PLL's
phase parameters as sized unsigned constants (`.CLKOP_CPHASE(32'd7)`), and the PLL model computes a phase as
`coarse - CLKOP_CPHASE`. With an unsigned operand the difference 5 - 7 wraps to about 4.3e9 VCO periods, so the
sdram and capture clocks (CPHASE 5 and 6 against 7) never toggled. The RTL passes the same parameters as plain
integers. With `-decimal` the netlist passes them the same way, and the logic written is unchanged. The model in
`tb/prims/EHXPLLL.v` should take its phases as integers so that it does not depend on how they are written.

| run | SDRAM channels | STATUS at 600 us | result |
|---|---|---|---|
| netlist, parameters as `32'd` | never initialized | 0x201F | FAIL |
| RTL with the netlist `nd_clocks`, parameters as integers | up | 0x2F1F before 255 us | pass |

### Result

Netlist of `make synth` at 33d14db (the RTL is unchanged since), run at de777e7 with `JOBS=2 scripts/smoke.sh
netlist`, the command of `make smoke`, on a machine at a load average of 50 to 80:

```
   RESULT host0 issued 4 lookups 2 released 1 done 1 full 0 errors 0 flush_acks 2 fill_chunks 4
   RESULT host1 issued 3 lookups 1 released 2 done 0 full 0 errors 0 flush_acks 2 fill_chunks 4
   RESULT sim_time_us 255.3
   tb: 0 failures
   model check: pass
smoke: pass (netlist)
```

| run | build | simulation of 255.3 us | result |
|---|---|---|---|
| RTL, `scripts/smoke.sh rtl` | 92 to 239 s | 7 to 16 s | pass |
| netlist (64,529 LUT4, 47,430 TRELLIS_FF, 165 DP16KD, 995 TRELLIS_DPR16X4), `scripts/smoke.sh netlist` | 1,542 s | 55 s | pass |

Most of the netlist build is Verilator's own conversion of the 47 MB netlist (about 500 s of one thread, 4.7 GB)
and the C++ compile of 398 files. The netlist's record (218 lines) is identical to the RTL's, times included.

### The test fails on a changed netlist

`scripts/flip_lut.py` copies the netlist with the LUT in front of one register bit inverted (all 16 INIT bits).
For bit 0 of the reply count register of shard 1 (`r_count`), the LUT `fg_underflow_q_LUT4_B` goes from
`1111000000000011` to `0000111111111100`:

```
   tb: 0 failures
   model check: FAIL
   | record.txt: FAIL: line 170 (217945000 ps): REFERENCE tag 0001 of host 0 (line 159) answered
   |   APPLIED(tag=0001 sub=0 w=e7a6a130,24801459,00000000,00000000,00000001), the model expects
   |   APPLIED(tag=0001 sub=0 w=e7a6a130,24801459,00000001,00000000,00000001) (stamp 0 of shard 1)
smoke: FAIL (netlist)
```

The insert was answered with count 0 instead of 1. Every count the testbench keeps itself came out as expected,
so the record check against the model is what catches a wrong answer. That run was built in 1,614 s alongside the
good one.

## Not checked

- The smoke test runs one seed of one directed test, in zero-delay simulation of the netlist before place and
  route. Routed timing is the place-and-route runs' concern.
- The DP16KD and TRELLIS_IO models are the testbench's own and were checked only through the tests above, not
  against the device's documentation bit by bit. Mixed-width DP16KD layouts are modelled but unused.
- Coverage is line coverage only. Toggle, branch and expression coverage were not measured, and the lines of the
  three packages' functions are outside the figure.
- The long runs (`load`, `memory_errors`, `cuts`, `full`) were not included in the coverage figure.
