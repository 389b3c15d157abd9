Trial 17: kept word select, kept reset pipe flops and the outline on the L's area
=================================================================================

Trial 17 runs from synthesis the RTL and outline changes that trial 16's whole sign-off called for
(``runs/trial16.rst``, ``runs/rtl_freeze.rst``):

- Each lane's 256-bit kept word select takes the parents' registered moves and no longer the
  steering's readiness, an AND over every lane's free flag (commit 1ed21c7). In trial 16, 224 of the
  360 failing setup endpoints ran through that select, worst -88.0 ps.
- The five reset pipe flops are kept apart in synthesis (commit 1ed21c7). Trial 16's netlist had one,
  the start of 68 more failing endpoints.
- The core's width comes from the L's own area (commit 7b81636), for the die area ceiling that
  trial 16 missed at 106,390 µm².

The flow is otherwise trial 16's. The trial runs at commit 7b81636 in ``build/flow-t17``, on 8
threads to global routing. ``make flow-final FLOW_VARIANT_NAME=t17`` at that commit repeats it.

Synthesis and floorplan
-----------------------

Synthesis gives 117,779 cells (13,081.9 µm²) and 17,418 flops, against trial 16's 117,309 cells
(13,138.9 µm²) and 17,414 flops; the four more flops are the kept reset pipe stages, and the netlist
has all five (``rst`` and ``lane_rst[0]`` to ``lane_rst[3]``). The floorplan's outline line reads::

    outline: cells 13082 um2, macros 28010 um2, core box 403.326 x 254.880 um, notch from
    (203.850, 131.760), L 77539 um2, utilization 53.0%

so the die is 407.646 x 259.2 µm, 105,662 µm² (trial 16: 410.454 x 259.2 µm, 106,390 µm², with the L
at 52.7%).
