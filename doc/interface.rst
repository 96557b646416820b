Jarrah-MSC interface
====================

Jarrah-MSC is seen by the chip through four groups of ports on ``jarrah_msc``: the NoC port, the
memory-controller link, the AXI4-Lite register bus, and clock, reset and test. This page gives
every port and register, what a transfer on each means, and the outcome wherever two requests
can meet on one address or resource. It also gives the ports of the hardened slice
``msc_slice``, which the top's testbench reaches only through the top.

All times are in cycles of ``clk`` (1.25 ns) unless a port is on ``reg_clk``. A transfer on a
valid/ready pair happens in a cycle in which both are high at the rising edge that ends it.

Addresses
---------

Requests carry a line address ``A = PA[39:6]`` (34 bits, 64-byte lines). The memory controller
takes ``R = A[33:7]`` (27 bits) as the DRAM row, bank included, and ``C = A[6:0]`` as the line
within the row, so one row holds 128 lines.

Two 3-bit folds of ``R`` spread the lines. We split ``R`` into nine 3-bit groups
``G0 = R[2:0]``, ``G1 = R[5:3]``, up to ``G8 = R[26:24]``.

============ ===================================== ===========================================
name         value                                 use
============ ===================================== ===========================================
``f(R)``     ``G0 ^ G1 ^ G2 ^ G3 ^ G4 ^ G5 ^ G6 ^  slice hash
             G7 ^ G8``
``g(R)``     ``G0 ^ G2 ^ G4 ^ G6 ^ G8``            low set bits
``h(R)``     ``R[6:0] ^ R[13:7] ^ R[20:14] ^        dirty-row table index
             {1'b0, R[26:21]}``
slice        ``C[2:0] ^ f(R)``                     which of the eight slices holds the line
set          ``{C[6:3], g(R)}``                    7-bit set in that slice
tag          ``R``                                 27 bits
============ ===================================== ===========================================

A row has exactly 16 lines in each slice, and they lie in 16 different sets, one line per set.
For example, ``A = 34'h0_0000_00CD`` has ``R = 1`` and ``C = 77``, so ``f(R) = 1`` and
``g(R) = 1``, and the line is held in slice 4, set 73.

NoC port
--------

The NoC port is on the north edge. Requests are full lines. A read returns the line, and a
write returns an acknowledgement.

=================== === ====== ===============================================================
port                dir width  meaning
=================== === ====== ===============================================================
``noc_req_valid``   in  1      a request is offered
``noc_req_ready``   out 1      the block takes a request in this cycle; driven from a flop
``noc_req_write``   in  1      1 for a full-line write, 0 for a read
``noc_req_addr``    in  34     line address ``A``
``noc_req_id``      in  12     requester's tag, returned with the response
``noc_req_data``    in  512    write data; not read for a read
``noc_rsp_valid``   out 1      a response is offered; driven from a flop
``noc_rsp_ready``   in  1      the NoC takes the response in this cycle
``noc_rsp_write``   out 1      1 for a write acknowledgement
``noc_rsp_id``      out 12     the request's ``noc_req_id``
``noc_rsp_data``    out 512    read data; all zeros for a write acknowledgement
=================== === ====== ===============================================================

Rules at the port:

* Every accepted request gets exactly one response, unless a core reset drops it (see Resets).
* A request that has not been taken may be withdrawn or changed.
* ``noc_req_ready`` is registered, so it can be high while ``noc_req_valid`` is low. A
  one-entry skid buffer takes the request of the cycle in which ready falls.
* A response, once offered, holds its value until it is taken.
* Responses to requests for the same line leave in the order in which the requests were
  accepted. Responses for different lines leave in any order.
* A read returns the data of the last write to that line accepted before the read, or the
  memory's data if no write to the line was accepted since the last core reset. This holds
  whatever the cache state: the line may be in a fill, waiting, being cleaned or written back.
* The ``id`` is returned as given. Two outstanding requests may use the same ``id``; the
  requester must then tell the responses apart by order, which is only defined for one line.
* Without contention (empty queues, responses taken at once) a read hit gives
  ``noc_rsp_valid`` exactly 11 cycles after the cycle of acceptance.
* With responses always taken, the block accepts a request every cycle for as long as the
  requests hit and are spread over the slices as the hash spreads consecutive lines.

Memory-controller link
----------------------

The link is on the east edge, at the spine, in the base revision and on the south edge, below
slices 6 and 7 (x = 569 to 897 um) and in the same order, after the ECO. It carries 512-bit flits each way under credits.

=================== === ====== ===============================================================
port                dir width  meaning
=================== === ====== ===============================================================
``mc_tx_valid``     out 1      a flit to the controller; driven from a flop
``mc_tx_write``     out 1      1 for a writeback, 0 for a read request
``mc_tx_addr``      out 34     line address ``A``
``mc_tx_tag``       out 6      ``{slice, mshr}`` of a read; ``{slice, 3'b000}`` of a write
``mc_tx_data``      out 512    writeback data; all zeros for a read request
``mc_tx_credit``    in  1      the controller returns one transmit credit in this cycle
``mc_rx_valid``     in  1      a fill flit from the controller
``mc_rx_tag``       in  6      the ``mc_tx_tag`` of the read it answers
``mc_rx_data``      in  512    the line
``mc_rx_credit``    out 1      the block returns one receive credit in this cycle; driven from a flop
=================== === ====== ===============================================================

Credits:

* The block holds ``MC_TX_CREDITS`` (8) transmit credits after reset, spends one for each
  flit it sends, and gets one back for each cycle with ``mc_tx_credit`` high. It never sends
  without a credit. The controller takes every flit sent.
* The controller holds ``MC_RX_CREDITS`` (2) receive credits after reset and may send a fill
  only with one. The block returns a credit once the fill has left its receive buffer for the
  slices, which takes at most 3 cycles when the fill bus is free.
* Both ends start from these counts after every core reset. The controller's end of the link
  is reset with ``rst_n`` and drops every request that it holds from this link.

Order and data:

* Flits leave in the order of each slice's queue: a dirty victim's writeback leaves before the
  read miss that evicted it, and a later writeback of a line after an earlier one. Flits of
  different slices interleave freely.
* The controller must keep the order of flits to one address, so that a read after a
  writeback of the same line returns the written data.
* Fills may come back in any order. A fill whose tag names an idle MSHR is dropped (this is
  how fills of reads from before a core reset end). The first beat reaches a slice 2 cycles
  after ``mc_rx_valid`` for slices 2, 3, 6 and 7 and 3 cycles after it for slices 0, 1, 4 and 5,
  with the second beat in the next cycle when the fill bus is free.

Writeback rate: take a stream of write misses to consecutive lines, each evicting a dirty line,
with credits returned as the credit paragraph allows. The block leaves one cycle without a flit
about 1,040 cycles into the stream and none afterwards, so the link carries one writeback flit
every cycle once such a stream has run 2,000 cycles (30,000 of 30,000 cycles from cycle 2,000
on, in both revisions).

ECO revision
~~~~~~~~~~~~

In the ECO revision every link wire crosses a south slice between its pin and the link logic,
which leaves no time for logic behind it in the same cycle. Each input is therefore registered
where its crossing lands, before any use, and each output comes straight from a flop. The
address, tag and data already did, and the valid, the write flag and the receive credit now
leave their flops without the gate on the reset that followed them. The inputs reach the logic
one cycle later, and the outputs leave in the same cycle as in the base. The receive credit
goes back as a fill's first beat leaves its entry for the slices instead of after its second
beat, which keeps it at most 3 cycles after the fill, as in the base: the entry is written
again no earlier than the beat after that. These figures change:

============================================ ============= =============
figure                                       base          ECO
============================================ ============= =============
fill to first beat, slices 2, 3, 6 and 7     2 cycles      3 cycles
fill to first beat, slices 0, 1, 4 and 5     3 cycles      4 cycles
fill to its receive credit, fill bus free    at most 3     at most 3
transmit credit to the flit it carries       2 cycles      3 cycles
transmit credits, receive credits            8, 2          8, 2
valid, write and credit outputs low from     ``E2``        ``E3``
============================================ ============= =============

The transmit credit figure holds when the block had no credit left and a line is waiting. A
transmit credit that the controller returns k cycles after its flit can therefore carry
another flit k + 3 cycles after the first, so the 8 credits keep one flit a cycle for k up to
5 (6 in the base). With a controller that returns each credit in the cycle after its flit the
loop is 4 cycles. Two receive credits keep the fill bus busy, at one fill every 2 cycles, when
the controller sends a fill in the cycle in which the credit comes back, and also when it
registers the credit and sends one cycle later (the flow test ``registered_rx_credit_rate``:
48 fills over the eight slices, the last 94 cycles after the first). The counts are therefore
those of the base.

In a core reset, ``mc_tx_valid``, ``mc_tx_write`` and ``mc_rx_credit`` may be high in the cycle
after ``E2``. The controller's end has been in reset since before ``E1`` and takes nothing
from them. A fill from before a core reset is still dropped when the read that takes its MSHR
is accepted in the cycle of the fill's ``mc_rx_valid`` or later, where the base also dropped
it for a read accepted one cycle earlier.

AXI4-Lite register bus
----------------------

The register bus is on the west edge, on ``reg_clk`` (400 MHz, ``clk`` divided by two). It has
a 12-bit byte address and 32-bit data. ``reg_phase`` tells the chip which ``clk`` cycles start
a ``reg_clk`` cycle.

=================== === ====== ===============================================================
port                dir width  meaning
=================== === ====== ===============================================================
``axi_awvalid``     in  1      write address valid
``axi_awready``     out 1      registered
``axi_awaddr``      in  12     byte address; bits 1:0 are ignored
``axi_wvalid``      in  1      write data valid
``axi_wready``      out 1      registered
``axi_wdata``       in  32
``axi_wstrb``       in  4      byte strobes
``axi_bvalid``      out 1      registered
``axi_bready``      in  1
``axi_bresp``       out 2      always OKAY (0)
``axi_arvalid``     in  1      read address valid
``axi_arready``     out 1      registered
``axi_araddr``      in  12     byte address; bits 1:0 are ignored
``axi_rvalid``      out 1      registered
``axi_rready``      in  1
``axi_rdata``       out 32
``axi_rresp``       out 2      always OKAY (0)
=================== === ====== ===============================================================

The block takes one write and one read at a time. The write address and data may come in
either order or together; the write takes effect at the ``reg_clk`` edge after the one that
takes the later of the two, and ``axi_bvalid`` rises at the edge after that. A read loads its
data at the edge that takes the address, and ``axi_rvalid`` is high in the next cycle. Each
ready output is high while its channel is idle, falls at the edge that takes its own address or
data, and rises again at the edge that takes the response. Addresses not in the table below read
as zero and ignore writes, with an OKAY response. Byte strobes apply to writable fields.

======= =============== ====== ===== =========================================================
offset  name            bits   reset meaning
======= =============== ====== ===== =========================================================
0x000   ``CTRL``        0      1     ``scan_enable``: the eviction scanners may walk rows
0x004   ``THRESHOLD``   4:0    16    a dirty-row count at or above this queues the row
0x008   ``SCAN_CREDIT`` 3:0    2     scanners run only while the link holds at least this
                                     many transmit credits
0x00C   ``ID``          31:0   ...   reads ``32'h4A4D_0001``; read only
0x010   ``STATUS``      3:0    ...   transmit credits now held; read only
0x020   ``READ_HITS``   31:0   0     reads that hit, all slices; read only
0x024   ``READ_MISSES`` 31:0   0     read misses that allocated an MSHR; read only
0x028   ``WRITEBACKS``  31:0   0     writeback flits queued (victims and scan cleans); read only
0x02C   ``SCAN_CLEANS`` 31:0   0     lines cleaned by the scanners; read only
======= =============== ====== ===== =========================================================

Bits outside a field read as zero and ignore writes. ``STATUS`` reads the count at the
``reg_clk`` edge that takes the address. A flit's credit is spent in the cycle in which
``mc_tx_valid`` is high, and a returned credit counts from the cycle after ``mc_tx_credit`` is
high (two cycles after in the ECO revision).

The four counters run on ``clk``, add up to eight slice events a cycle, wrap at 2^32 and are
cleared by a core reset only. A register read returns the counter as it stood at the
``reg_clk`` edge that takes the read address, so a read may miss events of the slice pipelines
that have not yet reached the counter, at most 3 cycles' worth. Configuration changes reach
the slices 2 ``clk`` cycles after the write takes effect.

Clock, reset and test
---------------------

=============== === ====== ===================================================================
port            dir width  meaning
=============== === ====== ===================================================================
``clk``         in  1      core clock, 800 MHz
``rst_n``       in  1      core reset, asynchronous, active low
``reg_rst_n``   in  1      register reset, asynchronous, active low
``reg_phase``   out 1      high in each ``clk`` cycle that begins with a ``reg_clk`` rising edge
``test_mode``   in  1      0 in functional mode; 1 in test, which runs ``reg_clk`` at ``clk``
``scan_en``     in  1      scan shift enable
``scan_in``     in  144    scan chain inputs: 16 per slice (slice k uses ``16k`` to ``16k+15``)
                           and 16 for the top's own flops (128 to 143)
``scan_out``    out 144    scan chain outputs, numbered alike
=============== === ====== ===================================================================

Every input and output of the block is driven or loaded by a ``BUFx4_ASAP7_75t_R`` and 5 fF at
the chip level. In functional mode ``test_mode`` and ``scan_en`` are held at 0.

Resets
~~~~~~

Each reset input passes a two-flop synchronizer on ``clk`` and then acts synchronously. Call
``E0`` the last rising edge of ``clk`` before the reset input falls, and ``E1``, ``E2`` and so on
the edges after it. A reset input must stay low for at least four rising edges of ``clk``
(``E1`` to ``E4``). The top leaves a core reset two cycles before the slices, so with a shorter
pulse a transfer that a slice offers in those cycles can cross the reset.

* From edge ``E2`` on, every ready, valid and credit output of that domain is held low, until
  the cycle after its logic has left reset. Transfers taken in the two cycles before ``E2``
  (ended by ``E1`` and ``E2``) are dropped without a response. The requesters, the NoC end
  and the controller's end of the link, are reset with the block.
* Logic is in reset at every edge from ``E3`` to the second edge after the input rises.
  An access offered in the first cycle after that is handled normally: the ready outputs rise
  one cycle after reset ends, and the slices leave reset before any request can reach them.

A core reset alone (``rst_n`` low, ``reg_rst_n`` high) clears the cache: every line becomes
invalid, every MSHR idle, every queue empty, the dirty-row table empty and the event counters
zero. Dirty data in the cache is lost. ``reg_clk`` and ``reg_phase`` keep running, the
configuration registers keep their values and the register bus keeps working. Fills of reads
from before the reset that still arrive are dropped.

A register reset alone (``reg_rst_n`` low, ``rst_n`` high) returns the configuration
registers to their reset values and holds the AXI ready and valid outputs low until the
register logic leaves reset. Because these outputs come from ``reg_clk`` flops alone (a ``clk``
flop could not meet the 1,100 ps output budget), the window starts at the first ``reg_clk``
edge at or after ``E3``: transfers that complete at that edge or earlier are dropped, and the
outputs are low after it. When ``reg_rst_n`` rises after edge ``Q0``, the register logic
leaves reset at the fourth ``reg_clk`` rising edge counted from ``Q3``, and the AXI ready outputs
rise at the fifth (``Q11`` or ``Q12``, depending on the phase). The cache keeps running on the
reset configuration. An AXI transfer in progress when the reset comes is dropped.

With both resets low, the ``reg_clk`` divider stops with its state cleared once both
synchronized resets have been asserted for two edges, so the last ``reg_clk`` pulse comes at
``E3`` or ``E4`` and ``reg_phase`` is low after ``E5``. When ``rst_n`` is released, ``reg_clk``
starts, and the register logic leaves reset only after it has run four cycles with ``reg_rst_n``
released, and the AXI ready outputs rise at the fifth ``reg_clk`` edge counted from ``Q3``, as
after a register reset alone. This makes a release of both resets together safe at power-up.

Meeting on one address or resource
----------------------------------

The slice serves requests in order through one pipeline, and these are the outcomes where
requests meet.

========================= =====================================================================
case                      outcome
========================= =====================================================================
same line, back to back   Served in acceptance order. A read after a write returns the write's
                          data. No stall.
same line, fill pending   A read or write to a line with a pending fill waits in the slice's
                          wait queue, and so does every later request to that line. They are
                          served in acceptance order after the fill.
all four ways pending     A miss that finds every way of its set pending waits, with the same
                          order rule, until a fill completes in the slice.
all eight MSHRs busy      A read miss waits, with the same order rule, until an MSHR is freed.
same set, other line      No order is kept between lines; a request behind a waiting one
                          proceeds.
dirty victim              The victim's writeback leaves on the link before the read miss that
                          evicted it, and before any later flit of this slice.
write queue full          Requests wait in the slice's request queue until their possible
                          writeback and miss flits have places. Fills always proceed, so
                          read data can always leave the controller.
credits used up           No flit leaves without a transmit credit; the slices' queues fill
                          and then the NoC port stops accepting.
NoC response stalled      Responses queue in the slices, then the request queues fill and
                          ``noc_req_ready`` falls.
dirty-row entry shared    Two rows with the same index ``h(R)`` share an entry of two ways;
                          a third row replaces the way with the smaller count. Counts are
                          hints: a lost count changes when rows are cleaned, never the data.
scan clean and a write    A scanner clean of a line and a later write to it are ordered by
                          the pipeline: the cleaned data leaves first, and the line is dirty
                          again after the write.
reset in mid-transfer     See Resets: transfers in the two cycles before ``E2`` are dropped.
========================= =====================================================================

Slice ports
-----------

``msc_slice`` is hardened once and placed eight times. Its ports are all on the spine side.
Every output comes from a flop, and every input feeds flops through at most one gate.

===================== === ===== ===============================================================
port                  dir width meaning
===================== === ===== ===============================================================
``clk``               in  1
``rst_n``             in  1     synchronous reset, active low, already synchronized by the top;
                                the top sends no request or fill in the first cycle after
                                ``rst_n`` rises
``cfg_slice``         in  3     this slice's number, tied at the top
``cfg_scan_enable``   in  1     ``CTRL.scan_enable``
``cfg_threshold``     in  5     ``THRESHOLD``
``cfg_scan_credit``   in  1     the link holds at least ``SCAN_CREDIT`` transmit credits
``req_valid``         in  1     a request from the top; the top sends only with a credit
``req_write``         in  1
``req_addr``          in  34
``req_id``            in  12
``req_data``          in  512
``req_credit``        out 1     one request-queue entry freed; the top starts with 4
``rsp_valid``         out 1     a response
``rsp_ready``         in  1     the top takes it; driven from a flop in the top
``rsp_write``         out 1
``rsp_id``            out 12
``rsp_data``          out 512
``fill_valid``        in  1     a fill beat for this slice; the top sends only with a credit
``fill_mshr``         in  3     the MSHR it answers
``fill_beat``         in  1     0 for data bits 255:0, 1 for bits 511:256; beat 0 comes first
``fill_data``         in  256
``fill_credit``       out 1     one fill-buffer line freed; the top starts with 2
``out_valid``         out 1     an outbound beat: a read miss is one beat, a writeback two
``out_ready``         in  1     the top takes it; driven from a flop in the top
``out_write``         out 1     1 for a writeback
``out_last``          out 1     last beat of the flit
``out_addr``          out 34
``out_tag``           out 6     ``{cfg_slice, mshr}`` of a read, ``{cfg_slice, 3'b000}`` of a write
``out_data``          out 256   beat 0 carries bits 255:0, beat 1 bits 511:256; zeros for a read
``evt_read_hit``      out 1     one-cycle event pulses, counted by the top
``evt_read_miss``     out 1
``evt_writeback``     out 1
``evt_scan_clean``    out 1
``scan_en``           in  1
``scan_in``           in  16
``scan_out``          out 16
===================== === ===== ===============================================================

``rsp_*`` and ``out_*`` hold their values until taken. The two beats of a fill come on
consecutive or later cycles, never interleaved with another fill for the same slice. The top's
merges keep the two beats of a writeback together.
