# navigate-dedup fingerprint-index cache

The production image of the fingerprint-index cache of a dual-controller deduplicating backup appliance. It runs on
an LFE5U-85F, speed grade 8, CABGA756, between the two controller SoCs and four SDR SDRAM channels with SEC-DED. It
caches 512-byte hash-bucket pages of the durable fingerprint index, answers lookups from the cache, holds
reference-count changes until the SoCs have made them durable, and writes dirty pages back.

The design is written in SystemVerilog. The documents are in `doc/`:

| document | content |
|---|---|
| `doc/specification.rst` | operations, ordering and durability rules, data formats, resets, budgets |
| `doc/interface.rst` | top-level ports, link PHY and frames, messages, registers, SDRAM pin timing |
| `doc/pinout.rst` | bank and voltage plan and its arithmetic |
| `doc/clocks.rst` | PLLs, edge clocks, resets and the clock-crossing table |
| `doc/design_review.rst` | review cases, fixes and the tests that cover them |
| `doc/protocol_models.rst` | the Murphi models of the message protocol and the shard pipeline |

## Build and test

The tools are Yosys (with `read_slang`), nextpnr-ecp5, Project Trellis, Verilator 5, Icarus Verilog 13, Python 3
with pytest, and rumur for the protocol models.

| command | what it does |
|---|---|
| `make check` | the CI test command: lint, model unit tests, unit and top-level testbenches, synthesis, pin check, pack, planted faults |
| `make model` | runs the two Murphi models with rumur (outside CI) |
| `make pnr SEED=n` | places and routes the full image on one seed |
| `make seeds` | places and routes on seeds 1 to 4 side by side and summarizes timing |
| `make full` | rebuilds every result from committed files: models, long runs, all seeds |

`build/` holds every generated file and is not committed.

## Status

Nothing below is met until a run in `runs/` says so.

| item | state | commit and run |
|---|---|---|

## Known issues

