======================================================================
P10: SIGNOFF PASS with the full M9 grid and a one-corner-a-session ECO
======================================================================

P10 is one uninterrupted ``make signoff`` in a fresh clone of commit 4877df6
with an empty build folder, on 8 threads. Against run P9 it changes two
things: the power grid gets the M9 ``VSS`` strap at x = 354.58 um that pdngen
had left out, and the threshold-voltage swaps of the ECO stage run one corner
a session. The target ran for 2 h 09 min (13:20 to 15:29 UTC) with a peak of
27,535,068 kB resident; detailed routing took 52 min 44 s. Up to the routed
database the flow repeated P9: the same detailed placement and clock-tree
logs, the same global route, and the router's violations fell 26,814, 6,231,
4,853, 461, 78, 17, 13, 13, 0 as in P9. The only difference in the global
router's log is the larger count of M8, V8 and M9 shapes.

Sign-off gave::

    SIGNOFF PASS laiwu_gemv: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels

``lock`` is not applicable in a clone that has no lock beside it; in the
working tree ``signoff run --only lock`` passes. ``make signoff`` itself
exited with status 0: every project check passed (design checks with the
clock aims met at every corner, scan shift through 8 of 8 chains with its
three failing cases refused, the routed workload at 3,312 cycles against
4,333, four-state reset with 323 checks, the crossbar report, and
``make handoff`` with every view read back and five bad inputs refused).
``signoff run --release`` on the same database also passed (below).

Cause and fix
=============

M9 strap
--------

Since run P5 the grid has lacked the ``VSS`` strap at x = 354.58 um, over the
accumulator's west edge, where the 5 um pattern puts one. The grid is built in
two pdngen passes (``flow/pdn.tcl``, then ``flow/pdn_mesh.tcl``), and the M9
straps are given in both, because the first pass drops straps that join
nothing, such as those over the accumulator, which has no rows under it. On
P9's floorplan database pass 2 alone does create the strap, but after pass 1
it does not: pdngen keeps a new strap clear of an existing strap of the other
supply by more than the 1.1 um gap, and pass 1's last ``VDD`` strap lies at
352.08 um, 2.5 um to the west, with its full 1.4 um width. The flow now adds,
between the two passes' straps and the last pass that makes the M8 to M9
vias, every strap of the pattern that is missing, with the vertical extent
of its neighbours. Its log::

    [INFO FLW-0090] VSS M9 strap added at x = 354.58 um

Read from P10's final database by a script run by hand (not part of the
repository), the grid has 74 ``VSS`` straps from x = 4.58 to 369.58 um with
none missing on the 5 um pitch (P9: 73, missing at 354.58), and sign-off's
grid check passed.
Sign-off's worst ``VSS`` drop lies at x = 261 um, far from the new strap, so
it barely moved (2.1026% to 2.1024%).

ECO sessions
------------

Until P9 the threshold swaps (``flow/eco_vt.tcl``) loaded the SS and FF
libraries in one session, and there the FF view read hold differently from
sign-off, which times one corner at a time: on P9's database -0.3 ps after
the ECO against sign-off's +2.5 ps, and, run by hand on P8's final database,
-0.9 ps against +2.5 ps in a session with the FF libraries alone. The ECO
had swapped cells to mend hold misses that sign-off does not see.

The step is now split into sessions with one corner's libraries each, run
in turn by ``flow/eco_vt.sh``: setup and slew swaps at SS; then, round by
round, the cells on hold paths under 2 ps listed at FF and each taken one
flavour slower at SS where its worst setup path keeps 20 ps (8 ps in the
second phase, which may take the launch flop); then the figures at SS, FF
and TT. Every swap goes to a list that the last session at SS reads back. The
clock balance that runs first already worked this way. The change was first
tried on a copy of P9's flow folder, with ``make flow-eco`` and
``signoff run --only slack,corners,clocks,electrical,parasitics`` (own output
folder), which passed with the figures below. P10's log::

    Before the ECO at slow
      setup -41.9 ps, 48 endpoints below 0
    [INFO FLW-0070] setup round 0: 56 endpoints under 2.0 ps, 200 cells faster
    [INFO FLW-0072] slew: 0 swaps on drivers of nets over their limit
    [INFO FLW-0071] hold phase 0 at FF: 3 endpoints under 2.0 ps (worst -4.0 ps), 3 cells on their paths
    [INFO FLW-0071] hold phase 0 at SS: 3 cells listed, 0 slower with 20.0 ps of setup room, setup now 3.0 ps
    [INFO FLW-0071] hold phase 1 at FF: 3 endpoints under 2.0 ps (worst -4.0 ps), 6 cells on their paths
    [INFO FLW-0071] hold phase 1 at SS: 6 cells listed, 3 slower with 8.0 ps of setup room, setup now 3.0 ps
    [INFO FLW-0071] hold phase 1 at FF: 0 endpoints under 2.0 ps (worst 2.5 ps), 0 cells on their paths
    After the ECO at slow
      setup 3.0 ps, 0 endpoints below 0
      hold 2.5 ps, 0 endpoints below 0
    [INFO FLW-0073] 203 cells of another flavour after the ECO: {R to L} 160 {L to SL} 40 {L to R} 3
    [INFO FLW-0074] SLVT 10041 of 70338 cells (14.3%)
    After the ECO at fast
      setup 161.5 ps, 0 endpoints below 0
      hold 2.5 ps, 0 endpoints below 0
    After the ECO at typical
      setup 123.8 ps, 0 endpoints below 0
      hold 3.2 ps, 0 endpoints below 0

The one-corner view at FF found 3 hold endpoints under the 2 ps margin where
the two-corner view of P9 had found 51, and the ECO slowed 3 scan flops of
``u_builder`` where P9's slowed 49 cells. Its figures after the ECO at SS,
FF and TT are sign-off's (setup +3.0 ps at SS; hold +2.5, +2.5 and +3.2 ps).
The clock balance before it did the same as in P9: the same 21 buffers from
L to SL, spread 34.3 to 23.6 ps at SS. Its report sessions at FF and TT no
longer label their spread "before".

With the one-corner view the ECO slowed 46 fewer cells for hold, and the
port margins moved, which no ECO step judges. The cells behind each change
were not traced one by one.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - port margin (sign-off, ``func``)
     - P9
     - P10
   * - ``result_tready`` setup at SS
     - +8.1 ps
     - +25.0 ps
   * - ``result_tready`` hold at FF
     - +11.3 ps
     - +7.1 ps
   * - ``index_`` input hold at FF (``index_tdata[52]``)
     - +5.4 ps
     - +3.2 ps
   * - ``act_`` input hold at FF
     - +7.7 ps
     - +5.5 ps
   * - ``outlier_`` input hold at FF
     - +6.6 ps
     - +4.1 ps
   * - ``index_`` input setup at SS
     - +30.5 ps
     - +40.9 ps
   * - ``outlier_`` input setup at SS
     - +26.3 ps
     - +35.6 ps

Results
=======

.. list-table::
   :header-rows: 1
   :widths: 40 16 22 22

   * - item
     - limit
     - P9
     - P10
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
     - 13.5 / 14.7 / 15.5 ps
     - 13.5 / 14.7 / 15.5 ps
   * - thinnest port margins: setup at SS, hold at FF
     - 0 ps
     - +8.1 ps (``result_tready``), +5.4 ps (``index_tdata[52]``)
     - +25.0 ps (``result_tready``), +3.2 ps (``index_tdata[52]``)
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
     - 1.852% / 2.1026%
     - 1.852% / 2.1024%
   * - M9 straps, VDD / VSS
     - every 5 um per rail
     - 74 / 73 (``VSS`` at 354.58 um missing)
     - 74 / 74
   * - power, TT, workload activity
     - reported
     - 95.06 mW
     - 95.06 mW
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
     - 14.3% (10,035 of 70,338)
     - 14.3% (10,041 of 70,338)
   * - crossbar setup slack, congestion
     - recorded
     - +3.0 ps, 81.2% on M4
     - +3.0 ps, 81.2% on M4 above banks 3 and 4
   * - insertion, mean, SS / TT / FF (own aim about 200 ps at TT)
     - recorded
     - 271.4 / 201.4 / 161.1 ps
     - 271.4 / 201.4 / 161.1 ps, met
   * - port-register spread, SS / TT / FF (own aim 30 ps)
     - recorded
     - 23.6 / 23.6 / 24.1 ps
     - 23.6 / 23.6 / 24.1 ps, met
   * - clock slew, every tree pin, TT (own aim 60 ps)
     - recorded
     - 53.6 ps
     - 53.6 ps

The record check compared P10 with the committed record (P7's figures) and
passed on every figure; ``signoff run --record`` was not run.

Release run
===========

``signoff run signoff/laiwu_gemv.toml --release`` on P10's database, from a
clone of commit 5289168 (4877df6 and a change to the specification only)
with its own output folder, on 4 jobs beside CI and three DRC draws, gave
in 35 minutes::

    SIGNOFF PASS laiwu_gemv: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels

CI (``.ci/run``) passed on a clean clone of commit 5289168 with an empty
home folder in about 22 minutes, beside the same runs.

What went unchecked
===================

* The port-register spread is balanced at SS only; at TT and FF it is
  reported, and came within the aim there because the same branches are
  late at every corner.
* No ECO step judges port margins: P10's thinnest, input hold at FF of
  ``index_tdata[52]`` at +3.2 ps, is 2.2 ps thinner than P9's, and is met.
* Sign-off's DRC runs on 69 of the die's 342 windows of 10 um, drawn at
  random. Three further draws on P10's database (``signoff run --only drc
  --seed 21``, ``22`` and ``23``, each with its own output folder, 18 minutes
  each beside other runs) also passed with no violation. The four draws
  overlap, so together they cover fewer than 276 windows, and the rest of
  the die was not checked by the deck.
