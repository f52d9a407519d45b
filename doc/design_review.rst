=============
Design review
=============

The plan was reviewed from the requirements and the plan alone, before any
design work, by reviewers who had no part in it. They worked concrete cases
through it and reported only faults they could show. The plan was then fixed
for each finding. Rows DR-1 to DR-11 come from that review, and rows R2-1 to
R2-3 from a later review of the plan. Rows F1 and F4 were found by the
protocol model, which checked the lookup protocol before the lane and crossbar
RTL was written (the specification, Protocol model). Its finding F2 is the
case of R2-1, and F3 confirms the fix of DR-1.

The fifth column names the test or run that covers each case, and the last
says whether it has been run. Testbench runs are named by their plusarg
(``+test=...``), the Murphi models run with ``make model``, and timing and
cell counts are taken from the run records in ``runs/``.

Thirteen fixes can be taken out by a patch in ``tests/faults/``, named in
the last column. Each patch is a ``[[fault]]`` of ``signoff/laiwu_gemv.toml``
and must make the testbench fail, and ``signoff run signoff/laiwu_gemv.toml
--only faults`` passed 13 of 13, also within the whole sign-off run of run
P5. Routed figures come from that run's sign-off timing (extracted
parasitics, SS for setup), on the ECO's routed database.

.. list-table::
   :header-rows: 1
   :widths: 6 27 8 22 20 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - DR-1
     - At a chunk boundary, lane 0 has finished requesting row 1008 of chunk
       c while row 1023 is still looking up, and its younger slot already
       holds row 0 of chunk c+1. "Older row, else younger row" lets that row
       read chunk c's table, so each chunk after the first is wrong.
     - high
     - Each row slot carries its chunk's parity and requests only while it
       equals the table's. The rebuild starts after the bank read of the
       chunk's 16R-th grant.
     - ``+test=chunks`` (R = 1, 4, 16, K of 3 or more), ``+test=workload``
       (R = 1,024), ``make model`` (lane-pipeline model, which fails without
       the parity check)
     - Run and passing. Fault ``dr1_slot_parity``.
   * - DR-2
     - After an odd number of STARTs, ``rst_n`` alone clears the core's
       last-seen START toggle, and the core starts a job that was never
       requested. ``reg_rst_n`` alone flips the toggle and does the same with
       reset values.
     - high
     - Each reset is also synchronized into the other domain. While either
       side is in reset, and for a window after, edge detectors copy their
       input. START during a core reset is refused and flagged. Minimum
       reset length derived in the specification.
     - ``+test=reset_core``, ``+test=reset_reg``, ``+test=reset_both``
       (even and odd START counts, reset edge swept over each cycle of a
       crossing)
     - Run and passing. Fault ``dr2_reset_mask``.
   * - DR-3
     - Chunk c+2's activations overwrite chunk c's vector two cycles after
       chunk c's last bank read, while row 1023 of chunk c, with a triple at
       column 3, reaches the outlier unit some six cycles later and uses the
       new a[3].
     - medium
     - A vector is freed only when the last row of its chunk has left the
       outlier unit. Activation beats wait until then.
     - ``+test=chunks`` (outliers on the last rows, activations streamed
       ahead), ``+test=workload``
     - Run and passing. Fault ``dr3_vector_free``.
   * - DR-4
     - A lane's clock gate is closed while it waits with two rows. A core
       reset does not open the gate, so the lane keeps stale valid slots,
       and the next job takes a stale row and hangs at the chunk end.
     - medium
     - Every clock-gate enable includes the synchronized reset, and the test
       enable is ``scan_en``.
     - ``+test=reset_core`` (lanes stalled by back-pressure, then a full
       job) and ``+test=reset_reg``, both reading the counters and STATUS
       after a reset of one side alone. Later also on the netlists.
     - Run and passing on the RTL and on the synthesized and routed
       netlists (run P13). Fault ``dr4_gate_reset``.
   * - DR-5
     - A codebook load into the slot in use arrives between activation
       vectors. Writing it mixes old and new centroids in later rebuilds,
       and holding it back blocks the activations behind it and hangs the
       job.
     - medium
     - The job's slot is latched at START. Beats for that slot during a job,
       and reserved TUSER values, are accepted, dropped and flagged in a
       sticky error bit.
     - ``+test=errors``
     - Run and passing. Fault ``dr5_active_slot_load``.
   * - DR-6
     - The bank address pins take both the lookup address and the builder's
       write, whose hold buffers (about 110 ps at SS) would sit on the
       lookup path. With a 200 um route in the same stage, X2 came to about
       873 ps against 833 ps.
     - medium
     - The request wires get their own stage (R1). The builder's write is
       registered beside the bank, with its hold delay ahead of the
       read/write select. Bank clock pins may take late useful skew out of
       M3.
     - Setup timing of the ``u_xbar`` paths in the run records, at
       placement and after routing
     - Run and passing. The crossbar's worst setup path after routing is
       an X2 path, ``u_xbar.r1_bank[0]`` into bank 2's address, at +3.7 ps
       (run P5; +1.9 ps in run P4, where it was the block's worst); -0.3 ps
       at placement (run P2).
   * - DR-7
     - With a read-modify-write for every chunk, job B's sums include job
       A's totals when the two run back to back.
     - low
     - Chunk 0 of a job writes its sums without reading.
     - ``+test=small`` (two jobs back to back)
     - Run and passing. Fault ``dr7_chunk0_read``.
   * - DR-8
     - Every 32-bit pattern is a valid triple, so the unused half of a last
       beat, or a chunk without outliers, cannot be sent.
     - low
     - Value 0 is an empty triple and is dropped. Triples come in row order,
       each chunk's list ends with TLAST, and a chunk without outliers sends
       one beat of two empty triples.
     - ``+test=workload`` (odd counts), ``+test=model_case`` (a chunk
       without outliers), ``+test=errors`` (rows going backwards)
     - Run and passing. Fault ``dr8_empty_triples``.
   * - DR-9
     - ``tready`` and ``reg_ack`` stay high until the synchronized reset
       clears the logic, so a beat or access taken on that edge is lost.
     - low
     - Ready and acknowledge flops clear one cycle ahead of the logic.
     - ``+test=reset_core``, ``+test=reset_reg``, ``+test=reset_both``
       (resets in each cycle of a transfer and of an access)
     - Run and passing. Fault ``dr9_ready_early``.
   * - DR-10
     - With the codebook macro under the ``act_`` pins, the skid register
       sits 40 to 50 um away, and 833 - 415 - 25 ps leaves about 130 ps
       after a 250 ps insertion, about 4 ps short for ``act_tready``.
     - low
     - ``act_`` pins over standard cells with their registers beneath, the
       codebook store against the south edge, insertion at the port
       registers held to about 200 ps.
     - Port timing per interface in the run records, judged after clock
       tree synthesis, because the insertion delay of the port register
       comes out of the placement figure
     - Run and passing. After routing, the worst output of the block at SS
       is ``outlier_tready`` at +194.8 ps, so ``act_tready`` has at least
       that (run P5; +201.8 ps in run P4); +194.5 ps at placement (run P2).
   * - DR-11
     - About 3,700 hold buffers on SRAM write-side inputs and 600 clock cells
       were missing from the cell estimate, so 16 lanes would place about
       54,000 cells.
     - low
     - Hold and clock cells added to the estimate. LANES is chosen on the
       final placed count.
     - Cell counts at synthesis and placement in the run records
     - Run. 63,982 cells at synthesis, 68,250 placed instances (run P2) and
       73,982 standard cells after routing, with 5,612 hold buffers and
       the clock tree (run P5, taps and fill not counted; 76,962 with 7,980
       hold buffers in run P4, before the scan chains were reordered by
       clock leaf).
   * - R2-1
     - Rows two chunks ahead when R is small. With R = 4 and 16 lanes, lane
       0 finishes its row of chunk c while lane 3 is still looking up. Lane
       0's free slot takes row 0 of chunk c+2, whose parity equals that of
       table c, still in the banks, so the row reads the wrong table.
     - high
     - Dispatch rule. ``u_dispatch`` accepts a row of chunk c only when
       c <= tables_done.
     - ``+test=chunks`` (R = 1, 4, 16), ``make model`` (lane-pipeline model
       with the rule), ``make -C model no-dispatch-rule`` (the case, without
       the rule)
     - Run and passing. Fault ``r2_1_dispatch_rule``.
   * - R2-2
     - Metastable first reset stage releases ready early. With ready flops
       cleared from the first synchronizer stage, a first stage that goes
       metastable as the pin rises can resolve high at a ready flop and low
       at the next stage. The ready flop is then released a cycle before the
       logic, and a beat taken in that cycle is lost.
     - low
     - Three-stage synchronizers. Ready and acknowledge flops clear from the
       second stage and the logic from the third, and nothing but the second
       stage loads the first.
     - The structure of ``laiwu_reset_sync`` (three flops, ready and
       acknowledge flops from ``stage2``, nothing but ``stage2`` on
       ``stage1``), and later sign-off's crossings check on the routed
       netlist. The reset runs check the release order but cannot show
       metastability.
     - Structure in place. Sign-off's crossings check passed on the routed
       block (run P13).
   * - R2-3
     - Status disagrees with the engine after a reset of one side. After
       ``reg_rst_n`` alone the register side reads idle while the core runs,
       and a new START reaches a busy core. After ``rst_n`` alone during a
       job, the register side keeps the last status it had and reads busy
       forever.
     - medium
     - After either reset ends the core sends its status once. The register
       side reads STALE and BUSY until it arrives, and START is refused
       while BUSY.
     - ``+test=reset_core``, ``+test=reset_reg``, ``+test=reset_both``
     - Run and passing. Faults ``r2_3_resend``, ``r2_3_stale`` and
       ``r2_3_start_stale``.
   * - F1
     - Table built from the wrong activations. The rebuild waits only for an
       occupied vector buffer. With R = 1, K = 3 and chunk 0's outlier list
       held back, buffer 0 still holds vector 0 when table 1 is complete and
       chunk 1's lookups are done, so table 2 is built from chunk 0's
       activations and every row of chunk 2 is wrong.
     - high
     - ``vector_full`` means a complete vector that no rebuild has used yet,
       and the rebuild of chunk c waits for it. That is the same as waiting
       for vector c itself.
     - ``+test=chunks`` (R = 1 and 4, K = 3, chunk 0's outlier list held
       1,400 cycles while rows and activations are offered), ``make model``
       (lane-pipeline model with the rule), ``make -C model
       no-vector-count`` (the case, without it)
     - Run and passing. Fault ``f1_vector_reuse``.
   * - F4
     - Previous job's table read at job start. The banks keep a job's last
       table, and with K odd its parity equals chunk 0's (K = 3 leaves table
       2, parity 0). If ``table_valid`` stays set, the next job's rows read
       that table before table 0 is built.
     - high
     - ``table_valid`` and ``tables_done`` are cleared when the core takes
       START.
     - ``make model`` (lane-pipeline model, jobs back to back),
       ``+test=small`` (jobs after a job with K = 1, rows offered at START).
       With the clear removed, every run but ``+test=workload`` and
       ``+test=model_case`` fails.
     - Run and passing. The removal was tried by hand and is not in the fault
       list.

The review also worked through these cases without finding a fault: the table
mapping against the builder and the lanes, the codebook port duty while a
codebook loads, lookup latency (four of five cycles), exact 32-bit chunk sums,
accumulator port bandwidth, area and pin counts per edge, and the chunk bound
(about 2,960 cycles at 16 lanes, under 5% margin at 18). Static IR drop could
not be judged, because the plan gave no strap widths or pitches.
