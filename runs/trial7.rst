Trial 7: clock pin buffers, scan enable tree and detailed routing
=================================================================

RTL at commit 7f02011, as in trial 6, and flow scripts at commit fbb7fb6. The run was ``make
flow-final`` in ``build/flow``, on 8 threads to global routing and 12 in detailed routing.

Changes from trial 6
--------------------

- ``scan_en`` is freed ahead of placement's ``repair_design`` (``flow/resize.tcl``), so it gets a
  buffer tree there. Placement repair inserted 12,140 buffers (135,528 instances after it).
- Each clock port drives a BUFx24 placed at its pin (``flow/pre_cts.tcl``). The tree builder
  traces through it and builds the register, gate and bank trees below it as before.
- The bank tap search no longer lets two bank groups take one tree buffer, and its register mean
  leaves out the bank clock pins.
- Antenna repair is skipped. The technology LEF has no antenna rules and the platform no diode,
  and in trial 6 the repair ran for over 30 minutes without an end.

Clock tree
----------

Setup and hold repair on the built tree left, with placement parasitics::

    corner slow: setup wns -2.5 ps, tns -2.5 ps, hold wns 10.0 ps
    corner fast: setup wns 244.6 ps, tns 0.0 ps, hold wns 9.5 ps

against -83.0 ps and -2,483.9 ps in trial 6. The lane gates' enables, which led trial 6, met
with 4 ps to spare, and the paths from ``dma_out_ready`` met by 13.9 ps (``make ready-timing``).
Hold repair still started from -83 ps on the DMA input registers, whose input budget counts from the
mean clock arrival.

``make clock-skew`` and ``make bank-hold`` on this database::

    clk: 15855 registers, arrival 508.4 to 696.4 ps, mean 565.7 ps
    FIGURE clk_register_skew_ps 188.0
    FIGURE ring_clk_register_skew_ps 54.3
    FIGURE ring_clk_insertion_ps 352.2
    FIGURE bank_worst_hold_ps 10.2
    FIGURE bank_clock_advance_min_ps -3.4
    FIGURE bank_hold_buffers 0

The pin buffer did not shorten the insertion delay. Every bank input met hold without a hold
buffer. The lanes' banks led their registers by 51 to 132 ps, but the repacker's group found every
early buffer taken by a lane group and landed on a late one (-3.4 ps). Both figures read the clock
wires with the platform's resistance, not the M5 value that the tree stage uses, so they are
pessimistic until the routed parasitics exist.

Global route
------------

With scan_en buffered in placement, the global route stage's own repair ran to its end. The
stage took 36 minutes: 7 minutes of routing with no overflow after 11 extra iterations, then
``repair_design``, setup and hold repair. Its closing report, with global-route parasitics::

    corner slow: setup wns -66.0 ps, tns -367.3 ps, hold wns 10.7 ps
    corner fast: setup wns 253.2 ps, tns 0.0 ps, hold wns 8.2 ps

The worst path runs from lane 0's ``kept_set`` register through the steering unit into lane 2's
``kept_reg_data``, and its capture clock arrives 83 ps before the launch clock. The lane gates'
combinational enables were back at -33.4 ps.

Detailed route
--------------

The first pass took 26.7 minutes and left 94,734 violations, with 37.6 GB of peak memory on 12
threads. The second pass had reached 30% and 77,288 violations after 8.5 minutes. Two detailed
routes of this size do not fit in the machine's 48 GB together, and this one could not end before
trial 8, which carries the RTL to be frozen, reached detailed routing, so it was stopped there.

Summary
-------

=================  ========  =========  =========  ========  ===========
Stage              WNS ps    TNS ps     hold ps    overflow  cells
=================  ========  =========  =========  ========  ===========
detailed place     -5.8      -5.8       -9.2                 126,231
clock tree         -2.5      -2.5       9.5                  130,602
global route       -66.0     -367.3     8.2        0         132,219
=================  ========  =========  =========  ========  ===========

Slacks are the flow's own reports (slow-corner setup, fast-corner hold). Cells are the detailed
placer's "Total cells" counts.
