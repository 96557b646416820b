The I/O ECO revision's port limits and the top's floorplan check
================================================================

Two targets of the requirements were held by nothing but files that the team edits: the ECO
revision's port budgets of 625 ps (NoC) and 600 ps (link), which stood only in the
constraints' revision switch, and the top's floorplan targets, whose check no make target,
CI step or ``make signoff`` called. Commits ``f92b1d7`` and ``89493f8`` bring both under
checks; neither changes the design, a constraint or a layout script.

The ECO revision's limits
-------------------------

``signoff/jarrah_msc_eco.limits.toml`` is the locked copy of the ECO's limits: the base's,
with the ``noc_*`` ports at ``[0.0, 0.625]`` ns and the ``mc_*`` ports at ``[0.0, 0.6]`` ns,
in and out. The ECO's configuration includes it in place of the base's limits file, so that
its ``sdc`` check binds the ECO's constraints' budgets to at least 625 and 600 ps. Before, it
accepted any NoC budget from 500 ps and any link budget from 450 ps. ``checks-eco`` now times
the ECO's flat netlist with ``constraints/jarrah_msc_eco.sdc`` and reads the top's IR share
from the ECO's limits.

The ECO revision's layout with the base's constraints (500 and 450 ps) fails the ECO's
sign-off. A copy of ``signoff/jarrah_msc_eco.toml`` with both modes' ``sdc`` set to
``constraints/jarrah_msc.sdc``, written outside the tree by ``sed``, was run once with
``signoff run COPY --only timing -j 4 --out build/signoff/eco_base_budgets`` on the layout of
commit ``8f5b2c3`` (the same DEF, checksum ``1237352f...``, as the run below), from 09:44 to
10:41 UTC beside the run below:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 1106 s
   PASS  clocks       13 of 13 items passed, 3401 s
   FAIL  sdc          20 of 22 items passed, 3404 s
           fail input_delay/func: mc_rx_data[0], mc_rx_data[100], mc_rx_data[101] and 517 more: [0, 0.45] ns against the mean clock arrival at SS (min at most 0, max at least 0.6); noc_req_addr[0], noc_req_addr[10], noc_req_addr[11] and 558 more: [0, 0.5] ns against the mean clock arrival at SS (min at most 0, max at least 0.625)
           fail output_delay/func: mc_rx_credit, mc_tx_addr[0], mc_tx_addr[10] and 552 more: [0, 0.45] ns against the mean clock arrival at SS (min at most 0, max at least 0.6); noc_req_ready, noc_rsp_data[0], noc_rsp_data[100] and 524 more: [0, 0.5] ns against the mean clock arrival at SS (min at most 0, max at least 0.625)
   SIGNOFF FAIL jarrah_msc_eco_base_budgets (not signed off): 7 passed; failed: sdc; not run: ...

Slack passes there, since the base's budgets leave the block 125 ps more at the NoC port
(setup +55.7 ps): the ``sdc`` check is what holds the revision to its own budgets.

The top's floorplan check
-------------------------

``scripts/check_floorplan.tcl`` now holds the top's settings to the targets themselves (a
channel of at most 12 um, an M7 period of 15 um with a third of it reserved), where it read
the band's width from the settings that it checked; holds each reserved M7 band to the die's
whole height, with no band missing at either edge; and, with ``CHECK_REVISION=eco``, holds the
ECO revision's link pins to the south edge below slices 6 and 7, in the base's order up the
east edge. It runs in CI (``check-floorplan-top`` on the placed top) and in ``make signoff``:
``checks`` on the base's placed and routed databases, ``checks-eco`` on the ECO's routed
database.

The final DEFs carry no routing blockage: the stock final report takes them off before it
writes the DEF (the base's ``6_final.odb`` holds its 60 M7 bands, its ``6_final.def`` none).
The ECO revision's check on its final DEF therefore failed at first (``M7: 0 reserved
bands``), and the routed checks read the database that the final report starts from
(``6_1_fill``), written as DEF by ``flow/scripts/write_def.tcl``.

On the layouts of commit ``8f5b2c3`` (those of the run below), run from commit ``89493f8``'s
scripts at 09:20 and 09:40 UTC:

.. code-block:: text

   base, 3_place:   utilization 79.9% (cells 11487 um2, macros 357124 um2, core 461482 um2)
                    check_floorplan: PASS, jarrah_msc meets its floorplan and scan targets
   base, 6_1_fill:  check_floorplan: PASS, jarrah_msc meets its floorplan and scan targets
   ECO, 6_1_fill:   check_floorplan: PASS, jarrah_msc meets its floorplan and scan targets

Each bad input fails with its own fault (``check-floorplan-top-bad`` on the base's placed DEF,
``check-floorplan-top-eco-bad`` on the ECO's routed DEF; the drawn cases come from
``tests/cases/floorplan_top_bad.tcl``):

.. code-block:: text

   floorplan_top_bad: draw:channel-13um fails: check_floorplan: FAULT slices: the channel between u_slice2 and u_slice3 is 13.00 um
   floorplan_top_bad: draw:missing-m7-band fails: check_floorplan: FAULT M7: band at 440.112 um is not 15 um from the next
   floorplan_top_bad: draw:narrow-m7-band fails: check_floorplan: FAULT M7: band at 455.112 um is 4.000 um wide
   floorplan_top_bad: draw:short-m7-band fails: check_floorplan: FAULT M7: band at 455.112 um spans 0.000 to 496.060 um, not the die's height
   floorplan_top_bad: settings:channel fails: check_floorplan: FAULT settings: TOP_SLICE_CHANNEL is 13 um, over 12 um
   floorplan_top_bad: settings:band fails: check_floorplan: FAULT settings: TOP_M7_RESERVED is 4 um, not a third of the M7 period
   floorplan_top_bad: revision:eco-on-base fails: check_floorplan: FAULT pins: mc_rx_credit is on the east side, not south
   floorplan_top_bad: PASS, every bad input failed with its fault
   floorplan_top_bad: draw:link-pin-order fails: check_floorplan: FAULT pins: the link's pins along the south edge are not in the base's order up the east edge
   floorplan_top_bad: revision:base-on-eco fails: check_floorplan: FAULT pins: mc_rx_credit is on the south side, not east
   floorplan_top_bad: PASS, every bad input failed with its fault

The 13 um channel also breaks the slice pitch (``the pitch of u_slice3 is 228.000 um, not a
multiple of the M7 pitch``); the other revision's targets give one fault for each of the 1,075
link pins (and, on the ECO layout, one more each for leaving the spine).

The run of commit 5bc2803
-------------------------

``make signoff SIGNOFF_JOBS="10 --record"`` on a clean clone of commit ``5bc2803``, from 09:42
UTC. Its build folder held the layouts built at 09:11 to 09:37 from a clean clone of commit
``8f5b2c3`` with ``make finish-slice views-slice finish-top finish-top-eco``; every stage key
of the new commit equalled those, so no layout stage ran again (only the slice's timing
views were rewritten, with the same content). The ECO's final DEF has the checksum of the
run of commit ``198ff08`` (``1237352f...``).

============================== =========== ==================================================
step                           ended (UTC) result
============================== =========== ==================================================
slice, whole sign-off          10:25       ``SIGNOFF PASS`` (28 passed), +87.3 / +5.6 ps
base top, whole sign-off       12:27       ``SIGNOFF OPEN`` (ir ``tool:`` rows), +46.5 ps
                                           setup, DRC 0 beyond 404,228 stock markers,
                                           789.6 mW
ECO revision, whole sign-off   running     at 14:45 every check had passed but ``slack``
                                           (-69.3 ps) and ``ir`` (``tool:`` rows), with
                                           ``drc`` and the project checks after it still
                                           running
============================== =========== ==================================================

At 12:37 the make's recipe shell was stopped (the ECO's sign-off ran on), so that the
project's checks could start beside it without the make repeating them. The light ones ran
from the same clone and build folder from 12:38; all passed:

.. code-block:: text

   scan_shift: PASS, 16 chains, longest 1098 flops, 5555 clock cycles         (slice)
   scan_shift: PASS, 32 chains, longest 1098 flops, 5683 clock cycles         (top)
   four_state: PASS, msc_slice, 70 cycles checked
   four_state: PASS, jarrah_msc, 111 cycles checked
   count_slvt: PASS, within the limit of 35.0%                                (slice, top)
   clock_skew: PASS, within 62.5 ps                                           (SS, TT, FF, both levels)
   check_floorplan: PASS, jarrah_msc meets its floorplan and scan targets     (base, 3_place and 6_1_fill)
   floorplan_top_bad: PASS, every bad input failed with its fault

The ECO revision's whole sign-off so far, with its own limits:

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 840 s
   PASS  electrical   13 of 13 items passed, 1639 s
   FAIL  slack        35 of 36 items passed, 1657 s
           fail setup/func/SS: -0.069301 ns (at least 0), noc_rsp_ready to u_rsp_final.u_head_clock_gate.u_icg_column1/ENA; 4 of 40277 endpoints miss, by 0.1892 ns in all
   OPEN  ir           0 of 2 items passed, 3942 s
   PASS  sdc          22 of 22 items passed, 4047 s
   PASS  routing      6 of 6 items passed, 4111 s

Not run in this run: the base's flat timing and IR share (``check-flat-timing``,
``check-ir-top``) and ``checks-eco``, which were to follow the ECO's sign-off; the session's
time ran out first. Their last figures are those of the run of commit ``198ff08`` on the same
layouts (runs/07_release.rst), except that ``checks-eco`` now times the ECO with its own
constraints, which this run did not reach (the run of commit ``f06e85f`` below did), and holds its floorplan, which ran at 09:40 on the
same layout (above).

The run of commit f06e85f
-------------------------

The I/O ECO revision's whole sign-off under its own limits, with ``--record``, and
``checks-eco``, which the run of commit ``5bc2803`` left unfinished. Commit ``f06e85f``
changes records and documents only, so its layouts are those of ``5bc2803``.

A clean clone of commit ``f06e85f`` with an empty build folder rebuilt the three layouts
with ``make finish-slice views-slice finish-top finish-top-eco`` on four threads, from 15:50
to 16:23 UTC. The ECO revision's final DEF has the checksum of the runs of commits ``198ff08``
and ``5bc2803`` (``1237352f...``); the other two DEFs' checksums were not compared with
earlier runs, and the figures that the slice's sign-off recorded equal the earlier ones. The
sign-off command and the checks were then started by
hand in the order of ``make signoff``, with one whole sign-off at a time and the light checks
beside them:

============================== =========== ==================================================
step                           ended (UTC) result
============================== =========== ==================================================
slice, whole sign-off          17:25       ``SIGNOFF PASS`` (28 passed), +87.3 / +5.6 ps;
(``-j 4 --record``)                        the 15 figures written equal those in
                                           ``runs/signoff.csv``
ECO revision, whole sign-off   20:24       ``SIGNOFF FAIL`` on ``slack`` alone (-69.3 ps),
(``-j 10 --record``)                       ``ir`` open on its ``tool:`` rows; 28 passed, DRC
                                           among them; the 16 figures written equal those
                                           in ``runs/signoff.csv``
base top, whole sign-off       not run     its last whole sign-off with ``--record`` is the
                                           run of commit ``5bc2803`` on the same layouts
                                           (above): ``SIGNOFF OPEN`` on the IR ``tool:`` rows
============================== =========== ==================================================

The base's whole sign-off was left out because it would not have ended, with the checks that
read it, inside the session's time; the ECO revision's came first, since it was the one
unfinished. The slice's ran on four jobs beside the layout build and CI's pre-check.

The ECO revision's whole sign-off, with its own limits:

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 943 s
           note: clock_tree: frozen.except allows 521 changes
   PASS  gatesim      24 of 24 items passed, 1087 s
   PASS  electrical   13 of 13 items passed, 1642 s
   FAIL  slack        35 of 36 items passed, 1662 s
           fail setup/func/SS: -0.069301 ns (at least 0), noc_rsp_ready to u_rsp_final.u_head_clock_gate.u_icg_column1/ENA; 4 of 40277 endpoints miss, by 0.1892 ns in all
   PASS  power        3 of 3 items passed, 1663 s
   PASS  lvs          7 of 7 items passed, 3337 s
   OPEN  ir           0 of 2 items passed, 4047 s
           fail drop/VDD: 3.9498 % (at most 1.5), 24.9 mV at u_slice7 (787.599, 111.153) [open: tool: ...]
           fail drop/VSS: 3.9395 % (at most 1.5), 24.8 mV at u_slice6 (562.599, 111.537) [open: tool: ...]
   PASS  routing      6 of 6 items passed, 4944 s
   PASS  clocks       13 of 13 items passed, 5023 s
   PASS  sdc          22 of 22 items passed, 5026 s
   PASS  drc          3 of 3 items passed, 10703 s
           note: the deck ran on 947 of the die's 4732 windows; --seed draws others
           note: 422971 markers lie in 13 rules that stock blocks break too, and are not judged
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL jarrah_msc_eco (not signed off): 28 passed; failed: slack; open: ir; not applicable: antenna, rebuilt, faults, record

Its hold is +6.9 ps (FF), its power 790.8 mW on the workload run at SS, its placed standard
cells 94,411 and its synthesis 41,961 cells, as in the run of commit ``198ff08``. The deck's
windows ran from 18:31 to 20:23, beside the flat timing below.

``slack`` fails as in every run of this layout, at the NoC inputs (design review row 25). The
IR ``tool:`` rows were tried again in signoff 1.6d and read as before: 3.9498% (VDD, at
u_slice7's middle node) and 3.9395% (VSS, at u_slice6's).

The project's checks, from the same clone and build folder. ``checks-eco`` was run as its
parts: ``check-four-state-eco``, ``check-floorplan-top-eco`` and its bad inputs at 17:09,
then the scan shift, flat timing and IR share with the ECO's variables of ``checks-eco``
(its netlist, DEF, chains, constraints ``constraints/jarrah_msc_eco.sdc``, limits
``signoff/jarrah_msc_eco.limits.toml``, and this run's extraction and power of it):

.. code-block:: text

   four_state: PASS, jarrah_msc, 113 cycles checked
   check_floorplan: PASS, jarrah_msc meets its floorplan and scan targets
   floorplan_top_bad: draw:link-pin-order fails: check_floorplan: FAULT pins: the link's pins along the south edge are not in the base's order up the east edge
   floorplan_top_bad: revision:base-on-eco fails: check_floorplan: FAULT pins: mc_rx_credit is on the south side, not east
   floorplan_top_bad: PASS, every bad input failed with its fault
   scan_shift: PASS, 32 chains, longest 1179 flops, 6088 clock cycles
   flat_timing: func SS setup: worst 87.3 ps between registers, -20.5 ps at the ports
   flat_timing: func SS hold: worst 29.0 ps between registers, -20.8 ps at the ports
   flat_timing: PASS, func at SS
   flat_timing: func FF hold: worst 5.6 ps between registers, 8.9 ps at the ports
   flat_timing: PASS, func at FF
   flat_timing: shift SS hold: worst 29.0 ps between registers, -20.8 ps at the ports
   flat_timing: PASS, shift at SS
   flat_timing: shift FF hold: worst 5.6 ps between registers, 8.8 ps at the ports
   flat_timing: PASS, shift at FF
   ir_top: PASS, VDD 1.10% at u_slice7 M6 (762.612, 151.653) (top cells 0.45%, slice landings 1.10%); VSS 1.07% at u_slice7 M6 (752.612, 152.037) (top cells 0.49%, slice landings 1.07%); limit 1.5%; slice cells in all VDD 1.92%, VSS 1.93% against 2.5% (not judged); 40 s

The four-state, floorplan and scan checks ran from 17:09 to 18:48 beside the sign-off, the
flat timing from 18:53 to 20:21 beside its DRC, and the IR share at 20:26, after it.

This is the first flat timing of the revision under its own constraints. Between registers it
reads as under the base's (setup +87.3 ps, hold +5.6 ps). The check judges only paths between
registers; at the ports it reports what the constraints give when each budget is referred,
as the SDC writes it, to the one reference register's clock pin: -20.5 ps of setup (the
``noc_rsp_ready`` path to the response node's head gate, and ``mc_tx_data[252]``) and
-20.8 ps of hold at SS (``mc_rx_data[439]`` into its landing register, whose clock arrives
208 ps after the reference register's on the early path). The sign-off refers each budget to
the port registers' mean clock arrival and judges the ports itself: there every hold item
passed and setup failed only at the four NoC input ends. The flat reading of the link's input
hold under the reference register is a weakness of the constraints' form that no check
judges; it is listed in the README.

The base's and the slice's checks (``checks``), light ones beside the slice's sign-off:

.. code-block:: text

   scan_shift: PASS, 16 chains, longest 1098 flops, 5555 clock cycles         (slice)
   scan_shift: PASS, 32 chains, longest 1098 flops, 5683 clock cycles         (top)
   four_state: PASS, jarrah_msc, 111 cycles checked
   four_state: PASS, msc_slice, 70 cycles checked
   count_slvt: build/msc_slice/final/msc_slice.def: 312 of 62425 standard cells are SLVT (0.5%)
   count_slvt: build/jarrah_msc/final/jarrah_msc.def: 6630 of 93932 standard cells are SLVT (7.1%)
   clock_skew: PASS, msc_slice SS / TT / FF, within 62.5 ps
   Error: clock_skew.tcl, 68 clock_skew: SKEW_SPEF build/signoff/jarrah_msc/parasitics/SS.spef is missing
   skew_top_SS: FAIL
   check_floorplan: PASS, jarrah_msc meets its floorplan and scan targets     (base, 3_place and 6_1_fill)
   floorplan_top_bad: PASS, every bad input failed with its fault             (7 bad inputs)

``check-skew-top``, ``check-flat-timing`` and ``check-ir-top`` of the base read the base's
sign-off extraction and power, which this run did not make, so they did not run:
``check-skew-top`` failed on its missing input, as it should, and the other two were not
started. Their last results were then those of the run of commit ``198ff08`` on the same layouts
(runs/07_release.rst).

After the ECO's sign-off, the base's extraction and power were made with ``signoff run
signoff/jarrah_msc.toml -j 12 --only parasitics,power --out build/signoff/jarrah_msc``
(20:38 to 20:58, ``SIGNOFF PARTIAL``, both passed), the folder that the checks read, and
``make check-skew-top check-ir-top`` then passed (21:00 to 21:10):

.. code-block:: text

   clock_skew: jarrah_msc SS clk: insertion delay at 16268 registers, min 1074.8 mean 1110.5 max 1182.8 ps
   clock_skew: PASS, jarrah_msc SS, within 62.5 ps
   clock_skew: jarrah_msc TT clk: insertion delay at 16268 registers, min 765.0 mean 792.2 max 855.8 ps
   clock_skew: PASS, jarrah_msc TT, within 62.5 ps
   clock_skew: jarrah_msc FF clk: insertion delay at 16268 registers, min 585.3 mean 608.6 max 668.4 ps
   clock_skew: PASS, jarrah_msc FF, within 62.5 ps
   ir_top: PASS, VDD 1.10% at u_slice6 M6 (537.612, 151.653) (top cells 0.45%, slice landings 1.10%); VSS 1.07% at u_slice6 M6 (527.612, 152.037) (top cells 0.43%, slice landings 1.07%); limit 1.5%; slice cells in all VDD 1.92%, VSS 1.93% against 2.5% (not judged); 48 s

The base's flat timing (``check-flat-timing``, about an hour for its four sessions) was not
run in this session; its last result is that of the run of commit ``198ff08``.

The run of commit a8cc4d7
-------------------------

Commit ``a8cc4d7`` adds one row to ``signoff/pending``: the ECO revision's setup miss at the
NoC port, ``jarrah_msc_eco:slack:setup/func/SS``, with its figure (-69.3 ps at SS on four
ends, 189.2 ps in all). It changes no design, constraint, layout script or limit.

A clean clone of commit ``8b86b77`` with an empty build folder rebuilt the three layouts with
``make finish-slice views-slice finish-top finish-top-eco`` on four threads, on 2026-12-25
from 11:14 to 11:32 UTC; the clone was then moved to ``a8cc4d7``, whose only change, the
pending row, is no input of the layout. The ECO revision's final DEF has the checksum of the runs of commits
``198ff08``, ``5bc2803`` and ``f06e85f`` (``1237352f...``), so the picture
``doc/images/jarrah_msc_eco_routed.png``, drawn from that DEF in the run of commit ``198ff08``,
shows this layout. The sign-off runs, one at a time:

============================== =========== ==================================================
step                           ended (UTC) result
============================== =========== ==================================================
ECO revision, ``--only slack`` 11:57       ``OPEN``: the one failing item, setup/func/SS at
(``-j 10``, own folder)                    -69.3 ps, now under the new row
ECO revision, whole sign-off   13:29       ``SIGNOFF FAIL`` on ``levels``: started before
(``-j 10 --record``), first                the slice's own sign-off had run in this build
                                           folder, so the top counted no power for the
                                           slices (32.953 mW) and its drop run, with
                                           no slice current, passed; discarded, and its
                                           record not kept
base, ``--only`` of            13:37       the same fault as the line above: 31.717 mW
parasitics, power and ir                   without the slices, drop passed; discarded
(``-j 3``, own folder)
slice, whole sign-off          14:01       ``SIGNOFF PASS`` (28 passed), +87.3 / +5.6 ps;
(``-j 10 --record``)                       the 15 figures written equal those in
                                           ``runs/signoff.csv``
ECO revision, whole sign-off   15:27       ``SIGNOFF OPEN`` on ``slack`` (the new row) and
(``-j 10 --record``)                       ``ir`` (its ``tool:`` rows); 28 passed, DRC and
                                           ``levels`` among them; the 16 figures written
                                           equal those in ``runs/signoff.csv``
============================== =========== ==================================================

The first whole sign-off of the ECO revision and the base's partial run read a build folder
that held no sign-off of the slice: the top then counts each slice at the power that its
Liberty view and the configuration state, which is none, and ``levels`` fails. In the order of ``make signoff``, where the slice's
sign-off comes first, this does not arise; the second whole sign-off ran in that order.

The ECO revision's second whole sign-off, with its own limits:

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 460 s
           note: clock_tree: frozen.except allows 521 changes
   PASS  power        3 of 3 items passed, 804 s
           note: each msc_slice counts with the 94.74 mW of its own run
   OPEN  slack        35 of 36 items passed, 804 s
           fail setup/func/SS: -0.069301 ns (at least 0), noc_rsp_ready to u_rsp_final.u_head_clock_gate.u_icg_column1/ENA; 4 of 40277 endpoints miss, by 0.1892 ns in all [open: miss: ...]
   PASS  lvs          7 of 7 items passed, 1496 s
   PASS  sdc          22 of 22 items passed, 2204 s
   OPEN  ir           0 of 2 items passed, 2237 s
           fail drop/VDD: 3.9498 % (at most 1.5), 24.9 mV at u_slice7 (787.599, 111.153) [open: tool: ...]
           fail drop/VSS: 3.9395 % (at most 1.5), 24.8 mV at u_slice6 (562.599, 111.537) [open: tool: ...]
   PASS  drc          3 of 3 items passed, 4850 s
           note: the deck ran on 947 of the die's 4732 windows; --seed draws others
           note: 422971 markers lie in 13 rules that stock blocks break too, and are not judged
   PASS  levels       1 of 1 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN jarrah_msc_eco (not signed off): 28 passed; open: ir, slack; not applicable: antenna, rebuilt, faults, record

Its power is 790.83 mW on the workload run at SS, its hold +6.9 ps (FF), and its setup
-69.3 ps at SS on the four NoC input ends of the pending row, as in the run of commit
``f06e85f``. The IR ``tool:`` rows read as in that run.

Not run in this run: the base's whole sign-off (its last with ``--record`` is the run of
commit ``5bc2803`` on the same layouts, ``SIGNOFF OPEN`` on its IR ``tool:`` rows), the
project's own checks (``checks`` and ``checks-eco``, last run in the run of commit
``f06e85f`` and, for the base's flat timing, of commit ``198ff08``), and ``make signoff`` as
one command. CI's test command passed on a clean clone of ``a8cc4d7`` in 22 minutes, from
11:14 to 11:36, beside the layout build.
