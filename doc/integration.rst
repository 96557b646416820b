Integration notes
=================

Jarrah-MSC is placed twelve times on the chip, each copy in front of one DDR5 channel's
memory controller. These notes give what the chip top must provide around a copy and how to
read the views that ``make handoff`` writes; the ports themselves are in the Jarrah-MSC
interface. The block comes in two revisions with the same ports and the same die: the base,
with the controller link on the east edge, and the I/O ECO revision, with the link on the
south edge and tighter port budgets. The chip floorplan decides which one it takes.

These notes describe release 1.0 and the commits after it. Release 1.0's figures and views
are those of the release run: ``make signoff`` on a clean clone of commit 2cf9a3b, which
rebuilt the slice, the base and the ECO revision from the committed files and signed off each
(runs/07_release.rst). After it, commits 0bf679b and 1918ed0 changed the ECO revision alone
(its receive credit, below, and its repair of slews); ``make signoff`` on a clean clone of
commit 198ff08, which holds both, gave the same verdicts, the same figures for the slice and
the base, and the ECO revision's figures given here (runs/07_release.rst, "The run of commit
198ff08"). The hand-off views of release 1.0 are those of the release run; ``make handoff``
on a later commit writes its own.

Revisions and their status
--------------------------

=================== ============================= ==================================================
view                sign-off (latest run)         what stays open
=================== ============================= ==================================================
``msc_slice``       ``SIGNOFF PASS`` (f06e85f)    nothing
``jarrah_msc``      ``SIGNOFF OPEN`` (5bc2803)    the IR drop's two ``tool:`` rows; the project's
(base)                                            own drop check passes in their place (Power)
``jarrah_msc``      ``SIGNOFF OPEN`` (a8cc4d7)    setup at the NoC port's 625 ps budget, a miss
(I/O ECO revision)                                row in ``signoff/pending``: four inputs miss at
                                                  SS (Port budgets); the IR drop's ``tool:`` rows,
                                                  as in the base
=================== ============================= ==================================================

Neither top is signed off. The base's only open rows are the command's IR figures, for which
the project's own drop check stands in. The ECO revision also misses the NoC input budget on
four ends, so a chip that takes it must give those inputs the tighter timing of Port budgets
below. The runs named in the table are those of the commits given
(runs/08_port_limits_and_floorplan.rst), each on the layouts of the run of commit 198ff08
whose figures these notes give; in the release run and the run of commit 198ff08, whose
pending list did not hold the setup miss, the ECO revision read ``SIGNOFF FAIL`` on its four
NoC input ends.

Outline and pins
----------------

The die is 900.16 x 516.06 um in both revisions, with the slices in two rows of four and the
spine between them at y = 210 to 306 um. Pins stand on the die's edge:

========== ========================================== ================== ===================
edge       pins                                       base               ECO revision
========== ========================================== ================== ===================
north      NoC port (``noc_*``), 1,088 pins on M7      x = 236 to 664 um  unchanged
east       controller link (``mc_*``), 1,075 pins      y = 214 to 302 um  none
           on M4 and M6
south      controller link (``mc_*``), 1,075 pins      none               x = 569 to 897 um
           on M7
west       ``clk``, resets, test, scan and the         y = 214 to 302 um  unchanged
           AXI4-Lite register bus, on M4 and M6
========== ========================================== ================== ===================

The NoC pins take free M7 tracks over slices 1 and 2 in the x order of the logic beneath them,
not in bit order. The link pins keep their order when they move: read along the die's edge
counter-clockwise, the base's east edge from south to north gives the same sequence as the ECO
revision's south edge from west to east. The exact positions are those of each revision's
LEF.

Clocks and resets
-----------------

``clk`` is the 800 MHz core clock. Its insertion delay inside the block, from the ``clk`` pin
to the 16,268 register clock pins that the skew check counts, measured on the base's extracted
layout (``make check-skew-top`` in the release run), is:

=========== ================= ================= =================
corner      least             mean              most
=========== ================= ================= =================
SS          1,074.8 ps        1,110.5 ps        1,182.8 ps
TT          765.0 ps          792.2 ps          855.8 ps
FF          585.3 ps          608.6 ps          668.4 ps
=========== ================= ================= =================

The chip balances the block as one sink whose latency is the mean above: the chip's tree must
deliver ``clk`` to the pin that much earlier than to the flops that exchange data with the
block. The port budgets below count from the register nearest that mean, so a chip flop
clocked at the mean sees the budgets as written. The ECO revision leaves the tree as it is,
so the figures hold for both revisions.

The block makes its own 400 MHz register clock and shows its phase on ``reg_phase``, which is
high in each ``clk`` cycle that begins with a ``reg_clk`` rising edge. The chip's AXI4-Lite
master must run on a clock of the same source and align its transfers to that phase.

``rst_n`` and ``reg_rst_n`` are asynchronous, active low, and synchronized inside. Each must
stay low for at least four ``clk`` cycles. The NoC end and the controller's end of the link
must be reset together with ``rst_n``: the requesters forget outstanding requests, and the
controller drops every request that it holds from this link and starts from the initial
credit counts (8 transmit, 2 receive). This is required, because a fill of a read from before
the reset that arrived after its MSHR was reused could not be told apart from the right one.

Port budgets
------------

Each budget is the part of the 1,250 ps cycle that the chip takes outside the block, on the
inputs as input delay and on the outputs as output delay, counted from the clock's mean
arrival inside the block. The minimum delay is 0 at every port, so the chip must hold each
input for at least 0 ps after the mean-arrival edge.

========================== ============ ============ ============
port                       base         ECO          clock
========================== ============ ============ ============
NoC (``noc_*``)            500 ps       625 ps       ``clk``
controller link (``mc_*``) 450 ps       600 ps       ``clk``
register bus (``axi_*``)   1,100 ps     1,100 ps     ``reg_clk``
test and ``reg_phase``     625 ps       625 ps       ``clk``
========================== ============ ============ ============

In the ECO revision's sign-off (run of commit 198ff08) the NoC outputs, the link and the
register bus meet their budgets at every corner, and four NoC input ends miss at SS (design
review row 25): ``noc_rsp_ready`` into the response node's head clock gates by 69.3 and
50.3 ps, and ``noc_req_addr[23]`` into the ingress's slice registers by 40.0 and 29.6 ps; the
next NoC input (``noc_req_addr[31]``) meets with 5.4 ps. In release 1.0 these were 68.4,
50.5, 40.2 and 29.7 ps. Until that row is closed, the chip must deliver ``noc_rsp_ready``
within 555 ps and ``noc_req_addr[23]`` within 585 ps of the mean-arrival edge at SS, and every
other NoC input within 625 ps.

In the shift mode every port has 4,000 ps of the 10 ns shift clock. The SDC of each mode
(``jarrah_msc_func.sdc``, ``jarrah_msc_shift.sdc``) is written against the routed layout, so
its reference registers are named there.

Memory controller
-----------------

The controller must keep the order of flits to one address, so that a read after a writeback
of the same line returns the written data. It may return fills in any order. It takes every
flit that the block sends under a credit. In the ECO revision every link input is registered
where it lands, so fills and transmit credits take one cycle more inside the block; from
commit 0bf679b on, a receive credit still returns at most 3 cycles after its fill, as in the
base, so that a controller that registers the credit keeps the fill bus as busy as in the base
(the interface, Memory-controller link, ECO revision; release 1.0 returned it a cycle later).

Power
-----

The top's supply pins are its M7 straps, one VDD and one VSS in every 15 um period across the
die: VDD at x = 12.612 + 15k um and VSS at x = 17.612 + 15k um, 0.544 um wide, with an edge
strap at x = 2.704 um. The band from x = 5.112 + 15k to 10.112 + 15k um is kept free of the
block's M7 for the chip's NoC links, over the whole height, and the LEF of each revision
leaves it open. The block's drop budget (1.5% in the top's grid, 1.0% in a slice) assumes
feed points where the chip's M8 grid crosses these straps, at a pitch of 15 um or less along
each strap; a sparser grid must be agreed with the block owner. The slices draw about 150 mA
each (2.1 W/mm2 at SS). The project's own drop check of the top (``make check-ir-top`` in the release run), solved with
each slice's grid beneath its landings, reads VDD 1.10% and VSS 1.07% with feed points 15 um
apart (1.92% and 1.93% at the worst slice cell with the slice's own drop), in both revisions;
with 30 um it read 2.46% on an earlier layout (runs/05_closure.rst). The sign-off command's own
figure (3.95% and 3.94%) puts each slice's whole current on one node and is not the chip's
figure (``tool:`` rows in ``signoff/pending``).

Test
----

All flops are scan flops in chains of at most 2,000: 16 chains per slice on ``scan_in`` and
``scan_out`` 16k to 16k+15 for slice k, and 16 chains of the top's own flops on 128 to 143.
Chains invert at every flop (the scan flop has only an inverted output). ``test_mode`` holds
the register clock's gate open, so the register logic shifts on ``clk``; ``scan_en`` is the
shift enable of every chain and the test enable of every clock gate. The shift clock is
10 ns, and ``scan_en`` and ``scan_in`` must change only at that clock.

Views
-----

``make handoff`` writes the views of the slice and of both revisions of the top under
``build/handoff/`` (``msc_slice``, ``jarrah_msc`` and ``jarrah_msc_eco``; the ECO revision's
rest on a layout that is not signed off, above), with ``manifest.json``, which
lists every file with its checksum, the
commit it was built from (and whether the tree had changes), the make target and log that made
it, and whether its figures are estimates.

================ ==================================================================
view             reading
================ ==================================================================
GDS              the layout with the slices' GDS merged in; the SRAMs are black boxes
LEF              the abstract: pins, and obstructions on every layer up to M6; on M7
                 only the block's own straps and wires, so the reserved bands stay open
Liberty          a timing model per corner (SS, TT, FF), written in a session of its
                 own with the built tree and extracted wires, without a driving cell on
                 the clock; estimates where paths run through SRAMs, whose only model is
                 typical and is derated by 10% each way
Verilog          the routed netlist, with the slices as instances of ``msc_slice``
SPEF             the top's own wires per corner, extracted over the slices' abstracts
                 (an estimate: a wire over a slice sees none of the slice's metal)
SDC              the constraints of the functional and shift modes, as signed off
================ ==================================================================
