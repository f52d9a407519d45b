===========================================================
P9: SIGNOFF PASS with the clock aims met, from a clean clone
===========================================================

P9 is one uninterrupted ``make signoff`` in a fresh clone of commit 6f86c3a
with an empty build folder, on 8 threads. Against run P8 it changes only the
ECO stage: the clock of the ``clk`` port registers is balanced on the routed
database before the threshold-voltage swaps (``flow/eco_clock.tcl``). The
target ran for 2 h 04 min (09:41 to 11:45 UTC) with a peak of 27,552,900 kB
resident. Up to the routed database the flow repeated P8 exactly: the same
global route, and the router's violations fell 26,814, 6,231, 4,853, 461,
78, 17, 13, 13, 0 as in P8.

Sign-off gave::

    SIGNOFF PASS laiwu_gemv: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels

``lock`` is not applicable in a clone that has no lock beside it; in the
working tree ``signoff run --only lock`` passes. ``signoff run --release`` on
the same database, from a clone of commit 17427bb (this record's first
version, with signoff/pending emptied) and with its own output folder, gave
the same verdict in 32 minutes. ``make signoff`` itself
exited with status 0: every project check passed, among them ``make design-checks``
with the port-register spread now within the aim at every corner::

    PASS  clk port register skew 23.6 ps, aim 30 ps (func, slow)
    PASS  clk port register skew 23.6 ps, aim 30 ps (func, typical)
    PASS  clk port register skew 24.1 ps, aim 30 ps (func, fast)

Scan shift through 8 of 8 chains with the three failing cases refused, the
routed workload at 3,312 cycles, four-state reset (323 checks), the
crossbar report, and ``make handoff`` with every view read back and five bad
inputs refused, all passed.

Cause and fix
=============

P8 met every sign-off limit but missed the project's own aim of 30 ps for
the spread of the ``clk`` port registers at SS (34.3 ps). The arrivals and
each stage of their clock paths were dumped from P8's databases at SS, one
corner a session, at three stages: the clock-tree database on placement
parasitics (clock wires at M5's resistance, as the stage sees them), the
global route on its estimate, and the final database with the flow's SPEF.
The spread read 22.3, 27.4 and 34.3 ps. The latest port register
(``u_index_in.m_data[5]``) and the earliest (``u_act_in.m_data[57]``) share
the trunk down to ``clkbuf_0_clk_regs`` and then part. Their arrivals at each
stage, late edge, ps:

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - stage
     - tree stage
     - global route
     - routed
   * - ``clkbuf_0_clk_regs`` output (shared)
     - 112.9
     - 115.6
     - 97.7
   * - level-5 buffer input, east (``clkbuf_5_27_0``) / west (``clkbuf_5_15_0``)
     - 238.3 / 237.2
     - 248.9 / 247.0
     - 221.9 / 215.1
   * - leaf buffer input, east (``clkbuf_leaf_109``) / west (``clkbuf_leaf_41``)
     - 287.8 / 271.0
     - 301.3 / 282.1
     - 273.8 / 247.0
   * - register clock pin, east / west
     - 328.0 / 303.5
     - 344.6 / 315.8
     - 315.8 / 278.7

The eastern branch drives its leaves over long wires: ``clknet_5_27_0``
spans 59 um (51 um of it routed on M4) against 18 um for the western one,
and its level-5 buffer sits 39 um west of ``clkbuf_leaf_109``. Stages with
long wires came out slower once extracted, and lightly loaded ones faster, so
the gap between the two branches grew from 24.5 ps at the tree stage to
37.1 ps routed. Every leaf's registers lie within about 1.5 ps of one
another, so the spread is between branches. A sizing pass at the tree stage
had already been dropped (run P7), because the stage's estimate does not
track the routed figure.

The fix is made where the figure is exact, on the routed database with the
flow's SPEF: a clock buffer's L and SL flavours share footprint and pins, so
a swap changes no wire and the parasitics stay valid. ``flow/eco_clock.tcl``
runs first in the ECO stage, in a session with only the SS libraries loaded.
It takes the latest port register's nearest L buffer to SL, unless a port
register below that buffer comes within 12 ps of the earliest (then the next
buffer up), and times again, until the spread is within 24 ps. One session
each at FF and TT then reports the spread and worst slacks. The threshold
swaps of ``flow/eco_vt.tcl`` follow as before. The flow's log::

    [INFO FLW-0082] clk port-register spread at slow before: 34.3 ps (679 port registers, earliest 261.2 ps at u_act_in.m_data[57]$_DFFE_PP_/CLK, latest 295.5 ps at u_index_in.m_data[5]$_DFFE_PP_/CLK)
    [INFO FLW-0087] 21 clock buffers from L to SL: clkbuf_leaf_109_clk_regs clkbuf_leaf_105_clk_regs ... clkbuf_5_27_0_clk_regs ... clkbuf_leaf_137_clk_regs
    [INFO FLW-0082] clk port-register spread at slow after: 23.6 ps (679 port registers, earliest 261.2 ps at u_act_in.m_data[57]$_DFFE_PP_/CLK, latest 284.8 ps at u_index_in.skid_data[23]$_DFFE_PP_/CLK)
    [INFO FLW-0082] clk port-register spread at fast before: 24.1 ps (...)
    [INFO FLW-0082] clk port-register spread at typical before: 23.6 ps (...)

The report sessions at FF and TT label their figure "before" because they
print it with the balance step's message; they swap nothing, and their
figures are those after the balance. The 21 buffers are 20 leaf buffers of
the index and outlier streams' port registers and one level-5 buffer
(``clkbuf_5_27_0``). The session's worst setup (-41.9 ps, before the
threshold swaps) and hold (+2.5 ps) at SS did not change, and the threshold
ECO then found 51 hold endpoints under its 2 ps margin at FF where P8's
found 100, and swapped 249 cells where P8's swapped 288::

    Before the ECO
      setup at SS -41.9 ps, 48 endpoints below 0
      hold at FF -4.0 ps, 30 endpoints below 0
    After the ECO
      setup at SS 3.0 ps, 0 endpoints below 0
      hold at FF -0.3 ps, 3 endpoints below 0
    [INFO FLW-0073] 249 cells swapped: {R to L} 160 {L to SL} 40 {L to R} 43 {SL to L} 6

The change was first tried on a copy of P8's flow folder, with
``make flow-eco`` and ``make signoff-checks`` of commit 6f86c3a: SIGNOFF PASS,
every project check passing, and the same figures as P9 below. P9 then
repeated it from a clean clone.

The threshold ECO's own hold figure at FF (-0.3 ps, 3 endpoints) again
differs from sign-off's (+2.5 ps, none). That session loads SS and FF
together. A session with the FF libraries alone, run by hand on P8's final
database and SPEF, read +2.5 ps as sign-off did, where the ECO's session had
read -0.9 ps on the same database; the ECO's view is the more pessimistic
one.

Results
=======

.. list-table::
   :header-rows: 1
   :widths: 40 16 22 22

   * - item
     - limit
     - P8
     - P9
   * - setup, SS, worst of both modes
     - 0 ps
     - +3.0 ps
     - +3.0 ps (``u_xbar.r1_valid[0]`` into bank 7's ``addr_in[7]``, an SRAM estimate)
   * - hold, SS / TT / FF
     - 0 ps
     - +2.5 / +3.2 / +2.5 ps
     - +2.5 / +3.2 / +2.5 ps
   * - port-register offset from the mean, SS / TT / FF
     - 41.65 ps
     - 24.0 / 20.0 / 17.5 ps
     - 13.5 / 14.7 / 15.5 ps
   * - thinnest port margins: ``result_tready`` setup at SS, input hold at FF
     - 0 ps
     - +7.6 ps, +6.5 ps (``index_tvalid``)
     - +8.1 ps, +5.4 ps (``index_tdata[52]``)
   * - clock-pin slew, TT
     - 60 ps
     - 41.6 ps
     - 41.6 ps
   * - data slew, worst corner
     - 320 ps
     - 310.2 ps (FF)
     - 310.2 ps (FF)
   * - static IR drop, VDD / VSS
     - 3%
     - 1.85% / 2.10%
     - 1.85% / 2.10%
   * - power, TT, workload activity
     - reported
     - 95.0 mW (clock 6.53 mW)
     - 95.1 mW (clock 6.57 mW, leakage 1.45 mW)
   * - DRC, LVS, routing
     - clean
     - pass, 0 router violations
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
     - 14.2% (10,013 of 70,338)
     - 14.3% (10,035 of 70,338)
   * - utilization, cells and macros
     - recorded
     - 51.2%
     - 51.2%
   * - crossbar setup slack, congestion
     - recorded
     - +3.0 ps, 81.2% on M4
     - +3.0 ps, 81.2% on M4 above banks 3 and 4
   * - insertion, mean, SS / TT / FF (own aim about 200 ps at TT)
     - recorded
     - 271.5 / 201.5 / 161.2 ps
     - 271.4 / 201.4 / 161.1 ps, met
   * - port-register spread, SS / TT / FF (own aim 30 ps)
     - recorded
     - 34.3 / 29.0 / 26.2 ps, missed at SS
     - 23.6 / 23.6 / 24.1 ps, met
   * - clock slew, every tree pin, TT (own aim 60 ps)
     - recorded
     - 53.6 ps
     - 53.6 ps

The record check compared P9 with the committed record (P7's figures) and
passed on every figure, within 2%; ``signoff run --record`` was not run.

What went unchecked
===================

* The port-register spread is balanced at SS only; at TT and FF it is
  reported, and came within the aim there because the same branches are
  late at every corner. A design whose corners order the branches
  differently would need the balance at each corner.
* The thinnest port margin is ``result_tready`` setup at SS, 8.1 ps. Its path
  ends on the enable of an accumulator gate clone through an AO21x1 that
  drives eight clone enables with 216 ps of slew (P8's database, read by
  hand); it was not changed.
* The threshold ECO still loads SS and FF in one session (above).
* Sign-off's DRC runs on 69 of the die's 342 windows of 10 um, drawn at
  random. Three further draws on P9's database (``signoff run --only drc
  --seed 11``, ``12`` and ``13``, each with its own output folder, about
  11 minutes each) also passed with no violation. The four draws overlap, so
  together they cover fewer than 276 windows, and the rest of the die was
  not checked by the deck.
* The M9 VSS strap at x = 354.58 um, over the accumulator's west edge, is
  still missing.
