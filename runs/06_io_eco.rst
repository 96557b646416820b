I/O ECO revision: the layout stage
==================================

The ECO stage (``make finish-top-eco``: flow/eco.mk, ``eco_io.tcl`` and ``eco_io_link.tcl``)
starts from the base's routed database. It moves the 1,075 link pins to the south edge in the
base's order, adds the 520 landing registers of the patch on existing ungated clock leaves
and stitches them into the top's chains 128 to 143, buffers each link crossing at the south
strip and at the spine, repairs and routes the changed nets, and writes a count of what it
added, moved, resized and removed against the base. It was run on four bases: that of commit
af95d31, that of the clock-tree change of commit 144ea69 before its shift-mode constraint
(the first layout below), that of commit 144ea69 (the second), and that of commit 068e913,
which is the same base rebuilt, with the scripts of commit dc7eaed (the third, with the
spacing pass), each time followed by a
partial sign-off
(``--only frozen,placement,slack,electrical``, and ``clocks`` in the last two runs). No whole
sign-off of the revision has been run, nor its DRC; equivalence, LVS, the scan shift through
the new registers, flat timing and the four-state check ran on the third layout only.

First layout
------------

.. code-block:: text

   added or moved                          8.06% (limit 20%)
   link registers                          520
   clock tree and slices                   unchanged

   FAIL  frozen: clock_tree: 521 changes: u_link.rx_data_landed[0]$_DFF_P_ (added), ... and 516 more
   FAIL  electrical: slew at SS: 5 pins over, 322 to 401 ps (at most 320)
   FAIL  slack: setup/func/SS, noc_rsp_ready to u_rsp_final.u_head_clock_gate.u_icg_column1/ENA

The frozen clock tree counts the tree's sinks: the 520 landing registers and the transmit
write flag, which the patch moves from the transmit gate to an ungated leaf. They are now
listed under the frozen table's exceptions with that reason, and no clock buffer or gate is
(design review row 29). The setup miss is the NoC input into the response node's head gate
(row 25), which the ECO cannot reach: the path is the base's.

All five slews were far ends of link crossings, and all were on crossings whose spacing rule
global routing had dropped ("disabled NDR to reduce congestion", 413 of the 1,075 crossings).
The crossings' buffers were not the cause: the dropped crossings had no more buffers off
their pin's x than the others (26 against 54 more than 0.5 um off). Global routing charges a
crossing on the rule two M7 tracks in every gcell column, which is 0.57 um wide and holds 8
or 9 tracks; at the link's 0.128 um pin pitch a column often holds five pins, which by that
count need 10 tracks, though five crossings fit in 9 since they share their spacing with the
next column. The 415 crossings in such columns overflowed along the whole slice, and the
router dropped the rule on a batch of them and jogged them into their neighbours' tracks.
Giving M7 its whole capacity (no layer adjustment) did not change it.

Second layout
-------------

Two changes: the crossings take their rule only after global routing, just ahead of detailed
routing, so that global routing counts each at one track in its pin's column; and each
crossing buffer is placed, in pin order, on the nearest row at its pin's x where it fits,
fixed there, with the base's cells that may give way legalized around it. On the base of
commit 144ea69:

=============================================== =================== ===================
                                                first layout        second layout
=============================================== =================== ===================
crossings with the rule dropped at global route 406                 0
crossings whose global route spans over 5 um    278                 0
in x
buffer furthest from its pin's x, strip / spine 7.0 / 10.0 um       4.0 / 0.0 um
far-end slew over 320 ps, SS / TT / FF          5 / 4 / 4 pins,     1 / 1 / 1 pin,
                                                worst 401.5 ps      worst 348.1 ps
added or moved                                  8.06%               7.69%
=============================================== =================== ===================

In the first layout's column, the global-route figures come from a global route of the old
scripts on the base of commit 144ea69; the slews and the count are the first layout's own. Global routing of the
second layout ends with 360 gcell edges over their adjusted capacity, all with free tracks.

The partial sign-off of the second layout (frozen, placement, clocks pass):

.. code-block:: text

   FAIL  electrical   7 of 13 items passed
           fail slew/func/SS: 1 pins over; worst load_slew58171/A 0.3481 ns (at most 0.32)
           fail slew/func/FF: 1 pins over; worst load_slew58171/A 0.3246 ns (at most 0.32)
   FAIL  slack        35 of 36 items passed
           fail setup/func/SS: -0.068391 ns (at least 0), noc_rsp_ready to u_rsp_final.u_head_clock_gate.u_icg_column1/ENA; 4 of 40277 endpoints miss, by 0.1888 ns in all

=========== ==================== ==================== ====================
mode        SS setup / hold      TT setup / hold      FF setup / hold
=========== ==================== ==================== ====================
func        -68.4 / +21.9 ps     +96.8 / +15.5 ps     +195.8 / +6.1 ps
shift       +329.2 / +20.5 ps    +634.6 / +15.5 ps    +801.2 / +6.1 ps
=========== ==================== ==================== ====================

The four missing ends are all NoC inputs of review row 25: ``noc_rsp_ready`` into both
copies of the response node's head gate (-68.4 and -50.5 ps) and ``noc_req_addr[23]`` into
two ingress registers (-40.2 and -29.7 ps). The link outputs, which review row 26 expected to
miss by about 105 ps, meet 600 ps with +65.5 ps at SS, and the link inputs with +103.2 ps.

The one slew left is the far end of ``mc_tx_data[229]``'s crossing. Detailed routing does
not keep the crossings on their pins' tracks: most run 0.192 um apart, but 13 pairs run
0.064 um apart over the whole slice, and in one group of three at x = 856.27 to 856.40 um,
the middle one fails, with 25 crossings written as taper for about 208 um. The flow's own
estimate for that pin is 209 ps. The likely cause is the crossing buffer's wide output pin
(0.64 um, about ten tracks), which lets six crossings enter a column of nine tracks. Not
tried yet: the M7 run of each crossing routed ahead of detailed routing on its pin's track,
or its guide held to its pin's column.

The two comments in ``eco_io.tcl`` that describe M7's capacity and the global route were
reworded after this run; the scripts are otherwise those of the run.

Third layout: crossings between two neighbours
----------------------------------------------

The second layout's last slew was read again in the sign-off's own timer, one corner loaded,
on the sign-off's SS parasitics, with the driver of the crossing swapped in place:

.. code-block:: text

   link_launch_net_952: 52.3 fF, of which 47.4 fF coupling, 2.89 kohm
   far end (load_slew58171/A): BUFx12f 348.1 ps, BUFx16f 338.1 ps, BUFx24 329.9 ps
   neighbours: link_launch_net_955 (one track away on one side) 256.5 ps,
               link_launch_net_954 (one track away on one side) 256.7 ps,
               link_launch_net_951 (none within a track) 136.5 ps

The flow's own timer read 209.2 ps for the same net on the same wires (its extraction gives
the same 52.6 fF), so its repair never saw the miss. A stronger driver doesn't cure it; the
coupling does. Of the 1,075 crossings, detailed routing had put 13 pairs one track apart over
the slice (the others at two tracks or more), and only the middle crossing of one group of
three had such a neighbour on both sides. The crossings are also not on their pins' tracks:
the router moves them up to 3.3 um from their buffers' x, since the buffers' via stacks
crowd the strip's rows.

``eco_io.tcl`` now ends its repair rounds with a spacing pass: each crossing with a neighbour
one track away on both sides over the slice row loses its wire, every other free M7 track
within 3 um (``ECO_SPACING_WINDOW``) is blocked over the slice row for one routing call, and
the router takes the crossing on the nearest free track whose neighbours are free too; the
blockages then go. With the scripts of commit dc7eaed, on the base of commit 068e913 (the base
of commit 144ea69, rebuilt):

.. code-block:: text

   [INFO FLW-0971] eco_io: 1 crossings with a neighbour one track away on both sides
   [INFO FLW-0973] eco_io: crossing link_launch_net_952 to the track at x = 857.232 um (pins at 855.887 um)
   [INFO FLW-0974] eco_io: 0 crossings left with a neighbour one track away on both sides
   [INFO FLW-0964] eco_io: link crossings' far-end slew 102.8 ps at the median, 165.5 ps at worst (link_launch_net_658), 0 over 320 ps
   [INFO FLW-0966] eco_io: added or moved                          7.69% (limit 20%)

Its partial sign-off (``--only frozen,placement,slack,electrical,clocks``):

.. code-block:: text

   PASS  placement    4 of 4 items passed
   PASS  frozen       4 of 4 items passed
   PASS  electrical   13 of 13 items passed
   FAIL  slack        35 of 36 items passed
           fail setup/func/SS: -0.068391 ns (at least 0), noc_rsp_ready to u_rsp_final.u_head_clock_gate.u_icg_column1/ENA; 4 of 40277 endpoints miss, by 0.1888 ns in all
   PASS  clocks       13 of 13 items passed

The worst slews are now 279.6 ps at SS (a landing register's data input), 264.8 ps at TT and
258.6 ps at FF. The setup miss is the base's, unchanged (design review row 25,
runs/05_closure.rst).

On the same layout, with the project's checks pointed at the ECO's netlist, chains and the
sign-off's extraction of it (``CHECK_TOP_NETLIST``, ``CHECK_TOP_CHAINS``,
``CHECK_TOP_PARASITICS``), and the command's equivalence and LVS alone
(``--only equiv,lvs``):

.. code-block:: text

   PASS  equiv        6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   scan_shift: PASS, 32 chains, longest 1179 flops, 6088 clock cycles
   four_state: PASS, jarrah_msc, 113 cycles checked
   flat_timing: func SS setup: worst 87.3 ps between registers, 104.5 ps at the ports
   flat_timing: func SS hold: worst 29.0 ps between registers, -23.6 ps at the ports
   flat_timing: func FF hold: worst 5.6 ps between registers, 9.5 ps at the ports
   flat_timing: shift SS hold: worst 29.0 ps between registers, -23.6 ps at the ports
   flat_timing: shift FF hold: worst 5.6 ps between registers, 7.5 ps at the ports
   flat_timing: PASS (func and shift, SS and FF)

Equivalence holds between the ECO's netlist and the patched RTL, and the scan shift passes
through the top's 16 chains, which hold the 520 landing registers, and ``u_slice0``'s. The
four-state check ran on the patched RTL (``RTL_FILES`` of ``build/eco/src``). Flat timing
used the base's constraints, since it judges the paths between registers; the ports are
judged by sign-off's slack check above, which passed hold at every corner. Not run on the
revision: DRC, a whole sign-off, and any layout on another base.

The release run rebuilt the revision with these scripts on the rebuilt base and ran its first
whole sign-off, DRC included (Release 1.0, runs/07_release.rst).
