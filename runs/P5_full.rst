=================================================================
P5: new power grid, SRAM clock buffers, scan order by clock leaf
=================================================================

P5 is the second full run to GDS. It ran in a clean clone of commit a55dc58
through placement (``make place floorcheck``). The clock-tree stage stopped
there on a fault of the new scan reorder, and after the fix (commit daa4889,
which changes only ``scripts/scan_restitch.tcl``, an input of the clock-tree
stage) the same clone ran ``make flow-final`` from the clock tree on, keeping
its placement. The ECO stage, the sign-off run, the project's checks and the
hand-off views ran later in the same clone after ``git pull`` of the commits
that add them (dff9611 for the ECO and the checks, 2b0d6a9 for the scan and
workload simulations, which needed the models of the larger clock gates).
So P5 is not one uninterrupted ``make signoff``, but every stage ran from
committed files in a clean clone, and no stage's inputs changed after it
ran. Every figure below comes from that clone's build. The flow ran on 8
threads.

What changed since P4
=====================

* Power grid (``flow/pdn.tcl``, ``flow/pdn_mesh.tcl``): 1.4 um M9 straps
  every 5 um per rail across the whole core, the accumulator included, M8
  straps over every macro, and M5 stripes onto each SRAM's supply pins. The
  specification derives it. Sign-off's IR check needs routed nets, so the
  grid was judged on P4's routed database with the new grid put in place of
  the old one: 1.87% on VDD and 1.86% on VSS, against 4.34% and 3.25%.
* Clock tree (``flow/post_cts.tcl``): each SRAM gets a BUFx16f of its own,
  fed from the net above its partner register's leaf buffer, so no register
  shares a net with an SRAM clock pin. Clock drivers are upsized until every
  clock pin reads at most 55 ps at SS on placement parasitics.
* Hold: the SRAM inputs are repaired with 28 ps of hold uncertainty in the
  flow (8 ps in the specification), to cover the 18 ps by which extraction
  read them worse than global route in P4. Scan chains are reordered by
  clock leaf before hold repair (``scripts/scan_restitch.tcl``).
* Repair keeps 20% of slew and 10% of capacitance in hand
  (``SLEW_MARGIN``, ``CAP_MARGIN``).

Flow
====

===========================  ================  =====================================
stage                        P4                P5
===========================  ================  =====================================
synthesis                    63,982 cells      63,982 cells (same netlist)
placement (ideal clocks)     WNS -69.2 ps      WNS -72.1 ps, TNS -2.71 ns, 49.1%
clock tree and repair        WNS -1.2 ps,      WNS -0.8 ps, hold +8.0 ps,
                             7,331 hold bufs   5,535 hold buffers
global route and repair      WNS -0.7 ps,      WNS -8.1 ps, TNS -25.5 ps,
                             649 hold bufs     77 hold buffers, overflow 0
detailed route               0 violations,     0 violations, 2 h 08 min,
                             2 h 26 min        27.8 GB peak
final report (flow's view)   WNS +1.9 ps       WNS -8.1 ps, TNS -60.6 ps
ECO (threshold swaps)        not run           setup -33.1 to +2.8 ps at SS,
                                               319 cells swapped
===========================  ================  =====================================

The first clock-tree attempt stopped in the scan reorder::

    [ERROR FLW-0052] chain 6 does not end at scan_out_buffer_6

With the slew margin, placement repair had put buffers on two links of
chain 6, and the reorder traced links only from an output straight to an
SI pin. It now traces through such buffers, ties each SI straight to its
new predecessor and removes the link buffers left without loads (two here).

The reorder cut the hops between clock leaves from 7,654 to 1,795 and their
summed hold exposure (capture leaf later than launch leaf) from 14,060 to
3,062 ps::

    [INFO FLW-0057] scan hops across leaves: 7654 before, 1795 after (hold exposure 14060 -> 3062 ps)

Hold repair after the tree then found 2,304 endpoints (P4: 5,257) and
inserted 5,535 buffers (P4: 7,331), although the SRAM inputs now carry
20 ps more margin. Global route added 77 (P4: 649). The clock slew sizing
upsized nine drivers, and one level-4 driver (``clkbuf_4_10__f_clk``,
fourteen leaf buffers over about 30 x 44 um) stayed over 55 ps at SS as a
BUFx24::

    [WARNING FLW-0045] clkbuf_4_10__f_clk (BUFx24_ASAP7_75t_L) drives a clock pin over 55.0 ps and has no larger size

Global route left the builder's dot-product paths 8.1 ps short
(``u_builder.activation_q[1]`` through a 20-load buffer into
``g_bank[5].u_dot4.product0_q[14]``); P4 had its worst there within 1 ps.
Layer use was M2 33.9%, M3 28.7%, M4 22.9%, M5 6.6%, M6 12.2% and M7 0.8%,
with no overflow. The detailed route was started with that shortfall,
since the ECO stage mends a few ps of setup by threshold swaps.

Detailed route and ECO
======================

The router went from 29,517 violations after its first pass to 6,343,
5,674, 532, 162, 37, 16, 11, 11, 1, 1 and 0, in 2 h 08 min on 8 threads
(27.8 GB at its peak)::

    [INFO DRT-0199]   Number of violations = 0.

Routed, setup came out worse than at global route, the opposite of P4. The
ECO session, which reads the committed SDC as sign-off does, read -33.1 ps
at SS on 63 endpoints and -8.2 ps of hold at FF on 7, with no slew or
capacitance miss. The flow's own final report, with the flow's SDC, read
-8.1 ps. Threshold swaps closed it in three setup rounds and two hold
phases::

    [INFO FLW-0070] setup round 0: 70 endpoints under 2.0 ps, 241 cells faster
    [INFO FLW-0070] setup round 1: 16 endpoints under 2.0 ps, 53 cells faster
    [INFO FLW-0070] setup round 2: 4 endpoints under 2.0 ps, 4 cells faster
    [INFO FLW-0071] hold phase 0 round 0: 29 endpoints under 2.0 ps, 28 cells slower
    [INFO FLW-0073] 319 cells swapped: {R to L} 222 {L to SL} 60 {R to SL} 8 {L to R} 27 {SL to L} 2

SLVT rose from 13.8% to 13.9% of 73,982 cells. The ECO stage took 6 min,
its final report and GDS included.

The first ECO extracted the routed wires itself. That reordered the wires
in the database and dropped 15 of the router's patch shapes on M2, so
sign-off's LVS failed on the ECO's GDS
(``gds/wires: 15 wires, vias or pins of the database are missing from the
GDS``) while the flow's GDS passed the same check. The ECO now reads the
final report's SPEF of the same wires, and its GDS passed.

Sign-off
========

``signoff run`` on the ECO's database, with every check and an empty
pending list for sign-off's items, ended::

    SIGNOFF PASS laiwu_gemv: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels

The check ``lock`` was not applicable in the clone, which has no lock to
compare; the limits file it reads is the locked one. The first run of the
checks, on the ECO with its own extraction, had every sign-off item pass
except that LVS case, and found nothing failing under the pending rows of
P4, which were then removed.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - item
     - limit
     - P4
     - P5
   * - setup, SS (worst of both modes)
     - 0 ps
     - +1.9 ps
     - +2.8 ps (``u_lane[10].role`` into ``work1``)
   * - hold, FF
     - 0 ps
     - -8.3 ps on 55 SRAM inputs
     - +1.1 ps (``scan_in[5]`` into an SI pin)
   * - port-register offset from the mean, SS / TT / FF
     - 41.65 ps
     - 52.5 / 44.6 / 40.6 ps
     - 27.0 / 25.8 / 25.2 ps
   * - clock-pin slew, TT
     - 60 ps
     - 77.8 ps
     - 35.6 ps
   * - data slew, SS
     - 320 ps
     - 348 ps
     - 307.6 ps (a clock gate's ENA)
   * - static IR drop, VDD / VSS
     - 3%
     - 4.34% / 3.25%
     - 1.87% / 2.06%
   * - power, TT, workload activity
     - reported
     - 97.9 mW
     - 98.0 mW
   * - DRC, LVS, routing
     - clean
     - pass
     - pass

The thinnest margin is hold at FF, +1.1 ps on a scan input fed straight from
``scan_in[5]``: the port's hold budget of 0 ps against the register's early
clock.

The project's own checks on the same database: four-state reset passed,
SLVT was 13.9% of 73,982 cells, utilization 52.7% (cells and macros), and
the crossbar's worst setup slack was +3.7 ps
(``u_xbar.r1_bank[0]`` into bank 2's address) with its peak routing use
79.2% on M4 in the tile 226.0-231.0 x 60.5-65.5 um, also the core's peak.
Clock insertion at the registers of ``clk`` was 338.5 ps mean at SS, 249.9
at TT and 198.8 at FF, and the spread of the port registers was 49.2, 42.7
and 39.0 ps, so the aims of about 200 ps at TT and 30 ps are still missed;
sign-off's own limit on the offset from the mean passes with room. Clock
slew was 55.8 ps at TT at every tree pin (the aim is 60 ps). All hand-off
views were built and read back, and the Liberty models matched the block's
port timing within 1 ps at every corner. Every scan chain shifted a flush and a random pattern with a capture
between them on the routed netlist, and the scan_en protocol held
(``SCAN SHIFT PASS``). The sustained workload on the routed netlist took
3,312 cycles against the bound of 4,333. The first run of these two
simulations stopped on the two ICGx2 clock gates that the tree's slew
sizing made, for which ``tb/cells`` had no model, and passed once it had.

Hold buffers
============

=====================================  =========  =========
hold buffers                           P4         P5
=====================================  =========  =========
after the clock tree                   7,331      5,535
at global route                        649        77
total                                  7,980      5,612
hold endpoints before repair (tree)    5,257      2,304
=====================================  =========  =========

What went unchecked
===================

* The IR check needs routed nets, so the grid was judged before this run
  only on P4's routing with the grid replaced; P5's own figure above is
  the first on a database routed with it.
* Sign-off's DRC ran on 69 of the 342 windows of the die, as it draws them.
* The grid has 74 VDD and 73 VSS straps on M9: pdngen built no VSS strap at
  x = 354.58 um, on the accumulator's west edge, and dropped 78 rail stacks
  of the VSS strap at x = 259.58 um beside bank 6 (PDN-0195). No bump pad
  lies over the first, the rails there are fed from the next strap, and the
  grid check and the IR check pass, but the 5 um pattern has that hole.
* No clock structure of our own was built, so the insertion and spread aims
  remain open (signoff/pending).
* The ECO that adds cells and routes (``make flow-eco-route``) was not
  needed and was not run here.
