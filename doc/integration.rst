==============================
laiwu-gemv integration notes
==============================

``laiwu_gemv`` goes to the top level as one flat hard block, a strip of
372.06 x 86.40 um that sits between the HBM controller's data path on its
north edge and the vector normalization unit on its south edge. The chip
carries 1,024 copies. The block holds ten SRAM macros and, in run P13, 71,278
placed cells, and it runs at 1.2 GHz on ``clk`` with a 200 MHz register port
on ``reg_clk``. What the ports do is specified in the interface document, and
the floorplan, clocking and power grid are derived in the specification,
Floorplan and clocking.

Run P13 is one uninterrupted ``make signoff`` from a clean clone of commit
3b07934 with the locked limits beside it, and the views below are built from
its final database. Its sign-off ended with::

    SIGNOFF PASS laiwu_gemv: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The target passed with every one of the project's own checks, so nothing is
open. P13 is the first run of the mended outlier unit to pass. It has the
floorplan and flow of release 1.1 (run P11) with a new netlist. The clock
tree is the one that replaced the tree of release 1.0 (run P6), in which
every clock-gate clone drives its registers directly and the trunk delay
buffers are gone. Every figure below names the run it comes from. The one
check that was not repeated after run P4 is marked as P4's.

Outline and pins
================

The outline was set at RTL freeze and does not change.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Size
   * - die (the block's outline)
     - 372.060 x 86.400 um
   * - core
     - 369.900 x 84.240 um, 1.08 um inside the outline on every side
   * - rows
     - 312 rows of 0.27 um, sites of 0.054 um

Positions in this document are in um from the lower-left corner of the die,
and a pin's position is the centre of its shape. The flow places each field
at fractions of the core's width or height, measured from its west or south
edge, and spreads the pins evenly over it on the routing tracks. Every pin
sits on the die edge, 0.024 um wide and 0.084 um deep on M4 and M5, and
0.032 um wide and 0.070 um deep on M6 and M7. The spans were read from P13's
final database with ``scripts/pin_map.tcl`` and are the same as in P4 to P11.

.. list-table:: Pins by interface (P13)
   :header-rows: 1
   :widths: 14 8 10 12 26 30

   * - Interface
     - Pins
     - Edge
     - Layers
     - Span of pin centres (um)
     - Field in the core (``flow/pins.tcl``)
   * - ``act_``
     - 69
     - north
     - M5, M7
     - x = 31.26 to 111.47
     - 0.08 to 0.30 of the width
   * - ``clk``
     - 1
     - north
     - M5
     - x = 185.10
     - 0.495 to 0.505 of the width
   * - ``rst_n``
     - 1
     - north
     - M7
     - x = 186.96
     - 0.495 to 0.505 of the width
   * - ``index_``
     - 131
     - north
     - M5, M7
     - x = 276.88 to 328.24
     - 0.745 to 0.885 of the width
   * - ``outlier_``
     - 67
     - north
     - M5, M7
     - x = 328.62 to 353.05
     - 0.885 of the width to 1 um west of the accumulator
   * - ``result_``
     - 131
     - south
     - M5, M7
     - x = 319.31 to 353.15
     - 0.86 of the width to 1 um west of the accumulator
   * - ``scan_``
     - 18
     - west
     - M4, M6
     - y = 5.87 to 25.74
     - 0.05 to 0.30 of the height
   * - ``reg_``
     - 83
     - west
     - M4, M6
     - y = 30.88 to 80.80
     - 0.35 to 0.95 of the height
   * - ``reg_clk``
     - 1
     - west
     - M6
     - y = 40.98, inside the ``reg_`` field
     - 0.35 to 0.95 of the height
   * - ``reg_rst_n``
     - 1
     - west
     - M6
     - y = 61.20, inside the ``reg_`` field
     - 0.35 to 0.95 of the height

That makes 269 pins on the north edge, 131 on the south edge and 103 on the
west edge. The east end is the accumulator macro, and the east edge has no
pins. Within a field the pins follow their names and then their bit order,
from west to east or from south to north, and neighbouring pins alternate
between the two layers of the edge. For example, ``act_tdata[0]`` is at
x = 31.26 on M5 and ``act_tdata[1]`` at x = 32.46 on M7, and the field ends
with ``act_tlast``, ``act_tready``, ``act_tuser[0]``, ``act_tuser[1]`` and
``act_tvalid``. The densest field is ``result_``, with a pin every 0.26 um,
so pins of one layer are about 0.52 um apart there.

Layers and routing over the block
=================================

The block uses every metal layer, so the top level routes nothing across
it. Signals that cross the strip must go around it.

.. list-table:: Layer use (P13)
   :header-rows: 1
   :widths: 12 64 24

   * - Layer
     - In the block
     - Signal wire (mm)
   * - M1
     - cell pins, supply rails
     - 0
   * - M2
     - signals, supply rails
     - 104.9
   * - M3
     - signals
     - 154.1
   * - M4
     - signals, west pins, SRAM pins and supply pins
     - 115.9
   * - M5
     - signals, north and south pins, supply stripes over the SRAMs
     - 24.2
   * - M6
     - signals, west pins
     - 37.1
   * - M7
     - signals, north and south pins
     - 3.4
   * - M8
     - horizontal straps, 0.3 um wide, VDD and VSS alternating every 0.81 um
     - 0
   * - M9
     - vertical straps, 1.4 um wide, VDD and VSS alternating every 2.5 um,
       which are the block's supply pins
     - 0

The router is allowed M2 to M7 anywhere in the block, so the little wire on
M7 does not leave it free for the top level. Above M9 the top level only
brings the supply down onto the M9 straps (Power).

Halos and keep-outs
===================

The top level needs no halo around the block. The block's rows and cells stay
1.08 um inside its outline, and its supply straps end inside it. The block's
own keep-outs are listed for reference.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Keep-out
     - Purpose
   * - 1.08 um around each SRAM macro
     - no rows, so no cell sits against a macro
   * - 3 um beside the pin edge of each SRAM macro (ten soft blockages)
     - kept free in global placement for the hold buffers on the SRAM
       inputs, although repair may still place cells there
   * - 1.08 um between the outline and the core
     - no rows

The macros are fixed (FIRM) at the positions that ``flow/macros.tcl``
computes, in R0 or MY only, since their pins are on one side in M4.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 16 14 16 16 38

   * - Clock
     - Pin
     - ``func``
     - ``shift``
     - Note
   * - ``clk``
     - north, M5
     - 833 ps
     - 10 ns
     - a quarter of the HBM3E data clock
   * - ``reg_clk``
     - west, M6
     - 5 ns
     - 10 ns
     - asynchronous to ``clk``

In ``func`` mode ``scan_en`` and ``scan_mode`` are held at 0, and in ``shift``
mode both are held at 1. The block's own paths between the clocks are bounded
to one ``clk`` period (10 ns in ``shift``) and have no hold check.

Each port budget counts from the mean clock arrival at the block's registers,
and that mean is the clock insertion delay that the top level has to plan
for. It is taken over all clock pins of the clock, the SRAMs included
(10,775 on ``clk`` and 137 on ``reg_clk``). The tree is the same in both
modes, so the figures hold for ``func`` and ``shift`` alike.

.. list-table:: Clock arrival (P13, ps)
   :header-rows: 1
   :widths: 12 10 20 26 32

   * - Clock
     - Corner
     - Mean arrival (reference)
     - Port registers, earliest to latest
     - Furthest from the mean (limit)
   * - ``clk``
     - SS
     - 270.6
     - 259.7 to 282.9
     - 12.2 (41.65)
   * - ``clk``
     - TT
     - 200.4
     - 192.4 to 215.1
     - 14.7 (41.65)
   * - ``clk``
     - FF
     - 160.2
     - 153.2 to 176.3
     - 16.1 (41.65)
   * - ``reg_clk``
     - SS
     - 103.0
     - 102.1 to 105.4
     - 2.4 (250)
   * - ``reg_clk``
     - TT
     - 75.0
     - 74.5 to 77.3
     - 2.3 (250)
   * - ``reg_clk``
     - FF
     - 58.9
     - 58.4 to 61.2
     - 2.3 (250)

There are 679 port registers on ``clk`` and 74 on ``reg_clk``. The mean and
the offset from it are sign-off's (the limit is 5% of the period, and 500 ps
in ``shift``), and the earliest and latest register come from
``scripts/clock_report.tcl``. The latest ``clk`` port register is
``u_index_in.skid_data[70]`` at SS, ``u_outlier_in.skid_data[30]`` at TT and
``u_outlier_in.skid_data[35]`` at FF. The earliest is
``u_act_in.skid_data[48]`` at every corner.

The top-level tree must reach the block's ``clk`` pin earlier than the
neighbouring registers by the mean arrival, so that they are clocked in step
with the block's registers. If the top level counted its delays from the
``clk`` pin instead, every output would lose the mean arrival from its
setup slack and every input the same amount from its hold slack.
``act_tready``, for example, would be left with about 230.5 - 270.6 =
-40 ps at SS. The Liberty models carry the insertion delay in their arcs, so
a top level timed with them sees this directly.

Port timing
===========

Every input goes into a flop through at most a little logic, and every
output comes from a flop, so no path runs from an input to an output. The
budget is the delay outside the block, for inputs and outputs alike, counted
from the mean clock arrival above. The outside minimum delay is 0, and the
block meets hold with it. Inputs are timed with a BUFx2_ASAP7_75t_L driver
and outputs with a 5 fF load. Uncertainty is 25 ps for setup and 8 ps for
hold.

.. list-table:: Port slack in ``func`` mode (P13, sign-off, ps)
   :header-rows: 1
   :widths: 22 8 10 12 12 36

   * - Ports
     - Dir
     - Budget
     - Setup, SS
     - Hold, FF
     - Worst setup path
   * - ``index_``
     - in
     - 330
     - 52.1
     - 2.0
     - ``index_tvalid`` to ``u_index_in.m_data[5]``
   * - ``index_tready``
     - out
     - 330
     - 307.7
     - 71.5
     - from ``u_index_in.s_ready``
   * - ``act_``
     - in
     - 415
     - 25.7
     - 7.2
     - ``act_tvalid`` to ``u_act_in.m_data[8]``
   * - ``act_tready``
     - out
     - 415
     - 230.5
     - 61.2
     - from ``u_act_in.s_ready``
   * - ``outlier_``
     - in
     - 415
     - 75.7
     - 2.2
     - ``outlier_tvalid`` to ``u_outlier_in.m_data[24]``
   * - ``outlier_tready``
     - out
     - 415
     - 211.7
     - 77.6
     - from ``u_outlier_in.s_ready``
   * - ``result_tready``
     - in
     - 375
     - 25.2
     - 17.7
     - to the enable of the clock gate ``u_accum.u_entry0_gate.u_icg``
   * - ``result_``
     - out
     - 375
     - 237.4
     - 48.1
     - ``result_tvalid`` from ``u_accum``
   * - ``reg_``
     - in
     - 2,750
     - 1,688.7
     - 11.0
     - ``reg_addr[7]`` to ``u_regs.chunks[6]``
   * - ``reg_``
     - out
     - 2,750
     - 2,067.8
     - 45.2
     - ``reg_ack``
   * - ``scan_``
     - in
     - 333.2
     - 219.8
     - 15.0
     - ``scan_in[2]`` to the scan input of ``u_seq.chunk_cycles[24]``
   * - ``scan_out``
     - out
     - 333.2
     - 276.7
     - 54.8
     - ``scan_out[5]``

Setup is tightest at SS and hold at FF for every interface. The figures are
the worst of sign-off's paths that start or end at the ports of each
interface, and sign-off lists the worst path at each endpoint only. On P4 we
also timed the ports of each interface alone and got the same paths and
slacks, but that was not repeated on any later run. The ``scan_in[7]`` and
``scan_out[7]`` budget is 2 ns on ``reg_clk``. In ``shift`` mode every port
has a budget of 4 ns against the 10 ns clocks, and the least setup slack at a
port is 5.44 ns at SS (``reg_addr[7]``, which is also the worst setup path of
that mode). The port hold slacks in ``shift`` are those of ``func``, and
the worst of them is the 2.0 ps of ``index_tdata[58]`` at FF.

The tightest input for setup is ``result_tready``, which drives the enables
of the clock gates of the accumulator's result queue and of their clones,
with 25.2 ps at SS. The stream inputs have little hold margin at FF, from
2.0 ps at ``index_tdata[58]`` to 17.7 ps at ``result_tready``, counted with no
delay outside the block. The top level must keep to these budgets exactly.

Resets
======

Both resets are active low and asynchronous at the pins, and each is
synchronized by three flops in each clock domain. Either can be asserted
alone. What each port does during and after a reset is given in the
interface document, Resets, and the lengths are derived in the
specification, Reset length.

.. list-table::
   :header-rows: 1
   :widths: 16 28 14 14 28

   * - Reset
     - Clears
     - Low for at least, ``func``
     - Low for at least, ``shift``
     - First status after the later reset rises
   * - ``rst_n``
     - core
     - 20 ns
     - 40 ns
     - 58 ns (``func``), 490 ns (``shift``)
   * - ``reg_rst_n``
     - register port and registers
     - 20 ns
     - 40 ns
     - 58 ns (``func``), 490 ns (``shift``)

Both clocks must run while either reset is low. Inside the block the wire from
each reset pin to its first synchronizer stages is bounded to one ``clk``
period (833 ps, or 10 ns in ``shift``). A stream port can complete its first
transfer at the fourth or fifth edge of ``clk`` after ``rst_n`` rises.

Scan
====

Every flop is a scan flop, stitched into eight chains by the flow. The
chains shift at 100 MHz in ``shift`` mode, with ``scan_en`` and ``scan_mode``
held at 1 and both clocks at 10 ns. ``scan_en`` switches the scan flops and
the test enables of the clock gates, and nothing in the block reads
``scan_mode``.

A tester changes ``scan_en`` only while both clocks are stopped, at least
9.996 ns (12 ``clk`` periods) before the next rising edge of ``clk`` and
``reg_clk`` and at least 833 ps after the last. The flow times ``scan_en``
on that assumption, and the scan shift simulation asserts it.

.. list-table:: Scan chains (P13)
   :header-rows: 1
   :widths: 12 30 14 16 28

   * - Chain
     - Ports
     - Clock
     - Flops
     - At ``scan_out``
   * - 0 to 5
     - ``scan_in[5:0]``, ``scan_out[5:0]``
     - ``clk``
     - 1,538 each
     - as shifted in
   * - 6
     - ``scan_in[6]``, ``scan_out[6]``
     - ``clk``
     - 1,537
     - inverted
   * - 7
     - ``scan_in[7]``, ``scan_out[7]``
     - ``reg_clk``
     - 137
     - inverted

The SDFH scan flop has only an inverted output, so the data inverts at every
flop, and a chain with an odd number of flops delivers its data inverted. No
chain ends on a synchronizer's first stage. The lengths change with every
placement, so a tester program must take them from the final netlist.
``scripts/scan_shift.sh`` shifted a flush and a random pattern through all
eight chains of P13's routed netlist without an error.

Power
=====

The supply pins ``VDD`` and ``VSS`` are the block's vertical M9 straps, 1.4 um
wide, one of each rail every 5 um and running the height of the core. In P13
the 74 ``VDD`` straps run from x = 2.08 to 367.08 and the 74 ``VSS`` straps
from x = 4.58 to 369.58, so the straps cover the whole core, the accumulator
at the east end included. ``make strap-check`` counted them on P13's final
database against the specification's pattern, with the 52 ``VDD`` and 51
``VSS`` straps on M8, and found none missing, extra, short, narrow or on the
wrong supply. The power-grid generator
leaves out the ``VSS`` strap at x = 354.58, over the accumulator's west edge,
so the flow adds it before the last pass that places the vias. Below M9 the
grid has horizontal M8 straps, rails on M1 and M2, and M5 stripes over each
SRAM down to its M4 supply pins.

The top level feeds the block from the chip's bumps. Our IR analysis takes a
bump grid of 50 um for each rail, with the ``VSS`` grid offset by 27.5 um in x
and 25 um in y from the ``VDD`` grid, and a 16 um pad at each bump that lands
on every M9 strap of its rail underneath it (three straps). A copy of the
block placed at another offset to the bump grid must be analysed again with
its own feed points, which ``scripts/bump_sources.py`` writes into the
sign-off configuration.

.. list-table:: Bumps assumed over the block
   :header-rows: 1
   :widths: 12 44 14 30

   * - Rail
     - Bump centres (um)
     - Bumps
     - On a strap (P13)
   * - ``VDD``
     - x = 12.08 + 50 n, y = 5.70 and 55.70
     - 16
     - 16, two of them over the accumulator
   * - ``VSS``
     - x = 39.58 + 50 n, y = 30.70 and 80.70
     - 14
     - 14

The static IR drop inside the block must stay within 3% per rail. That is the
block's own share, and the drop in the top-level grid and the package adds to
it.

.. list-table:: Static IR drop (P13, sign-off, TT, 0.7 V)
   :header-rows: 1
   :widths: 14 20 16 50

   * - Rail
     - Drop
     - Limit
     - Where
   * - ``VDD``
     - 2.13% (14.9 mV)
     - 3%
     - clock buffer ``clkbuf_leaf_60_clk_clone``, (234.4, 20.3)
   * - ``VSS``
     - 2.08% (14.6 mV)
     - 3%
     - clock buffer ``clkbuf_leaf_51_clk``, (260.9, 35.6)

Sign-off fed ``VDD`` at 48 points (the 16 bumps on three straps each) and
``VSS`` at 42.

Power comes from the testbench's sustained workload (``+test=workload``)
run on the final netlist, from two analyses. Sign-off's power check is at
TT only, over the whole run of 11.94 us, and its figure is the one that its
IR check uses. The project's own ``make power-corners``
(``scripts/power_corners.sh``) simulates the same workload on the same
netlist, takes its activity from START to the last result beat (11.19 us,
13,429 clock periods, without the reset and the codebook loading), and reads
it at SS, TT and FF, one corner a session, with the hand-off SPEF of each
corner. Both add the IR power of the specification's Memories table to each
SRAM on top of its Liberty power. The SRAMs have a typical view only, which
every corner reads, so the SRAM figures are estimates at every corner and
the totals at SS and FF rest on them.

.. list-table:: Power in ``func`` mode (P13, mW)
   :header-rows: 1
   :widths: 28 16 14 14 14 14

   * - Group
     - TT, sign-off
     - SS, own
     - TT, own
     - FF, own
     - Note
   * - SRAM macros
     - 72.8
     - 72.6
     - 72.8
     - 73.1
     - estimate, of which 38.0 added for IR
   * - clock network
     - 6.7
     - 5.4
     - 6.7
     - 9.0
     -
   * - registers
     - 8.1
     - 7.2
     - 8.3
     - 10.8
     -
   * - logic
     - 7.9
     - 7.4
     - 8.2
     - 10.8
     -
   * - total
     - 95.4
     - 92.6
     - 96.1
     - 103.6
     -
   * - of which leakage
     - 1.45
     - 2.41
     - 1.45
     - 1.39
     -
   * - supply
     - 0.70 V
     - 0.63 V
     - 0.70 V
     - 0.77 V
     -

The own TT figure lies 0.7 mW above sign-off's. On P10's database the
script, run once by hand over the whole workload as sign-off's is, gave
94.9 mW, 0.15 mW below sign-off's figure there, so most of the difference
comes from the window, which leaves out the reset and the codebook loading.
The 0.15 mW is about the input power of the loads on the SRAM read data, which the script leaves out: the
timer cannot carry activity through the macros' clocked arcs, so the script
adds those nets' switching power from their toggle counts. The two
simulations also start from different random states. We did not trace the
difference further.

The supply current is largest at SS, 147.0 mA on each rail, because the SRAMs'
fixed power is drawn at the lowest supply. The top level should plan its
bumps on 9.2 mA for each of the 16 ``VDD`` bumps and 10.5 mA for each of the
14 ``VSS`` bumps over the block. These are the project's figures, and they
rest on the typical SRAM view.

SRAM models
===========

The ten SRAMs are the kit's fakeram macros. They have a typical Liberty view
only and no layout. Timing carries a 10% derate on their arcs, so every figure
that involves them is an estimate. That covers every path into or out of an
SRAM, the clock arrival of registers that share a leaf with an SRAM clock
pin, the macro power and the IR drop, and the Liberty models where their arcs depend on
these. In the GDS the SRAMs are empty cells, and DRC and LVS took them as
their LEF pins. The real macros merged at the chip level must have the same
outline and pins and leave M5 and above free, as the fakeram LEF does, because
the block routes M5 to M7 over them. Timing, power and IR drop have to be
checked again with the real macros' views.

Hand-off views
==============

``make handoff`` builds the views from the final database into
``build/handoff/``. ``make handoff-power``, which ``make signoff`` runs,
builds them and then writes the power at SS, TT and FF into
``build/power/power_corners.txt`` from the hand-off SPEF (Power).

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - View
     - Contents
     - Use at the top level
   * - GDS
     - the layout as signed off, with fill, SRAMs as empty cells
     - chip assembly, DRC and LVS, once the SRAM layouts are merged
   * - LEF abstract
     - outline, signal pins on their edges and layers, obstructions on the
       signal layers, the M8 and M9 straps as ``VDD`` and ``VSS`` pins
     - floorplanning, placement and routing of the top level
   * - Liberty, SS, TT and FF
     - timing model of the ``func`` mode at each corner, from the block's
       timing with extracted parasitics, estimates where they rest on the
       SRAM views
     - top-level timing with the block as one cell
   * - netlist with supplies
     - final Verilog with ``VDD`` and ``VSS`` connections
     - chip-level LVS and power-aware simulation
   * - netlist without supplies
     - final Verilog, scan chains included
     - gate-level simulation and flat top-level timing
   * - SPEF, SS, TT and FF
     - extracted parasitics of the final layout
     - flat top-level timing with the netlist
   * - SDC, ``func`` and ``shift``
     - the block's constraints for each mode, made to read standalone
     - flat timing of the block inside the top level, and the budgets for
       the neighbouring blocks

ASAP7 has one set of extraction rules, so the three SPEF files carry the same
parasitics. The ``shift`` mode has no Liberty model, so the top level times
it flat with the netlist, a SPEF and the ``shift`` SDC.

Timing models
-------------

The Liberty models (``laiwu_gemv_SS.lib``, ``_TT.lib`` and ``_FF.lib``)
cover the ``func`` mode. Setup and hold of every input include the block's
5% OCV. Clock to output is the latest value at SS and TT and the earliest at
FF, at the specification's 5 fF. On the other edge it is up to 64 ps off,
and at 20 fF up to 5.9 ps optimistic (``build/handoff/port_timing.txt``, on
run P13's database). Because the arcs already carry the block's OCV, the top
level should not derate the block's instances again. ``rst_n`` and
``reg_rst_n`` have no arc, nor have ``scan_en`` and ``scan_mode`` (constant
in ``func``) or the unread inputs. The models are estimates, since the SRAMs
have only a typical view, used at every corner with a 10% derate. No port
path passes through an SRAM, but the clock tree that times the port
registers also drives the SRAM clock pins. The hand-off SDCs tie the port
budgets to one register for each clock, the one nearest the mean arrival at
SS, TT and FF, and they read without the sign-off tool's SDC library.
``make handoff`` compares every arc with the block's own port timing at the
same corner and fails beyond 1 ps.

Open items
==========

Nothing is open on run P13. Every sign-off item passes, and so does every aim
of our own for the clock tree. The spread of the ``clk`` port registers has
met its aim of 30 ps since P9, and in P13 it is 23.1 ps at SS, 22.7 ps at TT
and 23.0 ps at FF, because the ECO stage moves 20 clock buffers above the
latest port registers from the L to the SL flavour on the routed database.
Sign-off's own port check (furthest from the mean) passes at every corner
with at least 25 ps in hand.

A few weaknesses remain that the top level has to allow for.

.. list-table::
   :header-rows: 1
   :widths: 30 22 48

   * - Item
     - P13
     - At the top level
   * - hold margin of ``index_tdata[58]`` at FF, the thinnest at a port
     - 2.0 ps
     - The path runs from the pin into ``u_index_in.m_data[58]``. The top
       level must hold the ``index_`` inputs for at least the budget's
       minimum delay of 0 ps after the mean clock arrival.
   * - sign-off DRC coverage
     - 69 of the die's 342 windows of 10 um
     - The kit's deck ran on a fifth of the block, as on every run, and
       passed there, and the router reported 0 violations. The chip-level DRC of the merged GDS
       has to cover the whole block.
