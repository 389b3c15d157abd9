Trial 1: first synthesis and global placement
=============================================

The first full RTL (commit fc360ea, four lanes, 18 banks) was synthesized and carried through global
placement with the flow at commit 79713a4. It settled the die shape and gave the first cell count
and placed timing.

Die shape
---------

``initialize_floorplan`` takes the L as a six-vertex polygon in this OpenROAD. It makes rows only
inside the L and covers the notch with system-reserved obstructions on every layer, and ``place_pins``
places pins on the notch's inner edges. Before this run, the same polygon mode was taken through
every stage to the GDS on the flow's small stock test design (not this design): routing ended with 0
violations and the DEF keeps the six-vertex ``DIEAREA``. One stock step fails on it: the final report
deletes every obstruction and stops with::

    [ERROR ODB-1111] You cannot delete a system created obstruction (isSystemReserved).

``flow/final_report.tcl`` lets that clean-up pass over the system-reserved obstructions, and the
stock test design then reached the GDS. The polygon die is therefore used, and the plan's fallback
(a box die with blockages over the notch) is not needed. The abstract LEF from a polygon die was not
tried yet.

Cell count
----------

Synthesis (hierarchical, ``-noabc``, no adder map, LVT, RVT and SLVT) gave::

    cells 125026 (13581.3 um2), tap and filler 0
    macro fakeram7_64x256 18
    threshold L 22152 (17.7%)  R 62641 (50.1%)  SL 40233 (32.2%)
    register DFFHQNx1_ASAP7_75t_L 16452
    register ICGx1_ASAP7_75t_R 22

Every flop is a DFFHQN, so every one has an SDFH scan version. The count is 2.5 times the
specification's planned 50,000 cells. Each lane is about 11,900 cells, of which the adder is 2,900
and the word packer 2,300. The core came out as a 410.5 x 254.9 um box with the notch from
(207.4, 131.8), 78,916 um2 on the L.

Placed timing
-------------

At the slow corner, with ideal clocks, the 5% derates, 10% on the banks and 33 ps of uncertainty::

    corner slow: setup wns -63.7 ps, tns -3683.8 ps, hold wns 39.3 ps
    corner fast: setup wns 244.4 ps, tns 0.0 ps, hold wns -1.8 ps

The five worst paths all start at the DMA steering's range bound and end in lane 2:

    ================================================  ========
    endpoint                                          slack ps
    ================================================  ========
    u_lane[2].u_lane/kept_count[11]                   -63.7
    u_lane[2].u_lane/kept_reg_data[140]               -41.7
    u_lane[2].u_lane/u_clock_gate.u_icg/ENA           -38.1
    u_lane[2].u_lane/kept_reg_data[6]                 -37.9
    u_lane[0].u_lane/recv_count[5]                    -36.2
    ================================================  ========

The range compare in ``u_steer`` takes about 660 ps in 13 levels from ``u_dma_range/bound[65]``, and
its result then fans out to the lane's 256-bit kept word register and count through a buffer tree of
about 150 ps. Registering the steering decision, or a parallel-prefix compare, is an RTL change and
was passed to the RTL owners. Fifty endpoints fail. The run table's overflow for this run is the global placer's final density
overflow, since nothing was routed.

Checks
------

The early sign-off run on the placed database passed lock, placement taps, constrained, exceptions
and sdc once the reset pins had a clocked zero input delay (without it ``check_setup`` counted the two
synchronizer inputs as unconstrained endpoints). The project's own checks found two faults of the
flow on this run:

* 12 cells stood in the notch after global placement (port buffers and timing-driven buffers), since
  the global placer sees only the rows' bounding box.
* The buffers that timing-driven placement inserts had no supply connection, since ORFS connects
  them only at the final report.

Fix
---

A hard placement blockage now covers the notch, the global placement hook runs ``global_connect``,
and the same hook runs one setup repair pass by sizing and threshold voltage (no new buffers) before
the placed timing report (commit cb5fab6). Trial 2 repeats the run from a clean build.

Not checked
-----------

Bank timing rests on the typical-only fakeram7_64x256 view, so the slacks through the banks are
estimates. Routing, clock tree, hold after the tree and the shift mode's slack were not run. The
scan chains are not stitched.
