==========================================================================
P12: the mended outlier unit, SIGNOFF FAIL on one setup path after the ECO
==========================================================================

P12 is one uninterrupted ``make signoff`` in a fresh clone of commit fd62329
with an empty build folder, on 8 threads, with the locked limits beside the
clone. It is the first run of the mended outlier unit (commit a1b2eea: the
discard of a list's rest after a range triple now runs across a job's end and
the next START) and of the new bench run ``+test=outlier_tail``. The flow
and the floorplan are release 1.1's (run P11), so the layout is new only
because the netlist is. The target ran for 2 h 35 min (09:59 to 12:34 UTC)
with a peak of 27,921,328 kB resident, longer than P11 because CI and a
trial ECO ran beside it for part of the time; detailed routing took 55 min
26 s.

Synthesis gave 64,201 cells (P11 63,972). Detailed placement read an HPWL of
324,229.2 um globally and 335,839.3 um legalized (P11 321,695.0 and
332,306.2). The router's violations fell 27,075, 5,918, 4,596, 501, 95, 26,
14, 5, 4, 4, 3, 2, 2 and 0, in 14 passes where P11 took 9. Global routing
had no overflow.

Sign-off gave::

    SIGNOFF FAIL laiwu_gemv (not signed off): 29 passed; failed: slack; not applicable: frozen, antenna, rebuilt, levels

    FAIL  slack        35 of 36 items passed, 138 s
            fail setup/func/SS: -0.004592 ns (at least 0), u_lane[3].u_lane.request_k[3]$_DFF_P_/QN to u_xbar.r1_word[24]$_DFF_P_/D; 1 of 23103 endpoints miss, by 0.004592 ns in all

Every other sign-off check passed, the record check among them (18 of 18
figures within 2% of the committed record), and so did every project check:
the design checks with the clock aims met, scan shift through 8 of 8 chains
with its failing cases refused, the strap check (74/74 on M9 for each rail,
52/52 and 51/51 on M8) with its four failing cases refused, the routed
workload at 3,312 cycles against 4,333, four-state reset with 323 checks,
the crossbar report, and ``make handoff-power`` with every view read back.
Only ``signoff-run`` failed the target.

Cause
=====

The ECO stage's log::

    Before the ECO at slow
      setup -25.8 ps, 58 endpoints below 0
    [INFO FLW-0070] setup round 0: 70 endpoints under 2.0 ps, 277 cells faster
    [INFO FLW-0070] setup round 1: 2 endpoints under 2.0 ps, 9 cells faster
    After the setup step at slow
      setup 4.0 ps, 0 endpoints below 0
    [INFO FLW-0071] hold phase 0 at FF: 18 endpoints under 2.0 ps (worst -10.9 ps), 63 cells on their paths
    [INFO FLW-0071] hold phase 0 at SS: 63 cells listed, 11 slower with 20.0 ps of setup room, setup now 4.0 ps
    [INFO FLW-0071] hold phase 0 at FF: 7 endpoints under 2.0 ps (worst -10.9 ps), 9 cells on their paths
    [INFO FLW-0071] hold phase 0 at SS: 9 cells listed, 0 slower with 20.0 ps of setup room, setup now 4.0 ps
    [INFO FLW-0071] hold phase 1 at FF: 7 endpoints under 2.0 ps (worst -10.9 ps), 16 cells on their paths
    [INFO FLW-0071] hold phase 1 at SS: 16 cells listed, 7 slower with 8.0 ps of setup room, setup now -4.6 ps

The hold misses at FF that phase 0 could not mend are scan links and
builder-to-bank paths into late-clocked registers. The worst, -10.9 ps, is
the link from ``u_builder.g_bank[3].u_dot4.pair0_q[9]`` (clock at 142.7 ps)
straight into ``u_bank[2].u_bank.write_data[2]/SI`` (193.9 ps), which has no
cell between the flops. Phase 1 may slow the launch flop, and it moved seven
SDFHx1 flops from L to R. That mended every miss, but one of the seven,
``u_lane[3].u_lane.request_k[3]``, slowed for the link into
``u_xbar.m3_word[52]/SI`` (-2.0 ps), also drives 10 fF of the crossbar's
request logic. The phase checks the worst setup path through a cell before
it swaps it, and that path had more than the 8 ps of room, but the R flop
added more than that: its clock-to-output at SS is 162.1 ps there, and
``u_xbar.r1_word[24]`` was left at -4.6 ps. Nothing after phase 1 looked at
setup again, so the ECO ended with the miss, and sign-off read the same
-4.592 ps.

Fix
===

The ECO (``flow/eco_vt.sh``, commit 3b07934) now runs the setup step once
more after the two hold phases, and then hold phase 0 again. The setup step
never swaps flops, so the hold fixes of phase 1 stay, and phase 0 keeps 20 ps
of setup room for any hold it has to take back. Where nothing is below the
margins, both passes do nothing, as they would have in P10 and P11.

The new ECO was tried on a copy of P12's flow folder (``make flow-eco`` in a
clone with the change, then ``signoff run --record`` with its own output
folder). Its log after hold phase 1, where the second setup session labels
its start "Before the ECO" as the first does::

    Before the ECO at slow
      setup -4.6 ps, 1 endpoints below 0
      hold 16.9 ps, 0 endpoints below 0
    [INFO FLW-0070] setup round 0: 2 endpoints under 2.0 ps, 14 cells faster
    After the setup step at slow
      setup 4.0 ps, 0 endpoints below 0
      hold 16.9 ps, 0 endpoints below 0
    [INFO FLW-0071] hold phase 0 at FF: 1 endpoints under 2.0 ps (worst 0.6 ps), 0 cells on their paths
    [INFO FLW-0071] hold phase 0 at SS: 0 cells listed, 0 slower with 20.0 ps of setup room, setup now 4.0 ps
    [INFO FLW-0073] 318 cells of another flavour after the ECO: {R to L} 233 {L to SL} 67 {L to R} 18

.. list-table::
   :header-rows: 1
   :widths: 40 16 22 22

   * - item (sign-off)
     - limit
     - P12
     - P12 with the new ECO
   * - setup, SS
     - 0 ps
     - -4.6 ps (``u_xbar.r1_word[24]``)
     - +4.0 ps (``u_lane[10].u_lane.role[3]`` to ``work1[6]``)
   * - hold, SS / TT / FF
     - 0 ps
     - +16.9 / +9.7 / +0.6 ps
     - +16.9 / +9.7 / +0.6 ps
   * - cells of another flavour after the ECO
     - none
     - 304
     - 318
   * - SLVT share
     - 28%
     - 13.2% (9,382 of 71,278)
     - 13.2% (9,389 of 71,278)
   * - sign-off
     - pass
     - fail on ``slack``
     - ``SIGNOFF PASS laiwu_gemv: 29 passed``, with ``record`` not applicable
       because the run renewed the record

Run P13 is the same flow from a clean clone of commit 3b07934.

What went unchecked
===================

* The thinnest hold margin is now +0.6 ps at FF, the scan link into
  ``u_bank[2].u_bank.write_data[2]/SI`` after its launch flop went to R. The
  ECO changes no wire, so a link this short can only be mended by a slower
  launch flop; a hold buffer needs the route ECO, which is not in the flow.
* The hold repair before routing leaves the late-clocked bank write
  registers with too little margin after extraction, which is why phase 1
  was needed at all. It was not looked into further in this run.
