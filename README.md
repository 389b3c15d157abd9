# Ixia-RSE

Ixia-RSE (`ixia_rse`) is the recursive-halving sparse reduce-scatter engine of a supercomputer NIC,
one hardened block per 200G port. It takes a node's sparse vector of (index, FP32 value) pairs from
DMA, exchanges halves of the key range with a partner at each of up to 16 steps over credit-based TX
and RX links, merges and adds equal indices in four merge lanes, and returns the node's final range
to DMA. It is implemented on ASAP7 with the approved cell list at 900 MHz, with 18 fakeram7_64x256
banks, through OpenROAD-flow-scripts and the project's own Tcl hooks.

![Routed layout](doc/layout.png)

The picture is the routed and filled database of run trial22 after its ECO (`build/flow-t22y`, the
RTL of commit a7d1e91, `make layout-image`): the L-shaped core with the packet engine's notch at the
upper right, lanes 0 to 2 along the bottom and lane 3 at the top, each a tile of four banks with its
logic in the channel between them, and the repacker's two banks at the left.

## Status

The block is not signed off. Every check of the layout passes, and the whole `signoff --record` run
reads SIGNOFF OPEN, open only on the specification's sustained throughput over the whole workload run
(3.40 pairs per cycle against 3.5), which has a row in `signoff/pending`.

The RTL is that of commit a7d1e91. It mends five faults at the ports (the output flags of the segment
being unloaded, the TX error of the segment on the link, the start behind a held TX segment, the first
beat on a configuration copy that changes, and a ring frame cut by a reset), each with a bench case that
fails on the earlier RTL, and it keeps the steering's pop decision out of the lanes' clock enables. The
RTL freeze is declared again in `runs/rtl_freeze.rst`.

Trial 22 (`runs/trial22.rst`, second start) is the routed layout of this RTL. It ran from synthesis
with the flow of commit b10945e: -6.9 ps after placement, -6.5 ps after the tree stage, and +20.2 ps
(TNS 0) with no overflow at the end of the global route stage. The detailed route took 2 h 0 min on
14 threads and left one M1 spacing marker. Its first whole sign-off run (`build/signoff-t22`) failed on
setup (-43.9 ps at one endpoint), hold (-25.2 ps at SS, -5.3 ps at FF at 13 endpoints), slew (10 pins
over at SS) and that marker.

An ECO on the routed database (`eco/trial22.tcl`, applied by `make flow-eco-edit` in two rounds,
`runs/trial22.rst`) fixed each miss at its cause: lane 3's range compare taken off the hold cell that
delayed the setup path, 102 hold delay cells at the inputs under 5 ps, a buffer on a 72 µm scan wire,
a buffer at the centre of a lane 2 leaf cluster that a 65 µm wire had slowed to 357 ps of slew, and
the marker's cell moved one site. The first round cleared setup, slew and the marker but made lane 2's
leaf cluster 57 to 76 ps earlier at FF, and hold fell to -41.2 ps. The second round added delay cells
at the 45 lane 2 inputs that this left under 5 ps. The whole `signoff --record` run on the result
(`build/signoff-t22y`, at commit 81cc714 with this database's views, which 73008e7 committed, figures
in `runs/signoff.csv`) passes 28 checks: LVS, DRC, routing, slack (setup +0.6 ps at SS, hold +4.2 ps),
electrical, clocks, IR drop (1.72%), power (129.1 mW), placement, grid, macros, parasitics, corners,
bench, coverage (99.47% and 99.06%), mutants (28 of 30, 20 of 20), gate-level simulation of both
netlists, equivalence, RTL match, structure, crossings, sdc, constrained, exceptions, size, rebuilt,
lock and design.

Open:

- the sustained throughput over the whole workload run, 3.40 pairs per cycle against 3.5 (see below),
  a goal of the specification with a row in `signoff/pending`;
- the `clk` register skew and insertion, a target of the project: 165.3 ps and 670.3 ps against
  40 ps and 350 ps, and `ring_clk` 67.3 ps of skew (`make clock-skew` on the routed and extracted
  database at SS), with a row in `signoff/pending`;
- `make signoff` rebuilds the layout at trial 22's thread counts and then applies the ECO, which
  names that database's instances and stops on a name it does not find. A rebuild from a clean
  checkout has not been run to show that it reproduces trial 22's database.

Changed in the flow for trial 22: the placement stage's design repair had built chains of small wire
buffers, up to 20 BUFx2 about 4 µm apart on one 83 µm net, 604 chains of five or more in trial 21,
nearly all on weak drivers (OAI211xp5, NAND2xp5, OAI221xp5, NOR4xp25, O2A1O1Ixp5). The resizer's
public source shows why: it spaces the repeaters along a wire by the resistance of the net's original
driver, not of the repeater that drives each segment. The placement hook (`flow/resize.tcl`) now
sizes each driver whose long net is over 150 ps at SS and, where its largest size is still over,
puts a BUFx4f beside it before the repair. On the same global placement, trial 22's repair inserts
3,654 buffers where trial 21's inserted 17,736, 18 chains of five or more remain, and setup after
detailed placement is -6.9 ps (TNS -32.1 ps) against -118.1 ps (TNS -1.66 ns)
(`runs/trial22.rst`, `make wire-chains`).

The sustained throughput misses because a segment's load does not overlap the merges of the segment
before it. A segment's first beat waits until the previous one has finished its last merge, and the
1,536 input pairs of a workload segment take 384 DMA beats, in which the lanes store and do not merge.
In the workload run each segment spends about 6,120 cycles in its step phases and 6,880 cycles in all,
and the step phases alone reach 3.67 pairs per cycle. Meeting 3.5 over the whole run needs the load to
overlap the merges, or more lanes, and neither is in this RTL. The same workload run at five lanes
(`tests/rtla_lanes5/run.sh`, RTL only) gives 4.09 pairs per cycle over the whole run; the layout has
four lanes, as the specification's Size section sets out.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Slow-corner setup at 1,111 ps | 0 ps | +0.6 ps (before the ECO -43.9 ps at 1 endpoint) | `signoff` slack, trial22 ECO whole run |
| Hold, every mode and corner | 0 ps | +4.2 ps (TT and FF), +7.1 ps at SS (before the ECO -25.2 ps at SS, -5.3 ps at FF at 13 endpoints) | `signoff` slack, trial22 ECO whole run |
| Slow-corner setup after the clock tree and after global routing | | trial 22 second start (RTL of commit a7d1e91, flow of b10945e): -6.5 ps and +20.2 ps; trial 22 first start, whose placement repair had the hold delay cells free: -15.7 ps and +3.1 ps; trial 21 (commit a7d1e91): -27.1 ps and +3.6 ps; trial 19 (RTL of commit c8ade89): -34.2 ps and -2.9 ps | trial22, trial21 and trial19, flow reports |
| Paths from `dma_out_ready` at SS | 0 ps | +40.3 ps, 790 endpoints | `make ready-timing`, trial22 ECO |
| Detailed route markers | 0 | 0 (before the ECO one M1 spacing marker in lane 3's adder); no open | `signoff` routing, trial22 ECO whole run |
| LVS (GDS trace) | clean | clean | `signoff` lvs, trial22 ECO whole run |
| DRC beyond a stock block | none | none, on the 214 of 1,066 windows that the check draws | `signoff` drc, trial22 ECO whole run |
| Static IR drop per rail | 3% | 1.65% VDD, 1.72% VSS | `signoff` ir, 32 feed points per rail, trial22 ECO whole run |
| Slew and capacitance | kit limits | no pin over at any corner (before the ECO 10 slew pins over at SS) | `signoff` electrical, trial22 ECO whole run |
| Clock pin slew at TT | 60 ps | 0 of 17,312 pins over, worst 46.4 ps | `signoff` clocks, trial22 ECO whole run |
| Port register skew | 5% of the period | passes: 29.5 ps on `clk`, 45.5 ps on `ring_clk` | `signoff` clocks, trial22 ECO whole run |
| Power, workload at TT | | 129.1 mW, 79.4 mW of it in the banks | `signoff` power, trial22 ECO whole run |
| Sustained throughput over the whole run (the workload of the specification's Verification plan) | at least 3.5 pairs per cycle | 3.40, missed: each segment's load of 384 DMA beats does not overlap the previous segment's merges | `signoff` bench, trial22 ECO whole run |
| Throughput over the step phases (the same workload) | at least 3.5 pairs per cycle | 3.67 | `signoff` bench, trial22 ECO whole run |
| Bench runs on the RTL | all pass | pass, with the cases of the five port faults | `signoff` bench, trial22 ECO whole run |
| Bench runs on both netlists | all pass | pass on the synthesized netlist and the netlist after the ECO | `signoff` gatesim, trial22 ECO whole run |
| Coverage | 90% of lines and branches | 99.47% and 99.06% | `signoff` coverage, trial22 ECO whole run |
| Mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 20 of 20 | `signoff` mutants, trial22 ECO whole run |
| Standard cells | about 115,000 planned (see below) | 116,679 after synthesis, 130,234 routed (`make cell-audit`) | trial22 synthesis and ECO database |
| SRAM macros | 4L + 2 = 18 | 18 | `signoff` macros, trial22 ECO whole run |
| Starting utilization on the L | 53% | 53.0% | trial18 floorplan |
| Die area (bounding box) | at most 106,000 µm² | 105,522 µm² (407.106 x 259.2 µm) | `signoff` goals, trial22 ECO whole run |
| Off-list instances | 0 | 0 | `make cell-audit`, trial22 ECO |
| SLVT share of instances | at most 32% | 25.35% | `make cell-audit`, trial22 ECO |
| Hold buffers | under 10% of cell area | 3.44% (5,623 instances, 102 of them from the ECO) | `make cell-audit`, trial22 ECO |
| Register skew and insertion at SS | 40 ps, 350 ps | `clk` 165.3 ps and 670.3 ps, `ring_clk` 67.3 ps and 313.2 ps | `make clock-skew`, trial22 ECO |
| Bank clock advance at FF | at least 45 ps | 67.4 ps or more; all 4,752 bank inputs meet hold (worst 33.2 ps) with no hold buffer | `make bank-hold`, trial22 ECO |
| RX beat to bank write | at most 4 cycles | RTL assertion holds in every run; credit within 3 cycles at the ports | bench `test=latency` |
| Scan chains | 16, each in one clock domain | 16 (15 on clk, 1 on ring_clk), shift simulation passes on the netlist after the ECO (17,300 flops) | `make scan-shift-final`, trial22 ECO |
| Four-state reset | no control output unknown | passes on the netlist after the ECO | `make reset4-final`, trial22 ECO |

The requirements' figure of about 50,000 standard cells was an estimate. The frozen RTL at four lanes
synthesizes to 115,184 cells in trial 11, and the specification now plans that size. Every unit is
larger than its share of the first estimate. The four merge lanes come to 64,907 cells against 28,000,
more than half of the excess: each lane holds about 9,700 cells of bank read, prefetch,
compare-and-pop and output logic, an FP32 adder of about 2,840 cells, a word packer of 2,370 that the
estimate had counted with the partitioner, and a step range of about 1,300. The repacker (10,550
against 4,000), the partitioner and steering (10,878 against 5,000), the TX port (9,361 against 4,000)
and the DMA input (5,078 against 2,000) are each more than twice their share. The result register
adds 2,125 cells and 1,037 flops. No function was cut or padded.

Two mutants survive. One gives a TX stream that the interface specification allows (see the
verification plan). The other is in the sequencer's second flag queue entry, which no input reaches
(`runs/rtl_freeze.rst`).

Every trial has a record in `runs/`, and `runs/runs.csv` lists them with their results.

## Building and testing

Tools: the installed `signoff` command (the project's sign-off), OpenROAD-flow-scripts with its
ASAP7 platform (`/opt/orfs/flow`), `yosys` with `read_slang`, `openroad`, `verilator`, Icarus
`iverilog`, and Python 3 with numpy and pytest. `.ci/run` installs what a new machine lacks.

| Command | What it does |
|---|---|
| `make ci` | The test command: lock, design, bench, coverage and mutant checks of `signoff` beside the flow through global placement in `build/flow-ci` (without the placer's routability iterations), the model's tests and vectors, the constraint, floorplan and early sign-off checks on the placed database with the floorplan check's bad cases (a bad floorplan, two RX pins swapped), and the four-state reset simulation of the RTL with its bad case |
| `make flow-place` | Synthesis, floorplan and placement under `build/flow` |
| `make flow-final` | The flow to the GDS at trial 22's thread counts (8 to global placement, 7 for the placement repair, the tree and the global route, 14 for the detailed route), then the ECO of `eco/trial22.tcl` on the routed database (`FLOW_ECO_EDITS=` and `FLOW_ECO_MOVES=` leave it out) |
| `make flow-final FLOW_VARIANT_NAME=NAME` | The same in `build/flow-NAME`, for a trial beside the main build (`signoff run ... -D results=build/flow-NAME/results/asap7/ixia_rse/base` signs it off) |
| `make flow-eco-edit ECO_EDITS=FILE ECO_MOVES='NAMES'` | Edits on the unfilled routed database from an ECO script of named instances, then the named instances moved off a detailed route marker, the new cells placed with every other cell locked, the global and detailed route of the nets they touch, fill, report and GDS (`flow/eco_edit.tcl`); its detailed route sweeps the whole die and peaked at 46.6 GB in trial 22's ECO, so it runs alone on this machine |
| `make flow-eco` | Repair on the routed database: the extraction, the timing and design repair with the routed parasitics, the global route of the changed nets and their detailed route, each in a process of its own, then fill, report and GDS again (the detailed route took 2 h 21 min and 44.0 GB in trial 18r, so it runs alone on this machine) |
| `make flow-bridges` | The grid's M8 bridges on a database routed before the grid stage drew them (since commit fa9c138 it does), then fill, report and GDS again; it made trial 18b from trial 18's route at commit b9369d5, and a new layout does not need it |
| `make grid-drop DROP_STAGE=4_cts` | The project's static drop analysis of both supplies on a placed or routed database, to compare grids (sign-off's ir check measures the block) |
| `make feed-points` | The M9 feed points of each rail for the drop analysis (`signoff/ixia_rse.feeds.toml`), from the floorplan |
| `make flow-step STEP=do-cts` | One stage again from the saved database before it; steps up to placement run with the hold delay cells barred, as `make flow-place` runs them, and a list that mixes them with later steps is refused |
| `ROUTE_SNAPSHOTS=1 make flow-step STEP=do-5_2_route`, `make flow-route-resume` | The detailed route with its database written after each pass (`route_snapshots/drt_iterN.odb`), and the route resumed from the newest such snapshot, then fill (`flow/detail_route.tcl`, `flow/route_resume.tcl`) |
| `make wire-chains CHAIN_STAGE=3_5_place_dp` | The placement repair's wire buffers and their chains in one stage's database, with its setup slack and area |
| `make signoff` | The flow to the GDS with the ECO (`make flow-final`), the hand-off views, the full `signoff` run and the routed checks |
| `make routed-checks` | The project's checks of the detailed placement, the netlists (scan shift on the placed and the final netlist, four-state reset of the synthesized and the final netlist) and the routed database, with their bad cases |
| `make views` | GDS, LEF abstract on the L, netlist, pin order, SPEF and Liberty at SS, TT and FF, and SDC of both modes in `build/views`; `make views-commit` copies the abstract and models to `views/`, which sign-off compares with the rebuilt ones |
| `make bank-hold`, `make ready-timing` | The bank-input hold and clock advance at FF, and the paths from `dma_out_ready` at SS |
| `make scan-shift`, `make reset4-netlist`, `make cell-audit`, `make clock-skew` | The project's own checks (see the DFT document) |
| `make layout-image` | The picture above, from the routed database (needs ImageMagick's `convert`) |

`.ci/run` installs what it needs and runs `make ci`. CI places in its own folder, `build/flow-ci`,
with the global placer's routability iterations off. They take most of the global placement, and they
move cells, not the netlist, floorplan or pins that CI's placed checks read; the trials and `make
signoff` keep them. From a clean clone of commit 73008e7 with an empty HOME, `.ci/run` passed in
11 min 6 s on 15 cores; the commits after it change records and documents only. The netlist
simulations run in `make routed-checks`.

`build/` holds every result and can be a link to a cache folder; `make` rebuilds it from the
committed files.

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
