Ixia-RSE design review
======================

The plan was reviewed against the requirements before design work, in 13 findings (rows 1 to 13) and
then in 5 further cases (rows 14 to 18). Rows 19 to 37 are faults that the layout trials found in the
design and its flow, and each row gives the failing case, its severity, the fix or
the reason for none, and the item that covers it. Items marked "layout" need the routed block and are
run in the first full layout pass, and the status column names the run record once an item has run.

.. list-table::
   :header-rows: 1
   :widths: 4 27 7 28 24 10

   * - No.
     - Failing case
     - Severity
     - Fix
     - Cover
     - Status
   * - 1
     - With S = 3, a partner's step-2 beats fill the 8-entry RX FIFO and its credits while step 0 is
       still due, so step 0 never completes and no bank set is freed
     - high
     - The packet engine delivers RX beats in step order, holds early beats itself and returns TX
       credits independently of RX (integration requirements)
     - ``test=steps``
     - passes (bench, commit 0f0055a)
   * - 2
     - Over the whole run the DMA-bound load leaves the lanes idle, and four lanes give about 3.3 pairs
       per cycle against 3.5
     - medium
     - None at four lanes. The sustained figure is taken over the whole run, loads included, and the
       step-phase figure is reported beside it
     - ``test=workload``, both figures
     - missed: 3.40 over the whole run, 3.67 over the step phases (bench, commit a7d1e91)
   * - 3
     - From step 1 each kept pair takes a whole bank word, so a bank overflows after 64 pairs, and a
       rewritten word without a write mask loses pairs
     - high
     - One 4-pair word packer per source lane on the kept path, and a straddling word is written to
       both child lanes
     - ``test=directed`` scoreboard, assertion of at most ceil(pairs/4)+1 words per bank
     - passes (bench, commit 0f0055a)
   * - 4
     - In back-to-back segments a partner leading by 20 cycles sends step-0 beats that are steered with
       the last step's bounds and dropped, last beat included, so the segment hangs
     - high
     - A segment starts on its first accepted DMA beat and takes the configuration then. Early step-0
       RX beats wait in the RX FIFO (row 16)
     - ``test=partner_lead``
     - passes (bench, commit 0f0055a)
   * - 5
     - A core reset alone clears the engine's TX credits, the packet engine never grants them again,
       and the next segment stalls on its first far pair
     - high
     - Link-up levels in both directions. A side that sees the other down clears its send credits, and
       both advertise their free receive entries when the link comes up (row 18)
     - ``test=core_reset``
     - passes (bench, commit 0f0055a)
   * - 6
     - A bad ``rx_step`` or pair on a step's last beat drops the only last flag and hangs the segment,
       and a beat sent without a credit returns one
     - high
     - Errors drop the pairs but keep the last flag, an uncredited beat returns no credit, and abort
       ends a segment with ``dma_out_error``
     - ``test=errors``, ``test=abort``
     - passes (bench, commit 0f0055a)
   * - 7
     - After a core reset a DMA beat in the first cycle takes the cleared configuration, and a segment
       can start between two configuration writes
     - high
     - The core's copy has a valid bit, a commit publishes the whole set in one handshake, and
       ``dma_in_ready`` waits for a valid, enabled copy (row 15)
     - ``test=core_reset``, ``test=ring_reset``, ``test=directed``
     - passes (bench, commit 0f0055a)
   * - 8
     - An asynchronously asserted reset reaches about 11,000 synchronous-reset flops at an untimed
       moment, so a port handshake can complete into logic partly in reset
     - high
     - Two-flop synchronizers assert and release each reset synchronously, both clocks run during
       reset, and the port handshake registers enter reset no later than the logic behind them
     - ``test=reset_random``, ``test=reset_min``, assertion of no port handshake during internal
       reset, four-state reset simulation
     - bench and assertion pass (commit 0f0055a); four-state simulation passes on the RTL and a fresh synthesis
   * - 9
     - A registered ``dma_out_ready`` is seen a cycle late and loses or repeats a beat
     - high
     - ``dma_out_ready`` steers the 2-entry output skid directly, about 200 ps of the 450 ps left
       inside
     - ``test=backpressure``, slow-corner timing report from ``dma_out_ready`` (layout)
     - bench passes (commit 0f0055a); after the clock tree, ``make ready-timing`` finds the 790
       paths from ``dma_out_ready`` missing the slow corner by up to 59.1 ps in trial6, meeting it by
       13.9 ps in trial7 and missing it by 21.9 ps in trial8 (placement parasitics); on trial8's routed
       database with extracted parasitics they miss by 17.0 ps; on trial11's routed database, with
       the wider lane channels, they meet by 7.7 ps, closed
   * - 10
     - A 50 to 80 ps bank clock advance sized at SS shrinks to 29 to 48 ps at FF, against a hold that
       the typical-only view keeps at 50 ps, so the 4,752 bank inputs fail hold by up to 9 ps
     - high
     - The advance is at least 45 ps at FF, about 80 ps at SS
     - Fast-corner hold report on every bank input after the clock tree, with the count of hold
       buffers on those nets (layout)
     - trial8, routed, extracted parasitics at FF (``make bank-hold``): all 4,752 bank inputs meet
       hold (worst 54.1 ps) with no hold buffer on a bank input, and every bank leads its registers
       by 79.5 ps or more; trial11 routed: all meet (worst 53.7 ps), advance 73.8 ps or more, no
       hold buffer, closed
   * - 11
     - Synthesis prefers DFFHQx4, which has no scan version, so the flops cannot become scan flops
     - high
     - Synthesis is also kept off DFFHQx4, the falling-edge flops and the asynchronous set and reset
       flop
     - Flop-type count after synthesis, scan shift simulation through all 16 chains (layout)
     - flop count and shift simulation pass on the placement (trial5); the shift simulation passes
       through all 16 chains (16,103 flops) on trial8's and trial11's routed netlists, closed
   * - 12
     - Setting the lane count by cell count ignores the throughput that the lanes serve
     - medium
     - None. The lane count follows the size rule within the accepted 4 to 5 lanes, the throughput
       target binds at either count, and the floorplan takes the count from the netlist
     - First-synthesis cell count at 4 and 5 lanes in the run records, ``test=workload``, macro count
       4L+2 in the CI floorplan check
     - counts in trial1 and trial2, workload 3.67, macro count passes (trial5)
   * - 13
     - A supply grid on M5 over the macros breaks the rule that power uses only M8 and M9
     - medium
     - The banks' M4 supply stripes are tied to the M8 and M9 mesh by via stacks, with no supply strap
       on M3 to M7
     - CI floorplan check (supply layers, macro count, orientations), supply layers on the routed grid
       (layout)
     - floorplan check passes on the placement (trial5) and on trial8's routed database, with no
       supply strap on M3 to M7, closed
   * - 14
     - An engine that drops pairs sends its partner an incomplete half, and the partner's result is
       wrong with ``dma_out_error`` at 0
     - high
     - ``tx_error`` on each step's last beat carries the segment error, and ``rx_error`` on a received
       last beat sets the partner error, which joins ``dma_out_error``
     - ``test=errors``
     - passes (bench, commit 0f0055a)
   * - 15
     - The ring side resends the old configuration when the core leaves reset, so the tail of an
       interrupted DMA input starts a segment
     - high
     - No resend. The core's copy stays invalid until the host commits again
     - ``test=core_reset``
     - passes (bench, commit 0f0055a)
   * - 16
     - An early step-0 RX beat starts a segment before the host's commit has reached the core, and the
       host cannot tell when a commit has been taken
     - high
     - A segment starts only on its first accepted DMA beat, and STATUS shows commit_pending, which the
       host waits for before it starts the DMA
     - ``test=partner_lead``, ``test=directed``
     - passes (bench, commit 0f0055a)
   * - 17
     - An abort that ends only the current RX step leaves the later steps' partners waiting for TX
       steps that never come, and their beats reach the next segment
     - high
     - Abort runs the segment out through step S-1, sends an empty last beat with ``tx_error`` for
       every unsent step, and outputs one error beat
     - ``test=abort``
     - passes (bench, commit 0f0055a)
   * - 18
     - Advertising all 8 RX credits at link-up while FIFO entries are still occupied lets the packet
       engine overrun the FIFO
     - high
     - Each side advertises only its free receive entries, and an occupied entry returns its credit
       once, when it drains
     - ``test=core_reset``, ``rx_link_up`` dropped with beats in the FIFO
     - passes (bench, commit 0f0055a)
   * - 19
     - The unload path runs in one cycle from a lane's ``read_set`` register through its 256-bit set
       select and across the die to the repacker's ``word_in``, about 1,150 ps of data against
       1,055 ps
     - high
     - Each lane registers its result word after the set and bank selects, and the repacker takes it
       one cycle later (commit c7a99a5)
     - Slow-corner setup on the routed database, bench, coverage and mutants on the changed RTL
     - trial 11 routed -171.7 ps, trial 12 placed -102.0 ps; trial 13 placed -3.9 ps, bench passes at
       3.67 pairs per cycle, open until signed off
   * - 20
     - The supply grid's M8 straps are cut at the rails' own via stacks, so M9 straps without a feed
       point draw their current through the cell rails, 16.00% drop on VDD
     - high
     - M9 straps every 2.7 µm and an M8 strap on every rail and bank supply pin, drawn after the stacks
       (commit c1430be)
     - ``signoff`` ir on the routed database
     - 2.49% and 2.83% with sign-off's drop method on trial 11's database, open until signed off
   * - 21
     - Stacked banks abut, so the upper bank's first read pin lies one track from the lower bank's M4
       obstruction, 8 spacing markers
     - medium
     - Stacked banks stand ten tracks apart
     - ``signoff`` routing and drc
     - in trial 13, open until signed off
   * - 22
     - Bank clock gates with a four-drive cell up to 51 µm from their bank's 25 fF clock pin, and leaf
       clusters that reach far registers, 152 ps of clock slew at TT
     - medium
     - Eight-drive bank gates beside their bank's clock pin, and a 45 µm cluster diameter
     - ``signoff`` clocks slew at TT
     - trial 11 routed 82 pins over 60 ps; 13 by estimate in trial 13, 81 in trial 15 (leaf clusters
       of two distant register groups), open until signed off
   * - 23
     - A repair buffer on a net that crosses the back-to-back banks of lanes 0 and 1 lands 33 µm from
       any row, so legalization fails unless cells may move a millimetre
     - medium
     - Cells over a bank or its halo are moved past the nearest clear edge before legalization, which
       then keeps its default reach
     - Detailed placement of every trial
     - largest move 18.8 µm in trial 12 and 10.0 µm in trial 13, closed
   * - 24
     - When no tree buffer gives a lane's banks an advance inside the window, the tap search takes one
       outside it, and lane 2's bank gates are clocked 440 ps before the lane's registers
     - high
     - The advance counts from the mean clock arrival of the registers of the lane that owns the
       banks; a group past the ceiling gets delay stages, and the tree stage stops with an error on
       any group left outside 45 to 130 ps; ``scripts/bank_hold.tcl`` counts the same way
     - Tree stage report of each group's advance, slow-corner setup into the bank gates' enables,
       ``make bank-hold`` and its bad case
     - trial 13: advance 161.6 ps against the 130 ps ceiling, -159.7 ps at global routing; trial 14:
       48.2 to 118.7 ps, worst bank gate enable within 5 ps at global routing; trial 15: 65.5
       to 125.8 ps, global routing met; routed figures open
   * - 25
     - The supply via stacks' M6 pads are 54 nm squares off the 64 nm tracks, in the wide-metal
       spacing class, so each blocks between three and four M6 tracks, and with the stacks of the
       new grid 85% of the M6 tracks are unusable and the route's violations double
     - high
     - The supply grid stage redraws every stack below M8 as one-cut stacks on the track columns, with
       minimum-width pads on their tracks, and stops on a broken stack
     - Stage log of stacks redrawn and kept, ``check_power_grid``, the route's M6 classes, ``signoff``
       routing, drc and ir
     - trial 15: 122 of 45,408 stacks kept, M6 spacing after pass 0 at 70 against 10,384 in trial
       13; open until signed off
   * - 26
     - A bank group's clock driver hung on a trunk net of the tree, so the long wire to the driver
       loads the trunk (248 µm on the root net for lane 0) and delays every register below it
     - medium
     - The driver hangs on a copy of its tap buffer, placed beside the tap with its input on the tap's
       input net
     - ``make clock-skew`` and the tree stage's setup report
     - on trial 14's placement 117.3 to 89.3 ps of ``clk`` skew by estimate and -7.9 to -0.8 ps of
       setup; open until signed off
   * - 27
     - Each write data bit drives the same pin on two stacked banks, 47 µm apart, from an INVxp67;
       repair buffers those nets two or three times instead of sizing the driver, and the buffers
       crowd the 10 µm beside the banks' pin edges to 85 to 88% cell density, where the detailed
       route keeps most of its violations
     - high
     - Every driver of a bank input is sized up before the repair until its bank pins see at most
       120 ps at SS
     - Resize stage log, cell density beside the pin edges, the route's violations by region,
       ``signoff`` routing
     - trial 15: 3,016 of 4,288 violations after pass 5 in the strip beside lane 1's kept banks, route
       stopped after pass 6; trial 16: 10,014 repair buffers against 16,196, the edge bins at 46 to
       74%, and its detailed route ended with no violation after pass 12 (1,259 after pass 3
       against trial 15's 7,825); open until ``signoff`` routing passes
   * - 28
     - The tree builder can gather two distant groups of registers into one leaf cluster, up to
       119 µm across against its 45 µm diameter, and the leaf buffer drives both through unbuffered
       wire (81 clock pins over 60 ps at TT by estimate in trial 15)
     - medium
     - A leaf net wider than the diameter is split at its widest gap, the far group on a copy of the
       leaf buffer
     - ``make clock-slew`` on the tree stage's database, ``signoff`` clocks
     - trial 15's tree in memory: 81 pins to none; trial 16: 13 nets split in the stage; open until
       signed off
   * - 29
     - The 256-bit select of each lane's kept word took the steering's write, whose readiness is an
       AND over every lane's free flag, so a lane's ``holds_result`` or ``kept_set`` reached another
       lane's ``kept_reg_data`` across the die in one cycle (224 of trial 16's 360 failing setup
       endpoints, worst -88.0 ps from lane 2 to lane 0 through 8 wire buffers)
     - high
     - The select takes the parents' moves, which come from registers, and the DMA word otherwise;
       the DMA writes only at step 0 and a parent moves only at step 1 or later
     - ``kept_source`` assertion in every bench run, with its break in
       ``tests/rtla_assertions/run.sh``; ``signoff`` slack
     - assertion holds in the 12 bench runs at four lanes and fires on the break; open until a
       trial with the change signs off
   * - 30
     - Synthesis merged the five equal reset pipe flops (``rst`` and one ``lane_rst`` a lane) into one,
       which drove every synchronous reset of the block through a buffer tree (68 of trial 16's 360
       failing setup endpoints, worst -73.1 ps at lane 0's ``kept_reg_data``)
     - medium
     - Each stage is an ``always_ff`` of its own with a keep attribute
     - The synthesized netlist's reset pipe flops, ``signoff`` slack
     - open until a trial with the change signs off
   * - 31
     - The steering register's write decision took the beat's 32-bit index compares (each lane's last
       stored index, the pair order and the lane bounds), the pair and data checks, then crossed the die
       to every lane and entered the lane's word count in the same cycle (trial 17b's global route
       repair started at -140.6 ps over 1,369 endpoints, worst at the lanes' ``recv_count`` and
       ``err_overflow``)
     - high
     - The compares run on the FIFO head and are registered with the popped beat; the last stored index
       that the head is compared with is the one the current edge leaves. The RX latency stays four
       edges
     - Every bench run (RX checks, order and error runs), mutants, the RX latency assertion;
       ``signoff`` slack
     - open until a trial with the change signs off
   * - 32
     - Synthesis folded each lane's word count increment behind the late write decision, so that
       decision passed seven gates in the lane (trial 17b's tree-stage placement estimate: 265 ps from
       the lane's input to ``kept_count``)
     - medium
     - Each count keeps its successor in a register, and the write decision only selects between the two
     - ``g_count`` assertion in every bench run, with its break in ``tests/rtla_assertions/run.sh``;
       ``signoff`` slack
     - open until a trial with the change signs off
   * - 33
     - At each bank edge the rows' M8 straps and the banks' M8 straps ended on different M9 straps, so
       the row region between two banks was joined to the feed points over the banks beside it only
       through its M9 straps to the rows above the banks (trial 16's VSS drop of 3.61%, worst in the
       20 µm gap between lane 1's received banks and lane 2's kept banks)
     - medium
     - M8 bridges from each strap end to the nearest M9 strap of its net that crosses the other mesh,
       drawn by the grid stage, and by ``make flow-bridges`` on a database routed before them
     - ``make grid-drop`` on trial 18's tree-stage database; ``signoff`` ir and drc
     - open until a trial with the change signs off
   * - 34
     - The flow named its fitted layer values in ``SET_RC_TCL``, which no script of the installed ORFS
       reads, and the platform sets that variable again after the design's configuration, so every
       stage from trial 12 to 18 timed and repaired on the platform's values, 1.02 to 1.50 times less
       capacitance per micron than the extraction on M2 to M7 (trial 18: global route stage 0.0 ps,
       routed -109.6 ps)
     - high
     - The values are given in ``LAYER_PARASITICS_FILE``, which the stage scripts read, and sourced
       again after the detail placement script's own; cut resistance scaled for the routed cut count
       and a 20 ps setup margin in the global route stage's repairs
     - Every stage log names ``flow/set_rc.tcl``; the global route stage's slack against ``signoff``
       slack on the same database
     - trial 19 (``runs/trial19.rst``); open until a trial with the change signs off
   * - 35
     - The repair stage on the routed database extracted, repaired and wrote its database in one
       process, and the extractor re-encodes the wires it reads: the written database reads to the
       detailed router as 68,542 markers in a 40 µm square where the routed one has 61, and the route
       of the repaired nets counted 1,757,181 violations at 10% of its first pass (trial 18r)
     - high
     - The extraction runs in a process of its own that writes only the SPEF, which the repair reads
     - ``make flow-eco``: the route of the repaired nets, then ``signoff`` routing, drc and lvs
     - trial 18r (``runs/trial18.rst``)
   * - 36
     - ``test_mode`` is held by case analysis in both modes, so the placement stage's port buffering
       skipped it and no repair touched its net (trial 18b: 440 ps at the port and 610 ps at its
       loads, SS)
     - medium
     - The port is freed for the placement stage's design repair, as ``scan_en`` is; on a routed
       database the repair stage buffers it at the port and repairs with the case analysis lifted
     - ``signoff`` electrical
     - trials 18r and 19; open until signed off
   * - 37
     - Each lane's clock enable took the RX beat pop, which is the steering's decision over every
       lane's readiness, so a path ran from one lane's ``recv_set`` through the steering into every
       other lane's ``wake`` register (trial 20: -236.0 ps placed, -36.5 ps at the global route stage
       end, its only setup failures)
     - high
     - The enable takes the RX FIFO head's valid, a register output that is 1 whenever the pop can be
       (commit a7d1e91)
     - ``gate_open`` assertion in the bench's runs with assertions on, and its break in
       ``tests/rtla_assertions/run.sh``; setup at the global route stage and in ``signoff`` slack
     - trial 21 (``runs/trial21.rst``); open until signed off
