==================================================
P6: release run, one make signoff from a clean clone
==================================================

P6 is the run behind release 1.0. It is one uninterrupted ``make signoff``
in a fresh clone of commit cc35c69, with an empty build folder, on 8
threads. The flow files are those of run P5, which had been built in one
clone over several commits, so P6 answers two questions: does the whole
target run through from a clean checkout, and does it give the same
database. It does both.

The target ran for 3 h 14 min (22:36 to 01:50 UTC). Detailed routing took
2 h 07 min, two thirds of the run, with a peak of 29,324,024 kB resident.
The ECO stage took 6 minutes and the checks that run side by side at the
end 18 minutes. It ended as expected with one failing target, the project's
clock aims::

    FAIL  clk port register skew 49.2 ps, aim 30 ps (func, slow)
    make[1]: *** [Makefile:57: design-checks] Error 1

Every other target passed, and sign-off gave::

    SIGNOFF PASS laiwu_gemv: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels

``lock`` is not applicable in a clone that has no lock beside it. In the
project's working tree, which has it, ``signoff run --only lock`` passes
on this commit. ``signoff run --release`` on the same database, run after
the target in the same clone with its own output folder, gave the same
verdict.

Same database as P5
===================

Every stage gave P5's figures to the last digit. The scan reorder after the
tree, the router's violation counts and the ECO's swaps read the same::

    [INFO FLW-0057] scan hops across leaves: 7654 before, 1795 after (hold exposure 14060 -> 3062 ps)
    [INFO DRT-0199]   Number of violations = 29517.
    [INFO FLW-0073] 319 cells swapped: {L to SL} 60 {R to L} 222 {R to SL} 8 {L to R} 27 {SL to L} 2

Sign-off's report of P6 differs from P5's only in run times, folder names,
the order in which the fault patches were listed, and the digests of the
input files, which hold their paths and dates. Its timing tables
(``timing/*/*/sta.tsv``) and the hand-off Liberty models and port timing
are the same file for file, and the SPEF differs only in its date line.
The figures of P5's record and of the integration notes therefore hold for
P6, and the layout picture was drawn again from P6's GDS.

Results
=======

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - item
     - limit
     - P6
   * - setup, SS, worst of both modes
     - 0 ps
     - +2.8 ps (``u_lane[10].role`` into ``work1``), after the ECO
   * - hold, FF
     - 0 ps
     - +1.1 ps (``scan_in[5]`` into an SI pin)
   * - port-register offset from the mean, SS / TT / FF
     - 41.65 ps
     - 27.0 / 25.8 / 25.2 ps
   * - clock-pin slew, TT
     - 60 ps
     - 35.6 ps
   * - data slew, SS
     - 320 ps
     - 307.6 ps
   * - static IR drop, VDD / VSS
     - 3%
     - 1.87% / 2.06%
   * - power, TT, workload activity
     - reported
     - 98.0 mW
   * - DRC, LVS, routing
     - clean
     - pass
   * - mutants, all / control
     - 26 of 30, 14 of 20
     - 28 of 30, 19 of 20
   * - gate-level simulation, review faults
     - all
     - 24 of 24, 13 of 13
   * - scan shift, all chains
     - pass
     - 8 of 8 chains, protocol held; the three failing cases refused
   * - chunk cycles on the routed netlist
     - 4,333
     - 3,312
   * - four-state reset
     - pass
     - 323 checks, no control output unknown
   * - SLVT share
     - 28%
     - 13.9% (10,291 of 73,982 cells)
   * - utilization, cells and macros
     - recorded
     - 52.7%
   * - crossbar setup slack, congestion
     - recorded
     - +3.7 ps, 79.2% on M4 above banks 3 and 4
   * - hand-off views
     - built, read back, 1 ps
     - all pass, five bad inputs refused
   * - port-register spread, SS / TT / FF (own aim)
     - 30 ps
     - 49.2 / 42.7 / 39.0 ps, missed
   * - insertion, mean at TT (own aim)
     - about 200 ps
     - 249.9 ps, missed

What went unchecked
===================

* The GDS files of P5 and P6 were not compared shape by shape. Sign-off's
  DRC and LVS passed on P6's own GDS.
* The items that P5's record lists as unchecked stand for P6 as well: DRC
  on 69 of the 342 windows, the missing M9 VSS strap at x = 354.58 um, and
  no clock structure of our own.
