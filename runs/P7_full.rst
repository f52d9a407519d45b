=======================================================
P7: the clock tree of run T1, routed from a clean clone
=======================================================

P7 is one uninterrupted ``make signoff`` in a fresh clone of commit 720215f
with an empty build folder, on 8 threads. It is the first routed run of the
clock-tree stage of run T1 (gates as leaf drivers, stray registers and wide
branches mended, trunk delay buffers removed), with the clone-name fix of
720215f. Placement is that of release 1.0: the files up to the tree stage
are unchanged since run P6.

The target ran for 1 h 58 min (03:11 to 05:09 UTC), with a peak of
27,670,072 kB resident. Detailed routing took 52 min (P6: 2 h 07 min); the
router's violations fell 27,011, 6,074, 4,949, 426, 68, 28, 8, 8, 0. Global
route took 9 min. The tree stage gave what T1's clean-clone check had
given::

    [INFO FLW-0043] 97 clock gates split into 554 by cluster
    [INFO FLW-0059] 17 registers moved to a nearer leaf buffer
    [INFO FLW-0057] scan hops across leaves: 7035 before, 1212 after (hold exposure 9230 -> 1551 ps)
    [INFO RSZ-0032] Inserted 5141 hold buffers.

Verdict
=======

Sign-off ended::

    SIGNOFF FAIL laiwu_gemv (not signed off): 27 passed; failed: slack, record; not applicable: lock, frozen, antenna, rebuilt, levels

and ``make design-checks`` failed on the project's spread aim at SS and TT.
Every other project check passed: scan shift on 8 of 8 chains with its three
failing cases refused, the routed workload at 3,312 cycles, four-state reset
(323 checks), the crossbar report, and ``make handoff`` with its five bad
inputs refused.

Hold
----

One endpoint missed, in both modes::

    fail hold/func/FF: -0.003929 ns (at least 0), scan_in[6] to u_act_buf.g_vector[1].g_slot[1].slot_q[34]$_DFF_P_/SI; 1 of 23093 endpoints miss
    fail hold/func/TT: -0.001564 ns (at least 0), scan_in[6] to u_act_buf.g_vector[1].g_slot[1].slot_q[34]$_DFF_P_/SI; 1 of 23093 endpoints miss

The path (sign-off's ``timing/func/FF/hold.rpt``) is the port, one input
buffer and the SI pin of the chain's first register, 35 ps in all. The
port's input delay follows the free register ``u_xbar.r1_valid[9]``,
clocked at 150.6 ps at FF, while the first register is clocked at 177.5 ps
through the clone ``u_act_buf.g_vector[1].g_slot[1].u_gate.u_icg``: 27 ps
later. The flow had repaired hold at global route with its 10 ps margin; the
threshold-voltage ECO saw 18 endpoints under zero at FF (-11.7 ps, with both
corners in one session) but cannot add cells. The next worst hold at FF was
+2.3 ps (``u_builder.odd_entry_q[70]`` into a bank's write data).

Cause and fix (commit 8f631c6): the tree now clocks some chains' first
registers from gate clones, later than the registers that the port budgets
follow, and nothing in the flow gave those eight ports more margin than any
other endpoint. The flow now gives each chain's first register 28 ps of hold
uncertainty (20 ps over the specification's 8 ps) in its own session, as it
does for the SRAM clock pins since run P5. Sign-off keeps 8 ps.

Record
------

``runs/signoff.csv`` still held run P4's figures. The new tree moved two of
them beyond 2%::

    fail cell_area_um2: 10047, recorded as 10719 (within 214)
    fail power_mw: 95.014, recorded as 97.888 (within 1.96)

Both fell: 3,658 fewer cells (70,324 against P6's 73,982), mostly clock
buffers and hold buffers. ``signoff run --record`` on P7's database, in a
run of its own with its own output folder, wrote the file anew, and it is
committed with this record.

Clock aims
----------

``make design-checks`` on P7's final database (extracted, one corner a
session):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - P6
     - T1 at global route
     - P7
   * - port-register spread, SS / TT / FF (aim 30 ps)
     - 49.2 / 42.7 / 39.0
     - 27.4 / 24.9 / 25.3
     - 35.1 / 30.1 / 27.1
   * - insertion, mean, SS / TT / FF (ps)
     - 338.5 / 249.9 / 198.8
     - 307.6 / 226.0 / 180.4
     - 271.7 / 201.5 / 161.2
   * - clock slew at TT, every tree pin (aim 60 ps)
     - 55.8
     - 57.9
     - 53.4 (``clkbuf_leaf_7_clk/A``)

The insertion now meets the aim of about 200 ps at TT (201.5 ps). The
spread fell by 14 ps at SS but misses the aim by 5.1 ps at SS and 0.1 ps at
TT. Routing widened it by 8 ps over T1's global-route estimate at SS.

The port registers' arrivals at SS, dumped with their leaf buffers from the
same database and SPEF, show where: the index stream's registers
(``u_index_in``, 261 registers, 276.6 to 296.5 ps) come last and the
activation stream's (``u_act_in``, 137 registers, 261.4 to 266.5 ps) first.
Each leaf's registers lie within 1.5 ps of one another, so the spread is in
the free registers' trunk. The six leaves of ``clkbuf_5_27_0_clk_regs``
(``clkbuf_leaf_105`` to ``110``, 53 index registers) are the latest at
295 to 296.5 ps: at SS that branch's last two stages take 45.5 and 54.2 ps,
against 35.1 and 32.5 ps on the activation stream's branch in the west.

A sizing pass along the latest and earliest port registers' clock paths was
tried on P7's placement at the tree stage (on a copy, not in the flow). It
was dropped: in the flow's session, with both corners loaded and the
functional SDC's scan enable free, the same port registers read a spread of
50.1 ps at SS where the one-corner measure reads about 22 ps, so the pass
steered by a figure that does not track the routed one, and each trial
needed a fresh parasitics estimate (5 s). The spread stays in
signoff/pending with P7's figure.

Results
=======

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - item
     - limit
     - P6
     - P7
   * - setup, SS, worst of both modes
     - 0 ps
     - +2.8 ps
     - +2.2 ps (``u_xbar.entry[163]`` into ``u_lane[10]`` ``sum1[16]``), after the ECO
   * - hold, FF
     - 0 ps
     - +1.1 ps
     - -3.9 ps, one endpoint (above)
   * - port-register offset from the mean, SS / TT / FF
     - 41.65 ps
     - 27.0 / 25.8 / 25.2 ps
     - 24.8 / 20.8 / 18.3 ps
   * - clock-pin slew, TT
     - 60 ps
     - 35.6 ps
     - 40.5 ps
   * - data slew, worst corner
     - 320 ps
     - 307.6 ps
     - 305.0 ps (FF)
   * - static IR drop, VDD / VSS
     - 3%
     - 1.87% / 2.06%
     - 1.85% / 2.10%
   * - power, TT, workload activity
     - reported
     - 98.0 mW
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
     - 13.9% of 73,982
     - 14.2% (10,021 of 70,324)
   * - utilization, cells and macros
     - recorded
     - 52.7%
     - 51.2%
   * - crossbar setup slack, congestion
     - recorded
     - +3.7 ps, 79.2% on M4
     - +2.2 ps, 80.4% on M4 (tile 226 to 231 um, 60.5 to 65.5 um)
   * - standard-cell area
     - recorded
     - 10,638.6 um2
     - 10,047.2 um2

What went unchecked
===================

* The ECO's own hold figure at FF (-11.7 ps, 18 endpoints) and sign-off's
  (-3.9 ps, one endpoint) differ; the ECO session loads SS and FF together.
  The cause of the difference was not traced.
* The sizing pass above was measured only at the tree stage, not routed.
* DRC ran on 69 of the die's 342 windows, as in every run, and the M9 VSS
  strap at x = 354.58 um is still missing.
