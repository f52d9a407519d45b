=====================================================
P8: SIGNOFF PASS with the new clock tree, clean clone
=====================================================

P8 is one uninterrupted ``make signoff`` in a fresh clone of commit 27a28ed
with an empty build folder, on 8 threads. Against run P7 it adds only the
flow's 20 ps of extra hold uncertainty at the first register of each scan
chain (commit 8f631c6) and the record file that P7's database wrote. The
target ran for 2 h 00 min (05:37 to 07:37 UTC) with a peak of 27,626,356 kB
resident: global route 9 min, detailed route 51 min, with the router's
violations falling 26,814, 6,231, 4,853, 461, 78, 17, 13, 13, 0.

Sign-off gave::

    SIGNOFF PASS laiwu_gemv: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels

``lock`` is not applicable in a clone that has no lock beside it; in the
working tree ``signoff run --only lock`` passes. ``signoff run --release``
on the same database, run after the target in the same clone with its own
output folder, gave the same verdict. The target itself exits
non-zero for one reason, the project's spread aim at SS, which is in
signoff/pending::

    FAIL  clk port register skew 34.3 ps, aim 30 ps (func, slow)
    make[1]: *** [Makefile:57: design-checks] Error 1

Every other project check passed: scan shift through 8 of 8 chains with the
three failing cases refused, the routed workload at 3,312 cycles, four-state
reset (323 checks), the crossbar report, and ``make handoff`` with every
view read back and five bad inputs refused.

Hold at the scan inputs
=======================

The flow's log shows the margin placed on each chain's first register::

    [INFO FLW-0076] scan_in[6] reaches u_act_buf.g_vector[1].g_slot[1].slot_q[34]$_DFF_P_/SI: 28 ps of hold uncertainty at its clock pin

Hold repair after the tree then inserted 5,156 buffers (P7: 5,141) and 119
at global route (P7: 120). The ``scan_in`` hold at FF rose from -3.9 ps to
+15.5 ps, and their setup at SS fell from 298.4 to 249.4 ps. The worst hold
at FF is now +2.5 ps inside lane 10 (``m3_k[1]`` into ``x4_k[1]``). The
threshold-voltage ECO read -0.9 ps at FF on 4 endpoints in its own session,
which loads SS and FF together. Sign-off, one corner at a time, found none.

Results
=======

.. list-table::
   :header-rows: 1
   :widths: 40 16 22 22

   * - item
     - limit
     - P7
     - P8
   * - setup, SS, worst of both modes
     - 0 ps
     - +2.2 ps
     - +3.0 ps (``u_xbar.r1_valid[0]`` into bank 7's ``addr_in[7]``, an SRAM estimate)
   * - hold, SS / TT / FF
     - 0 ps
     - +0.8 / -1.6 / -3.9 ps
     - +2.5 / +3.2 / +2.5 ps
   * - port-register offset from the mean, SS / TT / FF
     - 41.65 ps
     - 24.8 / 20.8 / 18.3 ps
     - 24.0 / 20.0 / 17.5 ps
   * - clock-pin slew, TT
     - 60 ps
     - 40.5 ps
     - 41.6 ps
   * - data slew, worst corner
     - 320 ps
     - 305.0 ps
     - 310.2 ps (FF)
   * - static IR drop, VDD / VSS
     - 3%
     - 1.85% / 2.10%
     - 1.85% / 2.10%
   * - power, TT, workload activity
     - reported
     - 95.0 mW
     - 95.0 mW (clock 6.5 mW)
   * - DRC, LVS, routing
     - clean
     - pass
     - pass, 0 router violations
   * - scan shift, all chains
     - pass
     - 8 of 8
     - 8 of 8, protocol held; the three failing cases refused
   * - chunk cycles on the routed netlist
     - 4,333
     - 3,312
     - 3,312
   * - SLVT share
     - 28%
     - 14.2%
     - 14.2% (10,013 of 70,338)
   * - utilization, cells and macros
     - recorded
     - 51.2%
     - 51.2%
   * - standard-cell area
     - recorded
     - 10,047.2 um2
     - 10,048.4 um2
   * - crossbar setup slack, congestion
     - recorded
     - +2.2 ps, 80.4% on M4
     - +3.0 ps, 81.2% on M4 above banks 3 and 4
   * - insertion, mean, SS / TT / FF (own aim about 200 ps at TT)
     - recorded
     - 271.7 / 201.5 / 161.2 ps
     - 271.5 / 201.5 / 161.2 ps, met
   * - port-register spread, SS / TT / FF (own aim 30 ps)
     - recorded
     - 35.1 / 30.1 / 27.1 ps
     - 34.3 / 29.0 / 26.2 ps, missed at SS
   * - clock slew, every tree pin, TT (own aim 60 ps)
     - recorded
     - 53.4 ps
     - 53.6 ps

``signoff run --record`` was not run on P8: the record check compared P8
with P7's record and passed on all 16 figures, within 2%.

What went unchecked
===================

* The spread aim stays open at SS. Its cause, the free registers' slower
  eastern trunk branches, is described in P7's record, and no further tree
  change was routed.
* The thinnest port margin, ``result_tready`` setup at SS, fell to 7.6 ps
  (P6 18.5, P7 11.8). It ends on the enable of a gate clone and was not
  looked at further.
* DRC ran on 69 of the die's 342 windows, as in every run, and the M9 VSS
  strap at x = 354.58 um is still missing.
