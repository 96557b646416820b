Clock trees, routing and the first sign-off
===========================================

Both levels were carried from detailed placement to GDS: clock tree, timing repair against the
built tree, global and detailed routing, fill cells, the final database and, at the top, the
slices' GDS merged in. The slice's views for the top (LEF, and Liberty for SS, TT and FF, each
written in its own session) now come from the routed and extracted slice. This record covers
the slice's three layouts, the top's two, and what sign-off said of them.

Slice clock tree and the SRAMs
------------------------------

The tree is built from ``clk`` with BUFx12 alone, on wire values of M5, and with its skew
bounded to 40 ps. The SRAMs' clock pins leave the clock net while the tree is built. The first
try hung each one straight on the leaf net of the nearest flop that shared its clock. Those
flops are 100 to 155 um away, since the data SRAMs' clock pins sit at the far end of their
84 um channel, and the wire alone took 243 ps at a 550 ps slew:

.. code-block:: text

   29   95.0   24.3   26.8  190.5 ^ clkbuf_leaf_64_clk/Y (BUFx12_ASAP7_75t_R)
              550.2  242.9  433.4 ^ u_data_bank.u_group0_word0.u_macro/clk (fakeram_256x128)
                              -88.2   slack (VIOLATED)    hold, FF, after 8 hold buffers

The SRAMs were clocked 240 ps after the flops that feed them, so hold at their inputs missed
by up to 223 ps, and hold repair stopped at its default cap of 20% of the cells. Each detached
clock pin now gets a BUFx12 of its own at the mouth of its channel, driven from the same net
as the nearest leaf buffer, so the SRAM is clocked at the depth of the flops around it. That
put the worst SRAM input at +27.6 ps.

What then remained were about 12,000 ends that miss hold by a few picoseconds: every scan link
runs flop to flop, and every input has a hold bound of 0 at the mean clock arrival. Hold
repair needs about one buffer an end for these, so its cap was raised to 40%. The slice then
took 15,694 hold buffers at the tree and 2,811 more at global route, and meets hold with the
margin of 12 ps.

================================ ============ ============ ============== ===============
slice tree                       setup (ps)   hold (ps)    hold buffers   SRAM clock
================================ ============ ============ ============== ===============
SRAMs on a leaf net              +4.3         -88.2        9,144 (cap)    243 ps of wire
a buffer for each SRAM pin       +33.2        -36.4        9,107 (cap)    +27.6 ps hold
hold cap 40%                     +33.2        +8.0         14,780         met
M3 pins, hold margin 12          +27.8        +12.0        15,694         met
================================ ============ ============ ============== ===============

The tree has 330 to 356 ps of insertion, with 25.8 ps of skew and at most 43.7 ps of slew at
a register. Global routing leaves 70 gcell edges over the adjusted capacity, all with free
tracks, and detailed routing ends with no violation after six passes. Setup has 44 ps to
spare at global route.

Slice pins and the top's tracks
-------------------------------

The top's first global route stopped before it began:

.. code-block:: text

   [ERROR DRT-0073] No access point for u_slice7/req_credit (msc_slice). 7280 pins have none

The slice's pins were on M3 and M5 at the slice's own tracks, and the first slice stood at
x = 5.130 um, half an M3 track off the top's grid. Moving the slices onto the M3 grid does not
serve M5 as well: the slice pitch of 225 um is 6,250 M3 tracks but 4,687.5 M5 tracks, so the
M5 pins of every second column would stay off the grid. The slice's pins are therefore on M3
alone (1,699 pins in 211 um of edge, well within two tracks a pin), and the top puts the first
slice on the M3 grid, at x = 5.112 um. A trial of pin access on the new abstract found every
pin of all eight slices. This changed the slice's layout, which was routed again.

Slice sign-off
--------------

The first sign-off of the slice (on the layout with M5 pins) failed one timing item, on the
scan outputs in functional mode:

.. code-block:: text

   fail output_setup/func/SS: -0.1351 ns (at least 0), u_data_pipe.s2_line[137]$_DFF_P_/QN to scan_out[12]

With ``scan_en`` at 0 nothing samples ``scan_out`` in that mode: the top passes the chains to
its own scan ports, which it does not time in functional mode either. The slice's constraints
now make the same exception as the top's, with its reason, and the scan ports stay timed in
the shift mode. Hold in that run was +3.5 ps at FF with the margin of 8 ps, so the slice keeps
12 ps in hand for the few picoseconds that flat timing across the levels takes off.

The second sign-off ran on the routed slice described above. Timing (setup +74.4 ps, hold
+2.4 ps), the clock checks, the electrical limits, equivalence, LVS, DRC, routing, power
(94.5 mW) and the testbench on RTL and netlist all pass. Hold keeps less of the flow's 12 ps
than expected, so flat timing across the levels may still find a miss inside the slice. The
run fails the record check, since the table of sign-off figures has no row for the slice yet,
and the static drop misses its share of 1.0% on both rails, worst at the SRAMs in the middle
of the slice:

.. code-block:: text

   fail drop/VDD: 1.0063 % (at most 1), 6.34 mV at u_tags.u_tag_ways23.u_macro (120.847, 60.816)
   fail drop/VSS: 1.8216 % (at most 1), 11.5 mV at u_dirty_rows.u_table.u_macro (81.587, 60.576)

These SRAMs draw their current from M4 supply bars that meet the M5 straps only every 5.4 um,
and the dirty-row table, 8.4 um wide, is crossed by one strap of each net. A denser M5 grid
over the SRAMs is the next change to the slice's grid; it was not made in this pass. The
deck ran on 93 of the slice's 462 windows and found no marker beyond a stock block's (51,439
in the stock rules). The first run was stopped once its timing was read, before its deck had
finished.

Top clock tree and routing
--------------------------

The top's tree balances its own registers against the slices' insertion delay, which their
views give as 271 to 386 ps at SS and 145 to 231 ps at FF (``min_clock_tree_path`` and
``max_clock_tree_path`` of the routed slice). The spine's registers thus sit 630 to 1,050 ps
down a tree of up to 23 levels, and the registers of ``clk`` lie 242 ps apart by the timer.
Delay cells and slice trees scale differently between SS and FF, so hold at FF took 28,842
buffers at the tree and 22,185 at global route.

Global routing of the top left 1,544 gcell edges over the adjusted capacity on M2, M4 and M6,
with the tightest spot at the NoC pins over the north slices (141%). Detailed routing cleared
every violation, so the layout went on. On extracted wires hold then missed by 40.6 ps, at 74
ends, all in the NoC ingress:

.. code-block:: text

   u_noc_ingress.skid_request[348]$_DFF_P_/D (SDFHx1_ASAP7_75t_R) 1045.2 1004.6  -40.6 (VIOLATED)

A timing ECO on the routed database (``eco_repair.tcl``) repairs setup and hold on the
extracted wires of both corners, takes the wires off every net of a new, moved or resized cell
and routes those again. It added 9,071 hold buffers and routed 31,522 nets again, with no
violation left.

========================== ============ ============ ============== ==============
top                        setup (ps)   hold (ps)    hold buffers   router
========================== ============ ============ ============== ==============
placement                  +59.8        +4.6         --             --
clock tree                 +7.7         +8.0         28,842         --
routed, extracted          +12.0        -40.6        +22,185        0 violations
after the ECO              +6.2         +14.1        +9,071         0 violations
========================== ============ ============ ============== ==============

A second ECO round repaired slew before timing and kept 25 ps of setup in hand, because
sign-off, one corner at a time, had read setup 22 ps worse than the flow's two-corner session
(-9.9 ps at ``u_noc_ingress.ingress_slice[2]``, on the slice hash's adders). On sign-off's
extraction setup and hold then pass in every mode and corner (setup +11.5 ps, hold +13.4 ps
at FF), but 211 pins at SS (79 at TT, 54 at FF) still exceed the library's slew limit of
320 ps, and two register-bus inputs (``axi_awaddr[2]`` and ``[3]``) have lost their port
buffers to the repair:

.. code-block:: text

   load_slew75328/A                        0.320000    0.565320   -0.245320 (VIOLATED)
   rebuffer24659/A                         0.320000    0.561460   -0.241460 (VIOLATED)

================================ ============ ============ =================
top, sign-off timing             setup (ps)   hold (ps)    slew over 320 ps
================================ ============ ============ =================
after the first ECO              -9.9         +13.5        184 pins (SS)
after slew repair, 25 ps margin  +11.5        +13.4        211 pins (SS)
================================ ============ ============ =================

Of the slews, 68 are at the NoC input buffers. The NoC pins stand on the north edge over slices 1
and 2, so each input net crosses a slice on M7, about 210 um with no row for a buffer, from a
driver of BUFx4. The rest end long spine wires that the flow's extraction reads faster than
sign-off's.

Unchecked and open
------------------

The top's hold buffers (about 60,000 in 16,000 flops) come from the skew that its deep tree
builds in balancing against the slices. A tree that feeds the slices early from the root and
the spine's registers from a shallower branch should need far fewer, and is the next change to
try; it was not tried in this pass. With them the top holds about 140,000 cells, near the size
at which a whole sign-off of ASAP7 has run out of memory here. The top's whole sign-off was not
run in this pass, only its slack and electrical checks, and flat timing across the levels was
not run either. The top's two ECO rounds were run by the ECO stage's own script on the routed
database, outside make, and the stage keys then brought up to date.
