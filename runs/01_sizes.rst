Sizes and the write-queue depth
===============================

The first synthesis of the slice, at the planned ``VWQ_DEPTH`` of 16, gave 41,873 cells
(21,886 registers, 20,602 um2 with 12,239 um2 of SRAMs), against the plan's estimate of
28,000. The write queue alone came to about 1,000 cells an entry, not 750: each entry holds
550 flops on its own clock gate, and the 2-to-1 beat mux over all entries adds about 330
cells an entry that the estimate left out. The other large units are the 512-bit queues that
the specification fixes (request queue 5.1k, data pipeline 5.6k, wait queue 4.2k, response
queue 3.7k) and the state array (3.8k).

The requirements name the write-queue depth as the parameter that moves the size, from 8 to
32, and the plan asks for the depth that brings the slice nearest its estimate. Every depth
in the range leaves the slice above 28,000, so the depth is set to 8, the low end:

=========================== ============ ========== ==================
synthesis                   cells        registers  area (um2)
=========================== ============ ========== ==================
slice, ``VWQ_DEPTH`` 16     41,873       21,886     20,602
slice, ``VWQ_DEPTH`` 8      35,069       17,562     18,996
top, slice as a block       40,815       16,268     --
=========================== ============ ========== ==================

A depth of 8 still covers the writeback rate: a slice needs an eighth of a line a cycle
when all eight scan, and the testbench's workload figure stayed at 1,000 writeback flits in
1,000 cycles.

The corrected planned sizes are therefore 35,000 cells for the slice and 41,000 for the top,
where the plan had 28,000 and 16,000. The top's registers alone (16,268) are its whole
estimate: the seven response nodes of the gather hold two 525-bit entries each (7,385 flops),
the six outbound lane nodes 3,618, the link 2,484, the ingress and the fan-out about 2,300.
These stages are those the plan places, so nothing is cut. The limits' ``cells`` (56,000 and
32,000) stay as locked; the top's synthesized netlist is within the size check's 1.5 times
32,000, but its count is above the planned size, which is an open item.

What was not run: the synthesis estimate of timing was read only as a guide; the timing
figures that count are from placement (Placement of both levels).
