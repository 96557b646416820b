Second pass: slice grid, NoC crossings, the top's clock tree and whole sign-offs
================================================================================

This record covers the changes that the first routed sign-offs called for, the layouts made
with them, and the whole sign-offs of each level. Every layout run here was made on four
threads, the last of each level from the tree that the README names; the sign-off runs used
10 to 14 jobs.

Four-state reset and the write flags
------------------------------------

The project's four-state reset check (``make check-four-state``) failed on the RTL of both
levels: ``rsp_write``, ``noc_rsp_write`` and ``mc_tx_write`` stayed unknown after reset until
the first transfer through them, since they come from data registers without reset. Each flag
is now the AND of its register and its valid, which keeps it 0 from reset and unchanged while
valid is high. The check then passed (slice 70 cycles, top 111 cycles), and the testbench,
coverage and mutants passed again on the new RTL in both levels' sign-off runs below. This is the last RTL
change of the first pass; the README declares the freeze.

Slice: M5 over the SRAMs
------------------------

The second slice sign-off failed its share of static drop at the middle SRAMs:

.. code-block:: text

   fail drop/VDD: 1.0063 % (at most 1), 6.34 mV at u_tags.u_tag_ways23.u_macro (120.847, 60.816)
   fail drop/VSS: 1.8216 % (at most 1), 11.5 mV at u_dirty_rows.u_table.u_macro (81.587, 60.576)

The SRAMs' supply pins are horizontal M4 bars 0.77 um apart, which reach the grid only where
an M5 strap crosses them. The core grid has one M5 pair every 5.4 um, so the dirty-row table
(8.36 um wide) met one strap of each net, and each bar carried its current up to 8 um
sideways. The SRAMs' macro grid now adds M5 straps at a pitch of 1.8 um over each SRAM and
its halo, joined to the M4 bars below and to the core grid's M6 above. The floorplan then has
four to five straps of each net across the table, nine across each tag SRAM and each data
SRAM.

The third slice sign-off, on that layout, passed everything it reached except the drop on
VSS, and was stopped once the drop was read:

.. code-block:: text

   fail pending/drop/VDD: nothing fails under the pending row msc_slice:ir:drop/VDD: remove the row
   fail drop/VSS: 1.0644 % (at most 1), 6.71 mV at u_dirty_rows.u_table.u_macro (81.587, 60.576)

The drop run reads each SRAM's current at its middle, and the table's middle stood 5.9 um
from the nearest VSS landing (VDD lands at 7.5 um and VSS at 12.5 um of every 15 um), so its
current crossed that much of M6; the tags' middles stood 6.6 and 3.3 um from theirs
(5.65 and 4.32 mV). ``slice_macros.tcl`` now puts the middle of each of the three middle
macros halfway between a VDD and a VSS landing: the tags' channel becomes 13.28 um, so that a
tag and the channel span two whole periods, and the table stands 2.46 um west of the first
tag. Each middle is then 2.5 um from a landing of either net:

.. code-block:: text

   [INFO FLW-0903] slice_macros: u_dirty_rows.u_table.u_macro middle at x = 70.000 um, 2.50 um from a VDD landing and 2.50 um from a VSS landing

The fourth slice sign-off, on that layout, is the first whole run of the slice to pass:

.. code-block:: text

   ir drop/VDD 0.62159 % (at most 1), 3.92 mV at u_tags.u_tag_ways01.u_macro (85, 60.816)
   ir drop/VSS 0.61825 % (at most 1), 3.9 mV at u_tags.u_tag_ways01.u_macro (85, 60.432)
   slack setup/func/SS 0.087275 ns (at least 0), u_dirty_rows.lookup_row[20]$_DFF_P_/QN to u_dirty_rows.u_table.u_macro/wdata_in[49]
   slack hold/func/SS 0.020386 ns (at least 0), req_data[299] to u_request_queue.g_entry[1].data[299]$_DFF_P_/D
   SIGNOFF PASS msc_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Its worst hold over every mode and corner is +5.6 ps, power 94.7 mW at SS on the workload,
the deck ran on 93 of the 462 windows with no marker beyond a stock block's, and the mutant
run caught 29 of 30 and 19 of 20. The run was made with ``--record``, which wrote the slice's
figures to ``runs/signoff.csv``.

============================== ============ ============ ============= ==================
slice layout                   setup (ps)   hold (ps)    drop VDD/VSS  verdict
============================== ============ ============ ============= ==================
second sign-off (before)       +74.4        +2.4         1.01 / 1.82%  fail (ir, record)
M5 at 1.8 um over the SRAMs    --           --           0.78 / 1.06%  stopped at ir
middle macros between landings +87.3        +5.6         0.62 / 0.62%  SIGNOFF PASS
============================== ============ ============ ============= ==================

The flow's own figures for the passing layout: 35,216 cells at synthesis, 16,408 hold buffers
after the tree and 2,769 at global route, 209 gcell edges over the adjusted capacity (M6 the
most), and no violation left by the detailed router.

.. image:: ../doc/images/msc_slice_routed.png
   :alt: The routed slice: data SRAMs along the north edge, the tag SRAMs and the dirty-row
         table in the middle, the logic toward the spine side

Top: NoC input buffers in a north strip
---------------------------------------

The first routed top failed the library's slew limit at 211 pins, all of them on NoC input
nets: the NoC pins stand on the north edge over slices 1 and 2, so each input crosses a slice
on M7 for about 210 um, where no row can hold a buffer. Sign-off extracted one of them at
3.3 kohm and 60 fF, driven by the port's BUFx4:

.. code-block:: text

   load_slew75328/A                        0.320000    0.565320   -0.245320 (VIOLATED)
   input715/A                              0.320000    0.502683   -0.182683 (VIOLATED)

The wire alone has an RC of about 200 ps, so a strong driver at the pin brings the far end
under the limit, while any buffer at the spine end comes too late. The top's core is now
4.32 um taller, and a strip of rows along the north edge, above the north slices' halo, holds
the NoC inputs' port buffers. Global placement sees the strip blocked, so that no logic
gathers under the pins; ``top_port_buffers.tcl`` then makes each NoC input's port buffer a
BUFx12f, puts it in the strip under its pin (561 buffers, each within 2.01 um of its pin),
opens the strip, legalizes and fixes the buffers. The same step keeps every input's port
buffer from later repairs, which had taken out those of ``axi_awaddr[2]`` and ``[3]``, and
puts back any that global placement's own repair removed (two NoC inputs lost theirs there).
The die is now 900.16 x 511.74 um.

Top: the slices' clock and the top's tree
-----------------------------------------

The first top's tree balanced its own registers against the slices' insertion delay, which the
slices' views give as the minimum and maximum clock tree path (about 300 and 425 ps at SS).
The tree builder delayed the top's registers branch by branch, to 670 to 1,130 ps down trees of
10 to 23 levels, and placed them 257 ps apart by the timer. With the same tree on the present
floorplan, hold repair after the tree found 10,780 ends short and stopped at its cap of 40% of
the instances (29,604 buffers, -2.1 ps left).

The slices' clock pins now leave the clock net while the tree is built, so the tree builder
balances the top's own registers alone (``cts_blocks_pre.tcl``). After the tree,
``cts_blocks.tcl`` feeds the eight slice pins from the port by an H-tree of BUFx12 of their
own, with a buffer at most every 80 um, a node in the middle of each pair of columns and one
net for the two slices of a column, so every slice pin is as far from the port as any other.
The top's tree then moves behind a chain of buffers at the port, one stage at a time, until
the mean clock arrival of the top's registers reaches the mean of the slices' registers (each
slice pin's arrival plus the middle of its view's minimum and maximum tree path), without
derates, as the views carry none:

.. code-block:: text

   [INFO FLW-0930] cts_blocks: 8 block pins in 4 columns; top registers at 996.6 ps, block registers at 1073.9 ps
   [INFO FLW-0931] cts_blocks: 4 trunk stages; top registers at 1085.7 ps, block registers at 1073.9 ps (+11.8 ps)

The top's own tree is still deep: the clock port stands at the west end of the spine, as the
interface requires, and the tree builder takes it to the middle of the 900 um spine before
branching back out, in hops of about 126 um and 76 ps each at SS, so its registers sit 888 to
920 ps from the port. Its registers lie 137.5 ps apart by the timer (derates included) against
256.9 ps before, but the derates on that depth still leave most flop-to-flop links short of
hold: 10,958 ends missed after the tree (worst -107.7 ps, ``mc_rx_data[78]`` into a link
line register behind its entry's clock gate). The cap for the top's hold repair after the tree
is therefore 80% of the instances (``HOLD_BUFFER_PERCENT``); the slice keeps 40%.

The first top on this scheme (north strip with strong input port buffers, the slices' H-tree)
had its first whole sign-off run. It was stopped in the deck once the other groups had
reported: slack passed in every mode and corner, the drop was 0.81% on
VDD and 0.85% on VSS against the top's share of 1.5%, LVS passed, and the structure and
crossing checks failed only for want of entries in the configuration (the register bus bits
that the register map leaves unused, and the reset synchronizers), which now stand in
``signoff/jarrah_msc.toml`` with their reasons. Slew still failed at 105 pins at SS:

.. code-block:: text

   fail slew/func/SS: 105 pins over; worst load_slew77141/A 0.466 ns (at most 0.32), load_slew28085/A 0.4657 ns (at most 0.32)

Each failing pin sat on a NoC crossing. On the inputs, the repairs had put weak buffers in the
strip beside the strong port buffer, which then drove the crossing (a BUFx2 into a BUFx8 into
210 um of M7, 463 ps at the spine); on the outputs, the crossing ran from the logic in the
spine to the port buffer, which legalization had put in the strip. ``top_port_buffers.tcl``
now gives every NoC crossing a BUFx12f at its driving end and one buffer at its far end (the
input's strip buffer and a landing buffer at the spine's north edge; an output's launch buffer
at the spine's north edge and its port buffer in the strip), and keeps the crossing and port
nets from repair: 1,088 crossings, 561 in and 527 out. Sign-off's timing groups on that
layout read setup +26.2 ps and hold +8.6 ps, but 81 pins still over the limit, on crossings
extracted at 3.5 to 4.0 kohm against 2.9 kohm for one that passed: the wire of a 210 um
crossing is near the limit by itself at SS.

M7 allows widths of 0.032 um and then 0.16 um. The routed ECO (``eco_repair.tcl``) now gives
every crossing whose far end reads over 200 ps on the flow's own extraction (111 of them) a
non-default rule of 0.16 um on M7 and routes them again. The faster wires took 41.8 ps of
hold from the NoC inputs' registers, so the ECO runs a second round on the new extraction
when either slack is negative:

.. code-block:: text

   [INFO FLW-0921] eco_repair: 111 NoC crossings over 200 ps take the wide M7 rule
   [INFO FLW-0920] eco_repair: round 1, 24537 nets routed again
   worst slack max 93.6
   worst slack min -41.8
   [INFO FLW-0920] eco_repair: round 2, 3472 nets routed again
   worst slack max 93.5
   worst slack min 10.9

============================= ============ ============ =============== ================
top layout                    setup (ps)   hold (ps)    hold buffers    slews over 320
============================= ============ ============ =============== ================
first top (before)            +11.5        +13.4        about 60,000    211 (SS)
north strip, slices' H-tree   pass         pass         --              105 (SS)
crossings kept from repair    +26.2        +8.6         --              81 (SS)
wide M7 crossings ECO         +57.1        +8.8         65,771          299 (SS)
============================= ============ ============ =============== ================

The flow's figures for the last layout: 40,872 cells at synthesis; after the tree the top's
registers are clocked at a mean of 1,057.4 ps and the slices' at 1,054.8 ps (three trunk
stages), with 34,621 hold buffers; global routing leaves 27 gcell edges over the adjusted
capacity (1,544 in the first top) and 22,815 more hold buffers; the detailed router and both
ECO rounds end with no violation; the ECO adds 8,335 hold buffers. The hold buffers (65,771)
are now nearly half of the top's 142,919 standard cells.

The second whole sign-off of the top ran on this layout, with ``--record``, and failed on two
checks:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 1434 s
   FAIL  electrical   7 of 13 items passed, 1418 s
           fail slew/func/SS: 299 pins over; worst rebuffer22075/A 0.4959 ns (at most 0.32), rebuffer27077/A 0.4957 ns (at most 0.32)
   PASS  lvs          7 of 7 items passed, 3024 s
   FAIL  ir           0 of 2 items passed, 3066 s
           fail drop/VDD: 5.1473 % (at most 1.5), 32.4 mV at u_slice2 (562.599, 400.497)
           fail drop/VSS: 5.1475 % (at most 1.5), 32.4 mV at u_slice4 (112.599, 107.217)
   PASS  drc          3 of 3 items passed, 7493 s
           note: the deck ran on 947 of the die's 4732 windows; --seed draws others
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF FAIL jarrah_msc (not signed off): 27 passed; failed: ir, electrical; not applicable: frozen, antenna, rebuilt, faults, record

Lock, size, design, structure, bench, coverage, placement, equivalence, RTL, crossings,
gate-level simulation, mutants, grid, parasitics, macros, power, corners, clocks, SDC,
constraints, exceptions, routing, the deck (no marker beyond a stock block's), levels and
goals passed. Its figures: setup +57.1 ps (func, SS), hold +8.8 ps (FF), 789.7 mW at SS on the
workload, now in ``runs/signoff.csv`` beside the slice's.

Slew got worse: the 299 pins are all at far ends of NoC crossings (130 landing buffers and
169 output port buffers), and only 4 of them are on the 111 widened crossings. The cause was
not analysed in this pass; the wide wires take about three and a half M7 tracks each over
slices 1 and 2, and detours of the crossings around them are the first thing to look for.

The drop figure is read at one node per slice, at the slice's middle, where the command puts
the slice's whole current (about 150 mA, from the slice's own run). That counts the spreading
through the slice's M6 straps, which the slice's own run already holds to its 1.0% share
(0.62%), as drop in the top. In the same run's voltage file the top's own cells read at most
5.65 mV on VDD (0.90%) and 6.13 mV on VSS (0.97%), within the top's share of 1.5%. This is
listed as a ``tool:`` row; the own check that should stand in for it, with each slice's
current spread over its M6 landings, is not written yet. The first top run, made while the
slice had no passing run of its own, read 0.81% and 0.85%.

The top's deck took about 100 minutes of the run on 14 jobs here, so the top's whole run has
to start early in a session.

Own checks on the final layouts
-------------------------------

``make check-four-state``, ``check-scan-slice``, ``check-scan-top``, ``check-slvt-slice``,
``check-slvt-top``, ``check-skew-slice``, ``check-skew-top`` and ``check-flat-timing`` ran on
the final netlists and DEFs of both levels, with the parasitics of the slice's passing
sign-off and of the top's second run:

.. code-block:: text

   four_state: PASS, jarrah_msc, 111 cycles checked
   scan_shift: PASS, 32 chains of jarrah_msc
   count_slvt: build/jarrah_msc/final/jarrah_msc.def: 9654 of 142919 standard cells are SLVT (6.8%)
   clock_skew: u_slice2 registers 1019.9 to 1138.2 ps, its 2496 top neighbours min 1003.1 mean 1024.3 max 1046.8 ps
   clock_skew: PASS, jarrah_msc SS, within 62.5 ps
   flat_timing: func SS setup: worst 87.3 ps between registers, 46.1 ps at the ports
   flat_timing: func FF hold: worst 5.6 ps between registers, 13.1 ps at the ports

The top's own cells are 6.8% SLVT (1.9% with its blocks), the slice's 0.5%. Flat timing passed in
the shift mode as well: hold +29.9 ps at SS and +5.6 ps at FF between registers, setup
several nanoseconds in hand at the 10 ns shift clock.

Unchecked and open
------------------

- The top's slews at the NoC crossings and its drop as read at the slices' middle nodes
  (``signoff/pending``).
- The own IR check that is to stand in for the ``tool:`` rows.
- About 66,000 hold buffers in the top, from its 1,050 ps tree.
- Mutant survivors without a better test yet: two in the slice's draw, one in the top's.
