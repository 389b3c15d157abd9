# Ixia-RSE

Ixia-RSE (`ixia_rse`) is the recursive-halving sparse reduce-scatter engine of a supercomputer NIC,
one hardened block per 200G port. It takes a node's sparse vector of (index, FP32 value) pairs from
DMA, exchanges halves of the key range with a partner at each of up to 16 steps over credit-based TX
and RX links, merges and adds equal indices in four merge lanes, and returns the node's final range
to DMA. It is implemented on ASAP7 with the approved cell list at 900 MHz, with 18 fakeram7_64x256
banks, through OpenROAD-flow-scripts and the project's own Tcl hooks.

![Placed layout](doc/layout.png)

The picture is the database after detailed placement of run trial6 (RTL of commit 7f02011): the L-shaped
core with the packet engine's notch at the upper right, lanes 0 to 2 along the bottom and lane 3 at
the top, each a tile of four banks with its logic in the channel between them, and the repacker's
two banks at the left.

## Status

The block is not signed off, and the RTL is not frozen yet. The first full layout pass, run trial6
(`runs/trial6.rst`), carried the RTL of commit 7f02011 through the clock tree and a global route with
no overflow; detailed routing, the GDS and the full `signoff` run have not been run, so every check
that needs the routed database is open in `signoff/pending`. Trial6 calls for one RTL change, a
registered enable for each lane clock gate. A version of it (commit bb97234) passed the bench,
coverage and mutants but failed the four-state reset simulation of its synthesized netlist, so it was
taken back out and the freeze waits for it.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Slow-corner setup at 1,111 ps, after placement | within 55 ps of the period | -3.0 ps (TNS -10.2 ps) | trial6, ideal clocks |
| Slow-corner setup, after the clock tree | 0 ps at sign-off | -83.0 ps at the lane gates' enables, -58.5 ps into `dma_in_ready`, -59.1 ps from `dma_out_ready` (`make ready-timing`) | trial6, placement parasitics |
| Fast-corner hold, after the clock tree | 0 ps at sign-off | 9.1 ps | trial6, placement parasitics |
| Routed setup and hold, DRC, LVS, IR drop | sign-off | not run | |
| Global route overflow | 0 | 0 | trial6 |
| Throughput over the step phases (workload) | at least 3.5 pairs per cycle | 3.67 (3.40 over the whole run) | bench `test=workload`, commit 7f02011 |
| Bench runs | all pass | 12 of 12 | `signoff --only bench`, commit 7f02011 |
| Coverage | 90% of lines and branches | 98.3% and 98.0% | `signoff --only coverage`, commit 7f02011 |
| Mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 20 of 20 | `signoff --only mutants`, commit 0f0055a |
| Standard cells | about 50,000 | 115,143 after synthesis, 124,643 placed with 9,280 taps, 128,839 after the clock tree | trial6 |
| SRAM macros | 4L + 2 = 18 | 18 | trial6 |
| Starting utilization on the L | 53% | 53.0% (56.2% after placement) | trial5 |
| Off-list instances | 0 | 0 after the clock tree | cell audit, trial6 |
| SLVT share of instances | at most 32% | 23.9% after the clock tree | cell audit, trial6 |
| Hold buffers | under 10% of cell area | 2.23% after the clock tree | cell audit, trial6 |
| Register skew and insertion at SS | 40 ps, 350 ps | `clk` 152.1 ps and 674.0 ps, `ring_clk` 73.0 ps and 414.7 ps | `make clock-skew`, trial6 |
| Bank clock advance at FF | at least 45 ps | 47.0 to 62.1 ps in lanes 0 to 2, 23.9 to 28.3 ps in lane 3 and the repacker; every bank input meets hold without a hold buffer | `make bank-hold`, trial6 |
| Static IR drop per rail | 3% | not run | |
| RX beat to bank write | at most 4 cycles | RTL assertion holds in every run; credit within 3 cycles at the ports | bench `test=latency` |
| Scan chains | 16, each in one clock domain | 16 (15 on clk, 1 on ring_clk), shift simulation passes on the placed netlist | CI, `make scan-shift` |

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
| `make flow-step STEP=do-cts` | One stage again from the saved database before it |
| `make signoff` | The flow to the GDS, the full `signoff` run and the routed checks |
| `make routed-checks` | The project's checks of the routed database, with their bad cases, and the hand-off views |
| `make views` | GDS, LEF abstract on the L, netlist, SPEF and Liberty per corner, and SDC in `build/views` |
| `make bank-hold`, `make ready-timing` | The bank-input hold and clock advance at FF, and the paths from `dma_out_ready` at SS |
| `make scan-shift`, `make reset4-netlist`, `make cell-audit`, `make clock-skew` | The project's own checks (see the DFT document) |
| `make layout-image` | The picture above, from the placed database (needs ImageMagick's `convert`) |

`make ci` took 43 minutes on 15 cores from a clean clone with an empty HOME (commit b3b7555), most of
it in the flow. `build/` holds every result and can be a link to a cache folder; `make` rebuilds it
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
