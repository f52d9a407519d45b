=================================================
P2: placement after the RTL long-path changes
=================================================

Commit e8075c6, run with ``scripts/ci_flow.sh`` (synthesis to detailed
placement, 8 threads, about 13 minutes). Timing was read with the functional
SDC at SS on ``3_place.odb``, with placement parasitics and ideal clocks,
before the flow's timing repair.

==========================  ==============  ==============
figure                      P1              P2
==========================  ==============  ==============
synthesized cells           63,105          63,982
WNS (ps)                    -202.6          -38.5
TNS (ns)                    -7.73           -2.16
u_xbar worst setup (ps)     not recorded    -0.3
==========================  ==============  ==============

Placed instances are 68,250, about 4,300 of them tap and end cells, at 47%
of the core (390.10 x 84.24 um). SLVT cells are 9,250 of 68,240 (13.6%).

Worst paths by start and end unit::

    65    -38.5  u_seq -> u_complete_out
    12    -22.3  u_lane[4] -> u_lane
     4    -17.3  u_dispatch -> u_dispatch
    15    -14.6  u_seq -> u_outlier_in
     8    -10.0  u_lane[6] -> u_lane
     8     -9.5  u_complete -> u_complete
     2     -8.1  u_builder -> u_builder
     1     -0.3  u_xbar -> u_bank

The worst path still starts at ``u_seq.job_active``, which crosses the strip
in three buffers (about 200 ps) and then passes the outlier unit's ready
logic into the enable of ``u_complete_out``. The next change is to register
job_active beside the outlier unit; it was not made in this run.

Crossbar stages: X2 (``u_xbar.r1_bank`` to a bank SRAM address pin) -0.3 ps,
M3 (SRAM read data to the crossbar's entry register) +168.4 ps. Port outputs
with ideal clocks: act_tready +194.5 ps, outlier_tready +231.9 ps,
index_tready +331.2 ps, result_tvalid +258.4 ps; the clock insertion still
has to come out of these.

Congestion: a global route of the placed database (``scripts/grt_probe.tcl``,
M2 to M7, the platform's adjustment of 0.25) finished with no overflow on any
layer; usage was M2 29.7%, M3 26.1%, M4 19.6%, M5 4.3%, M6 8.9%, M7 0.6%.
The probe gives no per-region peak, so the crossbar region's peak usage is
not measured; its overflow is zero, as everywhere.

Not run: clock tree, timing repair, routing, hold, IR drop, DRC, LVS.
