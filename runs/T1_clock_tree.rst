================================================================
T1 (clock-tree stage): clock gates as leaf drivers
================================================================

Run P5 met sign-off but missed the project's own clock aims: an insertion
of about 200 ps at TT at the port registers and a spread of 30 ps among
them. T1 ran only the clock-tree stage (``do-cts``), three times, from run
P5's placed database with the flow files of commit daa4889 and the changes
below, on 4 threads. Each database was judged at the clock-tree stage with
``scripts/clock_report.tcl`` on placement parasitics, the clock wires at
M5's resistance as the stage itself sees them. The port-register offset is
taken from the same arrivals against sign-off's own mean
(``mean_clock_arrival clk``). P5's own clock-tree database was measured the
same way as the baseline. On P5's routed database with the flow's SPEF the
same session gives the run record's figures and sign-off's offsets (27.0 ps
at SS and 25.8 at TT), so the offset is computed as sign-off computes it.
The second attempt was also taken through global routing.

What the tree showed
====================

The builder treats the 550 clock-gate clones on ``clk`` as macro sinks and
builds them a tree of their own, apart from the 2,174 free registers::

    [INFO CTS-0011]  Clock net "clk" for macros has 550 sinks.
    [INFO CTS-0011]  Clock net "clk_regs" for registers has 2174 sinks.

It then builds a tree on every gated net as well, so each clone, which was
meant to drive its registers itself, drives a root buffer and two leaf
buffers (``clkbuf_0_u_builder.centroid_clk_split2`` and below). A gated
register sits nine cells deep: a root, four levels, a leaf buffer, the gate
and its two buffers. To match that, the builder put three delay buffers
(``delaybuf_43`` to ``45``, 70 ps at TT) on the trunk of the free registers,
which are ten cells deep. Every stage costs about 30 ps at TT, and the pin
reaches the two roots 42 um down the core through the port's driving cell in
25 ps. One gated register at TT::

    248.4 u_builder.centroid_q[42]/CLK: port, clkbuf_0_clk @25.3, clkbuf_1_0_0_clk @63.7,
      clkbuf_2_0_0_clk @93.9, clkbuf_3_0_0_clk @123.8, clkbuf_4_0__f_clk @149.0,
      clkbuf_leaf_135_clk @179.7, u_icg_split2 @209.9, clkbuf_0_..._split2 @224.8,
      clkbuf_1_0__f_..._split2 @244.7

The port registers split into three groups. The gated ones (the 129 result
registers of ``u_accum``, ``u_act_buf``, ``u_builder``) and the free
``u_act_in`` registers in the west came early, 248 to 266 ps at TT. The free
``u_index_in`` and ``u_outlier_in`` registers in the east came late, 273 to
286 ps, because one branching buffer there (``clkbuf_5_31_0_clk_regs``, a
BUFx24) drives 18 leaf buffers and takes 41 ps. The latest,
``u_accum.queue_read_q`` at 287 ps, hangs on a leaf buffer 62 um away.

Fix
===

The three attempts build on each other.

1. Gates as leaf drivers. The builder gets the two clock nets alone
   (``-clk_nets {clk reg_clk}`` in ``CTS_ARGS``), so it builds nothing on
   a gated net, and eight gates share a leaf buffer instead of four
   (``-macro_clustering_size 8``), which takes one level out of the gates'
   branch. After the tree (``flow/post_cts.tcl``) each clone is sized to
   its register count (ICGx1 to ICGx4), the slew sizing clones a driver
   that is over 55 ps at its largest size instead of giving up, and the
   builder's trunk delay buffers are removed while the free registers
   arrive more than 14 ps after the gated ones at SS::

       [INFO FLW-0048] clk arrival at SS: gated registers 310.3 ps, free registers 343.3 ps, 1 trunk delay buffers
       [INFO FLW-0048] clk arrival at SS: gated registers 314.2 ps, free registers 318.2 ps, 0 trunk delay buffers

2. As 1, and the two causes of the late port registers are removed. A free
   register more than 25 um from its leaf buffer moves to the nearest leaf
   buffer of free registers (17 moved, ``queue_read_q`` among them), and a
   buffer that drives more than 10 buffers or gates of the tree is split
   in two by location (six, four of them in the east)::

       [INFO FLW-0049] clkbuf_5_31_0_clk_regs drives 18 branches of the tree, so its loads are split with a clone

3. As 2 with the branch limit at 6 (103 splits), to even out the east and
   west branches further.

Results
=======

Clock figures of ``clk`` at the clock-tree stage, placement parasitics,
functional mode. Slack and hold buffers are the stage's own (flow SDC, both
corners, after repair). P5's stage ran on 8 threads, the attempts on 4.

.. list-table::
   :header-rows: 1
   :widths: 30 17 17 17 17

   * - figure
     - P5
     - 1
     - 2
     - 3
   * - port-register spread, SS / TT / FF (ps)
     - 49.9 / 39.1 / 34.0
     - 33.3 / 25.8 / 24.5
     - 22.3 / 19.5 / 19.9
     - 31.6 / 23.7 / 21.3
   * - insertion, mean of all registers, SS / TT / FF (ps)
     - 360.8 / 264.4 / 209.5
     - 293.2 / 215.6 / 172.0
     - 293.1 / 215.1 / 171.3
     - 288.3 / 212.3 / 169.6
   * - insertion, mean of the port registers, TT (ps)
     - 271.7
     - 222.4
     - 221.1
     - 218.8
   * - port-register offset from the mean, SS / TT / FF (ps)
     - 29.0 / 23.1 / 21.1
     - 25.0 / 19.6 / 17.8
     - 14.1 / 13.8 / 14.0
     - 21.5 / 16.7 / 14.5
   * - clock slew at TT, every tree pin / register clock pins (ps)
     - 56.1 / 43.4
     - 59.6 / 43.4
     - 53.8 / 38.0
     - 55.6 / 38.8
   * - worst setup / hold after repair (ps)
     - -0.8 / +8.0
     - -0.0 / +8.0
     - -0.0 / +7.8
     - 0.0 / +3.8
   * - hold buffers
     - 5,535
     - 5,174
     - 5,141
     - 5,123
   * - standard cells, of them clock buffers and gates
     - 73,736, 2,732
     - 70,160, 945
     - 70,130, 949
     - 70,218, 1,049
   * - stage run time
     - 449 s
     - 385 s
     - 386 s
     - 422 s

With fewer and larger leaves, the scan reorder left fewer hops between
leaves, and hold repair found fewer endpoints (P5: 7,654 to 1,795 hops,
14,060 to 3,062 ps, 2,304 endpoints)::

    [INFO FLW-0057] scan hops across leaves: 7035 before, 1212 after (hold exposure 9230 -> 1551 ps)
    [INFO RSZ-0046] Found 1842 endpoints with hold violations.

Attempt 2 meets the spread aim at every corner at this stage and takes
49 ps of insertion out at TT, to 215 ps, still 15 ps over the aim. The tree
has 1,783 fewer clock drivers, since the gates no longer have buffers of
their own. The third attempt took 3 ps more insertion out but spread the
port registers more (``u_accum.queue_write_q`` 21.5 ps from the mean at SS)
and left less hold, so attempt 2 is the one kept. It is the flow's
clock-tree stage from the commit that adds this record on, which comes
after release 1.0, and the next full run routes it.

Global route
------------

Attempt 2 was taken through ``do-5_1_grt`` (4 threads, 776 s). Against
P5's global route:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - P5
     - attempt 2
   * - setup WNS / TNS after repair (ps)
     - -8.1 / -25.5
     - -0.05 / -0.05
   * - hold after repair (ps), hold buffers added
     - +10.0, 77
     - +10.0, 120
   * - overflow
     - 0
     - 0
   * - layer use M2 / M3 / M4 / M5 / M6 / M7
     - 33.9 / 28.7 / 22.9 / 6.6 / 12.2 / 0.8%
     - 33.6 / 28.5 / 22.7 / 5.6 / 11.0 / 0.7%
   * - standard cells
     - 73,982
     - 70,324
   * - port-register spread, SS / TT / FF (ps), global-route parasitics
     - 51.3 / 42.0 / 39.1
     - 27.4 / 24.9 / 25.3
   * - insertion, mean, SS / TT / FF (ps), global-route parasitics
     - 375.9 / 275.3 / 218.6
     - 307.6 / 226.0 / 180.4
   * - port-register offset from the mean, SS / TT / FF (ps)
     - 29.9 / 25.4 / 25.4
     - 16.3 / 16.8 / 17.0
   * - clock slew at TT, every tree pin / register clock pins (ps)
     - 63.5 / 60.7
     - 57.9 / 45.0

The port paths were timed flat in the same sessions (functional mode, with
sign-off's 8 ps of hold uncertainty). The thinnest input hold at FF fell
from 9.2 ps in P5's clock-tree database to 7.9 ps (``act_tdata[34]`` into
``u_act_in.skid_data[34]``), and at global route from 9.3 to 7.0 ps
(``outlier_tdata[10]``). The thinnest input setup at SS rose from 2.8 to
13.2 ps, and at global route from 3.5 to 12.4 ps. Output budgets kept over
190 ps of setup and 44 ps of hold.

P5's routed block read 338.5 / 249.9 / 198.8 ps of insertion, 5% under its
clock-tree estimate and 9% under its global-route estimate at TT. If
attempt 2 routes alike, its insertion at TT comes to about 205 ps. The spread grows from 22 to 27 ps at SS between the
two estimates, and its east-west gradient on the free registers' tree is
still there: ``u_act_in`` at 298 ps and ``u_outlier_in`` at 321 ps mean at SS.

Trials that were not taken
==========================

These were tried on the tree alone, without repair, and measured at TT
with placement parasitics:

* Buffers BUFx8 to BUFx24 in the builder's list, stock settings otherwise
  (P5's tree read 264.8 ps the same way): 278.9 ps of insertion and
  54.4 ps of spread, with 186 ps of slew, since the builder then spaces its
  buffers farther.
* Gates 12 to a leaf buffer, with the changes of attempt 2: one level less
  for the gates, but the free registers then came 40 ps later than the
  gated ones at TT, and the root's input slew rose to 108 ps. With 16 to a
  leaf buffer and the stock settings otherwise, the spread was 67.9 ps.
* All trunk buffers two sizes up, or a 40 ps slew limit inside the tree:
  1 to 2 ps less insertion and more spread.
* Late port registers on leaf buffers of their own, fed from the level
  above, with the size that brought them nearest the mean: the new buffers
  loaded the slow branch further, the spread rose to 27.9 ps, and the
  search took 23 minutes.
* Register clusters of 40 within 80 um: 2 ps less insertion, 252 registers
  left stray, and 74 ps of slew at a bank's clock pin.

Routed in run P7
----------------

Run P7 routed attempt 2 (runs/P7_full.rst). The mean insertion at TT came
to 201.5 ps, close to the projection above, and the spread to 35.1, 30.1
and 27.1 ps at SS, TT and FF, 8 ps wider at SS than the global-route
estimate. Run P9 (runs/P9_full.rst) closed the spread in the ECO stage, on
the routed database, by taking 21 clock buffers above the latest port
registers from LVT to SLVT: 23.6, 23.6 and 24.1 ps at SS, TT and FF.

Reproduced from a clean clone
-----------------------------

``make signoff`` in a fresh clone of the commit that makes attempt 2 the
flow's, on 8 threads from synthesis, gave the same figures at the clock-tree
stage (1,842 hold endpoints, setup -0.0 ps, hold +7.8 ps, the same scan
hops) and at global route (setup -0.05 ps, 120 hold buffers, no overflow,
the layer use above). That run was stopped during detailed routing, so it
has no routed figure either.

What went unchecked
===================

* No attempt was routed in detail, so there is no extracted figure and no
  run of ``make design-checks`` or sign-off. The figures above are
  estimates on placement or global-route parasitics.
* The shift mode was measured on attempt 2's clock-tree database only,
  where the figures equal the functional ones (the gates are timed with
  ``SE`` at 0 in both).
* The SRAM clock pins were measured for slew only. Their hold, which the
  flow repairs with 28 ps of uncertainty, was not looked at apart from
  the stage's overall hold figure.
* The clones that the slew sizing and the branch split make share their
  enable and ``scan_en`` nets. Repair buffered those nets (slack above).

Netlist names
-------------

The netlist written from the clean clone's global-route database was not
legal Verilog: the branch split and the slew loop named each clone and its
new output net alike, and Verilog gives instances and nets one name space.
Verilator refused it (``Instance has the same name as variable``) on 11
clones, the only names shared between an instance and a net, so the scan
shift check would have failed on the routed netlist. The clone's net is
now named ``<clone>_net``. With those 11 nets renamed in that database,
``scripts/scan_shift.sh`` passed on its netlist: 8 of 8 chains, 10,902
scan flops, flush and random patterns with a capture between, and the
``scan_en`` protocol held.
