# Ixia-RSE

Ixia-RSE (`ixia_rse`) is the recursive-halving sparse reduce-scatter engine of a supercomputer NIC,
one hardened block per 200G port. It takes a node's sparse vector of (index, FP32 value) pairs from
DMA, exchanges halves of the key range with a partner at each of up to 16 steps over credit-based TX
and RX links, merges and adds equal indices in four merge lanes, and returns the node's final range
to DMA. It is implemented on ASAP7 with the approved cell list at 900 MHz, with 18 fakeram7_64x256
banks, through OpenROAD-flow-scripts and the project's own Tcl hooks.

![Routed layout](doc/layout.png)

The picture is the routed and filled database of run trial8 (RTL of commit 0ebcb78): the L-shaped
core with the packet engine's notch at the upper right, lanes 0 to 2 along the bottom and lane 3 at
the top, each a tile of four banks with its logic in the channel between them, and the repacker's
two banks at the left.

## Status

The block is not signed off. The RTL is frozen at commit 0ebcb78 (`runs/rtl_freeze.rst`). Run trial8
(`runs/trial8.rst`, flow of commit 7e33184 with the detailed route ending after its pass 14) carries
the frozen RTL to a routed database and GDS, and the full `signoff` run has been made on them in both
modes and at every corner (`build/signoff-r8`, recorded in `runs/signoff.csv`). Its verdict was FAIL,
and the open items are listed in `signoff/pending` with their figures. The main ones are 2,220
routing markers left in the lane channels (497 shorts, and 212 in the GDS trace), slow-corner setup
at -186.8 ps on a database that has had no repair after routing, and a static drop of 14% against 3%.
Most of the other failures were pending entries written before the routed database existed, and those
entries have been removed. Two were faults of the project's own files, a crossing entry that missed a
register merged by synthesis and a shift-mode path from `ring_rst_n` that was timed against its shift
budget. Both were mended after the run, and partial runs on the same database (`build/signoff-r8-fix` for the
crossings, `build/signoff-r8-fix2` for slack and the constraint checks) show them passing, with only
the slow-corner setup of `func` still open.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Slow-corner setup at 1,111 ps | 0 ps | -186.8 ps, 1,146 endpoints, TNS -41.03 ns | `signoff` slack, trial8 routed |
| Hold, every mode and corner | 0 ps | met, by 0.65 ps at FF | `signoff` slack, trial8 routed |
| Slow-corner setup after the clock tree and after global routing | | -3.7 ps and -57.4 ps | trial8, flow reports |
| Paths from `dma_out_ready` at SS | 0 ps | -17.0 ps | `make ready-timing`, trial8 routed |
| Detailed route markers | 0 | 2,220 (497 shorts, no open) | `signoff` routing, trial8 |
| LVS (GDS trace) | clean | 212 shorts | `signoff` lvs, trial8 |
| DRC beyond a stock block | none | 12 rules, 380 of them V6 spacing in the supply via stacks | `signoff` drc, 222 of 1,107 windows |
| Static IR drop per rail | 3% | 13.99% VDD, 11.11% VSS | `signoff` ir, 32 feed points per rail |
| Slew and capacitance | kit limits | 1,576 slew and 34 capacitance pins over at SS | `signoff` electrical |
| Throughput over the step phases (workload) | at least 3.5 pairs per cycle | 3.67 (3.40 over the whole run) | bench `test=workload`, commit 4b7dee7 |
| Bench runs, RTL and both netlists | all pass | pass | `signoff` bench and gatesim, trial8 |
| Coverage | 90% of lines and branches | 98.28% and 98.07% | `make ci`, commit 4b7dee7 |
| Mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 20 of 20 | `make ci`, commit 4b7dee7 |
| Standard cells | about 50,000 | 115,184 after synthesis | trial8 |
| SRAM macros | 4L + 2 = 18 | 18 | trial8 |
| Starting utilization on the L | 53% | 53.0% (56.2% after placement) | trial5 |
| Off-list instances | 0 | 0 | `make cell-audit`, trial8 routed |
| SLVT share of instances | at most 32% | 26.84% | `make cell-audit`, trial8 routed |
| Hold buffers | under 10% of cell area | 2.89% (4,688 instances) | `make cell-audit`, trial8 routed |
| Register skew and insertion at SS | 40 ps, 350 ps | `clk` 175.7 ps and 594.2 ps, `ring_clk` 39.7 ps and 251.8 ps | `make clock-skew`, trial8 routed |
| Bank clock advance at FF | at least 45 ps | 79.5 ps or more; all 4,752 bank inputs meet hold (worst 54.1 ps) with no hold buffer | `make bank-hold`, trial8 routed |
| RX beat to bank write | at most 4 cycles | RTL assertion holds in every run; credit within 3 cycles at the ports | bench `test=latency` |
| Scan chains | 16, each in one clock domain | 16 (15 on clk, 1 on ring_clk), shift simulation passes on the routed netlist (16,103 flops) | `make scan-shift-final`, trial8 |
| Four-state reset | no control output unknown | passes on the synthesized and the routed netlist | `make reset4-netlist`, `make reset4-final`, trial8 |

The cell count is more than twice the requirements' figure of about 50,000. The locked limits plan
100,000, so the sign-off size check passes and does not catch this, and both are listed in
`signoff/pending`. Two mutants survive: one gives a TX stream that the interface specification
allows, and the other needs a directed RX case that the bench does not have yet (see the
verification plan's limits).

The IR share row in `signoff/pending` is a tool item: the configuration cannot tighten the included
drop limit to the block's 2% share, so that share is the project's own target, and it is missed
along with the 3% limit.

Trial 9 (`runs/trial9.rst`) widened the lane channels to 36 µm and was judged at global routing:
setup was worse (-68.2 ps), so the change was not taken.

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
| `make feed-points` | The M9 feed points of each rail for the drop analysis (`signoff/ixia_rse.feeds.toml`), from the floorplan |
| `make flow-step STEP=do-cts` | One stage again from the saved database before it |
| `make signoff` | The flow to the GDS, the full `signoff` run and the routed checks |
| `make routed-checks` | The project's checks of the routed database, with their bad cases, and the hand-off views |
| `make views` | GDS, LEF abstract on the L, netlist, SPEF and Liberty per corner, and SDC in `build/views` |
| `make bank-hold`, `make ready-timing` | The bank-input hold and clock advance at FF, and the paths from `dma_out_ready` at SS |
| `make scan-shift`, `make reset4-netlist`, `make cell-audit`, `make clock-skew` | The project's own checks (see the DFT document) |
| `make layout-image` | The picture above, from the routed database (needs ImageMagick's `convert`) |

`make ci` took 39 minutes on 15 cores from a clean clone with an empty HOME (commit b35cb0f), most of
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
