# Ixia-RSE

Ixia-RSE (`ixia_rse`) is the recursive-halving sparse reduce-scatter engine of a supercomputer NIC,
one hardened block per 200G port. It takes a node's sparse vector of (index, FP32 value) pairs from
DMA, exchanges halves of the key range with a partner at each of up to 16 steps over credit-based TX
and RX links, merges and adds equal indices in four merge lanes, and returns the node's final range
to DMA. It is implemented on ASAP7 with the approved cell list at 900 MHz, with 18 fakeram7_64x256
banks, through OpenROAD-flow-scripts and the project's own Tcl hooks.

![Routed layout](doc/layout.png)

The picture is the routed and filled database of run trial16 (flow of commit 29e917b, `make layout-image`):
the L-shaped core with the packet engine's notch at the upper right, lanes 0 to 2 along the
bottom and lane 3 at the top, each a tile of four banks with its logic in the channel between them,
and the repacker's two banks at the left.

## Status

The block is not signed off. Trial 16 (`runs/trial16.rst`, flow of commit 29e917b) is the best routed
database. Its detailed route ended with no violation after pass 12. The whole `signoff` run on it
(`build/signoff-t16`, at commit 7e5873d, recorded in `runs/signoff.csv`) passed 23 checks, among them
routing, LVS and DRC. Setup, hold, slew, clock pin slew and the VSS drop still miss, with no repair
after routing, and the die is 0.4% over its area ceiling. Each miss has a row in `signoff/pending`
with its figure and cause, so the run reads SIGNOFF OPEN with that list. The project's routed checks
all pass on trial 16 except the `clk` skew target. The table below names the run of each figure.

Since trial 11 each miss was traced to its cause on trial 11's databases, and the fixes are in the flow
and RTL that trial 16 ran:

- Setup. The extraction holds 1.16 times the platform's wire capacitance, so `flow/set_rc.tcl` fits
  the layer values to it. The lane-to-repacker unload path could not close in one cycle, so each lane
  now registers its result word (commit c7a99a5, freeze declared again in `runs/rtl_freeze.rst`).
  Trial 16 reads -88.0 ps routed (TNS -10.37 ns), against trial 11's -171.7 ps (TNS -31.55 ns).
- Slew. The repair counted nets and sign-off pins. Every repair now keeps a 25% margin. Trial 16 has
  70 pins over at SS, against 1,607.
- IR. The grid's M8 straps were cut at the rails' own stacks. The new grid reads 2.62% (VDD) and
  3.61% (VSS) on trial 16, against 16.00% and 10.77% on trial 11.
- Routing. Stacked banks stand ten tracks apart, the supply stacks below M8 are one-cut stacks on the
  signal tracks (`flow/restack.tcl`), and the detailed route runs to convergence. Trial 15's route
  kept thousands of violations beside the banks' pin edges, where repair had buffered the banks'
  write data nets to 85–88% cell density; trial 16 sizes every bank input driver before that repair
  (`flow/resize.tcl`, design review row 27), and its route ends at zero.
- Clock tree. Bank gates are eight-drive cells beside their banks, clusters span 45 µm, each bank
  group's driver hangs on a copy of its tap buffer, and leaf nets wider than a cluster are split
  (`flow/scripts/leaf_split.tcl`, design review row 28). `clk` skew is 127.2 ps routed, against the
  40 ps target.
- Global routing repairs timing once more after its last legalization.

Trial 16's whole run traced 292 of its 360 setup endpoints to two causes in the RTL, both changed in
commit 1ed21c7 (freeze declared again in `runs/rtl_freeze.rst`; bench, coverage, mutants and
assertions pass): each lane's 256-bit kept word select took the steering's all-lane readiness across
the die, and synthesis had merged the five reset pipe flops into one. The outline now takes its width
from the L's own area, which puts the die at 105,662 µm² (commit 7b81636), and the hold repairs now
take in the reset ports' shift-mode hold (commit 6f5e38e). Trial 17 (`runs/trial17.rst`) runs that
flow. Its placement has no miss at the kept word registers, but its tree made the DMA input
registers the latest of `clk`, which left -24.7 ps of hold at FF on the DMA input ports. With tree
wires buffered every 80 µm (commit 083611f, trial 17b) the tree stage reads setup -4.8 ps, hold
-0.3 ps at FF and `clk` skew 81.6 ps by estimate. Trial 17b's global route repair started at -140.6 ps
over 1,369 endpoints, from the steering register's index compares across the die into the lanes'
word counts, and it was stopped.

Trial 18 (`runs/trial18.rst`, commit c8ade89) runs from synthesis the RTL change for that path (the
steering's compares on the RX FIFO head, registered with the beat, and the word counts' successors in
registers; freeze declared again in `runs/rtl_freeze.rst`) and two tree fixes for trial 16's routed
clock slew misses: repeaters every 80 µm between each bank clock tap and its driver (driver input slew
31.6 to 69.0 ps at SS, against 248 to 361 ps in trial 17b) and leaf buffers placed back among their
registers. Its die is 105,830 µm². No word count endpoint misses after its placement or tree stage,
and its global route stage ends with no overflow, setup met (0.0 ps, TNS 0 at SS) and hold at 10.0 ps
at SS and FF, the first global route since trial 16 to do so. Its detailed route started at 21:17
on 12 threads and had not ended at this commit (17,329 violations after pass 1, against trial 16's
18,965); its routed database will be in the trial's build folder, and no
sign-off figure from it is in this README. Trial 18c, which loaded the new check registers without the pop
enable, did not gain and was reverted. Two more tree fixes are committed and replayed on trial 18's
and 18c's trees, neither yet in a routed trial: a trim of each bank group's clock advance to within 20 ps
of its 65 ps target (trial 18e, on trial 18c's placement: advances 73.6 to 84.3 ps against 90.1 to
104.8 ps, bank hold passes, not yet globally routed), and buffers of their own for registers that
the tree builder hangs on inner nets.

Trials 12 to 15 (`runs/trial12.rst` to `runs/trial15.rst`) carried these fixes one by one; none of
them reached a routed database. Every open miss and the attempts at it are in
`runs/closure_attempts.rst`. The routed-database repair (`make flow-eco`) runs in two processes. On
trial 16 its repair process read sign-off's slack exactly and estimated setup met (+0.2 ps) and hold
met after 537 resizes and 360 hold buffers, but the detailed route of its 4,461 changed nets was
killed by the kernel at 45.8 GB in its first pass, more than the full route's 42.2 GB, so no repaired
database exists (`runs/trial16.rst`).

| Target | Specification | Measured | Source |
|---|---|---|---|
| Slow-corner setup at 1,111 ps | 0 ps | -88.0 ps, 360 endpoints, TNS -10.37 ns (trial 11: -171.7 ps, 975, -31.55 ns) | `signoff` slack, trial16 whole run |
| Hold, every mode and corner | 0 ps | func: -3.1 ps at FF (12 endpoints); shift: -18.5 ps at SS on `rst_n` into the core reset (1), -14.4 ps at TT, -12.9 ps at FF (13) | `signoff` slack, trial16 whole run |
| Slow-corner setup after the clock tree and after global routing | | trial 16: -8.2 ps and +0.1 ps (trial 11: -2.2 ps and -24.5 ps) | trial16 and trial11, flow reports |
| Paths from `dma_out_ready` at SS | 0 ps | +10.4 ps, 790 endpoints | `make ready-timing`, trial16 routed |
| Detailed route markers | 0 | 0, no open or short (trial 11: 36 markers, 3 shorts) | `signoff` routing, trial16 whole run |
| LVS (GDS trace) | clean | clean (trial 11: 2 shorts) | `signoff` lvs, trial16 whole run |
| DRC beyond a stock block | none | none (trial 11: 2 rules, 4 markers) | `signoff` drc, trial16 whole run |
| Static IR drop per rail | 3% | 2.62% VDD, 3.61% VSS (25.3 mV) | `signoff` ir, 32 feed points per rail, trial16 whole run |
| Slew and capacitance | kit limits | 70 slew pins over at SS (worst 682.8 ps), 8 at TT, 5 at FF; no capacitance pin over | `signoff` electrical, trial16 whole run |
| Clock pin slew at TT | 60 ps | 32 of 17,152 pins over, worst 77.0 ps (trial 11: 82 of 16,115, worst 152.1 ps) | `signoff` clocks, trial16 whole run |
| Port register skew | 5% of the period | passes (trial 11: 56.6 ps against 55.6 ps, 3 of 1,598 registers) | `signoff` clocks, trial16 whole run |
| Power, workload at TT | | 126.6 mW, 79.4 mW of it in the banks | `signoff` power, trial16 whole run |
| Throughput over the step phases (workload) | at least 3.5 pairs per cycle | 3.67 (3.40 over the whole run) | `signoff` bench, trial16 whole run |
| Bench runs, RTL and both netlists | all pass | pass | `signoff` bench and gatesim, trial16 whole run |
| Coverage | 90% of lines and branches | 98.29% and 98.08% (commit c8ade89: 98.32% and 98.10%) | `signoff` coverage, trial16 whole run |
| Mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20 | `signoff` mutants, trial16 whole run |
| Standard cells | about 115,000 planned (see below) | 115,184 after synthesis, 134,401 placed; 117,309 after synthesis with the result register, 132,750 routed in trial 16 (`make cell-audit`); 117,779 after synthesis at commit 1ed21c7; 117,898 at commit c8ade89 | `signoff` size and placement, trial11; trial13, trial17 and trial18 synthesis |
| SRAM macros | 4L + 2 = 18 | 18 | `signoff` macros, trial16 whole run |
| Starting utilization on the L | 53% | 52.7% (trial 17's and 18's outlines: 53.0%) | trial16 floorplan |
| Die area (bounding box) | at most 106,000 µm² | 106,390 µm² (open; floorplans of trial 17: 105,662 µm², trial 18: 105,830 µm²) | `signoff` goals, trial16 whole run |
| Off-list instances | 0 | 0 | `make cell-audit`, trial16 routed |
| SLVT share of instances | at most 32% | 25.34% | `make cell-audit`, trial16 routed |
| Hold buffers | under 10% of cell area | 2.69% (4,371 instances) | `make cell-audit`, trial16 routed |
| Register skew and insertion at SS | 40 ps, 350 ps | `clk` 127.2 ps and 539.4 ps, `ring_clk` 35.5 ps and 275.6 ps | `make clock-skew`, trial16 routed |
| Bank clock advance at FF | at least 45 ps | 78.3 ps or more; all 4,752 bank inputs meet hold (worst 25.4 ps) with no hold buffer | `make bank-hold`, trial16 routed |
| RX beat to bank write | at most 4 cycles | RTL assertion holds in every run; credit within 3 cycles at the ports | bench `test=latency` |
| Scan chains | 16, each in one clock domain | 16 (15 on clk, 1 on ring_clk), shift simulation passes on the routed netlist (17,140 flops) | `make scan-shift-final`, trial16 |
| Four-state reset | no control output unknown | passes on the synthesized and the routed netlist of trial 16 | `make reset4-netlist` and `make reset4-final`, trial16 |

The requirements' figure of about 50,000 standard cells was an estimate. The frozen RTL at four lanes
synthesizes to 115,184 cells in trial 11, and the specification now plans that size. Every unit is
larger than its share of the first estimate. The four merge lanes come to 64,907 cells against 28,000,
more than half of the excess: each lane holds about 9,700 cells of bank read, prefetch,
compare-and-pop and output logic, an FP32 adder of about 2,840 cells, a word packer of 2,370 that the
estimate had counted with the partitioner, and a step range of about 1,300. The repacker (10,550
against 4,000), the partitioner and steering (10,878 against 5,000), the TX port (9,361 against 4,000)
and the DMA input (5,078 against 2,000) are each more than twice their share. The result register
adds 2,125 cells and 1,037 flops. No function was cut or padded.

One mutant survives. It gives a TX stream that the interface specification allows (see the
verification plan).

Earlier trials are in `runs/`: trial 8 (28 µm channels, the first routed database), trial 9 (36 µm,
judged at global routing), trial 10 (36 µm with the ceiling on the bank clock advance) and trial 12
(the fitted parasitics and repair margins, to global routing).

## Building and testing

Tools: the installed `signoff` command (the project's sign-off), OpenROAD-flow-scripts with its
ASAP7 platform (`/opt/orfs/flow`), `yosys` with `read_slang`, `openroad`, `verilator`, Icarus
`iverilog`, and Python 3 with numpy and pytest. `.ci/run` installs what a new machine lacks.

| Command | What it does |
|---|---|
| `make ci` | The test command: lock, design, bench, coverage and mutant checks of `signoff` beside the flow through global placement, the model's tests and vectors, the constraint, floorplan and early sign-off checks on the placed database with the floorplan check's bad cases (a bad floorplan, two RX pins swapped), and the four-state reset simulation of the RTL with its bad case |
| `make flow-place` | Synthesis, floorplan and placement under `build/flow` |
| `make flow-final` | The flow to the GDS (routing on 12 threads) |
| `make flow-final FLOW_VARIANT_NAME=NAME` | The same in `build/flow-NAME`, for a trial beside the main build (`signoff run ... -D results=build/flow-NAME/results/asap7/ixia_rse/base` signs it off) |
| `make flow-eco` | Timing repair on the routed database with routed parasitics, the global route of the changed nets and their detailed route, each in a process of its own, then fill, report and GDS again (the detailed route needs about as much memory as the route stage's, 42 GB or more on this block) |
| `make feed-points` | The M9 feed points of each rail for the drop analysis (`signoff/ixia_rse.feeds.toml`), from the floorplan |
| `make flow-step STEP=do-cts` | One stage again from the saved database before it |
| `make signoff` | The flow to the GDS, the hand-off views, the full `signoff` run and the routed checks |
| `make routed-checks` | The project's checks of the detailed placement, the netlists (scan shift on the placed and the final netlist, four-state reset of the synthesized and the final netlist) and the routed database, with their bad cases |
| `make views` | GDS, LEF abstract on the L, netlist, pin order, SPEF and Liberty at SS, TT and FF, and SDC of both modes in `build/views`; `make views-commit` copies the abstract and models to `views/`, which sign-off compares with the rebuilt ones |
| `make bank-hold`, `make ready-timing` | The bank-input hold and clock advance at FF, and the paths from `dma_out_ready` at SS |
| `make scan-shift`, `make reset4-netlist`, `make cell-audit`, `make clock-skew` | The project's own checks (see the DFT document) |
| `make layout-image` | The picture above, from the routed database (needs ImageMagick's `convert`) |

`.ci/run`, which installs what it needs and runs `make ci`, passed from a clean clone with an empty
HOME at commit 73c75f0 in 35 min 23 s on 15 cores, while trial 18's global route and trial 18c's tree
stage ran beside it; the CI of the landed commit 7f5ea1e took 1,815 s. The RTL of the commits after
73c75f0 is trial 18's (commit c8ade89), on which the function checks and CI's placed checks (the
constraint, floorplan and early sign-off checks on trial 18's global placement, and the floorplan
check's bad cases) passed outside a clean clone. CI runs the flow through global placement, the
constraint, floorplan and early sign-off checks on that database, the RTL four-state run and the
function checks; the netlist simulations run in `make routed-checks`. Global placement alone takes
about 15 minutes of it, in its routability iterations, so CI stays above the 20-minute aim.
`build/` holds every result and can be a
link to a cache folder; `make` rebuilds it from the committed files.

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
