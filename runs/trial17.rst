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

Placement
---------

Placement ran on 8 threads. Its first detailed placement was stopped by hand while the repair route
of trial 16 (``runs/trial16.rst``) reached 40 GB, and ran again from the saved resize database.

==========================================  ======================  ======================
Figure                                      Trial 16                Trial 17
==========================================  ======================  ======================
Bank input drivers sized, still over 120    2,422, 368              2,432, 403
ps
Slew and capacitance violations found by    3,783 and 361           4,724 and 553
the repair
Buffers inserted by the repair              10,014 in 3,097 nets    14,704 in 4,020 nets
Setup after placement, SS                   -2.9 ps, TNS -2.9 ps    -49.7 ps, TNS -99.9 ps
Hold after placement, FF                    -9.7 ps                 -9.6 ps
==========================================  ======================  ======================

No ``kept_reg_data`` endpoint misses setup after placement. The five that do are the lanes'
``recv_count`` registers, worst lane 3's at -49.7 ps, reached from the steering register through
its checks and ``recv_write``: the third group of trial 16's routed misses, which this trial does not
change. The repair inserted 47% more buffers than trial 16's, on a core 2.8 µm narrower; trial 15,
whose route did not converge, had 16,196.

Tree stage
----------

The tree stage took 47 minutes on 8 threads, at 3.0 GB at its peak, beside the continuous
integration run of the same commit. It split 14 leaf nets.

==========================================  ============================  ============================
Figure                                      Trial 16                      Trial 17
==========================================  ============================  ============================
Tree stage, setup at SS                     -8.2 ps, TNS -17.5 ps         -1.7 ps, TNS -3.2 ps
Tree stage, hold at SS and FF               11.2 ps and 7.5 ps            16.8 ps and -24.7 ps
Clock pins over 60 ps at TT (estimate)      none, worst 49.6 ps           none, worst 54.0 ps
``clk`` skew and insertion (estimate)       74.8 ps, 505.8 ps             113.6 ps, 568.6 ps
``ring_clk`` skew and insertion             38.1 ps, 280.2 ps             20.4 ps, 269.5 ps
``make bank-hold``                          pass, advance 64.9 ps or      pass, advance 72.5 ps or
                                            more, worst input hold        more, worst input hold
                                            35.8 ps, no hold buffer       28.2 ps, no hold buffer
==========================================  ============================  ============================

The figures come from the stage's timing report and from ``make clock-slew``, ``make clock-skew``
and ``make bank-hold`` on the stage's database. The hold repair found 3,860 endpoints, worst
-111.5 ps at FF on the DMA input pin registers (``u_dma_in/pin_data``), and stopped at -26.2 ps on
``u_dma_in/loading``, unable to add delay within that input's setup budget. The DMA input registers
are the latest registers of ``clk`` in this tree (``u_dma_in/pin_data[18]`` at 568.6 ps at SS),
while the ports' input delays count from the mean register arrival, so their hold paths from the
ports start some 120 ps early at FF. In trial 16 the port register skew passed sign-off. A probe
on the stage's database (OpenSTA at SS with placement parasitics and the M5 clock wire; its script
was not committed) shows the DMA pin registers' leaf buffer, ``clkbuf_leaf_81_clk_root_regs`` at
the left edge (8.6, 188.7), reached through a stage of 132.7 ps from ``clkbuf_5_8__f_clk_root_regs``,
which drives ten leaf buffers and 54 fF, against about 30 ps for each stage above it. The
placement of that buffer and its wire were not examined further.

A second probe measured each leaf buffer's distance from the centroid of its registers: three in
this tree and five in trial 16's are more than 20 µm away, all at the partitioner and the DMA's
register arrays, pushed to the same lines (x = 114.9 µm, x = 47.2 µm, y = 131.5 µm). Trial 16's two
partitioner leaves among them are those whose pins missed the clock slew limit after routing. The tree is not fit for the detailed route, and
the next start of this trial goes back to the tree stage with it and with the two clock slew causes
of ``runs/trial16.rst``.

Trial 17b: tree wires buffered every 80 µm
-------------------------------------------

The tree stage ran again from trial 17's placement, in ``build/flow-t17b`` at commit 083611f, with
the tree builder told to buffer its wires at least every 80 µm (``-distance_between_buffers 80``),
for the 150 µm stage that made the DMA pin registers the latest of ``clk``. It took 48 min 54 s on 8
threads at 3.0 GB, beside trial 17's global route.

==========================================  ============================  ============================
Figure                                      Trial 17                      Trial 17b
==========================================  ============================  ============================
Tree stage, setup at SS                     -1.7 ps, TNS -3.2 ps          -4.8 ps, TNS -28.4 ps
Tree stage, hold at SS and FF               16.8 ps and -24.7 ps          4.0 ps and -0.3 ps
Registers of ``clk`` after padding, SS      455.1 to 568.6 ps             457.8 to 538.3 ps
Clock pins over 60 ps at TT (estimate)      none, worst 54.0 ps           none, worst 54.8 ps
``clk`` skew and insertion (estimate)       113.6 ps, 568.6 ps            81.6 ps, 539.0 ps
``ring_clk`` skew and insertion             20.4 ps, 269.5 ps             16.3 ps, 268.8 ps
``make bank-hold``                          pass, advance 72.5 ps, worst  pass, advance 77.8 ps, worst
                                            input hold 28.2 ps            input hold 37.9 ps
==========================================  ============================  ============================

The latest ``clk`` register is now a TX data register (``u_tx/tx_data[153]``), and the DMA input
ports' hold misses are gone; the hold repair still ends short of its 10 ps margin, at -0.3 ps at FF.
The leaf buffers far from their registers are the same as in trial 17, since the option does not
move leaves. Trial 17's global route was stopped in its repair, after its global route had ended
with no overflow and the repair had found 2,404 failing endpoints under the global route's
parasitics (-34.4 ps when stopped), and trial 17b's global route was started in its place.

Trial 17b's global route started at 16:35 and ended with its session, without a database. Its first
repair under the global route's parasitics started at -140.6 ps at SS over 1,369 endpoints, worst at
lane 0's ``recv_count[12]``, and its log's last line, written at 17:35, stood at -56.1 ps after 250
iterations, worst at lane 3's ``err_overflow``, from the steering register through its checks and
across the die. That path was
changed in the RTL for trial 18 (``runs/trial18.rst``), which replaces trial 17b.
