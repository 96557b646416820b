Jarrah-MSC protocol models
==========================

The ordering and replay rules of the slice and the controller link are checked in two Murphi
models before the RTL of the tag pipeline, MSHRs, VWQ and link is written. The message model
sees one slice at transaction level together with the NoC, the outbound queue, the link
credits, the controller and a core reset. The pipeline model runs one slice's tag pipeline
cycle by cycle, with every table that S1 reads and writes. Both are checked with rumur by
``make model``, which is not part of CI.

Both models follow data by age rather than by value. Every copy of a line (in memory, a way,
the outbound queue, the controller, a fill or a response) carries the number of accepted
writes to that line that are newer than it, saturating at 2. A new write ages every copy of its
line by one, so the newest value always has age 0, and a read must return the age that its
line's newest value had when the read was accepted.

Properties
----------

Both models check the same properties.

================= ==========================================================================
property          check
================= ==========================================================================
data              A read returns the last write to its line accepted before it, or the
                  memory's value if none was accepted since the last core reset. A
                  writeback never replaces newer data in memory.
order             Responses for one line leave in acceptance order.
ownership         A line is held in at most one way, and at most one MSHR is busy for it.
                  A busy MSHR owns a pending way of its line, and a fill writes only that
                  way.
progress          From every reachable state, a state with no accepted request outstanding
                  can be reached (rumur's liveness property). The controller returns no
                  transmit credit while it holds a fill that the block has not taken.
protocol          A message that its receiver does not expect is an error: a flit or fill
                  sent without a credit, a fill for a way that is not pending, a response
                  for a request that is not outstanding, an outbound flit or response
                  without a reserved place.
================= ==========================================================================

The pipeline model adds these checks:

* the tag seen in S1 (newest queued tag write, else the one in S0, else the macro) is the line
  that owns the way, for every valid or pending way;
* the tag-write queue never overflows, although no place is reserved for it;
* S2 reads a way only while it holds the line that S1 expected;
* a replay in S1 is always the wait-queue head.

That the next operation to a set sees S1's update is built into the pipeline model, because S1
reads the state flops at the start of its cycle and writes them at the end. The ownership
checks fail if that is broken, as they do when the tag forwarding is taken out.

Message model
-------------

``model/msc_messages.m`` holds one slice as a single server of operations in the order of the
plan's priorities (fill, replay, request, scan clean), each done at once with its S1 outcome
and its S3 outputs. The NoC issues reads and writes to three lines of one set. The VWQ sends
flits in order under transmit credits. The controller serves any flit with no older flit to
the same line, keeps its reads as fills and sends them back in any order under receive credits
into the top's receive buffer, which passes them on under the slice's fill credit. A core reset
can come in any state. It drops every outstanding request, empties the slice, the top's
buffers and the controller, and returns all credits to their initial counts. It can also leave
one fill that the controller had already sent, which then reaches the slice before any new
request.

Pipeline model
--------------

``model/msc_pipeline.m`` has one clock rule that moves S0 to S3 and the arbiter by one cycle,
and environment rules (NoC, link, controller, scanner) that fire between clock edges in any
number and order. It holds the state flops (valid, dirty, pending, pseudo-LRU), the tag macro
word, the tag-write queue with its forwarding, the data bank, the MSHRs, the wait queue with
its armed flags and head-only replay, the fill buffer, the VWQ and response queue with their
reservations, and the request queue. The only stall is the dirty-victim hold of a write miss,
and the only bypass is the forwarding of pending tag writes.

Sizes
-----

==================== ============ ============= ===================================
item                 message      pipeline      plan
==================== ============ ============= ===================================
slices, sets         1, 1         1, 1          8, 128
ways                 2            1             4
lines                3            2             any
MSHRs                2            1             8
request queue        1            1             4
wait queue           2            2             4
VWQ                  2            4             ``VWQ_DEPTH``
response queue       1            2             4
tag-write queue      not held     2             2
fill buffer          1            1             2
receive buffer       1            not held      ``MC_RX_CREDITS``
transmit credits     2            2             ``MC_TX_CREDITS``
requests outstanding 3, 2 a line  3             not limited
requests in a run    unbounded    4 reads or    unbounded
                                  writes, one
                                  scan row
core resets          one          none          any
==================== ============ ============= ===================================

The pipeline model needs a VWQ of 4, because a request reserves two places until S1 releases
them, so a VWQ of 2 would never let two requests follow each other. Two responses are the
fewest that let a fill and a request be in the pipeline together.

What the models leave out
-------------------------

* The dirty-row table and the pending-row queue. Scan steps are offered for any line at any
  time, and a scan step may clean a dirty way in either half, which covers more cases than the
  LRU-half rule.
* Fill beats. A fill enters the fill buffer as one complete line, and a writeback leaves as one
  flit.
* The top's fan-out, gather and writeback lanes, and more than one slice. Flits of different
  slices interleave freely on the link, and no rule of the plan ties one slice's order to
  another's.
* In the pipeline model, four ways and a second MSHR. Victim choice among ways, skipping
  pending ways and the case of all MSHRs busy are checked in the message model only. The
  pipeline model with two ways, two MSHRs, three lines and no limit on the number of requests
  did not finish in five minutes (more than 110 million states), and neither did one way
  without that limit.
* In the pipeline model, core reset, and a controller that returns transmit credits while it
  holds fills. In the message model, the controller always withholds credits while it holds
  fills. A controller that returns credits at once doubled the state count past the time limit.
  The withholding controller still holds two flits and serves them out of order whenever it
  holds no fill. What is left out is a controller that holds flits and fills at once.
* Ages saturate at 2, so a fault that returns data three or more writes old is reported as if
  it were two writes old. With at most two requests to a line outstanding, a correct read is
  never more than one write old.

Findings
--------

The first run of the message model failed on a fill after a core reset. A fill of read A for
MSHR 0 was still on its way when the core was reset, and it reached the slice's fill buffer.
The model first dropped a fill for an idle MSHR only when it left the fill buffer, as the plan
can be read. Before that, a new read miss of line B took MSHR 0, and the old fill was then taken
as B's data. The rule is therefore sharpened: whether the MSHR is busy is decided in the
cycle after the fill's first beat is written into the fill buffer, and a fill found idle then
is dropped, with its credit returned, once its line is complete. Even so, a fill that arrives after its MSHR has been reused cannot be
told apart from the right one. The controller's drop of every request at a core reset is what
rules this out, and the integration notes must keep it a requirement. The test is
``tests/cases/model_late_fill_mshr_reuse.txt``.

With that change both models pass. Three rules of the plan were each taken out once to see that
the pipeline model depends on them, and each then failed:

============================================ =============================================== ====================================
rule taken out                               failure                                         test
============================================ =============================================== ====================================
a request that matches a waiting request     A read of A waits behind a pending fill. A     ``model_wait_order_fill_bypass.txt``
joins the wait queue                         later request to A is in S0 while the fill is
                                             in S1, sees the line valid, and is answered
                                             before the waiting request.
S1 takes pending tag writes from the         An operation right behind an allocation reads   ``model_tag_forwarding.txt``
tag-write queue                              the old tag from the macro, so a line can hit
                                             on a way it no longer owns.
no replay while another is in S0 or S1       The head is replayed twice, and the second      ``model_single_replay.txt``
                                             replay finds the queue already empty.
============================================ =============================================== ====================================

No deadlock was found. A full VWQ never stops a fill, and a controller that returns no transmit
credit while it holds fills never stops progress. The tag-write queue of two entries was never
overflowed, so it needs no reservation.

One case is outside what the models check. A fill arms the wait queue at the end of S1, and the
arbiter sees the armed head one cycle later. A request chosen in the cycle of the fill can
therefore take the MSHR or the way that the fill freed, and the head waits for the next fill. A
steady stream of misses to other lines timed this way could hold the head back for as long as
it lasts. This is not a deadlock, and the liveness check (some path reaches completion) does not
exclude it. The plan gives no bound on how long a waiting request can be held.

Rules chosen for the models
---------------------------

The plan did not state these rules, and the models use them. The RTL should follow them or the
models must be changed with it.

* The arbiter decides from the registers at the start of its cycle. Updates that S1 makes in
  that cycle (a new tag write, arming, a freed MSHR) are seen by the arbiter one cycle later.
* A tag write leaves the tag-write queue when it enters S0. While it is in S0, S1 takes the tag
  word from it if no newer queued entry matches.
* A request that joins the wait queue is armed if, and only if, it matched a waiting request.
  A request that waits for a pending fill, a way or an MSHR is not armed.
* During the dirty-victim hold the first half, which reads the victim, queues the writeback
  and the acknowledgement in S3. The second half writes the new line in S2 and produces
  nothing in S3.
* The fill buffer entry is freed, and its fill credit returned, when the fill's S2 write is
  done.
* The wait-queue place of a request, and the VWQ and response places that its outcome does not
  use, are released at the end of S1.
* The controller keeps flits to one line in order and serves other flits in any order. It
  returns a transmit credit only for a flit it has served.

Running the models
------------------

``make model`` builds each model into ``build/model/`` with rumur and ``gcc -O2 -mcx16``,
runs both, and fails on any error or on a run longer than 300 s. The message model is checked
with rumur's default deadlock detection and the liveness property. The pipeline model stops
after its request budget, so its end states are not deadlocks, and it is checked with deadlock
detection off and the liveness property. The figures below are from
``make -f model/model.mk model`` with rumur 2025.02.02 on 15 threads.

============ ============ ============= ========== ========
model        states       rules fired   time (s)   result
============ ============ ============= ========== ========
messages     5,973,290    27,104,852    116        pass
pipeline     2,646,760    8,128,550     72         pass
============ ============ ============= ========== ========
