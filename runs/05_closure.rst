Closure: NoC crossings, the top's clock tree and the top's drop
===============================================================

This record covers the third pass over the top: the NoC crossings that failed slew, the clock
tree that cost two thirds of the top's cells in hold buffers, and the project's own drop check
that stands in for the sign-off command's figure. Every layout run was made on four threads
with ``make finish-top`` (the slice's layout is that of the second pass, unchanged); the
``--only slack,electrical`` runs used six to eight jobs.

NoC crossings
-------------

The last whole sign-off of the top failed slew at 299 pins at SS, all at the far ends of NoC
crossings. Its own extraction (``parasitics/SS.spef``) and the routed DEF give the cause. The
failing and the passing crossings had the same resistance, but twice the capacitance:

====================== ================= ================== ==========================
crossings              count             R (median)         C (median)
====================== ================= ================== ==========================
over the limit at SS   299               2,939 ohm          57.1 fF
within the limit       789               3,026 ohm          29.9 fF
====================== ================= ================== ==========================

M7 extracted at 13.6 ohm/um either way; its capacitance was 0.086 fF/um with free tracks
beside a wire and 0.27 fF/um with neighbours at the least spacing on both sides. The pins
stood every 0.128 um (two tracks), over 235 to 529 um, and the router filled the free track
between two crossings with the jogs of others: 5,950 um of M6 and 21,755 um of M5 among the
crossings' 206,266 um of M7, with runs up to 38 um wide. The wide rule (0.16 um) that the ECO
gave to 111 crossings did not show in sign-off's extraction (the widened crossings read
13.6 ohm/um like the others), and their neighbours were packed tighter: 4 of the 299 failing
pins were on widened crossings. Sign-off's far-end slew came out at about 2.3 times R x C
(0.375 ns for 2.85 kohm and 56.5 fF).

The fix (doc/plan.rst, Floorplan) gives every crossing a routing rule that keeps other wires
0.096 um away on M7, puts each NoC pin on its own free track (1,889 places over slices 1 and
2, taken evenly in the x order of the logic), its strip buffer and its far-end buffer at the
pin's x, and drops the ECO's widening. The placement step reports it:

.. code-block:: text

   [INFO FLW-0944] top_pins: 1088 NoC pins on 1889 free M7 tracks over slices 1 and 2 (230.2 to 670.0 um)
   [INFO FLW-0945] top_port_buffers: 1088 crossings on the M7 spacing rule of 0.096 um, their buffers at most 1.70 um from their pins' x

================================ =========== =========== ============ =========== ============
layout (sign-off slack and       M7 (um)     M6 (um)     C median     pins over   worst far
electrical)                                              (fF/um)      at SS       end at SS
================================ =========== =========== ============ =========== ============
wide M7 crossings ECO            206,266     5,950       0.27 (fail)  299         496 ps
crossing rule                    220,084     3,088       0.096        7           339 ps
================================ =========== =========== ============ =========== ============

The ``crossing rule`` layout (run ``top_se1``, old clock tree) left one crossing over, the far
end of ``noc_landing_407`` at 339 ps at SS (329 at TT, 324 at FF), and six pins of one net
driven by a hold buffer (``hold125035``, 366 ps). A handful of crossings extract at 31 ohm/um
rather than 13 for the same M7 length; their cause was not found, and they are the crossings
nearest the limit.

The weighed alternatives are in doc/plan.rst: the wide rule everywhere (about 450 um of edge
for no gain in sign-off's extraction), least width without the rule (what failed), and a
wider, shorter slice (over the die-area goal).

The ``column clock tree`` layout (run ``top_se2``) read two crossings over, 328 and 322 ps at
SS and within the limit at TT and FF. Both were the outermost crossings of the span, whose
strip buffers had been legalized under a reserved M7 band: they ran 220 um down the edge of
the slice on M5 (5.1 kohm against 2.9) instead of M7. The pins now keep a further micrometre
from the bands, and every crossing buffer is placed with its crossing pin, not its middle, at
the pin's x.

The top's clock tree
--------------------

The second pass fed the slices from the clock port by an H-tree of their own and put the
top's tree behind a trunk at the port. A slice's registers and the top registers they
exchange data with then shared nothing below the port, about 1,050 ps each at SS, and the 5%
derates on that cost about 100 ps of hold on every path between them; the top ended with
65,771 hold buffers in 142,919 standard cells.

The new tree (doc/plan.rst, Clocks and resets) takes our own trunk to one node per column;
the node feeds the column's two slices and, through a delay chain, a tap for the column's own
registers, which hang behind group drivers (the clock gates, a copy of a gate in each further
column its registers reach, and a buffer for the ungated ones). The tree builder builds only
below taps and group drivers; afterwards delay buffers bring every group to the latest one,
and the chains or a chain on the slices' branch bring each column's registers to its slices'.

Trials of the tree step alone, on one placement, with estimated wires and before any repair,
counted the ends with less than 18 ps of hold (the 10 ps uncertainty and the 8 ps margin):

===================================================== =============== ===============
tree                                                  ends at SS      ends at FF
===================================================== =============== ===============
H-tree for the slices, the top's tree behind a trunk  2,177 (295       7,838 (2,657
                                                      from slices)    from slices)
column nodes, group drivers, nearest-column copies    1,268 (none     3,955 (none
                                                      from slices)    from slices)
===================================================== =============== ===============

Two faults showed in the trials. A gate's registers were at first sent to the column nearest
the gate, not to their own column, so the link's gates at x = 450 um clocked registers at the
east end through 250 um of wire and came 230 ps late; each gate now goes to the middle of its
own column's registers. On the next placement the register block's read-data gate, which
stands behind ``reg_clk``'s gate, got no tree at all (slews of 1.7 ns), and its group set
every other group's target at 1,610 ps with 1,330 balancing buffers; gates behind gates now
get their own tree, and ``reg_clk``'s gate is copied like the others (the constraints define
``reg_clk`` on each copy's output). The tree step of the layout then reads:

.. code-block:: text

   [INFO FLW-0912] cts_columns_pre: 8 block pins in 4 columns, 38 clock gates and 30 copies of them, 1 gates behind others, trees on 77 nets
   [INFO FLW-0933] cts_columns: balancing pass 1, 55 delay buffers ahead of group drivers, latest group at 1124.5 ps
   [INFO FLW-0931] cts_columns: column 1, 25 groups, 4995 registers, 1 chain stages; own registers at 1093.6 ps, block registers at 1099.7 ps (-6.1 ps; before 1120.5 against 1070.2)

Sign-off's equivalence, RTL, structure and crossings checks passed on that netlist with the
copied gates (run ``top_eq``), and its slack check passed at setup +30.0 ps and hold +12.8 ps
(run ``top_se2``), against the flow's last figure of +13.4 ps.

Hold buffers by stage of the flow:

=========================== ============ ============ ============ ============
layout                      after tree   global route ECO          total
=========================== ============ ============ ============ ============
crossing rule, old tree     --           --           --           68,695
column clock tree           13,183       13,955       3,811        30,944
no hold padding             10,341       2,476        149          12,972
slice rows closed M2-M6     10,341       2,275        224          12,840
=========================== ============ ============ ============ ============

In the column-tree layout the repair at global route met every end from its ninth pass
(worst +9.5 ps against the 8 ps margin) and then went on padding ends that already met it,
to 13,955 buffers for 1,094 ends; the ECO padded 10 ends with 3,811. That padding is laypnr's
default; tools/repair_hold.tcl now turns it off for the top, and the hold margin rises from 8
to 10 ps to cover the flow's difference from sign-off (0.6 ps in run ``top_se2``).

The top's drop and the own check
--------------------------------

The command's drop run of the last pass read 5.15% at one node in the middle of each slice.
Its own files show how the slices are loaded. ``ir/VDD.voltage.csv`` has one row per slice, at
the slice's middle:

.. code-block:: text

   u_slice0,VDD,M1,112.5990,400.4970,0.597578

That node is tied to the middle of each of the slice's 38 M6 straps of the rail, and the whole
current enters there. For the VDD strap at y = 403.197 of ``u_slice0``, ``ir/VDD.current.csv``
has:

.. code-block:: text

   M6,102.6120,403.1970,M6,112.5990,403.1970,1.846e-03
   M6,112.5990,403.1970,M6,117.6120,403.1970,3.020e-03
   M6,117.6120,403.1970,M7,117.6120,403.1970,2.533e-03

Summed over the 38 middle nodes the current is 150.4 mA for every slice on both rails, the
slice's 94.7 mW from ``ir/VDD.tcl`` at 0.63 V. So the run counts the slice's own M6 between its
landings again (about 20 of the 32.4 mV), which the slice's own run already holds to its 1.0%
share; the rows stay as ``tool:`` rows.

The own check, ``make check-ir-top`` (``scripts/ir_top.py``), solves the top's routed grid flat
with each slice's own grid joined beneath it at its 532 landings per rail (the V6 vias from
the top's M7 straps to the slice's M6 straps), loaded with the top's cells from the top's
power run and each slice's cells and SRAMs from the slice's own power run (the SRAMs' current
spread over the vias on their M4 pins), fed at the top's sign-off feed points, at SS. The top's
share is the worst drop at the landings and at its own cells, at most 1.5%; the worst total at
a slice cell is reported against the 2.5% of both shares. On the layout of the last pass
(feed points every 30 um, from an M8 grid assumed at that pitch):

================================= ===================== ===================== ===================
model of the slices' load         top cells VDD / VSS   landings VDD / VSS    verdict
================================= ===================== ===================== ===================
flat, the slices' grids beneath   1.15 / 1.17%          2.46 / 2.31%          fail
each slice's current at its       1.19 / 1.23%          4.46 / 5.26%          fail
nearest landing
even over the landings            0.97 / 0.97%          0.77 / 0.77%          pass
all on the middle node            0.92 / 1.02%          5.15 / 5.15%          fail (the
                                                                              command's figure)
flat, feed points every 15 um     0.63 / 0.64%          1.08 / 1.02%          pass
================================= ===================== ===================== ===================

The worst landings stand over the tag SRAMs beside the dirty-row table, whose current reaches
the top through few straps between feed points 30 um apart. The assumed chip grid is therefore
now one M8 strap of each rail every 15 um (``CHIP_M8_PITCH``), which the integration notes ask
of the chip; the top's limit stays at 1.5%. With every other M7 strap of each rail removed
(``make check-ir-top-bad``) the check fails at 5.21 and 4.92% on the same layout. Its own
weaknesses: the SRAMs' M4 pin strips are not modelled as wires (the slice's grid alone reads
1.02% at the tag SRAM's pins against 0.62% in the slice's own run, so the totals read high),
M1 and M2 rails are merged, and each cell draws at its middle.

With the padding off and the hold margin at 10 ps the flow's last figure was +10.1 ps and
sign-off's +7.4 ps (run ``top_se3``). The last layout has 12,840 hold buffers in 92,887
standard cells, against 65,771 in 142,919 in the second pass, a fifth. The aim of about 6,000
was not reached, and the floor was not derived. What the hold buffers of the column-tree
layouts still serve, counted by the module of the chain's driver and of its end, is mostly
links inside a unit (a merge node's head and skid, the link's registers) and between
neighbouring units, which sit behind different gates and so part at their column's tap with
the balancing delay of each group below it, and scan links between such flops. Reviews rows
20 and 22 (taps by unit, chains by group) name the next steps.

Hold at the ports
-----------------

The whole sign-off of that layout (``slice rows closed M2-M6``) did not finish before its
session ended, but its slack check had read one miss at FF, where the flow's last figure was
+10.1 ps:

.. code-block:: text

   hold -1.5 ps at FF: noc_req_data[496] -> u_noc_ingress.ingress_request[496]

The port budgets count from the register whose clock arrives nearest the mean. The flow chose
that register at the clock tree, on estimated wires and over both corners at once, and
sign-off chooses it on the extracted wires at each corner alone; its FF reference came about
12 ps earlier than the flow's, and so did the input's launch. Two fixes were laid out:

============================================ ========== ========== ========== ==========
layout                                       hold       setup      hold       sign-off
                                             buffers    (flow)     (flow)     setup / hold
============================================ ========== ========== ========== ==========
slice rows closed M2-M6 (no port margin)     12,840     +88.3      +10.1      -- / -1.5
port minimum delays 20 ps out, in the        17,560     +74.2      +10.1      +68.0 / +5.9
constraints' layout mode
port margin of 20 ps in the timing ECO       13,051     +77.0      +10.0      see below
only, reference chosen on extracted wires
============================================ ========== ========== ========== ==========

With the margin in the constraints' layout mode, every step of the flow saw it, and the
placement and the tree came out differently (34 gate copies against 30, column registers
within 9 ps of their slices rather than up to 38 ps early), with 4,700 more hold buffers. The
third layout keeps the placement and tree of the first and moves the margin into the timing
ECO (``PORT_HOLD_MARGIN``): the ECO chooses the reference register again on its extracted
wires, which read the ports' worst hold 19.7 ps lower than the flow's reference had, and
repairs 490 ends with 431 buffers.

The tree step of the last layout balanced its columns less well than the trials: the slices'
branch of columns 1 to 3 got one buffer, which took load off the node and made the top's
registers of the column 27 ps earlier as well, so those slices' registers end 30 to 38 ps
after their top neighbours (column 0: 14 ps before):

.. code-block:: text

   [INFO FLW-0931] cts_columns: column 1, 25 groups, 5034 registers, 1 chain stages; own registers at 1061.6 ps, block registers at 1099.4 ps (-37.8 ps; before 1088.4 against 1070.4)

The step measures once after adding the buffer and does not take it back; that is a fault of
``cts_columns.tcl`` to be fixed in the next layout. The skew check and sign-off judge the
result as it stands.

The register clock's port registers
-----------------------------------

The whole sign-off of the layout ``port margin in timing ECO`` (commit af95d31) passed every
timing check but one:

.. code-block:: text

   FAIL  clocks: port_skew/func/SS/reg_clk 192.3 ps (limit 125): u_registers.write_select[0] CLK at 0.8288 ns, mean 1.021 ns
         16 of 48 port registers over; TT 140.5 ps

The 48 registers on the AXI4-Lite port's paths sit behind ``reg_clk``'s divider gate. The 16
handshake and write registers stand at the port, at x = 1 to 4 um, on a leaf of that gate's
tree; the 32 read-data registers stand behind the read-data gate, which is a gate behind a
gate, and reach from x = 199 to 363 um, where their data comes from. The tree builder gives
that gate a tree of its own and balances it against nothing, so its four levels and 200 um of
wire clocked the read data 313 ps after the handshake registers (the tree step's own figure
on M5 wires; the report at SS measured 192 ps between the early registers and the mean).

Three tree steps were tried on the same placement, each followed by global route (hold
buffers after the tree and at global route; setup is the flow's after its repair at global
route):

=================================== ========== =============== ========== ==========
tree step                           widest     hold buffers    GRT        setup at
                                    gap        (tree + GRT)    overflow   GRT
=================================== ========== =============== ========== ==========
as before                           313 ps     10,341 + 2,275  87         +17.5 ps
gates behind gates copied           97 ps      12,228 + 1,915  260        +14.3 ps
branches balanced after the tree    313 ps     10,740 (tree)   --         --
=================================== ========== =============== ========== ==========

"As before" is the tree step of ``port margin in timing ECO``. "Gates behind gates copied"
copies each gate behind another into its registers' columns and places it among them, then
balances the branches. "Branches balanced after the tree" balances them by delay buffers
after the tree and changes nothing ahead of it.

Copying the read-data gate took its gap to 97 ps, but with that change to its input the tree
builder's trees changed everywhere: 289 more clock buffers across all gates, the latest group 25 ps
later, 1,500 more hold buffers and three times the overflow. The layout therefore keeps the
tree builder's input as it was and balances afterwards. ``cts_columns.tcl`` now walks each
gate of the clocks in ``CTS_BRANCH_CLOCKS`` (here ``reg_clk``) deepest first, and brings
every branch to the latest: a gate behind it by delay buffers ahead of its clock pin, the
registers of one leaf by delay buffers ahead of the leaf's driver, or by a chain of their own
where that driver also feeds a gate. For ``reg_clk`` that is 12 buffers ahead of the
handshake registers. The divider gate's group is then about 100 ps later than the rest, and a
group on a clock of its own no longer sets the target of the others: in a first run without
that rule it did, and took every group and the slices 94 ps later (latest group at 1,184.8 ps
against 1,089.8).

The same layout fixes the fault left open above: a buffer on the slices' branch of a column
that leaves the column further apart than before is taken back. All four columns took theirs
back, so the top's registers now end 17 to 27 ps after their slices', not 30 to 40 ps before:

.. code-block:: text

   [INFO FLW-0934] cts_columns: 2 gates of reg_clk balanced against their branches, 12 delay buffers, widest gap 313.5 ps
   [INFO FLW-0935] cts_columns: column 1, a buffer on the blocks' branch would leave -37.9 ps against +17.8 ps, taken back
   [INFO FLW-0931] cts_columns: column 1, 25 groups, 5034 registers, 1 chain stages; own registers at 1088.3 ps, block registers at 1070.4 ps (+17.8 ps; before 1088.3 against 1070.4)

The layout that followed moved every register of the divider gate's group about 100 ps
after clk's mean, and shift mode, which times the AXI4-Lite ports against clk since the
register block runs on clk there, read a hold miss that the flow had not seen (a partial
sign-off, ``--only slack,electrical``):

.. code-block:: text

   fail hold/shift/FF: -0.007864 ns (at least 0), axi_wdata[2] to u_registers.write_data[2]$_DFFE_PP_/D; 8 of 55721 endpoints miss, by 0.03889 ns in all
   fail hold/shift/TT: -0.001004 ns (at least 0), axi_wvalid to u_registers.data_held$_DFF_P_/D; 1 of 55721 endpoints miss

At FF that register's clock came 108 ps after the reference. The flow times one merged mode,
whose AXI ports count from ``reg_clk``'s mean; the constraints' layout mode and the timing
ECO now hold those ports against clk's mean as well. The layout of commit 144ea69 then gave:

=========================== ================ ========== ========== ============== ==========
layout                      hold buffers     setup      hold       sign-off       AXI port
                            (tree, GRT,      (flow,     (flow,     setup / hold   skew at
                            ECO)             final)     final)                    SS
=========================== ================ ========== ========== ============== ==========
port margin in timing ECO   10,341, 2,275,   +77.0 ps   +10.0 ps   +78.4 / +4.0   192.3 ps
                            435
register clock branches     10,740, 2,494,   +60.6 ps   +10.1 ps   +46.5 / +5.0   pass
                            418
=========================== ================ ========== ========== ============== ==========

In that layout the own skew check reads the 48 AXI port registers from 1,167.7 to 1,182.8 ps
at SS (mean 1,178.2), and the slices within the bound of their neighbours at every corner.
Its top holds 13,650 hold buffers in 93,932 standard cells (13,051 in 93,098 before).

The first whole sign-off of this layout passed every check up to DRC and was then stopped by
the machine's out-of-memory handler (its own process held 11.5 GB), while a dry run of
``make signoff`` had started a second sign-off of the slice beside it (a recipe line that
calls make runs under ``-n`` too) and the flat timing check ran in two sessions of 8.7 GB
each. The second whole sign-off ran alone with the own checks after it:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  electrical   13 of 13 items passed
   PASS  clocks       13 of 13 items passed
   PASS  ir           2 of 2 items passed
           note: nothing fails under the pending row jarrah_msc:ir:drop/VDD in signoff 1.6d: remove the row if its fault is mended

That IR pass is not the fault mended. The top's power check ran at 15:27, a minute after a
partial sign-off of the slice (``--only power,ir``, which the own IR check needed, the slice's
folder having been emptied by the stray run) had rewritten the slice's folder, and the drop
run took 31.7 mW of the top's own cells and nothing of the slices: every slice node reads
0.63 V. The first whole run, with the slice's whole run in place, read 3.95% and 3.94% at
the slices' middle nodes, as the pending rows say, and the own check with each slice's
current spread over its landings reads 1.10% and 1.07%. The pending rows stay. The second
run's DRC (947 windows) was still running when the session ended, so no whole run of this
layout has finished, and the top's setup (+46.5 ps) and hold (+5.0 ps) above are those of
its slack check. The next session runs the slice's and then the top's whole sign-off alone.

The NoC inputs at the ECO's budget
----------------------------------

The I/O ECO keeps the NoC pins and the base's cells on the NoC paths and tightens the port's
budget from 500 to 625 ps (design review row 25). On the base of commit 144ea69, rebuilt as
commit 068e913 to the same layout, ``make report-eco-budgets`` reads at SS:

.. code-block:: text

   eco_budgets: noc_inputs   setup worst   -78.5 ps, 4 of 1133 endpoints failing, input delay 625.0 ps, noc_rsp_ready -> u_rsp_final.u_head_clock_gate.u_icg_column1/ENA
   eco_budgets: noc_outputs  setup worst    71.1 ps, 0 of 527 endpoints failing

``noc_rsp_ready`` gates the response node's head register, so it reaches the enable of that
register's clock gate. The path is 954 ps from the budgets' reference register's clock, 625 of
them outside the block, 142 the crossing over the north slice and the rest two gates and a
buffer; but the gate is timed against its own clock, which arrives 273 ps before the reference
register's, since the gate sits above a tree of three levels, and its setup is 61.5 ps. Each
attempt below was laid out from a clean top (the slice as signed off) on four threads, and
timed by ``make report-eco-budgets`` on the flow's own extraction of the final layout; the
flow's setup and hold are its last figures, with the port hold margin:

=================================== ======= ========== ========== ================= ==============
layout                              commit  NoC in     NoC out    failing ends      flow setup /
                                            at SS      at SS                        hold
=================================== ======= ========== ========== ================= ==============
base                                068e913 -78.5 ps   +71.1 ps   4 head gates      +60.6 / +10.1
1 head held by a multiplexer        bd76469 -57.8 ps   +62.8 ps   26 head data      +55.1 / +1.8
2 head gate split, 40 a copy        8a14366 -62.0 ps   +64.4 ps   4 slice hash      +57.1 / +10.1
3 slice hashed after the register   cc65d43 -20.8 ps   +93.9 ps   2 head gates      +82.0 / +10.1
4 copies of 24 with no tree         68aa9f4 -31.1 ps   +78.0 ps   1 data, 2 gates   +53.6 / +1.4
5 layout mode at 625 ps             7dcce3c +39.8 ps   +75.2 ps   none              +29.2 / +10.0
6 compact runs of 16                cdc7a2e +25.4 ps   +93.3 ps   none              +12.6 / -3.9
7 6, runs no wider than 40 um       (none)  -20.6 ps   +99.4 ps   20 head gates     -35.2 / +10.0
8 6, runs wider than 40 um keep a   (none)  +1.6 ps    +139.1 ps  none              +18.8 / +10.1
  tree
9 6, runs no wider than 50 um       08703ae +10.9 ps   +125.6 ps  none              +19.8 / +10.1
=================================== ======= ========== ========== ================= ==============

Commit 8abeaca reverted attempts 2 to 9 (below).

1. The head register took ``noc_rsp_ready`` on its data inputs through a multiplexer, and its
   gate opened without it. The miss moved from the gate's enable to the head's 525 data
   inputs: the port's hold at FF against the head's late clock put five hold buffers
   (143 ps at SS) after the multiplexer, on the same path. Reverted by commit 068e913.
2. ``CTS_SPLIT_GATES`` names the head gate, and ``cts_columns_pre.tcl`` cuts its registers, in
   order of x, into runs of at most ``CTS_SPLIT_SIZE``, each behind a copy of the gate; the
   balancing then puts its delay ahead of the copies. The head gates met 625 ps, and four
   ingress registers of the slice hash missed instead: ``noc_req_addr[23]`` crosses a tree of
   full adders that gathers bits from pins 375 um apart, behind an HB1xp67 and an HB3xp67 that
   hold repair put there (177 ps).
3. The ingress register keeps the address only, and the slice is hashed from it on the way
   out, so that every NoC input reaches a register through at most one multiplexer. The hash
   ends were gone; two head-gate copies missed, the tree builder having built two levels below
   each (a root buffer and three leaves for 37 registers), which left their clock 230 ps ahead
   of the reference.
4. Each copy is an ICGx5 (``CTS_SPLIT_CELL``) that drives its run of at most 24 registers
   itself. The head gates came to -11.2 and -3.4 ps, and a data input that the layout's repair
   had left behind three BUFx2 on a long wire missed (``noc_req_data[370]``, 260 ps): at the
   base's 500 ps it had 94 ps to spare, so repair never made it faster.
5. The constraints' layout mode times the NoC port at 625 ps, so that the base's repair closes
   it; sign-off's func mode keeps the specification's 500 ps. Every NoC input met 625 ps, and
   hold at FF passed in every port group. But with no tree below them, runs cut in order of x
   spread up to 265 um, and the head registers' clock slew read 187.8 ps at TT, against
   sign-off's 60 ps (a probe of the head registers' clock pins on the flow's extraction).
6. ``split_runs`` halves a gate's registers at the median across the longer side of their
   box until each run has at most 16. Most runs read 26 to 54 ps at TT, and three that took
   registers placed away from the rest 57.8, 85.6 and 146.4 ps.
7. Runs are also halved while wider than 40 um, so that a register placed away from the rest
   gets a copy of its own (a variant of commit cdc7a2e that was not committed: ``split_runs``
   as in commit 08703ae with ``CTS_SPLIT_SPAN`` 40). The clock slew came to at most 49.4 ps
   at TT, but 79 gate copies (against 61) spread the enable's tree, and 20 head-gate copies
   missed by up to 20.6 ps.
8. Runs wider than 40 um keep the tree builder below their copy instead (a variant of commit
   cdc7a2e, not committed). The builder left the five registers of a run 215 um tall on the
   copy's one net: 165.0 ps at TT.
9. As 7 with 50 um (commit 08703ae): 75 gate copies, the head registers' clock slew at most
   54.0 ps at TT on the flow's extraction (limit 60), every NoC input and output met at
   625 ps, hold at FF in every port group. The link's ports miss 600 ps on the base
   (-128.8 ps at the entry gates, -10.7 ps on an output); the ECO rebuilds those paths behind
   its landing registers and launch buffers.

The ECO's layout stage (``make finish-top-eco``, commit 271af88) was then run on the base of
commit 08703ae and stopped in its first routing of the link edits:

.. code-block:: text

   [ERROR FLW-0969] eco_io: 2779 routing violations left after 4 routes of round 0

2,658 of them lie in the spine at x = 620 to 660 um, y = 240 to 280 um (of all, 1,104 are
end-of-line keep-outs, 653 shorts and 496 end-of-line spacings, mostly on M2 to M6), where
review row 24 had placed the link's crossing of the cut between columns 2 and 3; on the base
of commit 068e913 the same stage routes clean. The base's changes (commits 8a14366 to 08703ae) were therefore reverted by
commit 8abeaca, so that the tree stays that of the signed-off layouts. The next layout takes
them again with that part of the spine cleared for the link: the base's own cells there, and
the 75 gate copies' enable tree, which spreads along the spine, are the first to look at.

The ECO on the base of commit 08703ae, rebuilt
----------------------------------------------

On 2026-12-22 the base of commit 08703ae was rebuilt (commit cdeeab4 with commit 8abeaca
reverted, four threads) and the ECO's layout stage of commit cdeeab4 run on it. It stopped as
before, with the same 2,779 violations (``6_eco_io_drc_0.rpt``). Read by location, 2,634 lie
within x = 620 to 660 um, y = 240 to 270 um, on M2 to M6 (M4 800, M2 722, M3 327, M6 290, M5
265); over all 2,779, 782 of the nets that the report names as sources are the ECO's own
(landing registers' outputs and the landing nets). The ECO hangs each landing register on the nearest ungated clock leaf that has
room and packs a leaf's registers around its buffer. On this base the tree's ungated leaves of
column 2 end in buffers at x = 600 to 649 um, y = 248 to 279 um, and six of them, at x = 614
to 649 um, took 252 of the 520 registers (40 to 46 each); on the release base the same leaves
lie at x = 464 to 648 um and the registers spread over eight leaves of column 2 and six of
column 3 (x = 739 to 849 um). Read this way, the violations come from the ECO's packing on
this tree as much as from the base's spine; no layout had tested that reading yet. The tenth
attempt, below, tests it.

Tenth attempt: the landing registers capped by area
---------------------------------------------------

On 2026-12-22 the base of commit 08703ae was rebuilt again (commit 77bf7a9 with commit 8abeaca
reverted, four threads), and the ECO's layout stage of commit 77bf7a9 run on it with
``ECO_AREA_WINDOW=20 ECO_AREA_REGISTERS=64``: besides its own cap, a leaf takes no register
once the leaves whose buffers lie within 20 um of its buffer, in x and in y, hold 64 of them.
The reading was judged first at the ECO's global route (``ECO_STOP=route``), against the same
stage without the cap on the same base:

.. code-block:: text

   without the cap:
   [INFO GRT-0752] Incremental routing of 5354 nets left an overflow of 7860. Rerouting them with the nets around the congestion, in up to 3 passes.
   [INFO GRT-9010] 3037 gcell edges exceed the adjusted capacity by 3136 tracks; all have free tracks.
   with the cap:
   [INFO GRT-0752] Incremental routing of 5410 nets left an overflow of 6412. Rerouting them with the nets around the congestion, in up to 50 passes.
   [INFO GRT-9010] 1173 gcell edges exceed the adjusted capacity by 1199 tracks; all have free tracks.
   the release base (commit 77bf7a9 as it stands, the same stage without the cap), for reference:
   [INFO GRT-0752] Incremental routing of 6081 nets left an overflow of 3074. Rerouting them with the nets around the congestion, in up to 3 passes.
   [INFO GRT-9010] 738 gcell edges exceed the adjusted capacity by 763 tracks; all have free tracks.

Counted in 20 um bins by the registers' placed origin on those global-route databases, x = 620
to 660 um, y = 240 to 280 um holds 177 of the 520 registers without the cap and 108 with it;
with the cap 16 leaves take registers (12 to 52 each), and the registers lie in bins from
x = 440 to 880 um. Routed in full, the stage converged
where it had stopped before: the link edits' first route went from 30,965 violations to 0,
and every later route ended at 0. The ECO's own report: 5,410 instances added and 1,503 moved
of the base's 100,052 (6.91%), the clock tree and the slices unchanged. So the spine's
violations came from the ECO's packing of registers on this tree, and the cap clears them.

What it left, read by ``signoff run`` of the revision with ``--only slack,electrical`` on that
layout (four jobs, its own ``--out``):

.. code-block:: text

   FAIL  electrical   7 of 13 items passed, 427 s
           fail slew/func/SS: 9 pins over; worst load_slew56281/A 0.407 ns (at most 0.32), load_slew69372/A 0.3889 ns (at most 0.32)
   FAIL  slack        34 of 36 items passed, 428 s
           fail setup/func/SS: -0.022916 ns (at least 0), noc_rsp_ready to u_rsp_final.u_head_clock_gate.u_icg_column1_1/ENA; 19 of 40310 endpoints miss, by 0.1445 ns in all
           fail output_setup/func/SS: -0.030002 ns (at least 0), u_link.tx_data[83]$_DFF_P_/QN to mc_tx_data[83]; 1 of 1120 endpoints miss, by 0.03 ns in all

The nine slew pins are the far ends of link crossings over the south slice row that the
router left one track from a neighbour on each side (the stage reported 8 such crossings, 4
with no free track within its 3 um window, and 9 left after it). The same stage with
``ECO_SPACING_WINDOW=6`` left 3 (two input crossings at x = 662.5 um with no free track within
6 um, and ``link_launch_net_842``, moved 5.4 um from its pins), the flow's timer read -0.3 ps,
and sign-off's:

.. code-block:: text

   FAIL  electrical   7 of 13 items passed, 384 s
           fail slew/func/SS: 3 pins over; worst load_slew57301/A 0.41 ns (at most 0.32), link_landing_326/A 0.3622 ns (at most 0.32)
   FAIL  slack        35 of 36 items passed, 385 s
           fail setup/func/SS: -0.02291 ns (at least 0), noc_rsp_ready to u_rsp_final.u_head_clock_gate.u_icg_column1_1/ENA; 19 of 40310 endpoints miss, by 0.1444 ns in all

The link outputs met 600 ps there. The NoC inputs are the base's paths, which the ECO does not
touch: the gate copy's clock arrives at 925 ps against the budgets' reference register at
1,138 ps (213 ps early, against about 280 ps on the release base), the crossing from the pin
takes 187 ps to its landing buffer's output and the logic behind it 153 ps. The flow's
extraction read +10.9 ps on this base at 625 ps; sign-off reads -22.9 ps, so the base's
layout-mode timing of the NoC port needs a margin of at least 23 ps over the flow's reading.
Best figure of this attempt: -22.9 ps at SS on 19 NoC input ends (against -68.4 ps on 4 ends
of the release layouts). Neither layout was signed off whole; the other checks were not run
on them.

An eleventh layout took the same base with its layout mode timing the NoC port at 660 ps
(625 ps and a 35 ps margin; a change to ``constraints/jarrah_msc.sdc`` that was not
committed), and the ECO with the cap and ``ECO_SPACING_WINDOW=6``. The base's timing ECO
ended at -93.3 ps against 660 ps on the flow's extraction (its first repair's worst end an
ingress register, ``u_noc_ingress.skid_request[159]``), and the ECO's first routing of the link
edits stopped with 13 violations after four routes (``FLW-0969``). It was not pursued, and the
paths behind the -93.3 ps were not read. Next: the crossing spacing step run until no crossing
is left between two neighbours, and a cause for the 33 ps between the flow's reading of the
head-gate paths and sign-off's, before the base takes these changes.

The flow's reading of the NoC input paths against sign-off's
-------------------------------------------------------------

On 2026-12-22 the layouts of commit ``1918ed0`` were rebuilt from a clean clone (four threads;
the ECO's final DEF repeats that of the earlier rebuild of the commit, 5,753 instances added
and 1,481 moved), and ``signoff run signoff/jarrah_msc_eco.toml --only slack,electrical -j 4``
read, as before:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 456 s
   FAIL  slack        35 of 36 items passed, 457 s
           fail setup/func/SS: -0.069301 ns (at least 0), noc_rsp_ready to u_rsp_final.u_head_clock_gate.u_icg_column1/ENA; 4 of 40277 endpoints miss, by 0.1892 ns in all

The ECO stage's last timing on its own extraction had read -43.5 ps on the same layout. To find
the 25 ps between them, one path was timed four times in OpenROAD's ``sta`` commands with the
same libraries (those of sign-off's SS run), the same database (sign-off's export of the final
DEF), the ECO's constraints in func mode and propagated clocks, changing only the SPEF:
``report_checks -through noc_rsp_ready -to u_rsp_final.u_head_clock_gate.u_icg_column1/ENA``.

================================================================ =========
SPEF                                                             slack
================================================================ =========
sign-off's SS extraction (OpenRCX in OpenROAD, cut resistances)  -69.3 ps
OpenRCX in OpenROAD, same rules, no cut resistances              -54.2 ps
the flow's final extraction (the router's extractor)             -44.1 ps
the router's extractor with sign-off's cut resistances           -44.1 ps
================================================================ =========

The first and third rows, term by term (ps, SS):

=========================================================== ========= ======= =======
term                                                        sign-off  flow    change
=========================================================== ========= ======= =======
reference register's clock (the budgets count from it)      1,115.0   1,092.4 +22.6
head gate's clock at the capture edge                       2,087.2   2,065.3 +21.9
port to the port buffer's output                            35.2      37.0    -1.8
crossing: port buffer output to landing buffer output       142.6     117.8   +24.8
landing buffer output to the gate's enable                  145.5     144.3   +1.2
gate's setup time                                           53.2      52.8    +0.4
=========================================================== ========= ======= =======

Each extraction picks its own reference register (``u_rsp_chain_west.head_data[257]`` and
``u_link.g_entry[1].line[425]``), but the clock terms cancel within 1 ps. The gap is the
crossing: its M7 wire from ``rebuffer4281`` to ``noc_landing_1085`` reads 42.5 against 28.9 ps,
and the landing buffer 100.1 against 88.9 ps, since its input slew is 130.2 against 89.5 ps.
The wire's totals agree: 2,851.6 ohm and 22.09 fF in sign-off's SPEF, 2,845.0 ohm and
23.08 fF in the flow's. What differs is their form: sign-off's has 7 resistors on the net, one
of them the whole M7 run (2,664.8 ohm) with its capacitance at its two ends, where the flow's
has 60 of about 47 ohm each. Over the layout, sign-off's SPEF holds 5,456 resistors above
1 kohm and the flow's none. Without the cut resistances OpenROAD's extraction still reads the
crossing at 140.9 ps, so the cut resistances are not its cause; they slow both clock paths by
13 to 19 ps. Which form is nearer the silicon was not simulated.

So on a long crossing the flow reads about 25 ps less than sign-off, which is most of the
33 ps that the tenth attempt found between them. Any layout of the NoC inputs at 625 ps must
hold that margin on the crossing, or time its repair on an extraction of sign-off's form (the
final DEF extracted by OpenROAD with the cut resistances, read back for the repair). Neither
was built; they are the next step of row 25 with the tenth attempt's base.

Whole sign-offs of the layouts of commit 068e913
------------------------------------------------

The slice's whole run and then the top's ran alone, each with ``--record``, on the layouts
of commit 068e913 (whose final netlists repeat those of commit 144ea69 byte for byte):

.. code-block:: text

   SIGNOFF PASS msc_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  drc          3 of 3 items passed, 10124 s
           note: the deck ran on 947 of the die's 4732 windows; --seed draws others
           note: 404228 markers lie in 13 rules that stock blocks break too, and are not judged
   OPEN  ir           0 of 2 items passed, 3472 s
           fail drop/VDD: 3.9497 % (at most 1.5), 24.9 mV at u_slice4 (112.599, 111.153) [open: tool: ...]
           fail drop/VSS: 3.9395 % (at most 1.5), 24.8 mV at u_slice6 (562.599, 111.537) [open: tool: ...]
   FAIL  levels       0 of 1 items passed, 0 s
           fail msc_slice: build/signoff/msc_slice/report.json says PASS, but changed since: rtl/msc_noc_ingress.v
   SIGNOFF FAIL jarrah_msc (not signed off): 27 passed; failed: levels; open: ir

The top's DRC finished for the first time: its windows took 2 to 5 minutes each at 11 jobs
beside the layout runs above, 2 h 20 min in all. Setup +46.5 ps (func, SS) and hold +5.0 ps
(FF); clocks, slack, electrical, mutants (30 of 30, 19 of 20 control: survivor #106), LVS,
equivalence and routing passed. ``levels`` read the checkout at the end of the run, after
commit cc65d43 had changed ``msc_noc_ingress.v`` in it; run alone on a clean checkout of
commit 068e913 (``--only levels``), it passes. The IR rows were tried again in signoff 1.6d
and read as before, and the slices' currents were in place this time ("each msc_slice counts
with the 94.74 mW of its own run"), so the rows stay. A second draw of the slice's deck
(``--only drc --seed 2``) passed on another 93 of its 462 windows.

