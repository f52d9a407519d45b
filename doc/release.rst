========================
laiwu-gemv release 1.0
========================

Release 1.0 hands ``laiwu_gemv``, the codebook-lookup GEMV engine with sparse
outlier correction, to chip integration as one flat hard block in ASAP7 at
1.2 GHz. The block has twelve lookup lanes and ten SRAM macros in an outline
of 372.060 x 86.400 um, which has not changed since RTL freeze (RTL of commit
05f17ef). How to place, clock, feed and time it is described in the
integration notes.

The release is built by ``make signoff``, which includes ``make handoff``.
Its figures come from run P6, one uninterrupted ``make signoff`` in a clean
clone of commit cc35c69 with an empty build folder. The release commit adds
only documents to cc35c69: this note, P6's run record, the layout picture
drawn from P6's GDS, and the README and integration notes brought up to
the run. Sign-off on P6's
database ended::

    SIGNOFF PASS laiwu_gemv: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels

``signoff run --release``, which holds the release bars and allows nothing
to stay open, was run on the same database afterwards in the same clone
and gave the same verdict.

The clone had no lock to compare. In the project's working tree, which
has it, ``signoff run --only lock`` passes on the release commit. ASAP7 has
no antenna rules, and the block has no frozen region, no hardened levels
below it and no committed views to rebuild, so the other four items have
nothing to judge.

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
   :widths: 44 24 32

   * - Target
     - Limit
     - Release (run P6)
   * - function against the reference model, RTL and netlists
     - all runs pass
     - 12 of 12 on RTL, 24 of 24 on the netlists
   * - setup at SS (0.63 V, 100 C), 5% OCV
     - 0 ps
     - +2.8 ps
   * - hold at SS, TT and FF
     - 0 ps
     - +1.1 ps at FF
   * - port budgets (index 330, activation and outlier 415, result 375,
       register 2,750 ps)
     - met
     - met
   * - port registers off the mean clock arrival, SS / TT / FF
     - 41.65 ps
     - 27.0 / 25.8 / 25.2 ps
   * - clock-pin slew at TT
     - 60 ps
     - 35.6 ps
   * - data slew at SS
     - 320 ps
     - 307.6 ps
   * - static IR drop, ``VDD`` / ``VSS``
     - 3% each
     - 1.87% / 2.06%
   * - power at TT, sustained workload
     - reported
     - 98.0 mW
   * - SLVT share of cells
     - at most 28%
     - 13.9%
   * - chunk cycles on the routed netlist, 1,024 x 64
     - 4,333
     - 3,312
   * - DRC, LVS and routing
     - clean
     - pass
   * - scan shift through all eight chains
     - pass
     - pass
   * - mutants caught, all / control
     - 26 of 30 / 14 of 20
     - 28 of 30 / 19 of 20
   * - four-state reset
     - no unknown control output
     - pass

Open items
==========

Sign-off has no open item. These are open in the project:

.. list-table::
   :header-rows: 1
   :widths: 36 30 34

   * - Item
     - Release (run P6)
     - Aim
   * - spread of the ``clk`` port registers (``signoff/pending``)
     - 49.2 / 42.7 / 39.0 ps at SS / TT / FF
     - 30 ps
   * - clock insertion at the ``clk`` registers, TT
     - 249.9 ps (mean)
     - about 200 ps
   * - hold margin at FF
     - +1.1 ps (``scan_in[5]``)
     - a few ps in hand for the top level's flat timing
   * - M9 supply straps
     - no ``VSS`` strap at x = 354.58 um
     - one of each rail every 5 um

Known limitations
=================

* The SRAMs are the kit's fakeram macros, with a typical Liberty view and no
  layout. Every figure that involves them is an estimate, and the GDS holds
  them as empty cells. Timing, power and IR drop must be checked again with
  the real macros.
* The port budgets hold against the mean clock arrival at the block's
  registers. The top-level tree must therefore reach the block's ``clk`` pin
  early by that insertion delay (integration notes, Clocks).
* Power was analysed at the typical corner only.
* The ``shift`` mode has no Liberty model and is timed flat.
