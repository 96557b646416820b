Release 1.0
===========

The release run
---------------

One ``make signoff`` on a clean clone of commit ``2cf9a3b``, with ``build/`` an empty folder
and ``SIGNOFF_JOBS=13``, on 2026-12-22 from 01:34:55 UTC, alone on the machine apart from the
second draws, CI and the runs after it below. Commit ``2cf9a3b`` holds the design,
constraints and scripts of commit ``71747b1``; the commits between add a report script and a
layout picture only. The commits after it up to release 1.0 change no RTL, constraint or
layout script: the pending list's two rows for the ECO revision's IR drop (commit
``963ba2a``), the ECO revision's recorded figures in ``runs/signoff.csv`` and documents.

The run rebuilt every stage from the committed files, on four threads (``NUM_CORES``):

======================================== =================== ======================================
step                                     ended (UTC)         result
======================================== =================== ======================================
slice, synthesis to GDS and its views    01:36:36            62,425 standard cells, 11 SRAMs
slice, whole sign-off                    01:56:39            ``SIGNOFF PASS``
top, synthesis to GDS                    02:02:59            93,932 standard cells, 8 slices
top, whole sign-off                      03:09:41            ``SIGNOFF OPEN`` (ir: ``tool:`` rows)
I/O ECO revision, layout stage           03:14:26            7.69% of instances added or moved
I/O ECO revision, whole sign-off         04:27               ``SIGNOFF FAIL`` (slack, ir, record)
own checks on the final layouts          05:28:34            every check passed
======================================== =================== ======================================

The rebuilt layouts repeat those of the closure and the ECO records cell for cell: ``make
report-cell-kinds`` (``scripts/cell_kinds.py`` on the three final DEFs of the run) gives the
same counts by kind as the run table (slice 62,425, top 93,932, ECO revision 94,405), and
each level's ``record`` check passed against ``runs/signoff.csv``.

The slice
---------

.. code-block:: text

   PASS  slack        36 of 36 items passed, 197 s
   PASS  drc          3 of 3 items passed, 753 s
           note: the deck ran on 93 of the die's 462 windows; --seed draws others
   PASS  ir           2 of 2 items passed, 1052 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS msc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Setup +87.3 ps (func, SS), hold +5.6 ps (FF), drop 0.62% (VDD) and 0.62% (VSS) against the
slice's 1.0%, DRC 0 markers beyond a stock block's (52,578 stock markers in 11 rules), clock
skew 48.9 ps, mutants 30 of 30 and 19 of 20 (survivor #107, the dirty-row table's reset stuck
at 1 as seen by the clean event, out of the interface's reset rule), 35,205 cells at
synthesis, 44,640 um2 of die against the goal of 44,700.

The base top
------------

.. code-block:: text

   PASS  slack        36 of 36 items passed, 633 s
   PASS  electrical   13 of 13 items passed, 630 s
   OPEN  ir           0 of 2 items passed, 1949 s
           fail drop/VDD: 3.9497 % (at most 1.5), 24.9 mV at u_slice4 (112.599, 111.153) [open: tool: ...]
           fail drop/VSS: 3.9395 % (at most 1.5), 24.8 mV at u_slice6 (562.599, 111.537) [open: tool: ...]
   PASS  drc          3 of 3 items passed, 4000 s
           note: the deck ran on 947 of the die's 4732 windows; --seed draws others
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF OPEN jarrah_msc (not signed off): 29 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults

Setup +46.5 ps (func, SS: ``noc_rsp_ready`` to the response node's head gate), hold +5.0 ps
(FF), worst slew 268.7 ps at SS against 320, clock skew 101.2 ps, the slice clocks' port
registers within 29.2 ps of their mean at SS (62.5 allowed), DRC 0 markers beyond a stock
block's (404,228 stock markers in 13 rules), power 789.6 mW, mutants 30 of 30 and 20 of 20
(2 others proved equivalent), 40,864 cells at synthesis, 464,537 um2 of die against the goal
of 464,600. ``levels`` passed this time: the checkout was not touched during the run.

The IR rows were tried again in signoff 1.6d, as its notes ask of every ``tool:`` row. The
command still puts each slice's whole current on one node at the slice's middle:
``ir/VDD.voltage.csv`` has one row for each slice, such as

.. code-block:: text

   u_slice0,VDD,M1,112.5990,404.8170,0.605278

(24.7 mV under 0.63 V), while the top's own cells read at most 3.15 mV (``load_slew50766``,
0.50%). The rows stay open as ``tool:`` rows, and ``make check-ir-top`` stands in (below).

The I/O ECO revision
--------------------

The layout stage rebuilt the revision on the run's base, with the same counts as in
runs/06_io_eco.rst:

.. code-block:: text

   [INFO FLW-0950] eco_io_link: 1075 link pins on free M7 tracks along the south edge, 568.46 to 897.17 um
   added                                   5746
   moved                                   1481
   removed                                 5273
   added or moved                          7.69% (limit 20%)
   clock tree and slices                   unchanged

This is the revision's first whole sign-off:

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 473 s
   PASS  electrical   13 of 13 items passed, 791 s
   FAIL  slack        35 of 36 items passed, 798 s
           fail setup/func/SS: -0.068391 ns (at least 0), noc_rsp_ready to u_rsp_final.u_head_clock_gate.u_icg_column1/ENA; 4 of 40277 endpoints miss, by 0.1888 ns in all
   PASS  lvs          7 of 7 items passed, 1596 s
   FAIL  ir           0 of 2 items passed, 1906 s
           fail drop/VDD: 3.9498 % (at most 1.5), 24.9 mV at u_slice7 (787.599, 111.153)
           fail drop/VSS: 3.9395 % (at most 1.5), 24.8 mV at u_slice6 (562.599, 111.537)
   PASS  clocks       13 of 13 items passed, 2235 s
   PASS  drc          3 of 3 items passed, 4201 s
           note: the deck ran on 947 of the die's 4732 windows; --seed draws others
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for jarrah_msc_eco: run once with --record, and commit it
   SIGNOFF FAIL jarrah_msc_eco (not signed off): 28 passed; failed: ir, slack, record; not applicable: antenna, rebuilt, faults

Three checks failed:

- ``slack``: the base's NoC input paths at the ECO's 625 ps (design review row 25), the same
  -68.4 ps as in the ECO's partial sign-off of runs/06_io_eco.rst. Every other port group
  meets its budget, and hold is met at every corner (+6.1 ps at FF).
- ``ir``: the command's drop run treats the slices as in the base, one node per slice at its
  middle (``ir/VDD.voltage.csv`` has ``u_slice7,VDD,M1,787.5990,111.1530,0.605116``); the
  top's own cells read at most 3.16 mV (0.50%, VDD) and 3.34 mV (0.53%, VSS). The base's
  ``tool:`` rows name the base's configuration only. Commit ``963ba2a`` adds the same two rows
  for the revision, with the project's drop check on the ECO's layout standing in (below).
- ``record``: ``runs/signoff.csv`` held no figures of the revision. A whole run with ``--record``
  (``signoff run signoff/jarrah_msc_eco.toml --record -j 7``, its own ``--out``) was started
  at 04:50 beside the top's second draw and was killed at 04:57 when the machine ran out of
  memory (exit 137) while two flat-timing sessions of the own checks were also loaded; the
  second try, from commit ``963ba2a``, ran from 05:23 to 07:18 and wrote the revision's 16
  figures to ``runs/signoff.csv``:

  .. code-block:: text

     FAIL  slack        35 of 36 items passed, 835 s
     OPEN  ir           0 of 2 items passed, 2404 s
     N/A   record       16 figures were written to runs/signoff.csv, not compared
     SIGNOFF FAIL jarrah_msc_eco (not signed off): 28 passed; failed: slack; open: ir; not applicable: antenna, rebuilt, faults, record

  With the pending rows and the record, the revision fails on the NoC inputs alone.

The rest passed: the frozen ports, clock tree (its 521 new or moved sinks listed under the
exceptions, no clock buffer or gate changed) and outline; slews at every corner (worst
279.6 ps at SS, on a landing register's data input); the clocks (the port registers within
34.6 ps of their mean at SS); equivalence of the ECO's netlist to the patched RTL; LVS;
routing; DRC on 947 windows (0 markers beyond a stock block's; 423,026 stock markers in 13
rules); the testbench on the patched RTL with the workload figures (11 cycles to the first
read-hit beat, 1,000 requests and 1,000 writeback flits per 1,000 cycles); coverage (100% of
lines and branches); mutants (30 of 30, 20 of 20); 41,902 cells at synthesis; power 790.8 mW
on the workload run at SS.

The project's checks of the revision are not part of ``make signoff``. They were run after it
in the same build folder, with the checks pointed at the ECO's netlist, DEF, chains and the
release run's extraction and power of it (``CHECK_TOP_NETLIST``, ``CHECK_TOP_DEF``,
``CHECK_TOP_CHAINS``, ``CHECK_TOP_PARASITICS``, ``CHECK_TOP_POWER``, ``CHECKS_WORK``), and the
four-state check on the patched RTL (``RTL_FILES`` of ``build/eco/src``):

.. code-block:: text

   scan_shift: PASS, 32 chains, longest 1179 flops, 6088 clock cycles
   flat_timing: func FF hold: worst 5.6 ps between registers, 9.5 ps at the ports
   flat_timing: shift FF hold: worst 5.6 ps between registers, 7.5 ps at the ports
   flat_timing: PASS, func at SS / func at FF / shift at SS / shift at FF
   ir_top: PASS, VDD 1.10% at u_slice7 M6 (762.612, 151.653) (top cells 0.45%, slice landings 1.10%); VSS 1.07% at u_slice7 M6 (752.612, 152.037) (top cells 0.49%, slice landings 1.07%); limit 1.5%
   four_state: PASS, jarrah_msc, 113 cycles checked
   eco_budgets: noc_inputs   setup worst   -68.4 ps, 4 of 1133 endpoints failing, input delay 625.0 ps
   eco_budgets:   failing -68.4 ps noc_rsp_ready -> u_rsp_final.u_head_clock_gate.u_icg_column1/ENA
   eco_budgets:   failing -50.5 ps noc_rsp_ready -> u_rsp_final.u_head_clock_gate.u_icg/ENA
   eco_budgets:   failing -40.2 ps noc_req_addr[23] -> u_noc_ingress.skid_slice[1]$_DFF_P_/D
   eco_budgets:   failing -29.7 ps noc_req_addr[23] -> u_noc_ingress.ingress_slice[1]$_DFF_P_/D
   eco_budgets: noc_outputs  setup worst    72.1 ps, 0 of 527 endpoints failing, output delay 625.0 ps
   eco_budgets: link_inputs  setup worst   156.2 ps, 0 of 520 endpoints failing, input delay 600.0 ps
   eco_budgets: link_outputs setup worst    13.8 ps, 0 of 555 endpoints failing, output delay 600.0 ps
   eco_budgets: PASS, hold at FF in every port group

Flat timing used the base's constraints, since it judges the paths between registers; the
ports are judged by the sign-off's slack check and by ``make report-eco-budgets``, which fails
on the NoC inputs as the sign-off does.

The own checks
--------------

``make checks CHECK_STAGE=6_final``, the last step of ``make signoff``, on the run's slice and
base top (04:28 to 05:28 UTC), every check passing:

.. code-block:: text

   scan_shift: PASS, 16 chains, longest 1098 flops, 5555 clock cycles      (msc_slice)
   scan_shift: PASS, 32 chains, longest 1098 flops, 5683 clock cycles      (jarrah_msc, u_slice0 simulated)
   four_state: PASS, jarrah_msc, 111 cycles checked
   four_state: PASS, msc_slice, 70 cycles checked
   count_slvt: build/msc_slice/final/msc_slice.def: 312 of 62425 standard cells are SLVT (0.5%)
   count_slvt: build/jarrah_msc/final/jarrah_msc.def: 6630 of 93932 standard cells are SLVT (7.1%)
   count_slvt: with its blocks: 9126 of 593332 standard cells are SLVT (1.5%)
   clock_skew: PASS, msc_slice SS / TT / FF, within 62.5 ps
   clock_skew: PASS, jarrah_msc SS / TT / FF, within 62.5 ps
   flat_timing: func SS setup: worst 87.3 ps between registers, 93.5 ps at the ports
   flat_timing: func FF hold: worst 5.0 ps between registers, 12.7 ps at the ports
   flat_timing: shift FF hold: worst 5.0 ps between registers, 6.6 ps at the ports
   flat_timing: PASS, func and shift at SS and FF
   ir_top: PASS, VDD 1.10% at u_slice6 M6 (537.612, 151.653) (top cells 0.45%, slice landings 1.10%); VSS 1.07% at u_slice6 M6 (527.612, 152.037) (top cells 0.43%, slice landings 1.07%); limit 1.5%; slice cells in all VDD 1.92%, VSS 1.93% against 2.5% (not judged)

The clock's insertion delay at the top's 16,268 register clock pins (``check-skew-top``) is
1,074.8 / 1,110.5 / 1,182.8 ps (least, mean, most) at SS, 765.0 / 792.2 / 855.8 ps at TT and
585.3 / 608.6 / 668.4 ps at FF, as in the integration notes.

``make signoff`` ended at 05:28:34 with status 2, since the ECO revision's sign-off failed; the
slice's and the base's steps and the own checks passed.

Second draws of the deck
------------------------

``signoff run signoff/msc_slice.toml --only drc --seed 2 -j 2`` on the release run's slice
GDS, run beside the release run (01:37 to 02:01):

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1440 s
           note: the deck ran on 93 of the die's 462 windows; --seed draws others
           note: 50907 markers lie in 10 rules that stock blocks break too, and are not judged

``signoff run signoff/jarrah_msc.toml --only drc --seed 2 -j 7`` on the release run's top GDS,
run beside the ECO revision's sign-off and the own checks (04:39 to 06:19):

.. code-block:: text

   PASS  drc          3 of 3 items passed, 6016 s
           note: the deck ran on 947 of the die's 4732 windows; --seed draws others
           note: 409277 markers lie in 13 rules that stock blocks break too, and are not judged

Both draws of each level are clean: the slice on 93 of its 462 windows in each (52,578 and
50,907 stock markers), the top on 947 of its 4,732 in each (404,228 and 409,277 stock
markers). No second draw of the ECO revision's layout was run.

The hand-off
------------

``make handoff`` and ``make handoff-verify`` in the same build folder after the release run
(05:38 to 05:46 UTC), from commit ``963ba2a`` (the pending rows pulled in; no tracked file
changed, ``"dirty": false`` in the manifest): 33 files, eleven for each of the slice, the base
and the ECO revision (GDS, LEF, Liberty at SS, TT and FF, the Verilog netlist, SPEF at each
corner and the SDC of each mode), with ``manifest.json``. Fifteen are marked as
estimates: every Liberty view (paths through the SRAMs' typical-only views) and the tops'
SPEF (extracted over the slices' abstracts). ``make handoff-verify`` found every checksum
equal. The layouts are those of the release run, which the manifest's ``made`` times and
make targets name.

An earlier release run
----------------------

A ``make signoff`` on a clean clone of commit ``71747b1`` (2026-12-21, from 22:33 UTC) gave
the same verdicts and figures for the slice and the base top, and was cut short by a restart
of the machine while the ECO revision's sign-off was running; its build folder and logs were
lost with the machine, so its figures are not used here.

After the release: the receive credit of the ECO revision (commit 0bf679b)
---------------------------------------------------------------------------

Design review row 28: with the landing register a fill returned its receive credit 4 cycles
after it, so a controller that registers the credit would send the next fill 5 cycles after
the first. Commit ``0bf679b`` returns the credit from ``fill_start`` in the ECO's patch, and the
ECO's layout stage moves the credit flop's D onto the net of ``fill_second``'s D, which carries
``fill_start`` while out of reset. The bench's controller model can count the credit one
cycle after it samples it, and the flow test ``registered_rx_credit_rate`` sends 48 reads that
miss, round robin over the slices, holds their fills and releases them oldest first, and
fails if the fills take more than 2 x 47 + 6 cycles. In the simulator (``+test=flow``): 94
cycles on the patched RTL, a pass; 117 cycles on the patch of the release, a fail.

The whole tree was rebuilt from commit ``0bf679b`` on four threads in a build folder of its
own, and these were run on it:

.. code-block:: text

   make eco-bench
   PASS  design       14 of 14 items passed, 49 s
   PASS  bench        15 of 15 items passed, 88 s
   figures: bench_read_hit_cycles=11 bench_accepted_per_kcycle=1000 bench_writebacks_per_kcycle=1000

   signoff run signoff/jarrah_msc_eco.toml --only equiv,frozen -j 4
   PASS  equiv        6 of 6 items passed, 154 s
           note: clock_tree: frozen.except allows 521 changes

   signoff run signoff/msc_slice.toml --record -j 10
   SIGNOFF PASS msc_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   eco_io: added or moved  7.70% (limit 20%): 5,753 added, 1,481 moved of 93,940

The slice's 15 recorded figures repeat ``runs/signoff.csv`` exactly. The ECO's layout adds 7
instances more than the release's; which ones was not read. No whole sign-off of the base or of the
ECO revision ran on this commit's layouts: the session's time ran out before the 2 h 20 min
that the two take in sequence, so the ECO revision's slack, DRC, LVS and timing on this layout
are not known, and row 28 stays open in the README until that run.

The run of commit e6ac6ab
-------------------------

One ``make signoff SIGNOFF_JOBS="10 --record"`` on a clean clone of commit ``e6ac6ab`` (the
receive-credit change of commit ``0bf679b`` and records), with ``build/`` an empty folder, on
2026-12-22 from 15:45:40 UTC; the ``--record`` in the jobs variable gives each level's whole
sign-off that option. Beside it ran the layout experiments of the tenth and eleventh attempts
(runs/05_closure.rst) on four threads in folders of their own.

======================================== =================== ======================================
step                                     ended (UTC)         result
======================================== =================== ======================================
slice, synthesis to GDS and its views    15:46:49            62,425 standard cells
slice, whole sign-off                    16:02:28            ``SIGNOFF PASS``, 28 checks
top, synthesis to GDS                    16:07:57            93,932 standard cells
top, whole sign-off                      17:04:52            ``SIGNOFF OPEN`` (ir: ``tool:`` rows)
I/O ECO revision, layout stage           17:08:47            7.70% of instances added or moved
I/O ECO revision, whole sign-off         18:04:49            ``SIGNOFF FAIL`` (slack, electrical)
own checks                               stopped at 18:11    see below
======================================== =================== ======================================

.. code-block:: text

   SIGNOFF PASS msc_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   OPEN  ir           0 of 2 items passed, 1234 s
           fail drop/VDD: 3.9497 % (at most 1.5), 24.9 mV at u_slice4 (112.599, 111.153) [open: tool: ...]
           fail drop/VSS: 3.9395 % (at most 1.5), 24.8 mV at u_slice6 (562.599, 111.537) [open: tool: ...]
   SIGNOFF OPEN jarrah_msc (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record
   FAIL  electrical   11 of 13 items passed, 552 s
           fail slew/func/SS: 1 pins over; worst load_slew55229/A 0.3866 ns (at most 0.32)
           fail slew/shift/SS: 1 pins over; worst load_slew55229/A 0.3866 ns (at most 0.32)
   FAIL  slack        35 of 36 items passed, 559 s
           fail setup/func/SS: -0.069307 ns (at least 0), noc_rsp_ready to u_rsp_final.u_head_clock_gate.u_icg_column1/ENA; 4 of 40277 endpoints miss, by 0.1892 ns in all
   PASS  drc          3 of 3 items passed, 3360 s
   SIGNOFF FAIL jarrah_msc_eco (not signed off): 27 passed; failed: slack, electrical; open: ir; not applicable: antenna, rebuilt, faults, record

The slice and the base repeat the release run's figures (setup +87.3 and +46.5 ps, hold +5.6
and +5.0 ps, the same cells, DRC and drop); the IR ``tool:`` rows were tried again in signoff
1.6d with the same result. On the ECO revision the receive-credit change passed every check of
the function, equivalence, the frozen tree, LVS, routing and DRC on 947 windows, and the
NoC inputs missed as before (-69.3 ps, row 25). A new miss: one pin over the slew limit at SS,
the input of a repair buffer whose 29 um net from the buffer before it the router had taken
through M7 and back (42 um of wire on M2 to M7). The flow read 408 ps there after its last
route, but the ECO's repair rounds had ended on their setup gain alone. Commit ``1918ed0``
lets a round go on while the flow reads any slew or capacitance over the limits (below).

The run's own checks had passed scan shift of the slice when its ``make`` was ended by a
``pkill`` of this session that was meant for another sign-off and matched the recipe's shell
as well. ``make checks CHECK_STAGE=6_final`` was then run again in the same build folder:
from 18:12 to 18:46 UTC, every check passing, with the release run's figures:

.. code-block:: text

   scan_shift: PASS, 16 chains, longest 1098 flops, 5555 clock cycles      (msc_slice)
   scan_shift: PASS, 32 chains, longest 1098 flops, 5683 clock cycles      (jarrah_msc, u_slice0 simulated)
   four_state: PASS, jarrah_msc, 111 cycles checked
   four_state: PASS, msc_slice, 70 cycles checked
   count_slvt: build/msc_slice/final/msc_slice.def: 312 of 62425 standard cells are SLVT (0.5%)
   count_slvt: build/jarrah_msc/final/jarrah_msc.def: 6630 of 93932 standard cells are SLVT (7.1%)
   clock_skew: PASS, msc_slice SS, within 62.5 ps          (and TT, FF; jarrah_msc at SS, TT, FF)
   flat_timing: func SS setup: worst 87.3 ps between registers, 93.5 ps at the ports
   flat_timing: func FF hold: worst 5.0 ps between registers, 12.7 ps at the ports
   flat_timing: PASS, func at SS / func at FF / shift at SS / shift at FF
   ir_top: PASS, VDD 1.10% at u_slice6 M6 (537.612, 151.653) (top cells 0.45%, slice landings 1.10%); VSS 1.07% at u_slice6 M6 (527.612, 152.037) (top cells 0.43%, slice landings 1.07%); limit 1.5%

The ECO's repair rounds on slew (commit 1918ed0)
------------------------------------------------

The ECO stage's repair rounds (flow/scripts) ended as soon as a round gained no setup slack,
whatever slew or capacitance the flow still read. From commit ``1918ed0`` a round also goes on
while the flow reads any pin over the slew or capacitance limits, and the stage prints how
many it reads after each round and after the crossing spacing step. Rebuilt from a clean
clone of that commit, the ECO's round 3 reroutes the repair buffer's net, the stage again
adds 5,753 and moves 1,481 of 93,940 instances (7.70%), and
``signoff run signoff/jarrah_msc_eco.toml --only slack,electrical`` on it gives
``electrical`` passing at every corner and ``slack`` failing as before: -69.3 ps at SS on 4
NoC input ends (row 25).

In the same clone the slice's whole sign-off with ``--record`` gave ``SIGNOFF PASS`` (28
checks). The ECO revision's whole sign-off and its own checks (``checks-eco``) were started
there at 19:18 UTC and did not finish: the machine was shut down during them, and no figure
of them was kept. The run of the next section repeats them.

The run of commit 198ff08
-------------------------

One ``make signoff SIGNOFF_JOBS="10 --record"`` on a clean clone of commit ``198ff08`` (the
design of commit ``1918ed0``; the commit adds records only), with ``build/`` an empty folder
under ``/var/cache``, on 2026-12-22 from 19:37:33 UTC. Beside it ran, in a second clean clone
of the same commit with a build folder of its own, the same layouts on four threads (the ECO's
final DEF equal to this run's, SHA-256 ``1237352f...``), the slack and electrical checks of the
ECO revision on it, the second draw of its deck (below) and the probe of
runs/05_closure.rst on the flow's reading against sign-off's.

======================================== =================== ======================================
step                                     ended (UTC)         result
======================================== =================== ======================================
slice, synthesis to GDS and its views    19:39:36            62,425 standard cells
slice, whole sign-off                    19:59:40            ``SIGNOFF PASS``, 28 checks
top, synthesis to GDS                    20:06:17            93,932 standard cells
top, whole sign-off                      21:20:39            ``SIGNOFF OPEN`` (ir: ``tool:`` rows)
I/O ECO revision, layout stage           21:25:32            7.70% of instances added or moved
I/O ECO revision, whole sign-off         22:40:12            ``SIGNOFF FAIL`` (slack alone)
own checks, both revisions               00:09:59 (12-23)    every check passing
======================================== =================== ======================================

.. code-block:: text

   SIGNOFF PASS msc_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   OPEN  ir           0 of 2 items passed, 1569 s
           fail drop/VDD: 3.9497 % (at most 1.5), 24.9 mV at u_slice4 (112.599, 111.153) [open: tool: ...]
           fail drop/VSS: 3.9395 % (at most 1.5), 24.8 mV at u_slice6 (562.599, 111.537) [open: tool: ...]
   SIGNOFF OPEN jarrah_msc (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record
   PASS  electrical   13 of 13 items passed, 657 s
   FAIL  slack        35 of 36 items passed, 662 s
           fail setup/func/SS: -0.069301 ns (at least 0), noc_rsp_ready to u_rsp_final.u_head_clock_gate.u_icg_column1/ENA; 4 of 40277 endpoints miss, by 0.1892 ns in all
   OPEN  ir           0 of 2 items passed, 2032 s
   PASS  drc          3 of 3 items passed, 4478 s
   SIGNOFF FAIL jarrah_msc_eco (not signed off): 28 passed; failed: slack; open: ir; not applicable: antenna, rebuilt, faults, record

The slice and the base repeat the release run's figures (setup +87.3 and +46.5 ps, hold +5.6
and +5.0 ps, the same cells, the same DRC stock markers and drop); the IR ``tool:`` rows were
tried again in signoff 1.6d with the same result. The ECO revision, with the receive-credit
change of design review row 28 and the slew rounds of commit ``1918ed0``, passed every check
but ``slack`` and its IR ``tool:`` rows: the testbench on the patched RTL with the workload
figures (11 cycles to the first read-hit beat, 1,000 requests and 1,000 writeback flits per
1,000 cycles), equivalence, the frozen clock tree, the slews at every corner (worst 283.6 ps
at SS, a link entry register's data input), the clocks (port registers within 34.8 ps of their
mean at SS), LVS, routing and DRC on 947 windows (0 markers beyond a stock block's; 422,971
stock markers in 13 rules). Hold +6.9 ps at FF; 41,961 cells at synthesis, 94,411 placed;
power 790.8 mW on the workload run at SS. ``slack`` misses on the same four NoC input ends
as before (row 25), -69.3 ps against the release run's -68.4 ps. Each level's figures were
recorded (``--record``); they differ from those in ``runs/signoff.csv`` only in the ECO
revision's, which this commit's layout changed, and in the base's power in the last digit.

After the run, in its build folder, ``make report-eco-budgets`` with the ECO's netlist and
sign-off extraction (``CHECK_TOP_NETLIST``, ``CHECK_TOP_PARASITICS``, ``CHECKS_WORK`` of its
own; the FF half run again alone, since make stops at the failing SS half) and ``make
report-cell-kinds``:

.. code-block:: text

   eco_budgets: noc_inputs   setup worst   -69.3 ps, 4 of 1133 endpoints failing, input delay 625.0 ps, noc_rsp_ready -> u_rsp_final.u_head_clock_gate.u_icg_column1/ENA
   eco_budgets:   failing -69.3 ps noc_rsp_ready -> u_rsp_final.u_head_clock_gate.u_icg_column1/ENA
   eco_budgets:   failing -50.3 ps noc_rsp_ready -> u_rsp_final.u_head_clock_gate.u_icg/ENA
   eco_budgets:   failing -40.0 ps noc_req_addr[23] -> u_noc_ingress.skid_slice[1]$_DFF_P_/D
   eco_budgets:   failing -29.6 ps noc_req_addr[23] -> u_noc_ingress.ingress_slice[1]$_DFF_P_/D
   eco_budgets: noc_outputs  setup worst    72.3 ps, 0 of 527 endpoints failing, output delay 625.0 ps
   eco_budgets: link_inputs  setup worst   160.6 ps, 0 of 520 endpoints failing, input delay 600.0 ps
   eco_budgets: link_outputs setup worst    29.1 ps, 0 of 555 endpoints failing, output delay 600.0 ps
   eco_budgets: PASS, hold at FF in every port group

   kind                 msc_slice jarrah_msc jarrah_msc_eco
   logic                34,745    40,813     41,854
   hold buffers         19,177    13,650     11,470
   other repair buffers 5,331     35,850     36,760
   clock cells          1,516     1,590      1,590
   port buffers         1,656     2,029      2,737
   all                  62,425    93,932     94,411

The picture of the ECO revision's routed top, ``doc/images/jarrah_msc_eco_routed.png``, was
drawn again from this run's final DEF of it with the slice's abstract (``klayout -zz -r
scripts/layout_picture.py``).

The next NoC input after the four meets with +5.4 ps (``noc_req_addr[31]``, sign-off's
``setup.rpt`` of func at SS).

``make signoff`` ended at 00:09:59 UTC on 2026-12-23 with status 2, since the ECO revision's
sign-off failed; every other step passed. Its own checks: ``checks`` on the slice and the
base (22:40 to 23:27), then ``checks-eco`` on the ECO revision's final layout, its netlist,
chains, sign-off extraction and power, and the four-state check on the patched RTL (23:27 to
00:09), every check passing:

.. code-block:: text

   scan_shift: PASS, 16 chains, longest 1098 flops, 5555 clock cycles      (msc_slice)
   scan_shift: PASS, 32 chains, longest 1098 flops, 5683 clock cycles      (jarrah_msc, u_slice0 simulated)
   four_state: PASS, jarrah_msc, 111 cycles checked
   four_state: PASS, msc_slice, 70 cycles checked
   count_slvt: build/msc_slice/final/msc_slice.def: 312 of 62425 standard cells are SLVT (0.5%)
   count_slvt: build/jarrah_msc/final/jarrah_msc.def: 6630 of 93932 standard cells are SLVT (7.1%)
   clock_skew: PASS, msc_slice SS, within 62.5 ps          (and TT, FF; jarrah_msc at SS, TT, FF)
   flat_timing: func SS setup: worst 87.3 ps between registers, 93.5 ps at the ports
   flat_timing: func FF hold: worst 5.0 ps between registers, 12.7 ps at the ports
   flat_timing: PASS, func at SS / func at FF / shift at SS / shift at FF
   ir_top: PASS, VDD 1.10% at u_slice6 M6 (537.612, 151.653) (top cells 0.45%, slice landings 1.10%); VSS 1.07% at u_slice6 M6 (527.612, 152.037) (top cells 0.43%, slice landings 1.07%); limit 1.5%
   checks-eco:
   four_state: PASS, jarrah_msc, 113 cycles checked
   scan_shift: PASS, 32 chains, longest 1179 flops, 6088 clock cycles
   flat_timing: func SS setup: worst 87.3 ps between registers, 105.5 ps at the ports
   flat_timing: func FF hold: worst 5.6 ps between registers, 8.9 ps at the ports
   flat_timing: PASS, func at SS / func at FF / shift at SS / shift at FF
   ir_top: PASS, VDD 1.10% at u_slice7 M6 (762.612, 151.653) (top cells 0.45%, slice landings 1.10%); VSS 1.07% at u_slice7 M6 (752.612, 152.037) (top cells 0.49%, slice landings 1.07%); limit 1.5%

Flat timing takes the base's constraints on both revisions, since it judges the paths between
registers; the ports are judged by sign-off's slack check and ``make report-eco-budgets``.

CI (``.ci/run`` with an empty ``HOME`` and six sign-off jobs) passed on a clean clone of
commit ``0a255f0`` (this run's recorded figures; its files other than documents are those of
the run's commit) from 23:17 to 23:29 UTC, beside the run's own checks.

Second draw of the deck on the ECO revision
-------------------------------------------

``signoff run signoff/jarrah_msc_eco.toml --only drc --seed 2 -j 4`` on the ECO layout of the
second clone (the same final DEF as the run's), from 20:12 to 22:37 UTC beside the run:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 8704 s
           note: the deck ran on 947 of the die's 4732 windows; --seed draws others
           note: 426625 markers lie in 13 rules that stock blocks break too, and are not judged

Both draws of each level are now clean: the slice on 93 of its 462 windows in each, the base
top and the ECO revision on 947 of their 4,732 in each (ECO: 422,971 and 426,625 stock
markers).
