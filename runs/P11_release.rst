==============================================================================
P11: release 1.1, SIGNOFF PASS with the strap count and power at SS, TT and FF
==============================================================================

P11 is one uninterrupted ``make signoff`` in a fresh clone of commit 3e96302
with an empty build folder, on 8 threads, with the locked limits beside the
clone. It is the run of release 1.1. Against run P10 it adds two checks of
our own to the target, a count of the supply straps and the power at every
corner, and changes nothing in the flow. The target ran for 2 h 11 min
(20:57 to 23:09 UTC) with a peak of 27,252,432 kB resident; detailed routing
took 51 min 38 s. The flow repeated P10: the same detailed-placement HPWL
(321,695.0 um global, 332,306.2 um legalized), the router's violations
falling 26,814, 6,231, 4,853, 461, 78, 17, 13, 13, 0 as in P10, and the same
ECO log. Every figure that sign-off reports is P10's.

Sign-off gave::

    SIGNOFF PASS laiwu_gemv: 30 passed; not applicable: frozen, antenna, rebuilt, levels

With the lock beside the clone, ``lock`` passed too. ``make signoff`` exited
with status 0: every project check passed (design checks with the clock aims
met at every corner, scan shift through 8 of 8 chains with its three failing
cases refused, the strap check with its four failing cases refused, the
routed workload at 3,312 cycles against 4,333, four-state reset with 323
checks, the crossbar report, and ``make handoff-power`` with every view read
back, five bad inputs refused, and the power at three corners with its two
failing cases refused).

Strap check
===========

Sign-off's grid and IR checks passed on runs P5 to P9 while the M9 ``VSS``
strap at x = 354.58 um was missing, and the count of 74 straps in P10's
record came from a script run by hand. ``make strap-check``
(``scripts/strap_check.tcl``) now counts the straps of each rail on M8 and
M9 in the final database against the pattern of the specification (Layers
and power grid): M9 1.4 um wide every 5 um, ``VDD`` at x = 2.08 + 5k um and
``VSS`` 2.5 um east of it; M8 0.3 um wide every 1.62 um, ``VDD`` at
y = 2.43 + 1.62k um and ``VSS`` 0.81 um above it; each strap across the whole
core. It fails on a strap that is missing, extra, on the wrong supply, of
the wrong width, or short of the core. On P11::

    M9 VDD  expected 74  found 74  good 74  missing 0  extra 0  wrong net 0  short 0  wrong width 0  (via pads ignored 0)
    M9 VSS  expected 74  found 74  good 74  missing 0  extra 0  wrong net 0  short 0  wrong width 0  (via pads ignored 0)
    M8 VDD  expected 52  found 52  good 52  missing 0  extra 0  wrong net 0  short 0  wrong width 0  (via pads ignored 9173)
    M8 VSS  expected 51  found 51  good 51  missing 0  extra 0  wrong net 0  short 0  wrong width 0  (via pads ignored 9258)
    STRAP CHECK PASS  M9 VDD 74/74, M9 VSS 74/74, M8 VDD 52/52, M8 VSS 51/51

``make strap-check-cases`` edits the loaded database (never the file) and
requires a failure naming the strap for each case in ``tests/cases/``. In
P11 all four failed as they must:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Line of the check
   * - ``strap_m9_vss_missing.tcl``
     - ``missing: VSS M9 strap at x = 354.580 um`` (the state of P5 to P9)
   * - ``strap_m8_short.tcl``
     - ``short: VDD M8 strap at y = 42.930 um covers x = 1.080 to 360.980 um, core x = 1.080 to 370.980 um``
   * - ``strap_m9_wrong_net.tcl``
     - ``wrong net: VSS M9 strap at x = 102.080 um, in a VDD slot``
   * - ``strap_m8_narrow.tcl``
     - ``wrong width: VSS M8 strap at y = 3.240 um has pieces 0.200 um wide, 0.300 um expected``

Run by hand on P9's routed database (a copy of P9's flow folder kept from
the work on the one-corner ECO), the check failed with
``missing: VSS M9 strap at x = 354.580 um`` and ``M9 VSS 73/74``. Each run
takes about 2 s. The check does not look at vias, at the M5 stripes over
the SRAMs, or at straps that run beyond the core.

Power at SS, TT and FF
======================

Sign-off's power check runs at TT only. ``make power-corners``
(``scripts/power_corners.sh``) simulates the sustained workload on the final
netlist with Verilator, writes its activity as SAIF from START (558.871 ns)
to the last result beat (11,745.300 ns, 13,429 periods of 0.833 ns), and
reads it in one OpenSTA session per corner with the hand-off SPEF of that
corner. All 256,623 pins got activity, the clock pins of all 10,912
registers and SRAMs among them. On top of each SRAM's Liberty power it adds
the IR power of the specification's Memories table, as sign-off does, and
it adds the switching power of the 640 SRAM read-data nets from their toggle
counts, because the timer does not carry activity through the macros'
clocked arcs. Its table in P11 (mW):

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 16 18

   * - Group
     - SS, 0.63 V
     - TT, 0.70 V
     - FF, 0.77 V
     - sign-off, TT
   * - SRAM macros (38.0 of it added for IR)
     - 72.58
     - 72.81
     - 73.08
     - 72.73
   * - clock network
     - 5.37
     - 6.60
     - 8.84
     - 6.57
   * - registers
     - 7.15
     - 8.35
     - 10.82
     - 8.14
   * - logic
     - 7.24
     - 7.95
     - 10.39
     - 7.62
   * - total
     - 92.34
     - 95.70
     - 103.12
     - 95.06
   * - of which leakage
     - 2.42
     - 1.45
     - 1.39
     - 1.45
   * - current per rail
     - 146.6 mA
     - 136.7 mA
     - 133.9 mA
     -

The current is largest at SS, because the SRAMs' fixed power is drawn at the
lowest supply: 9.16 mA for each of the 16 ``VDD`` bumps and 10.47 mA for each
of the 14 ``VSS`` bumps, counted from the feed points of the sign-off
configuration. The SRAMs have a typical view only, so their figures at every
corner, and the totals and currents at SS and FF, are estimates. The own TT
total lies 0.64 mW above sign-off's, which averages over the whole run: a run
of the script by hand on P10's database over the whole run gave 94.91 mW.
``make power-corners-cases`` failed as it must on the activity under another
scope (``no pin of the netlist got activity``) and with a tenth of the cells
left out (``activity on 231155 of 256623 pins (90.08%), below 95%``). The
step took 402 s, 245 s of it in the Verilator build.

Results
=======

Every figure is P10's (runs/P10_full.rst has the before-and-after against
P9).

.. list-table::
   :header-rows: 1
   :widths: 46 20 34

   * - item
     - limit
     - P11
   * - setup, SS, worst of both modes
     - 0 ps
     - +3.0 ps (``u_xbar.r1_valid[0]`` into bank 7's ``addr_in[7]``, an SRAM estimate)
   * - hold, SS / TT / FF
     - 0 ps
     - +2.5 / +3.2 / +2.5 ps
   * - port-register offset from the mean, SS / TT / FF
     - 41.65 ps
     - 13.5 / 14.7 / 15.5 ps
   * - thinnest port margins: setup at SS, hold at FF
     - 0 ps
     - +25.0 ps (``result_tready``), +3.2 ps (``index_tdata[52]``)
   * - clock-pin slew, TT
     - 60 ps
     - 41.6 ps
   * - data slew, worst corner
     - 320 ps
     - 310.2 ps (FF)
   * - static IR drop, VDD / VSS
     - 3%
     - 1.852% / 2.1024%
   * - supply straps, M9 / M8, each rail
     - the specification's pattern
     - 74 / 74 on M9, 52 ``VDD`` and 51 ``VSS`` on M8, none missing
   * - power, sustained workload
     - reported
     - 95.06 mW at TT (sign-off); 92.3 / 95.7 / 103.1 mW at SS / TT / FF (own)
   * - current per bump, worst corner
     - reported
     - 9.16 mA ``VDD``, 10.47 mA ``VSS`` (SS, own, estimate)
   * - DRC, LVS, routing
     - clean
     - pass, 0 router violations
   * - scan shift, all chains
     - pass
     - 8 of 8, protocol held; the three failing cases refused
   * - chunk cycles on the routed netlist
     - 4,333
     - 3,312
   * - SLVT share
     - 28%
     - 14.3% (10,041 of 70,338)
   * - crossbar setup slack, congestion
     - recorded
     - +3.0 ps, 81.2% on M4 above banks 3 and 4
   * - insertion, mean, SS / TT / FF (own aim about 200 ps at TT)
     - recorded
     - 271.4 / 201.4 / 161.1 ps, met
   * - port-register spread, SS / TT / FF (own aim 30 ps)
     - recorded
     - 23.6 / 23.6 / 24.1 ps, met

The record check compared P11 with the committed record (P7's figures) and
passed. ``signoff run --record --out build/signoff/record`` then ran on
P11's database in the same clone and wrote P11's 16 figures into
``runs/signoff.csv`` (its verdict, with ``record`` not applicable: ``SIGNOFF
PASS laiwu_gemv: 29 passed``), which the release commit carries. Against
P7's record it moves setup from +2.2 to +3.0 ps, hold from -3.9 to +2.5 ps,
power from 95.01 to 95.06 mW, cell area from 10,047.2 to 10,048.4 um2 and
wire from 434,993 to 435,093 um.

Release run
===========

``signoff run signoff/laiwu_gemv.toml --release --out build/signoff/release``
on P11's database, in the same clone beside the record run, on 4 jobs each,
gave in 35 minutes::

    SIGNOFF PASS laiwu_gemv: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Its record check ended before the record run rewrote ``runs/signoff.csv``,
so it compared with P7's figures, and passed.

CI (``.ci/run``) passed on a clean clone of commit 3e96302 with an empty home
folder in about 21 minutes, beside the flow of P11.

What went unchecked
===================

* Sign-off's DRC ran on 69 of the die's 342 windows. Four draws on P10's
  database, which P11 repeats, have passed; they overlap, so fewer than 276
  windows were checked.
* No ECO step judges port margins; the thinnest, input hold at FF of
  ``index_tdata[52]``, is +3.2 ps.
* The port-register spread is balanced at SS only, and reported at TT and
  FF.
* The power at SS and FF and the currents per bump rest on the typical SRAM
  view, and the own power leaves out the input power of the loads on the
  SRAM read data.
