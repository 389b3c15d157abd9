# Ixia-RSE

Ixia-RSE (`ixia_rse`) is the recursive-halving sparse reduce-scatter engine of a supercomputer NIC,
one hardened block per 200G port. It takes a node's sparse vector of (index, FP32 value) pairs from
DMA, exchanges halves of the key range with a partner at each of up to 16 steps over credit-based TX
and RX links, merges and adds equal indices in four merge lanes, and returns the node's final range
to DMA. It is implemented on ASAP7 with the approved cell list at 900 MHz, with 18 fakeram7_64x256
banks, through OpenROAD-flow-scripts and the project's own Tcl hooks.

![Routed layout](doc/layout.png)

The picture is the routed and filled database of run trial22 (trial 22's second start, the RTL of
commit a7d1e91, `make layout-image`): the L-shaped core with the packet engine's notch at the upper
right, lanes 0 to 2 along the bottom and lane 3 at the top, each a tile of four banks with its logic
in the channel between them, and the repacker's two banks at the left.

## Status

The block is not signed off.

The RTL is that of commit a7d1e91. It mends five faults at the ports (the output flags of the segment
being unloaded, the TX error of the segment on the link, the start behind a held TX segment, the first
beat on a configuration copy that changes, and a ring frame cut by a reset), each with a bench case that
fails on the earlier RTL, and it keeps the steering's pop decision out of the lanes' clock enables. The
RTL freeze is declared again in `runs/rtl_freeze.rst`.

Trial 22 (`runs/trial22.rst`, second start) is the first routed layout of this RTL. It ran from
synthesis with the flow of commit b10945e (the placement hook that sizes or buffers weak drivers of
long nets before the placement repair): -6.9 ps after placement, -6.5 ps after the tree stage, and
+20.2 ps (TNS 0) with no overflow at the end of the global route stage. The detailed route took
2 h 0 min on 14 threads and ended with one M1 spacing marker between two abutting cells in lane 3's
adder, which no pass cleared. Its whole `signoff --record` run (`build/signoff-t22`, at commit
dba2b70 with the figures in `runs/signoff.csv`) reads SIGNOFF FAIL, with 23 checks passed:

- **Pass:** LVS, DRC, IR drop (1.72%), power (129.1 mW), placement, grid, macros, parasitics,
  corners, bench (3.67 pairs per cycle over the step phases), coverage (99.47% and 99.06%), mutants (28 of
  30, 20 of 20), gate-level simulation of both netlists, equivalence, RTL match, structure, crossings,
  constraints, exceptions, sdc, size, lock and design; `clocks` passes on every item (port register
  skew 30.4 ps on `clk` and 45.5 ps on `ring_clk`, clock pin slew 46.4 ps at TT) and fails only on its stale pending row, since removed.
- **Setup at SS:** -43.9 ps at one of 39,388 endpoints (TNS -43.9 ps), against trial 18b's -109.6 ps at
  208. The path runs from lane 3's step range (`rank_shift[15]`) into lane 2's kept write data,
  through a hold delay cell (`HB4xp67`, 128 ps) that the tree stage put on the start register's
  output and a net into lane 2 at 287 ps of slew.
- **Hold:** -25.2 ps at SS and -12.7 ps at TT on one scan path from the `scan_in[0]` port to lane 0's
  `res_data[71]`, and -5.3 ps at FF at 13 endpoints, in both modes: 4 scan inputs (the partitioner's `dfar_data[0]` the worst) and 9 register data inputs in lanes 0 and 2.
- **Slew:** 10 pins over 320 ps at SS (worst 370.2 ps), 9 at TT and 10 at FF, the TT and FF worst at
  the inputs of lane 2's lane clock leaf buffers. No capacitance pin is over.
- **Routing:** one marker, the M1 spacing marker that the detailed route left.
- `rebuilt` failed because the run started before `make views` had built the views from the same
  database. They were built and committed after it (`make views`, `views-check` and its bad cases
  pass), so the next run compares them.

None of these has had a repair after routing. The marker ECO stage (`make flow-eco-move`) moved one of
the two cells by a site and routed its six nets globally, but its detailed route was stopped at 10% of
its first pass for memory (`runs/trial22.rst`, Marker ECO).

Open, each with a row in `signoff/pending` keyed at its failing items:

- routed setup at SS, hold at every corner, and slew at every corner, from trial 22;
- the M1 spacing marker in lane 3's adder;
- the `clk` register skew and insertion, a target of the project: 163.0 ps and 668.2 ps against
  40 ps and 350 ps in trial 22, and `ring_clk` 67.3 ps of skew (`make clock-skew` on the routed and
  extracted database at SS);
- the sustained throughput over the whole workload run, 3.40 pairs per cycle against 3.5 (see below).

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
| Slow-corner setup at 1,111 ps | 0 ps | -43.9 ps, 1 endpoint, TNS -43.9 ps | `signoff` slack, trial22 whole run |
| Hold, every mode and corner | 0 ps | in both modes: -25.2 ps at SS and -12.7 ps at TT (1 endpoint, from `scan_in[0]`), -5.3 ps at FF (13: 4 scan inputs, 9 data inputs) | `signoff` slack, trial22 whole run |
| Slow-corner setup after the clock tree and after global routing | | trial 22 second start (RTL of commit a7d1e91, flow of b10945e): -6.5 ps and +20.2 ps; trial 22 first start, whose placement repair had the hold delay cells free: -15.7 ps and +3.1 ps; trial 21 (commit a7d1e91): -27.1 ps and +3.6 ps; trial 19 (RTL of commit c8ade89): -34.2 ps and -2.9 ps | trial22, trial21 and trial19, flow reports |
| Paths from `dma_out_ready` at SS | 0 ps | +35.5 ps, 790 endpoints | `make ready-timing`, trial22 routed |
| Detailed route markers | 0 | 1, an M1 spacing marker between two abutting cells in lane 3's adder; no open, no wire above M7 | `signoff` routing, trial22 whole run |
| LVS (GDS trace) | clean | clean | `signoff` lvs, trial22 whole run |
| DRC beyond a stock block | none | none, on the 214 of 1,066 windows that the check draws | `signoff` drc, trial22 whole run |
| Static IR drop per rail | 3% | 1.65% VDD, 1.72% VSS | `signoff` ir, 32 feed points per rail, trial22 whole run |
| Slew and capacitance | kit limits | 10 slew pins over at SS (worst 370.2 ps), 9 at TT, 10 at FF; no capacitance pin over | `signoff` electrical, trial22 whole run |
| Clock pin slew at TT | 60 ps | 0 of 17,312 pins over, worst 46.4 ps | `signoff` clocks, trial22 whole run |
| Port register skew | 5% of the period | passes: 30.4 ps on `clk`, 45.5 ps on `ring_clk` | `signoff` clocks, trial22 whole run |
| Power, workload at TT | | 129.1 mW, 79.4 mW of it in the banks | `signoff` power, trial22 whole run |
| Sustained throughput over the whole run (the workload of the specification's Verification plan) | at least 3.5 pairs per cycle | 3.40, missed: each segment's load of 384 DMA beats does not overlap the previous segment's merges | `signoff` bench, trial22 whole run |
| Throughput over the step phases (the same workload) | at least 3.5 pairs per cycle | 3.67 | `signoff` bench, trial22 whole run |
| Bench runs on the RTL | all pass | pass, with the cases of the five port faults | `signoff` bench, trial22 whole run |
| Bench runs on both netlists | all pass | pass on trial 22's netlists | `signoff` gatesim, trial22 whole run |
| Coverage | 90% of lines and branches | 99.47% and 99.06% | `signoff` coverage, trial22 whole run |
| Mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 20 of 20 | `signoff` mutants, trial22 whole run |
| Standard cells | about 115,000 planned (see below) | 116,679 after synthesis, 130,130 routed (`make cell-audit`) | trial22 synthesis and routed database |
| SRAM macros | 4L + 2 = 18 | 18 | `signoff` macros, trial22 whole run |
| Starting utilization on the L | 53% | 53.0% | trial18 floorplan |
| Die area (bounding box) | at most 106,000 µm² | 105,522 µm² (407.106 x 259.2 µm) | `signoff` goals, trial22 whole run |
| Off-list instances | 0 | 0 | `make cell-audit`, trial22 routed |
| SLVT share of instances | at most 32% | 25.37% | `make cell-audit`, trial22 routed |
| Hold buffers | under 10% of cell area | 3.40% (5,521 instances) | `make cell-audit`, trial22 routed |
| Register skew and insertion at SS | 40 ps, 350 ps | `clk` 163.0 ps and 668.2 ps, `ring_clk` 67.3 ps and 313.9 ps | `make clock-skew`, trial22 routed |
| Bank clock advance at FF | at least 45 ps | 65.7 ps or more; all 4,752 bank inputs meet hold (worst 33.4 ps) with no hold buffer | `make bank-hold`, trial22 routed |
| RX beat to bank write | at most 4 cycles | RTL assertion holds in every run; credit within 3 cycles at the ports | bench `test=latency` |
| Scan chains | 16, each in one clock domain | 16 (15 on clk, 1 on ring_clk), shift simulation passes on the routed netlist (17,300 flops) | `make scan-shift-final`, trial22 |
| Four-state reset | no control output unknown | passes on the routed netlist of trial 22 | `make reset4-final`, trial22 |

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
| `make flow-eco-edit ECO_EDITS=FILE ECO_MOVES='NAMES'` | Edits on the unfilled routed database from an ECO script of named instances, then the named instances moved off a detailed route marker, the new cells placed with every other cell locked, the global and detailed route of the nets they touch, fill, report and GDS (`flow/eco_edit.tcl`) |
| `make flow-eco` | Repair on the routed database: the extraction, the timing and design repair with the routed parasitics, the global route of the changed nets and their detailed route, each in a process of its own, then fill, report and GDS again (the detailed route took 2 h 21 min and 44.0 GB in trial 18r, so it runs alone on this machine) |
| `make flow-bridges` | The grid's M8 bridges on a database routed before the grid stage drew them (since commit fa9c138 it does), then fill, report and GDS again; it made trial 18b from trial 18's route at commit b9369d5, and a new layout does not need it |
| `make grid-drop DROP_STAGE=4_cts` | The project's static drop analysis of both supplies on a placed or routed database, to compare grids (sign-off's ir check measures the block) |
| `make feed-points` | The M9 feed points of each rail for the drop analysis (`signoff/ixia_rse.feeds.toml`), from the floorplan |
| `make flow-step STEP=do-cts` | One stage again from the saved database before it; steps up to placement run with the hold delay cells barred, as `make flow-place` runs them, and a list that mixes them with later steps is refused |
| `ROUTE_SNAPSHOTS=1 make flow-step STEP=do-5_2_route`, `make flow-route-resume` | The detailed route with its database written after each pass (`route_snapshots/drt_iterN.odb`), and the route resumed from the newest such snapshot, then fill (`flow/detail_route.tcl`, `flow/route_resume.tcl`) |
| `make wire-chains CHAIN_STAGE=3_5_place_dp` | The placement repair's wire buffers and their chains in one stage's database, with its setup slack and area |
| `make signoff` | The flow to the GDS, the hand-off views, the full `signoff` run and the routed checks |
| `make routed-checks` | The project's checks of the detailed placement, the netlists (scan shift on the placed and the final netlist, four-state reset of the synthesized and the final netlist) and the routed database, with their bad cases |
| `make views` | GDS, LEF abstract on the L, netlist, pin order, SPEF and Liberty at SS, TT and FF, and SDC of both modes in `build/views`; `make views-commit` copies the abstract and models to `views/`, which sign-off compares with the rebuilt ones |
| `make bank-hold`, `make ready-timing` | The bank-input hold and clock advance at FF, and the paths from `dma_out_ready` at SS |
| `make scan-shift`, `make reset4-netlist`, `make cell-audit`, `make clock-skew` | The project's own checks (see the DFT document) |
| `make layout-image` | The picture above, from the routed database (needs ImageMagick's `convert`) |

`.ci/run` installs what it needs and runs `make ci`. CI places in its own folder, `build/flow-ci`,
with the global placer's routability iterations off. They take most of the global placement, and they
move cells, not the netlist, floorplan or pins that CI's placed checks read; the trials and `make
signoff` keep them. From a clean clone of commit 8783b70 with an empty HOME, `.ci/run` passed in
19 min 3 s on 15 cores; the commits after it change records and documents only. The netlist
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
