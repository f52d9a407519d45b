========================
laiwu-gemv release 1.1
========================

Release 1.1 hands ``laiwu_gemv`` to chip integration as one flat hard block
in ASAP7 at 1.2 GHz, in the outline of release 1.0 (372.060 x 86.400 um) and
with the same RTL (commit 05f17ef) and pins. It replaces release 1.0 (run P6,
described in the release 1.0 note). Against 1.0 the clock tree is the one in
which every clock-gate clone drives its registers directly, the power grid
has every M9 strap of its pattern, and the ECO stage runs its
threshold-voltage swaps one corner a session. How to place, clock, feed and
time the block is described in the integration notes.

The release is built by ``make signoff``, which includes ``make handoff``.
Its figures come from run P11, one uninterrupted ``make signoff`` in a clean
clone of commit 3e96302 with an empty build folder, on 8 threads, with the
locked limits beside the clone. The release commit adds only documents to
3e96302: this note, P11's run record, the runs table, the layout picture
drawn from P11's GDS, the README, the integration notes and the sign-off
record (``runs/signoff.csv``, renewed with ``signoff run --record`` on
P11's database). Sign-off on P11's database ended::

    SIGNOFF PASS laiwu_gemv: 30 passed; not applicable: frozen, antenna, rebuilt, levels

and ``make signoff`` exited with status 0, with every project check
passing and ``signoff/pending`` empty. ASAP7 has no antenna rules, and the
block has no frozen region, no hardened levels below it and no committed
views to rebuild, so the other four items have nothing to judge.

``signoff run --release``, which holds the release bars and allows nothing
to stay open, was run on the same database afterwards in the same clone,
with its own output folder, and gave the same verdict. Beside it,
``signoff run --record`` renewed ``runs/signoff.csv`` from P11, so later
runs are compared with this release.

What is new
===========

* Clock tree. Every clock-gate clone drives its registers directly, with
  no trunk delay buffers. Mean insertion at the ``clk`` registers is
  201.4 ps at TT (release 1.0: 249.9 ps), and the spread of the ``clk``
  port registers is 23.6 / 23.6 / 24.1 ps at SS / TT / FF against the aim
  of 30 ps (1.0: 49.2 / 42.7 / 39.0 ps).
* Hold margin. The worst hold slack is +2.5 ps at FF (1.0: +1.1 ps), and
  each scan chain's first register has 20 ps more hold margin.
* Power grid. The M9 ``VSS`` strap at x = 354.58 um, missing in 1.0, is
  in place, and the project's strap check (``make strap-check``) counts
  every M8 and M9 strap of each rail against the specification's pattern.
* Power at every corner. ``make power-corners`` gives the power of the
  sustained workload at SS, TT and FF and the supply current per bump
  (integration notes, Power).

Views
=====

``make handoff`` writes the views into ``build/handoff/``: the GDS, the LEF
abstract, Liberty models of the ``func`` mode at SS, TT and FF, the netlist
with and without supply connections, a SPEF for each corner and the SDC of
each mode, ``func`` and ``shift``. Each view is read back by the tools that
use it, and the Liberty models time every port within 1 ps of the routed
block. Views are generated, so none is committed. The integration notes,
Hand-off views, say what each is for.

Results
=======

.. list-table::
   :header-rows: 1
   :widths: 40 22 19 19

   * - Target
     - Limit
     - Release 1.1 (P11)
     - Release 1.0 (P6)
   * - function against the reference model, RTL and netlists
     - all runs pass
     - 12 of 12 on RTL, 24 of 24 on the netlists
     - the same
   * - setup at SS (0.63 V, 100 C), 5% OCV
     - 0 ps
     - +3.0 ps
     - +2.8 ps
   * - hold at SS / TT / FF
     - 0 ps
     - +2.5 / +3.2 / +2.5 ps
     - +1.1 ps at FF
   * - port budgets (index 330, activation and outlier 415, result 375,
       register 2,750 ps)
     - met
     - met, thinnest +3.2 ps (hold at FF, ``index_tdata[52]``)
     - met
   * - port registers off the mean clock arrival, SS / TT / FF
     - 41.65 ps
     - 13.5 / 14.7 / 15.5 ps
     - 27.0 / 25.8 / 25.2 ps
   * - clock-pin slew at TT
     - 60 ps
     - 41.6 ps
     - 35.6 ps
   * - data slew, worst corner
     - 320 ps
     - 310.2 ps (FF)
     - 307.6 ps (SS)
   * - static IR drop, ``VDD`` / ``VSS``
     - 3% each
     - 1.85% / 2.10%
     - 1.87% / 2.06%
   * - M8 and M9 supply straps of each rail
     - the specification's pattern
     - all present (74 on M9, 52 and 51 on M8)
     - ``VSS`` strap at x = 354.58 um missing
   * - power, sustained workload
     - reported
     - 95.06 mW at TT (sign-off); 92.3 / 95.7 / 103.1 mW at SS / TT / FF
       (own, estimates)
     - 98.0 mW at TT
   * - current per bump at the worst corner (SS)
     - reported
     - 9.16 mA ``VDD``, 10.47 mA ``VSS`` (own, estimate)
     - not reported
   * - SLVT share of cells
     - at most 28%
     - 14.3%
     - 13.9%
   * - chunk cycles on the routed netlist, 1,024 x 64
     - 4,333
     - 3,312
     - 3,312
   * - DRC, LVS and routing
     - clean
     - pass
     - pass
   * - scan shift through all eight chains
     - pass
     - pass
     - pass
   * - mutants caught, all / control
     - 26 of 30 / 14 of 20
     - 28 of 30 / 19 of 20
     - 28 of 30 / 19 of 20
   * - four-state reset
     - no unknown control output
     - pass
     - pass
   * - clock insertion at the ``clk`` registers, TT (aim about 200 ps)
     - aim
     - 201.4 ps
     - 249.9 ps
   * - spread of the ``clk`` port registers, SS / TT / FF (aim 30 ps)
     - aim
     - 23.6 / 23.6 / 24.1 ps
     - 49.2 / 42.7 / 39.0 ps

Open items
==========

Sign-off has no open item. These are open in the project, and none is a
target miss:

* Sign-off's DRC checks 69 of the die's 342 windows per run, and
  the windows that it draws differ from run to run. Every draw on this
  database has passed, but the whole die has not been checked at once.
* No ECO step judges the port margins. The thinnest is input hold at FF of
  ``index_tdata[52]``, +3.2 ps.
* The spread of the ``clk`` port registers is balanced at SS only, and is
  reported at TT and FF.

Known limitations
=================

* The SRAMs are the kit's fakeram macros, with a typical Liberty view and no
  layout. Every figure that involves them is an estimate, the power at SS
  and FF included, and the GDS holds them as empty cells. Timing, power and
  IR drop must be checked again with the real macros.
* The port budgets hold against the mean clock arrival at the block's
  registers. The top-level tree must therefore reach the block's ``clk`` pin
  early by that insertion delay (integration notes, Clocks).
* Sign-off's power and IR drop are at the typical corner only. The power at
  SS and FF and the currents per bump are the project's own figures.
* The ``shift`` mode has no Liberty model and is timed flat.
