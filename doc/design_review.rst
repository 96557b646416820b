Design review
=============

The plan was reviewed twice before design work, each time against the requirements and the
plan alone, by working concrete cases through it. Each row below is a fault that was shown
with a failing case, the fix now in the specification, and the test or run that covers it.
Rows 1 to 13 come from the first review and rows 14 to 17 from the second. Rows 18 to 23
come from a third review, of the NoC crossings, the south strip and the top's clock tree that
replaced the first floorplan's crossings and clocking, made against the requirements and the
plan before those were built into the flow. Rows 24 to 30 come from a fourth review, of the
I/O ECO revision (the link on the south edge, its landing registers and the tighter port
budgets), made against the requirements and the plan with the ECO's patch and constraints,
and timed on the base layout's sign-off extraction.

.. list-table::
   :header-rows: 1
   :widths: 4 22 8 26 22

   * - #
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - 1
     - A read miss leaves its way invalid until the fill. Hits to the other three ways turn
       the pseudo-LRU back to it, and a second miss takes the same way, so both fills land
       in one way and a write is lost.
     - high
     - A pending bit per way. Victim choice skips pending ways, and a miss that finds all
       four pending waits.
     - bench run ``collide`` (two misses and hits on one set, fills out of order; all ways
       pending); pipeline model
   * - 2
     - A write miss over a dirty victim needs to read the victim and write the new line in
       the same four single-port macros in one S2 cycle.
     - high
     - S0 holds for one cycle, so S2 reads the victim first and writes the new line in the
       next cycle.
     - bench run ``basic`` (write miss over a dirty line in every slice, then reads of both
       lines); pipeline model
   * - 3
     - A fill beat that validates its line from outside S1 collides with S1's write of the
       same set's state, losing a valid or dirty bit.
     - high
     - Beats collect in the fill buffer. The whole fill enters S0 as one operation, and only
       S1 writes the state.
     - bench run ``collide`` (fills under back-to-back hits to one set); pipeline model
   * - 4
     - The kit's model of the data macro ORs a write into the old word, so a rewrite of a
       used line reads back wrong.
     - medium
     - Own models of all three macros with a plain write and a stated read-during-write rule.
     - unit test ``make unit``; every bench run
   * - 5
     - Event counters on the register clock miss every pulse that falls between its edges.
     - medium
     - Counters run on ``clk`` and add up to eight slice pulses a cycle. The register bus
       reads them over the synchronous crossing.
     - bench run ``counters`` (bursts in all slices, then register reads)
   * - 6
     - Ports keep accepting for three cycles after a reset input falls, and the transfers are
       never answered.
     - high
     - Ready, valid and credit outputs are gated by the synchronized reset. The interface
       states the two-cycle window in which transfers are dropped, and the requesters are
       reset with the block.
     - bench run ``resets`` (port checks cycle by cycle, access in the
       first cycle after each reset)
   * - 7
     - A core reset clears the dirty bits but leaves counts in the dirty-row table, so rows
       start needless walks, and the first read after power-up returns X.
     - medium
     - A valid flop for each table way, cleared by reset.
     - bench run ``resets``; four-state simulation after reset
   * - 8
     - A fill of a read from before a core reset lands on an MSHR reused after it.
     - high
     - The controller's link end drops its requests on ``rst_n``, and a fill for an idle
       MSHR is dropped.
     - bench run ``resets`` (read in flight across the reset, stale fill injected);
       message model
   * - 9
     - A row that crosses the threshold while no write credits are free is never queued
       again, because later counts never reach the threshold again.
     - medium
     - Every count up that leaves the count at or above the threshold queues the row.
     - bench run ``scan`` (credits withheld, threshold lowered); workload figure
       ``writebacks_per_kcycle``
   * - 10
     - The spine was sized at the wrong cut, and the revision's link wires crossed it too.
     - high
     - A 2:1 merge per column, two outbound lanes, and the revision's pins below slice 7
       only. The spine is sized by its worst cut in both revisions.
     - global route of the top in both revisions (not run yet)
   * - 11
     - The cell limit read as the planned size; landing registers in the top for the
       slices' outputs would add about 6,600 flops.
     - medium
     - No change: the limit is twice the estimate. Buffering stays in the slices' queues.
     - first synthesis counts in the run table
   * - 12
     - Raising ``VWQ_DEPTH`` only to reach a cell count looks like padding.
     - medium
     - No change: the write-queue depth is the parameter that the requirements name for the
       size, within 8 to 32.
     - first synthesis record
   * - 13
     - The slice's drop run fed its whole M6 straps, so the M6 run between the top's M7
       landings fell in neither level's share.
     - medium
     - M7 repeats every 15 um, the slice pitch is a multiple of 15 um, and the slice's drop
       run takes its sources at the M7 crossings.
     - slice and top drop runs in sign-off (not run yet)
   * - 14
     - A write waiting for a fill replays after a later write to the same line that found
       the line valid in the cycle after the fill, so the older data wins.
     - high
     - A new request is also compared with the wait queue, and a match joins the queue
       behind the older request. The same holds for misses that wait because all ways are
       pending or every MSHR is busy.
     - bench run ``collide`` (write, fill, later write); pipeline model
   * - 15
     - A miss that finds the write queue full stalls in S1 and blocks fills, and with reads
       outstanding in every slice the link deadlocks.
     - high
     - An operation enters S0 only with VWQ places reserved for its possible writeback and
       miss. Fills need none, so they always pass.
     - bench run ``flow`` (credits withheld until fills are taken); message model
   * - 16
     - The top's drop run has no power for the slices, so its grid passes with far too
       little current.
     - medium
     - The top's sign-off takes each slice's power from the slice's own sign-off run, which
       counts its SRAMs (63 mW) and cells at workload activity, drawn at the slice's M6
       supply pins.
     - top drop run in sign-off (not run yet)
   * - 17
     - The register-clock divider had no defined reset. Cleared by the core reset, it stops
       ``reg_clk`` during a core reset alone, and at power-up the register reset never acts.
     - high
     - The toggle is cleared only while both resets are asserted, and the register reset is
       held until ``reg_clk`` has run four cycles with ``reg_rst_n`` released. A core reset
       alone leaves ``reg_clk`` and ``reg_phase`` running.
     - bench run ``resets`` (both released together as well)
   * - 18
     - In the ECO revision about 100 of the link's 1,075 south-edge pins stand over slice 6
       and land in the spine west of the cut between columns 2 and 3. Their runs to the link
       logic under column 3 add to that cut, which already needs about 94 um of tracks
       against the 90 um spine, and the spine cannot grow within the die-area goal.
     - high
     - The pins are packed from the east end at the crossing rule's density (the plan gives
       the span). The cut's count with the link wires is to be shown by the revision's global
       route; if it does not hold, those wires go over the channel between slices 6 and 7.
     - global route of the ECO revision (not run yet)
   * - 19
     - The NoC pins spread over 440 um still leave some neighbours on adjacent places, so the
       worst crossing is no better than with the pins packed, and the outer landings stand up
       to 95 um further from the NoC logic, adding runs to the spine near x = 600 um.
     - medium
     - Kept: the spread lowers the typical crossing's capacitance (median 0.096 fF/um against
       0.14 when packed) and the worst crossing is within the limit either way; the spine's
       extra load is judged by global route and setup at the NoC ports.
     - global route of the top (overflow) and sign-off slew and setup of the top (runs
       ``crossing rule`` and ``column clock tree``)
   * - 20
     - Registers join the tap of the nearest column, so a unit that straddles a boundary
       (the NoC logic sits over the trunk's root at x = 450 um) is split between taps, and two
       of its registers a few um apart share only the trunk above the root: about 72 ps of
       hold derate at SS instead of 10 to 20.
     - medium
     - Not changed in this layout. Assigning taps by unit, with a tap of its own at the root,
       is open; the hold buffers that the split costs are counted in the run record.
     - hold after the tree and hold-buffer count of the top (run ``column clock tree``)
   * - 21
     - Balancing takes the slice's registers at its pin plus the middle of the view's
       minimum and maximum clock tree path, which the SRAMs' clock pins set; the slice's port
       registers average 11 ps earlier at SS, so the top ends about 11 ps late against them.
     - low
     - Not changed; the skew check bounds the result (62.5 ps) and the hold repair covers the
       11 ps. Balancing on the port registers' mean from the slice's own skew check is open.
     - ``check-skew-top``
   * - 22
     - Chains stitched by location change gate group wherever two neighbouring flops sit
       behind different gates, and each such link gets the unshared paths of two groups.
     - low
     - Not changed; stitching by tap and group is open, and the hold buffers on scan links are
       counted in the run record.
     - hold in the shift mode; ``check-scan-top``
   * - 23
     - The plan gave the top two outlines, 511.74 um tall in the RTL-freeze table and
       516.06 um in the floorplan.
     - low
     - One outline, 900.16 x 516.06 um (464,537 um2), with the note that the goal leaves no
       height to spare.
     - goals check of the top's sign-off (die area); the top's floorplan check,
       ``check-floorplan-top`` on the placed base in CI and in ``make signoff``, and
       ``check-floorplan-top-eco`` on the ECO revision's routed layout in ``make signoff``
   * - 24
     - The plan counted 64 pin places in a 15 um period of M7; after the band, its margins,
       the straps and the rule's clearance there are 48.7 (the base found 1,425 over 29.3
       periods). Packed from the east end the 1,075 link pins span x = 569 to 897 um, not
       645 to 895, and 355 of them, not 100, land west of the cut between columns 2 and 3,
       where the base's global route already has 76 of its 87 overflowing edges.
     - high
     - The plan and the interface now give 569 to 897 um and 355 wires west of the cut. The
       ECO's layout stage put the 1,075 pins at 568.46 to 897.17 um and routed every crossing;
       the release run's whole sign-off of the revision passed routing, DRC on its 947 sampled
       windows and the slew limit at every corner (runs/07_release.rst). Closed.
     - pin range reported by the ECO's pin step; global route of the ECO (overflow in the
       spine at x = 540 to 700 um)
   * - 25
     - At 625 ps the base's NoC inputs fail at SS: ``noc_rsp_ready`` to the enable of the
       response node's head clock gates -46.6 and -39.0 ps, and six ingress paths from -45.9
       to -7.7 ps. Of the gate path only about 118 ps is logic that repair can shorten; the
       crossing takes 164 ps and the gate's clock arrives 280 ps before the reference.
     - high
     - The proposed hold multiplexer moved the miss to the head's data inputs, where hold
       repair put its buffers (-57.8 ps; reverted). Fixed on the base at its cause instead:
       the head gate's copies each drive a run of at most 16 registers within 50 um with no
       tree below them, so that their clock comes late; the slice hash is taken from the
       registered address, so that every NoC input meets a register through at most one
       multiplexer; and the base's layout mode times the NoC port at 625 ps. The rebuilt
       base of commit 08703ae read +10.9 ps at 625 ps on the flow's extraction, with the
       head registers' clock slew at most 54.0 ps at TT (runs/05_closure.rst); no extra
       ingress register. The ECO's routing failed on that base in the spine at x = 620 to
       660 um, so the changes were reverted (commit 8abeaca). Open: the release run's whole
       sign-off of the ECO revision reads -68.4 ps at SS on four NoC input ends
       (runs/07_release.rst). A tenth attempt took the reverted changes again with the
       ECO's landing registers capped by area as well as by leaf: the ECO routed clean on
       that base, and sign-off's slack check read -22.9 ps at SS on 19 NoC input ends (the
       flow's extraction +10.9 ps), with three link crossings over the slew limit
       (runs/05_closure.rst, tenth attempt). Not taken into the base. On the ECO layout
       of commit 1918ed0 the flow reads these paths 25 ps better than sign-off, all of it on the
       crossing: sign-off's extraction keeps each straight M7 run as one resistor with its
       capacitance at the two ends, the flow's splits it into sections of about 47 ohm, and
       sign-off reads the wire and its landing buffer 25 ps slower (runs/05_closure.rst, the
       flow's reading against sign-off's). A base for 625 ps must hold that margin on its
       crossings or repair on an extraction of sign-off's form. Still open: the whole
       sign-off of the ECO revision reads -69.3 ps at SS on the same four ends (``make
       signoff`` of commit 198ff08). The miss is a row in ``signoff/pending`` with its
       figure, under which the revision's whole sign-off of commit a8cc4d7 reads ``SIGNOFF
       OPEN`` (runs/08_port_limits_and_floorplan.rst).
     - ``make report-eco-budgets`` on the base and the ECO's slack check (NoC inputs at or
       above 0 at SS)
   * - 26
     - The link outputs come from flops 200 to 450 um from their new launch points. On the
       base they have only +24.8 ps at 600 ps, and a crossing adds about 114 ps at SS, so
       about 270 outputs would miss, worst about -105 ps (estimated from the base's slack
       against distance).
     - high
     - Open. Proposed: a relaunch register at each launch buffer (credit to flit 4 cycles,
       full rate with credits returned up to 4 cycles after their flit), or the transmit
       registers moved to the launch buffers on ungated leaves with a hold multiplexer. The
       ECO's layout (runs/06_io_eco.rst) met 600 ps on the link outputs with +65.5 ps at SS
       without either, and the release run's whole sign-off of the revision met them with
       +13.8 ps at SS (``mc_tx_data[326]``; runs/07_release.rst). Closed without the relaunch
       register.
     - ``make report-eco-budgets`` on the ECO layout (link outputs at or above 0 at SS)
   * - 27
     - The budgets report took its budgets into variables that the constraints, once they
       named the ECO's budgets, overwrote with the base's, so it printed 500 and 450 ps and
       passed on the base while the NoC inputs miss at 625 ps.
     - medium
     - Fixed: the report keeps its budgets under names of its own, and checks that the worst
       path of each group carries its budget.
     - ``make report-eco-budgets`` on the base (prints 625 and 600 ps and fails on the NoC
       inputs)
   * - 28
     - With the landing register a fill returns its receive credit 4 cycles later, so a
       controller that registers the credit sends the next fill 5 cycles after the first,
       and two credits give 80% of the fill bus. The bench's controller answers within the
       cycle and hides it.
     - medium
     - Fixed in the ECO's patch: the credit goes back from ``fill_start`` (3 cycles, as in
       the base); the entry is free by the time a fill sent on that credit is written. The
       bench's controller model counts the credit a cycle after it samples it
       (``rx_credit_registered``), and the flow test ``registered_rx_credit_rate`` sends 48
       fills over the eight slices, held and released oldest first: 94 cycles with the fix,
       117 on the unfixed patch, where the test fails (limit 100). A fill written over an
       entry still being read would return wrong read data, which the bench's reference
       model compares on every response; the test has no assertion of its own on the entry.
       The ECO revision's whole sign-off on the layout with the fix (``make signoff`` of
       commit 198ff08, runs/07_release.rst) passed the testbench, equivalence and every
       check but slack (row 25) and its IR ``tool:`` rows. Closed.
     - ``make eco-bench`` (flow test ``registered_rx_credit_rate``); equivalence and the
       ECO's whole sign-off on its layout
   * - 29
     - The ECO's sign-off keeps the clock tree frozen, which counts its sinks, while the
       ECO adds 520 landing registers to existing leaves.
     - medium
     - Fixed: the 520 landing registers and the transmit write flag, which moves to an
       ungated leaf, are listed under the frozen table's exceptions with their reason, and
       no clock buffer or gate is; the frozen check passes on the ECO's layout.
     - ``frozen`` check of the ECO's sign-off
   * - 30
     - The ECO's configuration includes the base's limits (0.5 and 0.45 ns), so constraints
       that fell back to 500 and 450 ps would still pass its port check.
     - low
     - Fixed: the ECO's configuration includes its own locked limits, the base's with the
       NoC port at 0.625 ns and the link at 0.6 ns, so its ``sdc`` check fails budgets
       under 625 and 600 ps; the ECO's layout with the base's constraints fails it
       (runs/08_port_limits_and_floorplan.rst).
     - ``sdc`` check of the ECO's sign-off
