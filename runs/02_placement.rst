Placement of both levels
========================

Both levels were carried through detailed placement on their designed floorplans, with scan
flops swapped in after the floorplan and stitched by location after global placement (slice:
17,562 flops in 16 chains of 1,097 or 1,098; top: 16,268 flops in chains 128 to 143 of about
1,000), at SS with 5% derates, 10% on the SRAMs and 40 ps of uncertainty.

Slice
-----

The slice is 215.000 x 207.630 um, so that its width plus the 10 um channel is 15 pitches of
the top's M7. It starts at 47.0% utilization and ends placement at 48.4%. One endpoint
misses, by 5.4 ps:

.. code-block:: text

   Startpoint: u_vwq.read_pointer[2]$_SDFFE_PP0P_
   Endpoint: u_vwq.out_data[67]$_DFFE_PP_
     2   11.8  184.0   84.4  893.4 ^ _49932_/Y (INVx1_ASAP7_75t_R)
                            1147.1   data arrival time
                            1141.7   data required time
                              -5.4   slack (VIOLATED)

The path is the write queue's beat mux, with an INVx1 driving 11.8 fF at a 184 ps slew. No
timing repair has run yet (the flow's first repair comes with the clock tree), and the
sizing there is expected to clear it. FF setup has 189 ps to spare, and hold is +5.1 ps.

Top
---

The top is 900.16 x 507.42 um: slices at a 225 um pitch with 10 um channels, and a 90 um
spine. Its first placement missed by 105.7 ps on 87 endpoints, all of them the fill bus from
the link at the east end to slices 0 and 4:

.. code-block:: text

   Startpoint: u_link.fill_data_q[*]   Endpoint: u_slice0/fill_data[*], u_slice4/fill_data[*]
   arrival 1245.6 ps, required 1077.4 ps, about 18 repair buffers on 700 um of spine

No sizing closes 700 um in the 650 ps that the top keeps before a slice input, so the west
half's fill beats now pass one more register (the request fan-out already has one a half).
The fill credits cover the extra cycle, and the testbench passed all twelve runs after the
change. The second placement meets setup with no failing endpoint, and hold is +6.3 ps.

================== ============ ==================
top placement      WNS (ps)     failing endpoints
================== ============ ==================
first              -105.7       87
west fill register met          0
================== ============ ==================

Unchecked: no clock tree, routing or extraction yet, so these slacks are estimates on
placement parasitics with ideal clocks, and the slice's Liberty view used by the top is the
placed one, without clock latency.
