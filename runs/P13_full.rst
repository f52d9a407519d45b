=========================================================================
P13: SIGNOFF PASS on the mended outlier unit, with the ECO's second pass
=========================================================================

P13 is one uninterrupted ``make signoff`` in a fresh clone of commit 3b07934
with an empty build folder, on 8 threads, with the locked limits beside the
clone. Against run P12 it changes only the ECO stage, which now runs its
setup step and hold phase 0 once more after hold phase 1 (``flow/eco_vt.sh``;
the cause is in P12's record). The target ran for 2 h 33 min (12:38 to 15:11
UTC), longer than P11's 2 h 12 min because other runs shared the machine for
part of the time, with a peak of 27,616,948 kB resident; detailed routing took 50 min 39 s.
Up to the routed database the flow repeated P12: the same
detailed-placement HPWL (324,229.2 um global, 335,839.3 um legalized) and the
router's violations falling 27,075, 5,918, 4,596, 501, 95, 26, 14, 5, 4, 4,
3, 2, 2, 0 as in P12. The ECO then ran as it had on a copy of P12's
database (P12's record): P13's final DEF and netlist equal that copy's byte
for byte, and its SPEF differs only in the date line.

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

ECO
===

The ECO stage's log from hold phase 1 on::

    [INFO FLW-0071] hold phase 1 at FF: 7 endpoints under 2.0 ps (worst -10.9 ps), 16 cells on their paths
    [INFO FLW-0071] hold phase 1 at SS: 16 cells listed, 7 slower with 8.0 ps of setup room, setup now -4.6 ps
    [INFO FLW-0071] hold phase 1 at FF: 1 endpoints under 2.0 ps (worst 0.6 ps), 1 cells on their paths
    [INFO FLW-0071] hold phase 1 at SS: 1 cells listed, 0 slower with 8.0 ps of setup room, setup now -4.6 ps
    Before the ECO at slow
      setup -4.6 ps, 1 endpoints below 0
      hold 16.9 ps, 0 endpoints below 0
    [INFO FLW-0070] setup round 0: 2 endpoints under 2.0 ps, 14 cells faster
    [INFO FLW-0072] slew: 0 swaps on drivers of nets over their limit
    After the setup step at slow
      setup 4.0 ps, 0 endpoints below 0
      hold 16.9 ps, 0 endpoints below 0
    [INFO FLW-0071] hold phase 0 at FF: 1 endpoints under 2.0 ps (worst 0.6 ps), 0 cells on their paths
    [INFO FLW-0071] hold phase 0 at SS: 0 cells listed, 0 slower with 20.0 ps of setup room, setup now 4.0 ps
    After the ECO at slow
      setup 4.0 ps, 0 endpoints below 0
      hold 16.9 ps, 0 endpoints below 0
    [INFO FLW-0073] 318 cells of another flavour after the ECO: {L to SL} 67 {R to L} 233 {L to R} 18
    [INFO FLW-0074] SLVT 9389 of 71278 cells (13.2%)
    After the ECO at fast
      hold 0.6 ps, 0 endpoints below 0
    After the ECO at typical
      hold 9.7 ps, 0 endpoints below 0

The second setup session labels its start "Before the ECO", as the first
does.

The second setup session made 14 cells one flavour faster on the two paths
below the margin, the worst of them ``u_lane[3].u_lane.request_k[3]`` to
``u_xbar.r1_word[24]``, and hold phase 0 then found nothing to take back.
The one endpoint left under the 2 ps hold margin at FF is the scan link from
``u_builder.g_bank[3].u_dot4.pair0_q[9]`` into
``u_bank[2].u_bank.write_data[2]/SI``, at +0.6 ps. Its launch flop is
already R, the slowest flavour, and no cell lies between the two flops.

Results
=======

Sign-off's figures, with release 1.1's run P11 (the RTL before the mend)
beside them.

.. list-table::
   :header-rows: 1
   :widths: 40 16 22 22

   * - item
     - limit
     - P11
     - P13
   * - setup, SS, worst of both modes
     - 0 ps
     - +3.0 ps (into bank 7's address, an SRAM estimate)
     - +4.0 ps (``u_xbar.entry_valid[0]`` to ``u_xbar.grant_count[2]``)
   * - hold, SS / TT / FF
     - 0 ps
     - +2.5 / +3.2 / +2.5 ps
     - +16.9 / +9.7 / +0.6 ps
   * - port-register offset from the mean, SS / TT / FF
     - 41.65 ps
     - 13.5 / 14.7 / 15.5 ps
     - 12.2 / 14.7 / 16.1 ps
   * - thinnest port margins: setup at SS, hold at FF
     - 0 ps
     - +25.0 ps (``result_tready``), +3.2 ps (``index_tdata[52]``)
     - +25.2 ps (``result_tready``), +2.0 ps (``index_tdata[58]``)
   * - clock-pin slew, TT
     - 60 ps
     - 41.6 ps
     - 51.1 ps
   * - data slew, worst corner
     - 320 ps
     - 310.2 ps (FF)
     - 267.8 ps (SS)
   * - static IR drop, VDD / VSS
     - 3%
     - 1.852% / 2.1024%
     - 2.1306% / 2.0806%
   * - supply straps, M9 per rail, M8 ``VDD`` / ``VSS``
     - the specification's pattern
     - 74 / 74, 52 / 51
     - 74 / 74, 52 / 51
   * - power, TT, workload activity
     - reported
     - 95.06 mW
     - 95.43 mW
   * - own power, SS / TT / FF, and current per rail at SS
     - reported
     - 92.3 / 95.7 / 103.1 mW, 146.6 mA
     - 92.6 / 96.1 / 103.6 mW, 147.0 mA
   * - cells, synthesized / placed
     - about 50,000 placed
     - 63,972 / 70,338
     - 64,201 / 71,278
   * - standard-cell area
     - recorded
     - 10,048.4 um2
     - 10,150.0 um2
   * - wire length, vias
     - recorded
     - 435,093 um
     - 439,564 um, 781,863 vias
   * - DRC, LVS, routing
     - clean
     - pass, 0 router violations
     - pass, 0 router violations
   * - scan shift, all chains
     - pass
     - 8 of 8
     - 8 of 8 (six of 1,538, one of 1,537, one of 137 on ``reg_clk``), protocol held
   * - chunk cycles on the routed netlist
     - 4,333
     - 3,312
     - 3,312
   * - SLVT share
     - 28%
     - 14.3% (10,041 of 70,338)
     - 13.2% (9,389 of 71,278)
   * - crossbar setup slack, congestion
     - recorded
     - +3.0 ps, 81.2% on M4 above banks 3 and 4
     - +4.0 ps, 83.2% on M4 between banks 2 and 3 (x = 211 to 216 um)
   * - insertion, mean, SS / TT / FF (own aim about 200 ps at TT)
     - recorded
     - 271.4 / 201.4 / 161.1 ps
     - 270.6 / 200.4 / 160.2 ps, met
   * - port-register spread, SS / TT / FF (own aim 30 ps)
     - recorded
     - 23.6 / 23.6 / 24.1 ps
     - 23.1 / 22.7 / 23.0 ps, met (20 clock buffers from L to SL)
   * - clock slew, every tree pin, TT (own aim 60 ps)
     - recorded
     - 53.6 ps
     - 53.4 ps

Mutants, coverage and faults: 28 of 30 and 19 of 20 mutants caught, 100% of
lines and branches, and 14 of 14 fault patches caught, ``o1_outlier_tail``
by ``+test=outlier_tail``. The three surviving mutants (the enable of
``u_outlier_in``'s skid register stuck at 1, and the reset term of two lanes'
slot clock gates stuck at 0) are the cases of ``make mutant-proofs``, which
passed again on the mended RTL, run by hand beside P13.

The record check compared P13 with the committed record, P11's figures, and
passed on all 18 figures. Since the layout moved them, ``runs/signoff.csv`` is
renewed from ``signoff run --record`` on the copy of P12's database with the
new ECO (P12's record), whose sign-off figures P13 repeats exactly.

What went unchecked
===================

* The thinnest hold inside the block is +0.6 ps at FF, on the scan link
  into ``u_bank[2].u_bank.write_data[2]/SI``. The ECO changes no wire, so
  it can mend such a link only by a slower launch flop, which is already
  R. A hold buffer there needs a route ECO, which is not in the flow.
* No ECO step judges port margins. The thinnest, input hold at FF of
  ``index_tdata[58]``, is +2.0 ps (P11: ``index_tdata[52]``, +3.2 ps).
* The port-register spread is balanced at SS only; at TT and FF it is
  reported.
* Sign-off's DRC runs on 69 of the die's 342 windows of 10 um, drawn at
  random; the rest of the die was not checked by the deck in this run.
* Power at SS and FF and the bump currents are estimates on the typical
  SRAM view.
