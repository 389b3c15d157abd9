# Ixia-RSE

Ixia-RSE (`ixia_rse`) is the recursive-halving sparse reduce-scatter engine of a supercomputer NIC,
one hardened block per 200G port. It takes a node's sparse vector of (index, FP32 value) pairs from
DMA, exchanges halves of the key range with a partner at each of up to 16 steps over credit-based TX
and RX links, merges and adds equal indices in four merge lanes, and returns the node's final range
to DMA. It is implemented on ASAP7 with the approved cell list at 900 MHz, with 18 fakeram7_64x256
banks, through OpenROAD-flow-scripts and the project's own Tcl hooks.

![Layout after the clock tree](doc/layout.png)

The picture is the database after the clock tree of run trial8 (RTL of commit 0ebcb78): the L-shaped
core with the packet engine's notch at the upper right, lanes 0 to 2 along the bottom and lane 3 at
the top, each a tile of four banks with its logic in the channel between them, and the repacker's
two banks at the left.

## Status

The block is not signed off. The RTL is frozen at commit 0ebcb78 (`runs/rtl_freeze.rst`). Run trial8
(`runs/trial8.rst`) carries the frozen RTL through the clock tree and a global route with no overflow
into detailed routing, which had not ended when these figures were taken: after 11 passes it still had
4,032 violations, most of them in the narrow lane channels between the bank pairs. No routed database,
GDS or full `signoff` run exists yet, so every check that needs them is open in `signoff/pending`.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Slow-corner setup at 1,111 ps, after placement | within 55 ps of the period | -6.7 ps (TNS -10.2 ps) | trial8, ideal clocks |
| Slow-corner setup, after the clock tree | 0 ps at sign-off | -3.7 ps (TNS -3.7 ps) | trial8, placement parasitics |
| Slow-corner setup, after global routing | 0 ps at sign-off | -57.4 ps (TNS -410.5 ps) | trial8, global-route parasitics |
| Fast-corner hold, after the clock tree and after global routing | 0 ps at sign-off | 7.1 ps and -2.2 ps | trial8 |
| Paths from `dma_out_ready` at SS, after the clock tree | 0 ps | -21.9 ps | `make ready-timing`, trial8 |
| Routed setup and hold, DRC, LVS, IR drop | sign-off | not run | |
| Global route overflow | 0 | 0 | trial8 |
| Detailed route violations | 0 | 4,032 after 11 passes, not ended | trial8 |
| Throughput over the step phases (workload) | at least 3.5 pairs per cycle | 3.67 (3.40 over the whole run) | bench `test=workload`, commit 4b7dee7 |
| Bench runs | all pass | 12 of 12 | `make ci`, commit 4b7dee7 |
| Coverage | 90% of lines and branches | 98.28% and 98.07% | `make ci`, commit 4b7dee7 |
| Mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 20 of 20 | `make ci`, commit 4b7dee7 |
| Standard cells | about 50,000 | 115,184 after synthesis, 131,153 after the clock tree | trial8 |
| SRAM macros | 4L + 2 = 18 | 18 | trial8 |
| Starting utilization on the L | 53% | 53.0% (56.2% after placement) | trial5 |
| Off-list instances | 0 | 0 after the clock tree | cell audit, trial8 |
| SLVT share of instances | at most 32% | 26.97% after the clock tree | cell audit, trial8 |
| Hold buffers | under 10% of cell area | 2.27% after the clock tree (3,635 instances) | cell audit, trial8 |
| Register skew and insertion at SS | 40 ps, 350 ps | `clk` 247.0 ps and 819.8 ps, `ring_clk` 56.9 ps and 361.5 ps, placement parasitics | `make clock-skew`, trial8 |
| Bank clock advance at FF | at least 45 ps | 79.3 to 134.3 ps in the lanes, 39.1 ps for the repacker; every bank input meets hold without a hold buffer (worst 12.0 ps) | `make bank-hold`, trial8 |
| Static IR drop per rail | 3% | not run | |
| RX beat to bank write | at most 4 cycles | RTL assertion holds in every run; credit within 3 cycles at the ports | bench `test=latency` |
| Scan chains | 16, each in one clock domain | 16 (15 on clk, 1 on ring_clk), shift simulation passes on the placed netlist | CI, `make scan-shift` |
| Four-state reset | no control output unknown | passes on the synthesized netlist | CI, `make reset4-netlist`, trial8 |

Open items stand in `signoff/pending`, with the sign-off checks that wait for the routed database and
the project's own targets. The cell count is more than twice the requirements' figure of about 50,000;
the locked limits plan 100,000, so the sign-off size check does not catch this, and both are listed
there. Two mutants survive: one gives a TX stream that the interface specification allows, and the other
needs a directed RX case that the bench does not have yet (see the verification plan's limits).

## Building and testing

Tools: the installed `signoff` command (the project's sign-off), OpenROAD-flow-scripts with its
ASAP7 platform (`/opt/orfs/flow`), `yosys` with `read_slang`, `openroad`, `verilator`, Icarus
`iverilog`, and Python 3 with numpy and pytest. `.ci/run` installs what a new machine lacks.

| Command | What it does |
|---|---|
| `make ci` | The test command: lock, design, bench, coverage and mutant checks of `signoff`, the model's tests and vectors, the flow through detailed placement with its constraint, floorplan and early sign-off checks, the scan shift and four-state reset simulations, and the checks' bad cases |
| `make flow-place` | Synthesis, floorplan and placement under `build/flow` |
| `make flow-final` | The flow to the GDS (routing on 12 threads) |
| `make flow-final FLOW_VARIANT_NAME=NAME` | The same in `build/flow-NAME`, for a trial beside the main build (`signoff run ... -D results=build/flow-NAME/results/asap7/ixia_rse/base` signs it off) |
| `make flow-eco` | Timing repair on the routed database with routed parasitics, then fill, report and GDS again (written, not run yet) |
| `make flow-step STEP=do-cts` | One stage again from the saved database before it |
| `make signoff` | The flow to the GDS, the full `signoff` run and the routed checks |
| `make routed-checks` | The project's checks of the routed database, with their bad cases, and the hand-off views |
| `make views` | GDS, LEF abstract on the L, netlist, SPEF and Liberty per corner, and SDC in `build/views` |
| `make bank-hold`, `make ready-timing` | The bank-input hold and clock advance at FF, and the paths from `dma_out_ready` at SS |
| `make scan-shift`, `make reset4-netlist`, `make cell-audit`, `make clock-skew` | The project's own checks (see the DFT document) |
| `make layout-image` | The picture above, from the placed database (needs ImageMagick's `convert`) |

`make ci` took 35 minutes on 15 cores from a clean clone with an empty HOME (commit 4b7dee7), most of
it in the flow, while a detailed route ran beside it. `build/` holds every result and can be a link to a cache folder; `make` rebuilds it
from the committed files.

## Documents

| Document | Contents |
|---|---|
| `doc/specification.rst` | Specification: operation, units, budgets, floorplan, clocking, power |
| `doc/interface.rst` | Interface specification: ports, links, registers, errors, resets |
| `doc/microarchitecture.rst`, `doc/microarchitecture_ports.rst` | Micro-architecture of the units |
| `doc/integration.rst` | Integration notes for the NIC |
| `doc/verification.rst` | Verification plan and the testbench's runs |
| `doc/model.rst` | Python reference model and golden vectors |
| `doc/dft.rst` | Scan, four-state reset simulation and cell audit |
| `doc/design_review.rst` | Design review findings and their covers |
| `runs/` | Run table (`runs/runs.csv`) and a record of each run that decided something |
