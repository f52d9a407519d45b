====
Runs
====

Each row is one run of the flow on a committed state of the repository. WNS
and TNS are setup figures at the slow corner (SS, 0.63 V, 100 C, 5% OCV,
25 ps uncertainty) in the functional mode; hold is the worst hold slack at the
fast corner. Placement figures use placement parasitics and ideal clocks, so
they are estimates. The record of each run that decided something is in its
own file.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold (ps)
     - overflow
     - DRC
     - cells
     - std-cell area (um2)
     - u_xbar WNS (ps)
     - u_xbar congestion
   * - `P1 <P1_placement.rst>`_
     - e8e7b37 (RTL), draft flow
     - global placement and resize
     - -202.6
     - -7.73
     - not run
     - not run
     - not run
     - 73,136 synthesized (16 lanes); 63,105 at 12 lanes
     - 15,582 design area at floorplan (16 lanes)
     - not reported
     - not run
   * - `P2 <P2_placement.rst>`_
     - e8075c6
     - detailed placement
     - -38.5
     - -2.16
     - not run
     - 0 (global route probe)
     - not run
     - 63,982 synthesized; 68,250 placed instances
     - 15,300 design area with macros
     - -0.3
     - no overflow; layer usage M2 29.7%, M3 26.1%
   * - `P3 <P3_cts_grt.rst>`_
     - the commit that adds this record
     - global route (detailed route stopped)
     - -50.5
     - -0.28
     - +7.5
     - 0
     - 5,939 router markers after one optimization pass
     - 77,345 standard cells
     - not recorded
     - -1.1
     - no overflow; M2 31.3%, M3 27.1%
   * - `P4 <P4_full.rst>`_
     - b42997f (flow), checks up to cc40eee
     - routed, GDS, whole sign-off run (ECO stage did not finish)
     - +1.9
     - 0
     - -8.3 (55 endpoints)
     - 0
     - 0 router violations; sign-off DRC and LVS pass
     - 76,962 standard cells
     - 10,844
     - +1.9 (X2 into bank 6)
     - peak 80.5% on M4 above banks 3 and 4
   * - `P5 <P5_full.rst>`_
     - a55dc58 (placement), daa4889 (tree to route), dff9611 (ECO, checks)
     - routed, ECO, GDS, whole sign-off run: SIGNOFF PASS
     - +2.8 (after the ECO; -33.1 before it)
     - 0
     - +1.1
     - 0
     - 0 router violations; sign-off DRC and LVS pass
     - 73,982 standard cells
     - 10,638.6
     - +3.7 (X2 into bank 2)
     - peak 79.2% on M4 above banks 3 and 4
   * - `P6 <P6_release.rst>`_
     - cc35c69, one ``make signoff`` from a clean clone (release 1.0)
     - routed, ECO, GDS, whole sign-off run and hand-off views: SIGNOFF PASS
     - +2.8 (after the ECO; the same database as P5)
     - 0
     - +1.1
     - 0
     - 0 router violations; sign-off DRC and LVS pass
     - 73,982 standard cells
     - 10,638.6
     - +3.7 (X2 into bank 2)
     - peak 79.2% on M4 above banks 3 and 4
   * - `T1 <T1_clock_tree.rst>`_
     - P5's placement, clock-tree stage of the commit that adds this record
     - clock tree, three attempts; global route of the second
     - -0.05 (attempt 2, global route)
     - 0
     - +10.0
     - 0
     - not run
     - 70,324 standard cells
     - not recorded
     - not measured
     - not measured
   * - `P7 <P7_full.rst>`_
     - 720215f, one ``make signoff`` from a clean clone (T1's clock tree routed)
     - routed, ECO, GDS, whole sign-off run: SIGNOFF FAIL on one hold endpoint and the record
     - +2.2 (after the ECO)
     - 0
     - -3.9 (1 endpoint, ``scan_in[6]``)
     - 0
     - 0 router violations; sign-off DRC and LVS pass
     - 70,324 standard cells
     - 10,047.2
     - +2.2 (into ``u_lane[10]``)
     - peak 80.4% on M4 above banks 3 and 4
   * - `P8 <P8_full.rst>`_
     - 27a28ed, one ``make signoff`` from a clean clone
     - routed, ECO, GDS, whole sign-off run and hand-off views: SIGNOFF PASS
     - +3.0 (after the ECO)
     - 0
     - +2.5
     - 0
     - 0 router violations; sign-off DRC and LVS pass
     - 70,338 standard cells
     - 10,048.4
     - +3.0 (into bank 7)
     - peak 81.2% on M4 above banks 3 and 4
   * - `P9 <P9_full.rst>`_
     - 6f86c3a, one ``make signoff`` from a clean clone (ECO clock balance)
     - routed, ECO, GDS, whole sign-off run and hand-off views: SIGNOFF PASS, every project check passing
     - +3.0 (after the ECO)
     - 0
     - +2.5
     - 0
     - 0 router violations; sign-off DRC and LVS pass
     - 70,338 standard cells
     - 10,048.4
     - +3.0 (into bank 7)
     - peak 81.2% on M4 above banks 3 and 4
   * - `P10 <P10_full.rst>`_
     - 4877df6, one ``make signoff`` from a clean clone (M9 strap added, ECO one corner a session)
     - routed, ECO, GDS, whole sign-off run and hand-off views: SIGNOFF PASS, every project check passing
     - +3.0 (after the ECO)
     - 0
     - +2.5
     - 0
     - 0 router violations; sign-off DRC and LVS pass
     - 70,338 standard cells
     - 10,048.4
     - +3.0 (into bank 7)
     - peak 81.2% on M4 above banks 3 and 4
   * - `P11 <P11_release.rst>`_
     - 3e96302, one ``make signoff`` from a clean clone, release 1.1 (strap check and power at three corners added)
     - routed, ECO, GDS, whole sign-off run and hand-off views: SIGNOFF PASS, every project check passing
     - +3.0 (after the ECO)
     - 0
     - +2.5
     - 0
     - 0 router violations; sign-off DRC and LVS pass
     - 70,338 standard cells
     - 10,048.4
     - +3.0 (into bank 7)
     - peak 81.2% on M4 above banks 3 and 4
   * - `P12 <P12_full.rst>`_
     - fd62329, one ``make signoff`` from a clean clone (mended outlier unit, new layout)
     - routed, ECO, GDS, whole sign-off run and hand-off views: SIGNOFF FAIL on one setup path after the ECO's hold phase 1; every project check passing
     - -4.6 (after the ECO, ``u_xbar.r1_word[24]``)
     - -0.005
     - +0.6
     - 0
     - 0 router violations; sign-off DRC and LVS pass
     - 71,278 standard cells
     - 10,150.0
     - -4.6 (``u_xbar.r1_word[24]``)
     - peak 83.2% on M4 at x = 211 to 216 um
   * - `P13 <P13_full.rst>`_
     - 3b07934, one ``make signoff`` from a clean clone (ECO runs its setup step and hold phase 0 once more)
     - routed, ECO, GDS, whole sign-off run and hand-off views: SIGNOFF PASS, every project check passing
     - +4.0 (after the ECO)
     - 0
     - +0.6
     - 0
     - 0 router violations; sign-off DRC and LVS pass
     - 71,278 standard cells
     - 10,150.0
     - +4.0 (``u_xbar.entry_valid[0]`` to ``grant_count[2]``)
     - peak 83.2% on M4 at x = 211 to 216 um
