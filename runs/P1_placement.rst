================================
P1: first placement at 12 lanes
================================

The first synthesis of the full RTL at 16 lanes gave 73,136 cells, 12,659 of
them flops, and a lane alone maps to about 2,050 cells. Every lane count from
12 to 18 therefore lands above the planned 50,000 cells, so LANES was set to
12, which comes nearest (commit 37d580e). This run then placed the 12-lane
RTL of commit e8e7b37 with a draft of the flow scripts that landed in
e8075c6. Timing was read with the functional SDC at SS on the resized
placement (3_4_place_resized), with placement parasitics and ideal clocks,
before the flow's timing repair.

Worst paths by start and end unit (endpoints, worst slack in ps)::

    22   -202.6  u_seq -> u_complete
     5   -140.2  u_lane[3] -> u_complete
     4   -123.2  u_complete -> u_complete
     8   -122.8  u_outlier -> u_act_buf
     6    -70.9  u_dispatch -> u_dispatch
    24    -59.8  u_lane[3] -> u_lane
   138    -13.2  u_dispatch -> u_index_in
     7    -11.9  u_xbar -> u_bank

The worst path ran from ``u_seq.job_active`` three buffers across the strip
into the outlier unit's combinational ready, then through completion's
advance into its 16-bit chunk counter (982 ps against 779 ps required).
The lanes' done and free flags crossed the strip into completion and
dispatch the same way, and the outlier unit's activation column crossed it
into the activation buffer's byte select.

Fix (commit 05f17ef): a two-entry port register between completion and the
outlier unit, registered done and free flags, a registered column in the
activation buffer, and one adder per lane slot. The result is run P2.

The crossbar's slack and the congestion in its region were not recorded for
this run.
