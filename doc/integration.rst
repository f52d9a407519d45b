==============================
laiwu-gemv integration notes
==============================

``laiwu_gemv`` goes to the top level as one flat hard block, a strip that
sits between the HBM controller's data path on its north edge and the vector
normalization unit on its south edge. The chip carries 1,024 copies. Inside
are ten SRAM macros and a netlist of 63,982 synthesized cells, in a core sized
for a starting utilization of 46%. Everything on its ports is specified in the
interface document, and the floorplan, clocking and power grid are derived in
the specification, Floorplan and clocking.

The block is not signed off. It has been placed, but not routed, so the
views below are mostly still to come.

Views
=====

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - View
     - Contents
     - State
   * - GDS
     - full layout, macros included
     - not built
   * - LEF abstract
     - outline, pins, supply pins and blockages
     - not built
   * - netlist
     - flat Verilog netlist with the scan chains
     - placed database only
   * - SDC
     - one file for each mode, ``func`` and ``shift``
     - written (``constraints/``)
   * - Liberty
     - timing model of the block at the sign-off corners
     - not built

Only placed and clock-tree databases exist so far, and there are no routed
views. The SDC files read the mean clock arrival at the port registers through
the sign-off tool's SDC helper, so they load only where that tool is
installed.

Outline and pins
================

The outline was set at RTL freeze and will not change. The die is
372.060 x 86.400 um, and the core inside it is 369.900 x 84.240 um (4.39:1)
with a margin of 1.08 um on every side. Pin positions are given as fractions
of the core width or height, which is how the flow places them. Pins are
spread evenly along their span on the routing tracks, and neighbouring pins
alternate between the two layers of their edge.

.. list-table::
   :header-rows: 1
   :widths: 12 34 40 14

   * - Edge
     - Interfaces
     - Span
     - Layers
   * - north
     - ``act_``
     - 0.08 to 0.30 of the width
     - M5, M7
   * - north
     - ``clk``, ``rst_n``
     - 0.495 to 0.505 of the width
     - M5, M7
   * - north
     - ``index_``
     - 0.745 to 0.885 of the width
     - M5, M7
   * - north
     - ``outlier_``
     - 0.885 of the width to 1 um west of the accumulator macro
     - M5, M7
   * - south
     - ``result_``
     - 0.86 of the width to 1 um west of the accumulator macro
     - M5, M7
   * - west
     - ``reg_``, with ``reg_clk`` and ``reg_rst_n``
     - 0.35 to 0.95 of the height
     - M4, M6
   * - west
     - ``scan_``
     - 0.05 to 0.30 of the height
     - M4, M6

The north edge carries 269 pins, the south edge 131 and the west edge 103.
The accumulator macro fills the east end of the core, and the east edge has
no pins.

Clocks and budgets
==================

.. list-table::
   :header-rows: 1
   :widths: 16 20 20 44

   * - Clock
     - ``func``
     - ``shift``
     - Note
   * - ``clk``
     - 833 ps
     - 10 ns
     - a quarter of the HBM3E data clock
   * - ``reg_clk``
     - 5 ns
     - 10 ns
     - asynchronous to ``clk``

In ``func`` mode ``scan_en`` and ``scan_mode`` are held at 0, and in
``shift`` mode both are held at 1. Each port's budget below is the delay
outside the block, counted from the mean clock arrival at the block's port
registers, and it holds for inputs and outputs alike. Inputs are driven by
BUFx2_ASAP7_75t_L and outputs carry 5 fF. Uncertainty is 25 ps for setup and
8 ps for hold, and the corners are SS (0.63 V, 100 C) with 5% OCV and FF for
hold.

.. list-table::
   :header-rows: 1
   :widths: 40 16 22 22

   * - Ports
     - Clock
     - ``func``
     - ``shift``
   * - ``index_``
     - ``clk``
     - 330 ps
     - 4 ns
   * - ``act_``, ``outlier_``
     - ``clk``
     - 415 ps
     - 4 ns
   * - ``result_``
     - ``clk``
     - 375 ps
     - 4 ns
   * - ``reg_``
     - ``reg_clk``
     - 2.75 ns
     - 4 ns
   * - ``scan_en``, ``scan_mode``
     - ``clk``
     - 333.2 ps
     - constant
   * - ``scan_in[6:0]``, ``scan_out[6:0]``
     - ``clk``
     - 333.2 ps
     - 4 ns
   * - ``scan_in[7]``, ``scan_out[7]``
     - ``reg_clk``
     - 2 ns
     - 4 ns

No path runs from an input port to an output port. The block's own paths
between ``clk`` and ``reg_clk`` are bounded to one period of ``clk`` in
``func`` mode (10 ns in ``shift`` mode), and hold is not checked across them.
The budgets hold against the mean clock arrival, as sign-off counts them.
With the present clock structure the block's clock insertion delay is about
400 ps at SS, so the tightest outputs, ``act_tready`` and ``outlier_tready``,
would miss their budget if the top level counted from the ``clk`` pin (the
specification, Port budgets and Clock structure).

Resets
======

``rst_n`` resets the core and ``reg_rst_n`` the register side. Both are
active low and asynchronous at the pins, and each is synchronized by three
flops in each clock domain. Each must be held low for at least 20 ns with
both clocks running, or 40 ns when ``reg_clk`` runs at 10 ns. Either can be
asserted alone. The wire from each pin to the first synchronizer stages is
bounded to one period of ``clk`` (833 ps, or 10 ns in ``shift`` mode). What
each port does during and after each reset is given in the interface
document, Resets.

Power
=====

The supply pins ``VDD`` and ``VSS`` are on M9. The grid has rails on M1 and
M2, horizontal straps on M8 (0.2 um wide, one of each supply every 1.62 um),
vertical straps on M9 (0.8 um wide, one of each supply every 5 um) and a
grid on M5 over each SRAM macro, joined to the macro's M4 supply pins and to
the M8 straps. Signals stay at or below M7.

IR analysis feeds each rail where the chip's bumps land on M9, every 50 um,
and takes 38 mW for the macros (the specification, Memories). The static drop
inside the block must stay within 3% per rail. That is the block's own share,
and the drop in the top-level grid and the package adds to it.

Scan
====

Every flop is a scan flop, and the chains are stitched by the flow after
global placement. The chains are shifted in ``shift`` mode.

.. list-table::
   :header-rows: 1
   :widths: 34 16 50

   * - Ports
     - Clock
     - Flops
   * - ``scan_in[6:0]``, ``scan_out[6:0]``
     - ``clk``
     - seven chains of 1,537 or 1,538
   * - ``scan_in[7]``, ``scan_out[7]``
     - ``reg_clk``
     - one chain of 137

The scan flops have only an inverted output, so the data inverts at every
flop of a chain. No chain ends on a synchronizer's first stage. The chain
lengths change with every placement, so a tester program must take them from
the final netlist.

Open items
==========

* The block is not signed off.
* The clock insertion delay is about 400 ps, against the aim of about
  200 ps at the port registers.
* Routing has not completed. After the first clock tree and global route
  (run P3) the worst setup slack is -50.5 ps.
* Static IR drop, DRC and LVS have not been run, because they need the
  routed block.
* The GDS, LEF abstract, Liberty and routed netlist are not built yet.
