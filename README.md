# Ixia-RSE

Ixia-RSE (`ixia_rse`) is the recursive-halving sparse reduce-scatter engine of a supercomputer NIC,
one hardened block per 200G port. It takes a node's sparse vector of (index, FP32 value) pairs from
DMA, exchanges halves of the key range with a partner at each of up to 16 steps over credit-based TX
and RX links, merges and adds equal indices in four merge lanes, and returns the node's final range
to DMA. It is implemented on ASAP7 with the approved cell list at 900 MHz, with 18 fakeram7_64x256
banks, through OpenROAD-flow-scripts and the project's own Tcl hooks.

![Placed layout](doc/layout.png)

The picture is the database after detailed placement of run trial5 (commit bf7e15f): the L-shaped
core with the packet engine's notch at the upper right, lanes 0 to 2 along the bottom and lane 3 at
the top, each a tile of four banks with its logic in the channel between them, and the repacker's
two banks at the left.

## Status

The block is not signed off. The RTL, the testbench, the reference model and the flow through
detailed placement exist at full size (four lanes, 18 banks). Clock tree, routing, GDS and the full
`signoff` run have not been run yet, so every check that needs the routed database is open. The
figures below come from commit bf7e15f (flow run trial5, `runs/trial5.rst`) and from the bench at
commit 0f0055a.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Slow-corner setup at 1,111 ps, after placement | within 55 ps of the period | -7.2 ps (TNS -109.7 ps) | trial5, ideal clocks |
| Slow-corner setup and fast-corner hold, routed | 0 ps | not run | |
| Throughput over the step phases (workload) | at least 3.5 pairs per cycle | 3.67 (3.40 over the whole run) | bench `test=workload` |
| Bench runs | all pass | 12 of 12 | `signoff --only bench` |
| Mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 20 of 20 | `signoff --only mutants` |
| Standard cells | about 50,000 | 114,833 after synthesis, 124,618 placed with 9,303 taps | trial5 |
| SRAM macros | 4L + 2 = 18 | 18 | trial5 |
| Starting utilization on the L | 53% | 53.0% (56.2% after placement) | trial5 |
| Off-list instances | 0 | 0 (placed) | cell audit, trial5 |
| SLVT share of instances | at most 32% | 25.1% (placed) | cell audit, trial5 |
| Hold buffers | under 10% of cell area | not run (no clock tree) | |
| Register skew and insertion at SS | 40 ps, 350 ps | not run (no clock tree) | |
| Static IR drop per rail | 3% | not run | |
| RX beat to bank write | at most 4 cycles | RTL assertion holds in every run; credit within 3 cycles at the ports | bench `test=latency` |
| Scan chains | 16, each in one clock domain | 16 (15 on clk, 1 on ring_clk), shift simulation passes | trial5, `make scan-shift` |
| DRC, LVS | kit deck clean | not run | |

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
| `make ci` | The test command: lock, design, bench and mutant checks of `signoff`, the model's tests and vectors, the flow through detailed placement with its constraint, floorplan and early sign-off checks, the scan shift and four-state reset simulations, and the checks' bad cases |
| `make flow-place` | Synthesis, floorplan and placement under `build/flow` |
| `make flow-final` | The flow to the GDS |
| `make signoff` | The flow to the GDS and the full `signoff` run |
| `make scan-shift`, `make reset4-netlist`, `make cell-audit`, `make clock-skew` | The project's own checks (see the DFT document) |
| `make layout-image` | The picture above, from the placed database (needs ImageMagick's `convert`) |

`make ci` took 46 minutes on 15 cores from a clean clone with an empty HOME (commit ef5b0a4), most of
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
