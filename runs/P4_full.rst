======================================================
P4: first full run, clean checkout to GDS and sign-off
======================================================

``make signoff`` ran from a clean clone of commit b42997f, with the
outline set at RTL freeze (core 369.900 x 84.240 um) and the clock gates
split by cluster before the tree. Later commits added only the sign-off
configuration, the project's own checks and the ECO stage, which the same
clone picked up with ``git pull`` before they ran. Every figure below comes
from that clone's build. The flow ran on 8 threads.

Flow
====

===========================  ================  =====================================
stage                        figure            note
===========================  ================  =====================================
synthesis                    63,982 cells      14,332 um2 with the macros, 46.0% of
                                               the core
placement (ideal clocks)     WNS -69.2 ps      TNS -1.45 ns, 49% after the scan swap
clock tree and repair        WNS -1.2 ps       hold +6.9 ps, 97 gates split into 554,
                                               7,331 hold buffers
global route and repair      WNS -0.7 ps       TNS -3.7 ps, 649 hold buffers,
                                               overflow 0
detailed route               0 violations      2 h 26 min, 28.2 GB peak
final report (flow's view)   WNS +1.9 ps       design area 16,614 um2, 53%
===========================  ================  =====================================

The worst placed path was ``u_complete.done_seen[9]`` into
``u_complete.chunk[15]``: the chunk increment's carry chain, which
synthesis merged with the late advance enable. Repair after the tree closed
it. Global route usage was M2 32.9%, M3 29.2%, M4 22.3%, M5 6.9%, M6 12.5%
and M7 0.7%. The detailed router went from 28,809 violations after its
first pass to 6,122, 5,460, 338, 33 and 26, then to 0 in its ninth
iteration::

    [INFO DRT-0199]   Number of violations = 0.

The tree with split gates did what the trial on the P3 placement showed.
After the tree the flow's worst path was within 1.2 ps, against -50.5 ps
in P3, and hold repair needed 7,980 buffers, against 10,717.

Sign-off of the routed database
===============================

The whole ``signoff run`` on the flow's database (before the ECO) took
about 18 minutes with 8 jobs and ended
``SIGNOFF FAIL laiwu_gemv (not signed off): 24 passed; failed: ir, slack,
clocks, electrical``. Setup passed in both modes at every corner. The
worst setup path is the crossbar's request into a bank address (X2 of the
review), +1.9 ps at SS::

    setup/func/SS: 0.001886 ns (at least 0), u_xbar.r1_valid[2]$_SDFF_PN0_/QN
      to u_bank[6].u_bank.u_sram.u_macro/addr_in[3]

The misses:

* hold at FF, -8.3 ps on 55 endpoints, all bank write data into the SRAM
  inputs;
* port-register skew at SS, 52.5 ps against 41.65 ps (5% of the period):
  eleven ``u_outlier_in`` skid registers sat on the leaf net that also
  clocks the accumulator SRAM, whose clock pin slowed that leaf;
* clock-pin slew at TT, 77.8 ps against 60 ps on seven register clock pins
  (``u_xbar.m3_winner[17]`` the worst);
* data slew, 348 ps against 320 ps at ``u_complete.row_last_chunk/D``, and
  the ``SE`` pins of some clock-gate clones at SS;
* IR drop, see below.

DRC passed with no class of marker beyond a stock block's, LVS passed
against the LEF views of the SRAMs, and equivalence, the RTL comparison,
crossings, structure, gate-level simulation of all twelve bench runs,
coverage, mutants and the thirteen deliberate faults passed.

The project's own checks on the same database: every scan chain shifted a
flush and a random pattern (``SCAN SHIFT PASS``), the sustained workload on
the routed netlist took 3,312 cycles against the bound of 4,333, the
four-state reset check passed, SLVT was 13.3% of 76,962 cells, and the
crossbar's worst setup slack was +1.9 ps with its peak routing use 80.5% on
M4, in a tile above banks 3 and 4, which is also the core's peak. Clock
insertion at the registers of ``clk`` was 343 ps mean at SS, 253 at TT and
201 at FF, so the aim of about 200 ps at the port registers is not met at
TT. The spread of the port registers was 75 ps at SS and 60 ps at TT,
against the aim of 30 ps.

With the misses listed in ``signoff/pending``, a second whole run on the
same database at commit 9e53d19 (the committed configuration, with the
bump-pad feed points below) ended ``SIGNOFF OPEN laiwu_gemv (not signed
off): 24 passed; open: ir, slack, clocks, electrical``, and the project's
own checks repeated their figures, the clock aims failing as listed.

IR drop
=======

With one feed point at each bump's centre, sign-off read 5.33% on VSS
(37.3 mV at bank 3), and one VDD point fell on no strap, since the M9
straps stop at x = 352 um and the accumulator has none over it. With each
bump feeding the straps of its rail under a 16 um pad
(``scripts/bump_sources.py``), it read 4.34% on VDD at the accumulator and
3.25% on VSS at bank 3, both over the 3% limit. The flow's own analysis,
fed from every strap, read 1.29% and 1.60%. Total power at TT (sign-off's power corner) with the
workload's activity is 97.9 mW. The cause is in the grid: no M9 over the
accumulator, and the banks' own connection to the mesh. Both need a change
to the power grid and a new run from the floorplan.

ECO
===

``flow/eco.tcl`` (``make flow-eco``) is meant to mend these misses on the
routed database. It extracts the database and reads the SPEF back for each
corner, so that its view equals sign-off's (+1.9 ps setup and -8.3 ps
hold, as read in the ECO session), gives each SRAM clock pin a buffer of
its own, upsizes the drivers of clock nets over 80 ps of slew at SS,
repairs slew and capacitance with a 10% margin and hold with the flow's
10 ps margin, routes the changed nets again and makes the fill, final
report and GDS as the flow variant ``eco``.

It did not finish, so ``make signoff`` does not include it and every
figure above is from the database before it. Three attempts were stopped:

* The first extracted without reading the SPEF back. The timer then had no
  parasitics (``[WARNING EST-0027] no estimated parasitics. Using wire load
  models.``), read -29.9 ps of hold and repaired 1,838 endpoints. It was
  stopped once this was seen.
* The second, with the SPEF read back, inserted the 10 SRAM clock buffers,
  14 slew buffers and 1,621 hold buffers (the SRAM clock buffers make the
  SRAM input hold harder), moved 5,894 cells and left 7,920 nets to route
  again. Its ``global_route -end_incremental`` was still maze routing after
  25 minutes.
* The third routed the whole block globally first, which routed no net
  (``[INFO GRT-0014] Routed nets: 0``, since every net had wires), and its
  incremental pass again stayed in maze routing for over 10 minutes.

The global router seems to count the routed wires of the unchanged nets
against its derated capacity, so the changed nets never fit. The next step
is a global route with ``-allow_congestion`` after the changed nets lose
their wires, or an ECO that keeps to the hold buffers and the clock
drivers.

Next
====

* The ECO stage, to close hold, clock slew, port skew and data slew.
* The power grid: M9 over the accumulator and a stronger connection of the
  banks, then a run from the floorplan.
* A clock spine of our own, for the insertion aim (253 ps mean at TT).
* Fewer hold buffers: after the tree, 3,708 of P4's hold chains ended at scan inputs, which
  the flow repairs with a 10 ps margin on top of the 8 ps uncertainty.
