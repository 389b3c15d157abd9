# Ixia-RSE

Ixia-RSE (`ixia_rse`) is the recursive-halving sparse reduce-scatter engine of a supercomputer NIC,
one hardened block per 200G port. It takes a node's sparse vector of (index, FP32 value) pairs from
DMA, exchanges halves of the key range with a partner at each of up to 16 steps over credit-based TX
and RX links, merges and adds equal indices in four merge lanes, and returns the node's final range
to DMA. It is implemented on ASAP7 with the approved cell list at 900 MHz, with 18 fakeram7_64x256
banks, through OpenROAD-flow-scripts and the project's own Tcl hooks.

![Routed layout](doc/layout.png)

The picture is the routed and filled database of run trial18b (trial 18's route of commit c8ade89's
RTL with the grid's M8 bridges, `make layout-image`): the L-shaped core with the packet engine's
notch at the upper right, lanes 0 to 2 along the bottom and lane 3 at the top, each a tile of four
banks with its logic in the channel between them, and the repacker's two banks at the left.

## Status

The block is not signed off. Trial 18b (`runs/trial18.rst`) is the best routed database: trial 18's
detailed route, which ended with no violation after pass 12, with the grid's M8 bridges drawn on it
by `make flow-bridges` (commit b9369d5). The whole `signoff` run on it (`build/signoff-t18b`, at
commit 8d806f5, recorded in `runs/signoff.csv`) read SIGNOFF FAIL with 24 checks passed, among them
routing, LVS, DRC, power, bench, coverage, mutants, gate-level simulation, equivalence and the die
area goal (105,830 µm²). Its ir check found VDD at 1.55% and VSS at 1.95%, within 3%, and failed only
because the pending row for the drop no longer covered a failure; the row is removed. Its crossing
check failed on a stale configuration entry, which named the core's reset register by the name that
synthesis gave it before the reset pipe flops were kept apart; with the entry corrected, the crossing
check alone passes on trial 18b (8 of 8 items, `build/signoff-t18b-crossings`). Open are setup
(-109.6 ps at 208 endpoints), hold on scan paths (-10.1 ps at FF), slew at 88 pins and capacitance
at 3, and one clock pin's slew, on a database with no repair after routing; each has a row in
`signoff/pending` with its figure and cause. The project's routed checks pass on trial 18b except
the `clk` skew target. The table below names the run of each figure.

Since trial 16's whole run, these fixes are in the RTL and flow that trial 18b ran, each at a cause
that a run's reports showed (`runs/closure_attempts.rst`):

- Setup, RTL (freeze declared again in `runs/rtl_freeze.rst`): each lane's kept word select no
  longer takes the steering's all-lane readiness, the five reset pipe flops are kept apart (commit
  1ed21c7), the steering's index compares run on the RX FIFO head and are registered, and the
  lanes' word counts keep their successors in registers (commit c8ade89). Trial 16's worst groups
  are gone; the global route stage read 0.0 ps, but the routed database reads -109.6 ps, worst on the
  remaining kept path from one lane's packer to another lane's kept register.
- Die area: the outline takes its width from the L's own area (commit 7b81636), 105,830 µm².
- Clock tree: repeaters every 80 µm between each bank clock tap and its driver (commit 20caf0b) and
  leaf buffers placed among their registers (commit 8db2295) took trial 16's 32 clock pins over
  60 ps to one, a register that the tree builder hung on an inner net (238.3 ps routed), which commit
  15ff061 buffers and no routed trial carries yet.
- IR drop: at each bank edge the rows' and the banks' M8 straps met no common M9 strap, so the row
  regions between banks drew their current from the rows above the banks. M8 bridges join them
  (commit fa9c138, design review row 33): on trial 18's routed database sign-off's ir check reads VDD
  2.83% and VSS 3.23% without them, and 1.55% and 1.95% with them.

Since trial 18b's run, three causes have been found and fixed in the flow (design review rows 34 to
36), none of them signed off yet:

- The flow's fitted wire parasitics were never read. It named them in `SET_RC_TCL`, which no stage
  script reads, so every stage up to trial 18 timed and repaired on the platform's values. On trial
  18's placement the global route stage read 0.0 ps where sign-off reads -109.6 ps, and -55.9 ps with
  the fitted values. Since commit f5f2574 every stage reads them (`LAYER_PARASITICS_FILE`), with the
  cut resistance scaled to the routed cut count and a 20 ps margin in the global route stage's
  repairs. Trial 19 (`runs/trial19.rst`) ran from synthesis with them: its global route stage's first
  repair started at -114.1 ps, where trial 18's stage, on the platform's values, ended met and its
  route reads -109.6 ps, and the stage ended at -2.9 ps with no overflow. It has not been routed.
- The repair on the routed database wrote a database after the extractor, which re-encodes the wires;
  its route saw 1.76 million violations and ran out of memory, as trials 11 and 16 did. With the
  extraction in a process of its own (commit c9b4219), the route of trial 18r's 3,627 repaired nets
  ran to the end on this machine (2 h 21 min, 44.0 GB). The repair itself made trial 18r worse than
  18b (setup -865.6 ps by sign-off's timing checks): the nets it creates have no parasitics, and it
  buffered routed nets with hold delay cells. Those cells are now barred there, and the nets need
  estimated parasitics before the stage runs again (`runs/trial18.rst`).
- `test_mode` is held by case analysis, so no repair touched its net. The placement stage's repair
  now takes it, as it takes `scan_en`.

Still open, with their causes in the records: the routed slack, slew and capacitance (trial 19 is the
first trial with the fitted parasitics), the repair on the routed database, the one clock pin over
60 ps (fixed in the tree stage since commit 15ff061, not yet routed), and the `clk` register skew and
insertion (124.1 ps and 553.4 ps against 40 ps and 350 ps).

| Target | Specification | Measured | Source |
|---|---|---|---|
| Slow-corner setup at 1,111 ps | 0 ps | -109.6 ps, 208 endpoints, TNS -3.48 ns (trial 16: -88.0 ps, 360, -10.37 ns) | `signoff` slack, trial18b whole run |
| Hold, every mode and corner | 0 ps | scan paths only: -0.6 ps at SS and TT (1 endpoint), -10.1 ps at FF (6); shift-mode `rst_n` passes | `signoff` slack, trial18b whole run |
| Slow-corner setup after the clock tree and after global routing | | trial 19, with the fitted wire parasitics: -34.2 ps and -2.9 ps; trial 18, on the platform's values: -5.7 ps and 0.0 ps | trial19 and trial18, flow reports |
| Paths from `dma_out_ready` at SS | 0 ps | +7.9 ps, 790 endpoints | `make ready-timing`, trial18b routed |
| Detailed route markers | 0 | 0, no open or short, no wire above M7 (trial 16: 0) | `signoff` routing, trial18b whole run |
| LVS (GDS trace) | clean | clean | `signoff` lvs, trial18b whole run |
| DRC beyond a stock block | none | none | `signoff` drc, trial18b whole run |
| Static IR drop per rail | 3% | 1.55% VDD, 1.95% VSS (trial 18 without the M8 bridges: 2.83%, 3.23%) | `signoff` ir, 32 feed points per rail, trial18b whole run and trial18 ir run |
| Slew and capacitance | kit limits | 88 slew pins over at SS (worst 610.0 ps), 17 at TT, 13 at FF; 3 capacitance pins over (worst 28.0 fF against 23.04 fF) | `signoff` electrical, trial18b whole run |
| Clock pin slew at TT | 60 ps | 1 of 17,308 pins over, 238.3 ps (trial 16: 32 of 17,152, worst 77.0 ps); none over on trial 18r, worst 44.3 ps | `signoff` clocks, trial18b whole run; trial18r timing checks |
| Port register skew | 5% of the period | passes | `signoff` clocks, trial18b whole run |
| Power, workload at TT | | 129.9 mW, 79.4 mW of it in the banks (trial 16: 126.6 mW) | `signoff` power, trial18b whole run |
| Throughput over the step phases (workload) | at least 3.5 pairs per cycle | 3.67 (3.40 over the whole run) | `signoff` bench, trial18b whole run |
| Bench runs, RTL and both netlists | all pass | pass | `signoff` bench and gatesim, trial18b whole run |
| Coverage | 90% of lines and branches | 98.32% and 98.10% | `signoff` coverage, trial18b whole run |
| Mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20 | `signoff` mutants, trial18b whole run |
| Standard cells | about 115,000 planned (see below) | 115,184 after synthesis in trial 11; 117,898 after synthesis at commit c8ade89, 138,703 routed in trial 18b (`make cell-audit`) | `signoff` size, trial11; trial18 synthesis; trial18b routed |
| SRAM macros | 4L + 2 = 18 | 18 | `signoff` macros, trial18b whole run |
| Starting utilization on the L | 53% | 53.0% | trial18 floorplan |
| Die area (bounding box) | at most 106,000 µm² | 105,830 µm² (408.294 x 259.2 µm) | `signoff` goals, trial18b whole run |
| Off-list instances | 0 | 0 | `make cell-audit`, trial18b routed |
| SLVT share of instances | at most 32% | 26.02% | `make cell-audit`, trial18b routed |
| Hold buffers | under 10% of cell area | 3.07% (5,132 instances) | `make cell-audit`, trial18b routed |
| Register skew and insertion at SS | 40 ps, 350 ps | `clk` 124.1 ps and 553.4 ps, `ring_clk` 13.5 ps and 253.6 ps | `make clock-skew`, trial18b routed |
| Bank clock advance at FF | at least 45 ps | 75.2 ps or more; all 4,752 bank inputs meet hold (worst 48.7 ps) with no hold buffer | `make bank-hold`, trial18b routed |
| RX beat to bank write | at most 4 cycles | RTL assertion holds in every run; credit within 3 cycles at the ports | bench `test=latency` |
| Scan chains | 16, each in one clock domain | 16 (15 on clk, 1 on ring_clk), shift simulation passes on the routed netlist (17,296 flops) | `make scan-shift-final`, trial18b |
| Four-state reset | no control output unknown | passes on the routed netlist of trial 18b | `make reset4-final`, trial18b |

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
| `make ci` | The test command: lock, design, bench, coverage and mutant checks of `signoff` beside the flow through global placement in `build/flow-ci` (without the placer's routability iterations), the model's tests and vectors, the constraint, floorplan and early sign-off checks on the placed database with the floorplan check's bad cases (a bad floorplan, two RX pins swapped), and the four-state reset simulation of the RTL with its bad case |
| `make flow-place` | Synthesis, floorplan and placement under `build/flow` |
| `make flow-final` | The flow to the GDS (routing on 12 threads) |
| `make flow-final FLOW_VARIANT_NAME=NAME` | The same in `build/flow-NAME`, for a trial beside the main build (`signoff run ... -D results=build/flow-NAME/results/asap7/ixia_rse/base` signs it off) |
| `make flow-eco` | Repair on the routed database: the extraction, the timing and design repair with the routed parasitics, the global route of the changed nets and their detailed route, each in a process of its own, then fill, report and GDS again (the detailed route took 2 h 21 min and 44.0 GB in trial 18r, so it runs alone on this machine) |
| `make flow-bridges` | The grid's M8 bridges on a database routed before the grid stage drew them, then fill, report and GDS again |
| `make grid-drop DROP_STAGE=4_cts` | The project's static drop analysis of both supplies on a placed or routed database, to compare grids (sign-off's ir check measures the block) |
| `make feed-points` | The M9 feed points of each rail for the drop analysis (`signoff/ixia_rse.feeds.toml`), from the floorplan |
| `make flow-step STEP=do-cts` | One stage again from the saved database before it |
| `make signoff` | The flow to the GDS, the hand-off views, the full `signoff` run and the routed checks |
| `make routed-checks` | The project's checks of the detailed placement, the netlists (scan shift on the placed and the final netlist, four-state reset of the synthesized and the final netlist) and the routed database, with their bad cases |
| `make views` | GDS, LEF abstract on the L, netlist, pin order, SPEF and Liberty at SS, TT and FF, and SDC of both modes in `build/views`; `make views-commit` copies the abstract and models to `views/`, which sign-off compares with the rebuilt ones |
| `make bank-hold`, `make ready-timing` | The bank-input hold and clock advance at FF, and the paths from `dma_out_ready` at SS |
| `make scan-shift`, `make reset4-netlist`, `make cell-audit`, `make clock-skew` | The project's own checks (see the DFT document) |
| `make layout-image` | The picture above, from the routed database (needs ImageMagick's `convert`) |

`.ci/run` installs what it needs and runs `make ci`. CI places in its own folder, `build/flow-ci`,
with the global placer's routability iterations off. They took most of trial 18's global placement
(986 s in its flow, against 348 s without them on the same floorplan, on 8 threads beside a detailed
route), and they move cells, not the netlist, floorplan or pins that CI's placed checks read; the
trials and `make signoff` keep them. From a clean clone of commit 78ce7b6 with an empty HOME, `.ci/run`
passed in 22 min 50 s on 15 cores with nothing else running (this commit differs from it only in
this paragraph), and at commit 5a3e451 in 23 min 57 s beside trial 19's global route stage. Earlier clean-clone
runs took 21 min 40 s (commit c8c0a36) and 22 min 22 s. The CI of the landed commit 7f5ea1e, with
the routability iterations, took 1,815 s. The netlist simulations run in `make routed-checks`.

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
