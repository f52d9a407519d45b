===========================
laiwu-gemv specification
===========================

laiwu-gemv multiplies a matrix of vector-quantized weights by an INT8
activation vector. The matrix is cut into chunks of 64 columns. In each chunk a
weight row is 16 indices, and each index picks one of 256 four-element INT8
centroids from a codebook. Instead of multiplying weights, we first build a
table of all subvector-centroid dot products for the chunk (4,096 entries),
and a row then costs 16 table lookups and a sum. A sparse list of outliers
corrects the weights that the codebook fits badly, and the row sums accumulate
across chunks in saturating INT32.

The chip carries 1,024 of these engines, 128 per HBM3E stack, so the block is
small, flat and replicated. It is hardened in ASAP7 at 1.2 GHz (833 ps) as one
level, ``laiwu_gemv``, sized for about 50,000 placed cells, with ten SRAM
macros.

The RTL is frozen at commit 05f17ef ("Cut the long placed paths in the RTL"),
the last commit that changed ``rtl/``, and the core outline was set from it
(Floorplan and clocking). From the freeze on, an RTL change needs a reason
from a report, a review or a failing test, and the reason is written in its
commit. LANES is 12, the lane count that came nearest the cell target after
the first synthesis (Cells and area). Ports, stream formats and registers are
specified in the interface document, and what the top level receives in the
integration notes.

Function
========

The engine computes the following, bit-exact. The reference model follows
exactly this order of operations.

For a chunk, ``a[0..63]`` is its activation vector (INT8) and ``C[c][e]`` is
element ``e`` of centroid ``c`` of the job's codebook slot (INT8). Row ``r`` of
the chunk brings 16 indices ``idx[k]`` (``k`` = 0 to 15) and a list of outlier
triples (value INT16, column, row).

1. Table entries. For ``j`` = 0 to 15 and ``c`` = 0 to 255::

      T[j][c] = sat16(a[4j]*C[c][0] + a[4j+1]*C[c][1] + a[4j+2]*C[c][2] + a[4j+3]*C[c][3])

   The sum is formed exactly and then saturated to [-32768, 32767].

2. Row chunk sum. The sum of the 16 entries ``T[k][idx[k]]`` and of
   ``value * a[col]`` for each of the row's kept triples, formed in 32-bit
   two's complement. A triple is kept when it is non-empty, in order and in
   range (interface document, Outlier stream). The sum is exact for up to 64
   triples a row and wraps beyond that.

3. Accumulation. Chunk 0 of a job writes its row sum ``S`` into the
   accumulator. Every later chunk writes ``sat32(acc + S)``, where the addition
   is exact and the result is saturated to [-2^31, 2^31-1].

4. Result. After chunk K-1 the accumulator holds the job's results, which
   leave on the result stream in row order.

Because the row sum is a plain 32-bit sum, the order of its terms does not
matter. The only places where a value is clipped are the INT16 saturation of
each table entry and the INT32 saturation at each accumulation. Note that
activation -128 is used as given, because the saturating table arithmetic
covers it. For example, ``a[0..3]`` = (-128, -128, -128, -128) against a
centroid of four -128 values gives 65,536, which is stored as 32,767, and
(127, 127, 127, 127) against four -128 values gives -65,024, stored as
-32,768. The largest outlier product, -32,768 times -128, is 4,194,304, so 64
of them and 16 full-scale entries stay below 2^31.

Table mapping
-------------

The table lives in eight banks. Entry ``(j, c)`` is stored in bank ``c[2:0]``,
word ``{j[3:1], c[7:3]}`` (8 bits), half ``j[0]``, with even ``j`` in bits
15:0 and odd ``j`` in bits 31:16. A lane therefore chooses its bank from the
three low bits of the index, and two neighbouring subvectors share one word.

The builder reads codebook word ``{slot, g}`` (``g = c[7:3]``), which holds
centroids ``8g`` to ``8g+7``, centroid ``8g+m`` in bits ``[32m+31:32m]``. From
it, the eight dot-product units compute entries ``(2p, 8g+b)`` in one cycle and
``(2p+1, 8g+b)`` in the next, for ``b`` = 0 to 7, and word ``{p, g}`` is then
written to every bank ``b`` at once. The 256 words take 512 cycles. The macros
have no write mask, which is why a whole word is assembled first. The codebook
port is busy only every other cycle, so codebook loads for the next layer can
be written in the free cycles.

Operation
=========

Software writes the job registers (rows R from 1 to 1024, chunks K from 1 to
65,535, codebook slot) and sets START. The register side checks the request,
and the core latches R, K and the slot when it takes START. The job then runs
chunk by chunk.

Activations
   Eight activation beats make one vector. Vector ``n`` of a job belongs to
   chunk ``n`` and is written into buffer ``n mod 2``. A buffer is freed only
   when the last row of its chunk has left the outlier unit. Until then
   activation beats wait in the port register, and codebook beats behind them
   wait too, because the stream is in order. For each buffer ``u_act_buf``
   reports ``vector_full`` to the sequencer, which means that the buffer holds
   a complete vector that no rebuild has used yet. The flag is cleared by the
   ``rebuild_start`` that uses the vector, usually long before the buffer is
   freed.

Rebuild
   The rebuild of chunk ``c`` starts when ``c < K``, ``vector_full[c mod 2]``
   is set, and either ``c`` is 0 or the 16R-th grant of chunk ``c-1`` has been
   counted (that grant's bank read has happened). The sequencer decides this
   from registered state and raises ``rebuild_start`` in the next cycle.
   ``table_valid`` is low from the ``rebuild_start`` cycle on. The builder
   issues its first table write (``table_we``) 8 cycles after
   ``rebuild_start`` and its last, the 256th, 518 cycles after it, and
   ``rebuild_done`` follows in the next cycle, 519 cycles after
   ``rebuild_start``. From the cycle after ``rebuild_done``, ``table_valid`` is
   high again, ``table_parity`` is ``c[0]`` and ``tables_done`` is ``c+1``.

Lookup
   Rows arrive on the index stream in order, row 0 to R-1 of chunk 0, then
   chunk 1, and so on. Row ``r`` goes to lane ``r mod LANES``, so with R below
   the lane count the lanes from R up stay idle. A lane fetches its row's 16
   entries through the crossbar and adds them. Rows leave the lanes in row
   order through the completion unit, the outlier unit adds the row's triple
   products, and the accumulator adds the row sum into its INT32 total.

Drain
   After chunk K-1 the accumulator is read out on the result stream, four sums
   a beat in row order (``ceil(R/4)`` beats). The job ends with the transfer
   of the last result beat, and the engine is idle again.

Chunk rules
-----------

Rows of the next chunk fill free lane slots early, and activation vectors
arrive ahead of their chunk. These rules keep the chunks apart.

* Parity rule. Each row slot carries its chunk's parity, and a slot may
  request only while ``table_valid`` is high and its parity equals
  ``table_parity``. This stops a row of chunk ``c+1`` from reading chunk
  ``c``'s table.

* Dispatch rule. ``u_dispatch`` accepts a row of chunk ``c`` only while a job
  runs, ``c < K``, ``c <= tables_done`` and the target lane has a free slot.
  Rows therefore never run two chunks ahead of the table. One parity bit cannot
  tell chunk ``c`` from chunk ``c+2``, and when R is no larger than the lane
  count, a lane that has finished its row of chunk ``c`` would otherwise take
  its row of chunk ``c+2`` while table ``c`` is still in the banks. A later
  review of the plan added this rule (the design review, R2-1), and the
  protocol model confirmed it (Protocol model, F2). With R = 1, K = 3 and
  vector 1 held back, table 0 stays valid after row 0 of chunk 0 has
  finished. Without the rule, row 0 of chunk 2 enters the freed slot, and
  because its parity matches, it reads table 0.

* Rebuild rule. Because the rebuild waits for the bank read of the last grant
  of the chunk before, no lookup can see a half-written table. It waits for
  ``vector_full``, not merely for an occupied buffer (Protocol model, F1). A
  buffer stays occupied until the last row of its chunk has left the outlier
  unit, and the outlier unit holds a row until it sees a triple for a later
  row or the chunk's TLAST. When the outlier stream lags, buffer ``c mod 2``
  can still hold vector ``c-2`` after table ``c-1`` is complete and chunk
  ``c-1``'s lookups are done. A rebuild started then would build table ``c``
  from chunk ``c-2``'s activations, and every row of chunk ``c`` would be
  wrong. Vector ``c`` can enter the buffer only after vector ``c-2`` has been
  freed, so waiting for ``vector_full`` is the same as waiting for vector
  ``c`` itself.

* Job start rule. The core clears ``table_valid`` and ``tables_done`` when it
  takes START (Protocol model, F4). The banks keep the previous job's last
  table, and when that job had an odd K its parity equals chunk 0's (K = 3
  leaves table 2, parity 0). Without the clear, rows of the new job would read
  that table before table 0 is built.

Chunk 0 writes its sums without reading, so a job does not see the previous
job's totals.

Completion, outliers and accumulation
-------------------------------------

``u_complete`` takes finished rows from the lanes in row order and
sign-extends their sums to 32 bits. The lanes' done flags come from all along
the strip, so ``u_complete`` registers them before it uses them. A done flag
then lags a take by three cycles, and a lane taken in either of the two
previous cycles is skipped. That matters only at a chunk boundary where
(R - 1) or (R - 2) mod LANES is 0, because lane 0 then holds row R-1 or R-2
and also row 0 of the next chunk, which is due one or two takes later.

Rows pass from ``u_complete`` to ``u_outlier`` through ``u_complete_out``, a
two-entry port register like those at the input streams (46 bits: the sum,
the row number and four chunk flags). The outlier unit's ready depends on the
head triple and on the job state, and the register keeps that logic out of
the take decision that ``u_complete`` sends to the lanes.

``u_outlier`` holds the row at the output of ``u_complete_out`` (the current
row) and compares the chunk's triples with it. It applies the rules of the
interface document, Outlier stream, adds ``value * a[col]`` for each triple
of the current row, and releases the row when a triple for a later row or
the chunk's TLAST arrives. It applies at most one product a cycle, the low
triple of a beat before the high one, so the activation buffer needs only one
read port for it. ``u_act_buf`` registers the column before its byte select,
because the outlier unit sits at the far end of the strip, so the activation
byte comes back two cycles after the request. The product is formed as two
partial products, one for each byte of the value, and both are added into the
row sum together. An operation therefore takes four stages (fetch, fetch,
partial products, add), and rows leave at up to one a cycle.

When the last row of a chunk leaves ``u_outlier``, the chunk's activation
buffer is freed. The next chunk's first row leaves no sooner than five cycles
later. The accumulator takes a row every cycle and writes a chunk's last word
four cycles after it takes the chunk's last row, and the gap keeps the next
chunk's first read behind every write of the chunk before. In every chunk the
word that holds row R-1 is written with 0 in its lanes above R-1, which is
where the zeros in the last result beat come from.

Chunk cycles
------------

The throughput figure of the requirements counts chunk cycles as follows.
Chunk ``c``'s count runs from the cycle after chunk ``c-1`` completed to the
cycle in which the accumulator writes the word that holds chunk ``c``'s last
row sum (``chunk_done``), both included. For chunk 0 the count starts with the
cycle in which the sequencer raises ``job_start``, which is cycle 1. The
CHUNK_CYCLES register holds the largest count of the job and saturates at
2^32-1.

Units
=====

Every module is named ``laiwu_<unit>`` and lives in ``rtl/laiwu_<unit>.v``.
Core modules take ``clk`` and an active-high synchronous ``reset``.

.. list-table::
   :header-rows: 1
   :widths: 18 16 66

   * - Instance
     - Module
     - Work
   * - ``u_regs``
     - ``laiwu_regs``
     - Register port and register file, both reset synchronizers in both
       domains, START crossing to the core and status crossing back,
       refusal rules, error bits.
   * - ``u_seq``
     - ``laiwu_seq``
     - Job and chunk phases. Issues ``job_start`` with R, K and the slot,
       keeps ``job_active``, starts rebuilds, holds ``table_valid``,
       ``table_parity`` and ``tables_done``, counts grants to 16R per chunk,
       measures chunk cycles and chunks done, and sends the status fields.
   * - ``u_index_in``, ``u_act_in``, ``u_outlier_in``
     - ``laiwu_skid``
     - Two-entry registered skid buffers at the input streams. Their ready
       output is a flop.
   * - ``u_act_buf``
     - ``laiwu_act_buf``
     - TUSER decode of the activation and codebook stream, two 64-byte
       activation vectors, ``vector_full`` (complete and not yet used by a
       rebuild) to the sequencer, activation bytes to the builder and the
       outlier unit. The outlier unit's column is registered before the byte
       select, so its byte comes two cycles after the request.
   * - ``u_codebook``
     - ``laiwu_codebook``
     - Codebook store (64 x 256 macro, two slots of 32 words). Assembles four
       beats into a word and writes it in a cycle the builder leaves free.
   * - ``u_builder``
     - ``laiwu_builder``
     - Eight pipelined dot-product units (``laiwu_dot4``, 32 INT8
       multipliers in all) with INT16 saturation and pair assembly. Writes
       one word to all eight banks every other cycle.
   * - ``u_bank[0..7]``
     - ``laiwu_bank``
     - Table bank (256 x 32 macro), the register for the builder's write
       beside the macro and the read/write select.
   * - ``u_dispatch``
     - ``laiwu_dispatch``
     - Deals index rows to lanes in rotation under the dispatch rule, checks
       index TLAST. Registers the lanes' free flags and treats the lane
       loaded in the previous cycle as busy.
   * - ``u_lane[0..LANES-1]``
     - ``laiwu_lane``
     - Two row slots with pending and in-flight masks, bank choice, request
       register and two running sums (20 bits), each with its own adder.
   * - ``u_xbar``
     - ``laiwu_xbar``
     - Request gather beside the banks, per-bank round-robin arbiter, merge
       compare and return select. Reports ``grant_count`` each cycle.
   * - ``u_complete``
     - ``laiwu_complete``
     - Collects finished rows from the lanes in row order and sign-extends
       the sums to 32 bits. Registers the lanes' done flags and skips a lane
       taken in either of the two previous cycles.
   * - ``u_complete_out``
     - ``laiwu_skid``
     - Two-entry port register between completion and the outlier unit, so
       completion sees a registered ready. Its ready clears with ``reset``.
   * - ``u_outlier``
     - ``laiwu_outlier``
     - Applies the order and range rules to the triples and adds the INT16 x
       INT8 products into the row's sum, one a cycle. Frees an activation
       vector when the last row of its chunk leaves, and leaves five cycles
       between chunks.
   * - ``u_accum``
     - ``laiwu_accum``
     - Accumulator (256 x 128 macro), read-modify-write of four sums a word,
       ``chunk_done`` and ``job_done`` to the sequencer, result drain and the
       result port registers.

Synchronizers, clock gates and SRAMs sit behind small wrappers:
``laiwu_reset_sync`` (three-flop reset synchronizer), ``laiwu_sync`` (two
flops, with a ``WIDTH`` parameter and no stage-count parameter, for toggles
and levels), ``laiwu_clock_gate`` (ICG cell with ``scan_en`` as test enable)
and the three SRAM wrappers. Each lane, the builder, the
outlier unit and the wide enabled registers are clock-gated, and each gate's
enable includes its domain's ``reset``, so a reset reaches flops behind a
closed gate.

The crossbar instance keeps its ``u_xbar`` prefix after flattening. Its
arbitration and merge logic is inside ``laiwu_xbar``, so the run scripts find
its cells, paths and region by name.

Lookup pipeline
===============

A lane holds two rows in two slots, which it fills in turn, and its older slot
is the one whose row entered first. It presents one request a cycle,
``{bank, word, half, slot}``. It serves the older row if that row has a
pending index it may request (the slot is valid, ``table_valid`` is high and
the slot's parity equals ``table_parity``), and otherwise the younger row
under the same condition. To spread the load, lane ``l`` in cycle ``t`` starts
its search at bank ``(t + l) mod 8``, takes the first bank in rotation in
which that row has a pending index, and takes the lowest-numbered pending
index of that bank. These choices change only the timing, never a sum.

.. list-table::
   :header-rows: 1
   :widths: 8 20 72

   * - Stage
     - Where
     - Work
   * - L0
     - lane
     - Choose an index and register the request.
   * - R1
     - lane to ``u_xbar``
     - Request wires, registered beside the banks. Routes run up to about
       200 um, so this stage does nothing else.
   * - X2
     - ``u_xbar`` over the banks
     - Round-robin arbitration per bank among the requesting lanes. The
       winner's word goes through the read/write select to the SRAM address
       pins.
   * - M3
     - bank
     - SRAM read (218 ps typical, 240 ps with the 10% derate, both
       estimates). Merge compare:
       each lane whose request this cycle is for the winner's bank and word
       is served by the one read, whatever half it wants. Output register.
   * - X4
     - ``u_xbar`` to the lane
     - The served entry goes back to its lane and is added into the slot's
       running sum. Each slot has its own adder, so the slot select, which
       fans out across the lane, stays off the add. A lost index returns to
       pending.

Grant or loss is back at the lane three cycles after the request register is
loaded. A lost index is pending again from the cycle after X4 and can be
presented then. There is no bypass from X4 to L0 within one cycle. Counting
from the clock edge that loads the request register at the end of L0, the
entry is in the running sum four edges later, at the end of X4. The
requirement allows five, and the spare cycle is held for timing closure.

In X2 each bank grants its round-robin winner, and the bank's pointer then
moves to the lane after the winner. A row is taken from its lane in row
order, no sooner than the second cycle after its last entry has been added,
because ``u_complete`` registers the done flags. The slot is then free for a
new row, and ``u_dispatch``, which registers the free flags too, can fill it
a cycle later than it could without the register.

``u_xbar`` counts lane lookups in ``grant_count``, so a read that serves three
merged lanes counts three. It takes the count from the registered served
flags, and the count reaches the sequencer two cycles after the read data. The
sequencer loads 16R when a table completes and subtracts the count each cycle,
and the next rebuild waits for zero. A late count only delays the rebuild.

The bank address and control pins take both the lookup address and the
builder's write. The builder's ``table_we``, ``table_addr`` and ``table_wdata``
are registered beside each macro ahead of the select, so the write is on the
macro port in the cycle after ``table_we``. Hold buffers for the write inputs
go on that register's path, so none lands on X2. Lookups do not run during a
rebuild, because ``table_valid`` is low, so the select does not have to choose
between a read and a write.

Bank write margin
-----------------

The last table write of a rebuild must be in its bank before the first lookup
read of the new table reaches the bank port (Protocol model, F5). The model
takes the tightest timing that the rules allow: the write on the port up to two
cycles after ``table_we``, ``rebuild_done`` in the cycle after the last
``table_we``, ``table_valid`` high in the cycle after ``rebuild_done``, and
L0 using ``table_valid`` and ``table_parity`` directly. It passes with the
write three cycles after ``table_we`` and fails at four, when the last write
and the first read meet on the bank port in the same cycle. The margin is
therefore one cycle.

The RTL has more. The write is on the port one cycle after ``table_we``, and
each lane registers ``table_valid`` and ``table_parity`` into its slot
request flags before L0 uses them, so the first read of a new table reaches
the port no sooner than five cycles after the last ``table_we``. A register
added on the builder's write path uses up this margin, and one added on the
``table_valid`` path adds to it. ``laiwu_bank`` asserts in simulation that no
read meets a write.

The lane, request, grant, replay and merge rules form a memory access
protocol with replay. They were model-checked before the lane and crossbar RTL
was written (Protocol model).

Memories
========

.. list-table::
   :header-rows: 1
   :widths: 14 18 6 12 18 20 12

   * - Role
     - Macro (um)
     - Count
     - Words x bits
     - Wrapper
     - Contents
     - IR power
   * - table bank
     - fakeram7_256x32 (8.36 x 42.0)
     - 8
     - 256 x 32
     - ``laiwu_sram_256x32``
     - 512 entries a bank, two a word
     - 3 mW each
   * - codebook store
     - fakeram7_64x256 (33.25 x 46.8)
     - 1
     - 64 x 256
     - ``laiwu_sram_64x256``
     - two slots of 32 words of 8 centroids
     - 8 mW
   * - accumulator
     - fakeram_256x128 (16.72 x 84.0)
     - 1
     - 256 x 128
     - ``laiwu_sram_256x128``
     - 1,024 INT32 sums, four a word
     - 6 mW

All three macros are single-port. Codebook word ``{slot, g}`` holds centroids
``8g`` to ``8g+7``. Accumulator row ``r`` is in word ``r[9:2]``, bits
``[32*r[1:0]+31 : 32*r[1:0]]``. The accumulator does one read-modify-write for
each word of four rows, two cycles a word, so it keeps up with one row a
cycle.

Each wrapper has the ports ``clk``, ``ce``, ``we``, ``addr``, ``wdata`` and
``rdata``. A read (``ce`` = 1, ``we`` = 0) gives ``rdata`` in the next cycle
only. After a cycle with ``ce`` = 0, ``rdata`` is unknown, and a write cycle
returns the old word, so a user registers ``rdata`` if it needs it later.
Simulation models of the macros are in ``rtl/models/`` and are not read by
synthesis. The kit ships none for the 64 x 256 macro.

The macros' Liberty is typical only. Their timing carries a 10% derate, and
the figures below that rest on it are marked as estimates. Their pins are on
the left edge in M4, so they are placed in R0 or MY only.

Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1
   :widths: 14 22 22 42

   * - Clock
     - Functional period
     - Shift period
     - Domain
   * - ``clk``
     - 833 ps (1.2 GHz)
     - 10 ns
     - everything except the register port
   * - ``reg_clk``
     - 5 ns (200 MHz)
     - 10 ns
     - register port and register file

The core clock is a quarter of the 4.8 GHz HBM3E data clock, so the weight
streams arrive without a crossing. The two clocks are asynchronous to each
other. Configuration crosses into the core as data qualified by a START toggle,
and status comes back through a request and acknowledge handshake.

.. list-table::
   :header-rows: 1
   :widths: 12 16 16 56

   * - Mode
     - ``scan_en``
     - ``scan_mode``
     - Clocks
   * - ``func``
     - 0
     - 0
     - 833 ps and 5 ns
   * - ``shift``
     - 1
     - 1
     - both at 10 ns (100 MHz)

The function is specified at the periods of ``func`` only. Other periods,
such as both clocks at 10 ns with ``scan_en`` low, are not supported.

Timing is signed off at SS (0.63 V, 100 C) with 5% OCV, and hold also at FF.
Uncertainty is 25 ps for setup and 8 ps for hold in both modes.

Reset synchronizers
-------------------

``rst_n`` and ``reg_rst_n`` are asserted low and asynchronous at the pins.
Each goes through a ``laiwu_reset_sync`` in its own domain and another in the
other domain, four synchronizers in all. Inside the domains the resets are
used synchronously, because no ASAP7 scan flop has an asynchronous reset.

A synchronizer is three plain flops, ``stage1``, ``stage2`` and ``stage3``.
Its outputs are ``reset_early`` (from ``stage2``) and ``reset`` (from
``stage3``), both active high. Ready and acknowledge flops clear from
``reset_early``, and all other logic clears from ``reset``. Nothing but
``stage2`` loads ``stage1``. A later review of the plan settled this rule
(the design review, R2-2). If ready flops cleared from the first stage, a first
stage that went metastable as the pin rose could resolve one way at a ready
flop and the other way at the second stage, and the ready flop would be
released a cycle before the logic behind it.

The table gives the edge of the synchronizing clock at which each step happens
after the pin changes. The range is one edge wide because the first stage may
sample the pin inside its setup and hold window and keep the old level for one
more cycle.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Step
     - Pin falls
     - Pin rises
   * - ``stage1`` takes the pin level
     - edge 1 or 2
     - edge 1 or 2
   * - ``reset_early`` changes
     - edge 2 or 3
     - edge 2 or 3
   * - ready and acknowledge flops cleared, or free to rise
     - edge 3 or 4
     - edge 3 or 4
   * - ``reset`` changes
     - edge 3 or 4
     - edge 3 or 4
   * - logic loads its reset values, or runs its first cycle
     - edge 4 or 5
     - edge 4 or 5

A ready flop therefore drops one edge before the logic behind it is reset, and
a ready that rises at edge 3 (or 4) after release can complete a transfer only
at edge 4 (or 5), when the logic runs. No port accepts a transfer while the
logic behind it is in reset.

Crossing
--------

START crosses as a toggle, ``start_toggle``, through a two-stage ``laiwu_sync``
into the core. ROWS, CHUNKS and SLOT travel beside it as qualified data. They
are held stable while BUSY is set, so the core can sample them in the cycle it
sees the toggle change. A register reset clears them only at its fourth or
fifth reg_clk edge, long after the core has stopped taking START at its second
or third clk edge, so the core never samples them while they change.

Status returns as a toggle handshake. The core toggles its request when it has
a message, and the register side captures the message and toggles its
acknowledge. A message carries ``busy``, ``done``, ``start_seen`` (the last
START toggle value the core took), the error events since the previous
message, ``chunk_cycles`` and ``chunks_done``. The core sends a new message
when a field changes and the previous one has been acknowledged. It updates
``start_seen`` in the same message as ``busy`` and ``done``, so no message
shows a START taken while the job still reads idle. BUSY reads 1 while
``start_toggle`` differs from ``start_seen``, so STATUS shows a START as
busy from the access that wrote it.

Every edge detector compares its synchronized input with a last-seen register.
While either domain is in reset, and for a window after, each detector copies
its synchronized input into its last-seen register and reports nothing. A reset
of one side changes that side's toggles, and the masking stops the other side
from taking the change as an event. Masking in each domain starts with the
``reset_early`` of its synchronizer of the other reset. That is soon enough,
because the side being reset changes its toggle only at its fourth or fifth
edge after the pin falls. The detecting domain's reset synchronizer therefore
takes the pin no later than its toggle synchronizer takes the changed toggle,
and its second stage is set by the time the change is compared. A handshake in
flight when either side is reset is abandoned.

After either reset ends, the core sends its current status once, even if no
field has changed. The register side shows STALE, and BUSY reads 1, from the
moment it sees either reset until that message arrives. START is refused while
BUSY is set. A later review of the plan settled this rule (the design review,
R2-3). Without it a reset of one side alone leaves the two sides disagreeing
about whether a job runs. After ``reg_rst_n`` alone the register side would
read idle while the core runs, and after ``rst_n`` alone it would read busy
forever.

Reset length
------------

``rst_n`` and ``reg_rst_n`` must each be held low for at least 20 ns, which is
four reg_clk periods, with both clocks running. We derive it below with
Tr = 5 ns for reg_clk and Tc = 0.833 ns for clk, and with the edge counts of
the table above. A domain's view of the other domain's reset is the OR of
``reset_early`` and ``reset`` from its synchronizer of that reset. It starts
at the second or third edge after the pin falls and ends at the third or
fourth edge after the pin rises. Nc is the core's window in clk cycles and Nr
the register side's window in reg_clk cycles.

1. Capture. A pulse reaches all four synchronizers once it holds an edge of
   the slower clock clear of the first flop's setup and hold window, so a
   little over 5 ns would do.

2. Overlap. At four reg_clk periods, both synchronizers of the reset have
   asserted ``reset`` before the pin rises. The register side takes up to its
   fourth edge (20 ns) and the core up to 3.3 ns. Both domains are then in
   reset together, and the side being reset changes its toggles, at its
   fourth or fifth edge after the fall, no later than one period of its clock
   after the pin rises. With a shorter pulse that change could come later,
   after the other side had stopped masking.

3. Core window. The register side holds ``start_toggle`` cleared while its
   own ``reset`` is asserted, which lasts until its third or fourth edge after
   ``reg_rst_n`` rises. We take 4 Tr after the rise as the latest time the
   toggle can change, a bound that holds for any pulse length. The core acts
   on the change up to four clk edges later (two synchronizer stages, one edge
   of metastability and the compare). The core's view of the reset can end
   just after 2 Tc past the rise, at its third edge, so the window needs
   (2 + Nc) Tc >= 4 Tr + 4 Tc. With Tr = 6 Tc that is Nc >= 26.

4. Register-side window. The core clears its message toggle at its fourth or
   fifth edge after ``rst_n`` falls, by 4.2 ns, and the register side acts on
   it within four reg_clk edges, by 24.2 ns. The register side's view of
   ``rst_n`` lasts at least until its third edge after the rise, more than
   30 ns after the fall, so in functional mode the view alone covers the
   change and Nr may be 0.

5. First status. The core sends its first message once its own reset and its
   view of ``reg_rst_n`` have ended and its window has run out, at clk edge
   4 + Nc or 5 + Nc after the later pin rises. The register side masks until
   its own reset and its view of ``rst_n`` have ended and Nr more cycles have
   passed, through its edge 4 + Nr after the rise at the latest. A message is
   acted on no sooner than two reg_clk periods after it is sent, so
   (3 + Nc) Tc + 2 Tr > (4 + Nr) Tr, which with Nr = 2 gives Nc >= 22.

6. STALE. The first message is taken at most (5 + Nc) Tc + 4 Tr after the
   later pin rises, and STALE clears then.

In shift mode both clocks run at 10 ns, so four reg_clk periods are 40 ns, and
that is the minimum length there. Counting edges of the two 10 ns clocks, the
core's cleared toggle can be acted on as late as the register side's ninth
edge after the fall. A 40 ns pulse keeps the view until the seventh edge at
the earliest, and two window cycles mask through the ninth, which is why Nr is
2. With both clocks at 10 ns, steps 3 and 5 give Nc >= 6 and Nc >= 2.
``laiwu_regs`` uses Nc = 40 and Nr = 2 in both modes.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Window
     - Functional
     - Shift
     - ``laiwu_regs``
   * - core window Nc (clk cycles)
     - at least 26
     - at least 6
     - 40
   * - register-side window Nr (reg_clk cycles)
     - at least 0
     - at least 2
     - 2
   * - first status after the later pin rises
     - at most 58 ns
     - at most 490 ns
     -

A reset also clears the ready and acknowledge flops at the ports, so the first
transfer after it can complete at the fourth or fifth edge of the port's clock
after the pin rises. The interface document, Resets, gives what each port does
during and after each reset.

Reset of one domain alone
-------------------------

``rst_n`` alone clears the core state and aborts a running job, and the
stream readies go low. The register side shows CORE_RESET while it sees the
reset, then STALE and BUSY until the core's first status. If the register
side saw BUSY and not STALE when it saw the reset, it sets JOB_ABORTED. The
codebook and accumulator SRAM contents are kept. A codebook load in progress
stops: its written words stay, the partly assembled word is discarded, and the
next codebook beat is beat 0 of a load. The next job's chunk 0 overwrites the
old sums.

``reg_rst_n`` alone sets the registers to their reset values and clears ERROR.
A running job continues. The register side shows STALE and BUSY until the core
re-sends its status, and START is refused until then.

Floorplan and clocking
======================

The block is a strip between the HBM controller's data path on its north long
edge and the vector normalization unit on its south edge. Its height is set by
the accumulator macro, which stands at the east end from the south core edge
to the north one, so no short rows remain beside it. The macro is 84.0 um
tall, which rounds up to 312 rows and a core height of 84.24 um.

The width was set at RTL freeze from the specification's starting utilization
of 46%, and the outline never grows after this. The frozen RTL synthesizes to
63,982 cells with 8,562.5 um2 of area. The ten macros cover 5,769.5 um2 by
their LEF outlines: eight banks of 8.36 x 42.0 um, the codebook store of
33.25 x 46.8 um and the accumulator of 16.72 x 84.0 um. The 14,332.0 um2 of
cells and macros need a core of 14,332.0 / 0.46 = 31,156.6 um2, which at
84.24 um is 369.85 um wide. Rounded up to whole sites of 0.054 um, that is
6,850 sites.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Outline
     - Size
   * - core
     - 369.900 x 84.240 um (6,850 sites by 312 rows), 31,160.4 um2
   * - die
     - 372.060 x 86.400 um with a margin of 1.08 um, 32,146.0 um2
   * - aspect ratio of the core
     - 4.39:1
   * - starting utilization
     - 45.99%

The flow and the floorplan check (``scripts/check_floorplan.tcl``) agree on
this. The flow reports 14,332 um2 at 46% when it makes the floorplan, and the
check, which computes the starting utilization from the synthesized netlist
and the floorplan's core, measured 45.99% on a full run from a clean
checkout. Note that the synthesized area has plain flops. The swap to scan
flops after floorplan raises the design area to 15,127 um2 (49%), and
placement, repair and the clock tree add more.

The flow places the codebook store at 8% of the core width, centres the bank
row at 60% of the width and puts the accumulator flush with the east edge
(``flow/macros.tcl``). The pin fields are also placed at fractions of the
width (the integration notes, Outline and pins). The table gives the regions
in the frozen outline, with x counted from the west edge of the core.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - x (um, approx.)
     - Region
   * - 0 to 30
     - register interface, synchronizers, scan ports on the west edge
   * - 30 to 115
     - ``act_`` skid buffers under their pins, codebook store against the
       south edge (30 to 63), activation buffer, table builder
   * - 115 to 170
     - west lane group
   * - 170 to 275
     - eight banks in one row against the south edge, in four mirrored pairs
       whose pins face a shared 8 um channel, and ``u_xbar`` above them
   * - 275 to 330
     - east lane group, ``u_dispatch`` under the ``index_`` pins
   * - 330 to 370
     - completion, outlier unit and accumulator control under the
       ``outlier_`` pins, ``result_`` pins on the south edge, accumulator
       macro (353 to 370)

The banks sit in the middle because each lane talks to all eight banks. This
keeps the worst lane-to-bank route near 200 um, where banks spread along the
strip would make it 350 um. Every port register sits under its pin. The
builder's writes to the banks are not latency-bound and get a pipeline
register next to the banks. Each SRAM input needs about 50 ps of hold
(estimate, typical-only Liberty), so a soft keep-out of 3 um, room for about
five buffers an input, is kept beside the macro pin edges.

.. list-table::
   :header-rows: 1
   :widths: 14 40 14 32

   * - Edge
     - Interfaces
     - Pins
     - Layers
   * - north
     - ``index_``, ``act_``, ``outlier_``, and ``clk`` and ``rst_n`` in the
       centre
     - 269
     - M5, M7
   * - south
     - ``result_``
     - 131
     - M5, M7
   * - west
     - ``reg_``, ``scan_``
     - 103
     - M4, M6

Layers and power grid
---------------------

Signals stay at or below M7, and the router uses M2 to M7. Standard-cell
rails are on M1 and M2, and the power grid straps are on M8 (horizontal) and
M9 (vertical), with via stacks down to the rails and a macro grid onto each
SRAM's M4 supply pins. The supply pins ``VDD`` and ``VSS`` are on M9. For IR
analysis each rail is fed where the chip's bumps land on M9, every 50 um, and
the macros draw the powers in the Memories table, 38 mW in all, on top of
their Liberty power. The static drop must stay within 3% per rail, which is
this block's own share of the chip's drop.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Layer
     - Grid (each rail)
   * - M9
     - 1.4 um straps every 5 um across the whole core, macros included,
       VDD at x = 2.08 + 5k um and VSS 2.5 um east of it, 1.1 um gaps.
       pdngen's second pass leaves out a strap beside a strap of the other
       supply from its first pass, so
       ``flow/pdn_mesh.tcl`` adds each strap of this pattern that is
       missing (``VSS`` at x = 354.58 um, over the accumulator's west
       edge) before the last pass gives it vias
   * - M8
     - 0.3 um straps every 1.62 um on rails of their own supply, across the
       whole core, VDD at y = 2.43 + 1.62k um and VSS 0.81 um above it
   * - M5
     - over the SRAMs only: 0.216 um stripes every 2 um, with a via onto
       every M4 supply pin they cross
   * - stacks
     - M2 to M9 at every M9 strap on every rail, two cuts wide. M5 to M8 over
       the SRAMs, two cuts tall. M8 to M9 at every crossing.
   * - M1, M2
     - 0.018 um rails on the rows

We derive the grid from the current that one bump must spread. Run P4 drew
97.9 mW at sign-off's 0.7 V supply (72.7 mW of it in the macros), so each
rail carries 140 mA. The die holds 16 VDD and 14 VSS bumps, 8.8 and 10 mA
each on average. The bank row is the hot spot. Its 75 mA per rail on
105 x 42 um is fed by about five bumps of each rail, 15 mA each. The budget
is 3% of 0.7 V, 21 mV per rail. The grid aims at 2.5% (17.5 mV), so that
the power of the routed design can grow by a fifth before the limit is
reached.

Sign-off takes 0.4 ohm per square for M8 and M9. The M9 straps cover 28% of
the width per rail, 1.43 ohm per square along them, and a 16 um pad lands on
three of them. The M8 straps cover 18.5% of the height per rail, 2.2 ohm
per square across. They can be no wider than about 0.38 um in the rows,
where the other supply's stacks stand one row (0.27 um) away. From a bump
feeding 15 mA over about 5 um, into a sheet of about 1.8 ohm per square out
to 25 um, the mesh drops 15 mA x 1.8 / 2 pi x ln(25 / 5) = 7 mV. A bank's
9.3 mA goes down through 104 stacks from M8 to M5, of 14 ohm with two cuts
on each level, and 220 vias onto its M4 pins, about 1.5 mV. A stack to the
rails carries some 4 uA, below 0.5 mV with the rail between stacks. That
is about 10 mV (1.4%) by hand. Sign-off's IR check, run on the routed
database of run P4 with this grid in place of the first one, gave 13.1 mV
(1.87%) on VDD, at bank 1, and 13.0 mV (1.86%) on VSS, at bank 3.

Sign-off's grid and IR checks passed while the M9 ``VSS`` strap at
x = 354.58 um was missing, so the project counts the straps itself.
``make strap-check`` (``scripts/strap_check.tcl``) takes the core from the
final database and the pattern from the table above, with strap positions
as centres, and fails on a strap that is missing, extra, on the wrong
supply, narrower or wider than the table, or short of the core's extent. In
this outline that is 74 M9 straps of each rail, and 52 ``VDD`` and 51
``VSS`` straps on M8.
Via-stack pads, which are under 5 um long, are not counted as straps.

The grid keeps clear of the crossbar's tracks. Over the rows it adds
nothing on M5 to M7 but the stacks' pads, which are two cuts wide under each
M9 strap, as in the first grids. M5 stripes and the M5 to M8 stacks lie over
the macros only. Vias from M5 up to M9 have their cuts 0.078 and 0.114 um
apart, because pdngen's default arrays break the deck's V6 and V8 spacing.

Clock structure
---------------

``clk`` enters at the middle of the north edge, and ``reg_clk`` on the west
edge among the register port pins. Both trees are built by the flow's tree
builder (TritonCTS) from LVT buffers (BUFx4, BUFx8 and BUFx12). The tree is
routed on the upper layers, so it is built and timed with the wire resistance
of M5 instead of the platform's default for clock wires.

Two changes to the netlist come before the tree is built (``flow/cts.tcl``):

1. The ten SRAM clock pins are taken off the clock net. Left on it, the
   builder would give the SRAMs a tree of their own, clocked well ahead of
   their registers, and hold repair would pay for the gap on every SRAM
   input.

2. Every clock gate is cloned by location. The RTL has one gate
   (``ICGx1_ASAP7_75t_L``) for each enable, 97 in all, and a gate can drive
   up to 960 registers. The gated registers of each gate are split into
   clusters of at most 24 by recursive bisection of their locations, along
   the wider extent each time, and every cluster is driven by its own clone
   of the gate, placed at the cluster's centre. The clones share their gate's
   clock, enable and ``scan_en``. The 97 gates become 554.

With the gates split, every gate can be a leaf driver about as deep as the
builder's own cluster buffers. Left to itself, the builder puts the gates on a
branch of their own and pads the free registers to match, which is what gave
the wide spread of the first clock tree (run P3 in the run records). Up to
run P6 the builder also built a small tree under every clone (a root buffer
and two leaf buffers), so a gated register sat nine cells deep and the free
registers were padded to ten with three delay buffers. Since run T1 the
builder is given the two clock nets alone (``-clk_nets {clk reg_clk}`` in
``CTS_ARGS``), so each clone drives its registers directly, and eight clones
share a leaf buffer instead of four, which takes one more level out of the
gated branch.

After the tree is built (``flow/post_cts.tcl``), each SRAM gets a clock
buffer of its own (BUFx16f). We find the nearest ungated register that shares
a net with the SRAM, place the buffer beside that register's leaf buffer and
feed it from the net above that leaf, so that the SRAM is clocked with the
leaf and no register shares a net with the SRAM's 25 fF clock pin and the
long wire to it. In run P4 the SRAMs hung on register leaves, and the
accumulator's leaf, which also clocked eleven ``u_outlier_in`` port
registers, made the port-register skew and the clock slew miss. No useful
skew is given to the banks.

Each clone is also sized to its register count (ICGx1 up to 6 registers,
ICGx2 to 12, ICGx3 to 18, ICGx4 above). Two causes of late port registers
are removed next. A free register more than 25 um from its leaf buffer moves
to the nearest leaf buffer of free registers, because the builder's clusters
left a few far out (``u_accum.queue_read_q`` 62 um away and 20 ps after its
neighbours at TT). A buffer that drives more than 10 buffers or gates of the
tree is split in two by location, because one branching buffer in the east
drove 18 leaf buffers and made the ``u_index_in`` and ``u_outlier_in`` port
registers 15 ps later than the western ones at SS.

The functional SDC is then read again, so that the port budgets count from
the mean clock arrival of the built tree. Every clock driver whose load pins
read over 55 ps of slew at SS on placement parasitics goes up one size, and a
driver already at its largest size is split in two by location, for at most
eight rounds. This leaves room under the 60 ps limit at TT once routed. The
builder's delay buffers on the free registers' trunk, which it added to match
the gated branch, are then removed one by one while the free registers
arrive more than 14 ps (about half a buffer) after the gated ones on average
at SS. The SRAM inputs get 28 ps of hold uncertainty in the flow alone (the
specification's 8 ps plus 20), because extraction read their hold up to
18 ps worse than global route did in run P4. The scan chains are reordered
by clock leaf (Scan chains), and the first register of each chain then gets
the same 28 ps, because a chain can start on a gate clone that is clocked
well after the free register that the ``scan_in`` budget follows (27 ps at
FF for ``scan_in[6]`` in run P7, which missed hold by 3.9 ps). Repair then runs: slew and fanout first,
because the enable nets of the clones reach this stage unbuffered, with 20%
of slew and 10% of capacitance in hand, then setup and hold at both corners
with a hold margin of 10 ps.

We measured the effect of the split on the trial placement that run P3 took
through the clock tree, with the same clock scripts run outside the flow, at
SS with placement parasitics. The table gives the clock arrival at the 10,765
scan flops on ``clk``. The 137 on ``reg_clk`` lie between 148 and 161 ps in
both cases.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Clock arrival at the ``clk`` registers
     - Gates as the builder places them
     - Gates split by cluster
   * - earliest to latest
     - 358 to 515 ps
     - 356 to 449 ps
   * - 5th to 95th percentile
     - 364 to 501 ps
     - 376 to 410 ps
   * - median
     - 423 ps
     - 395 ps

We aim at about 200 ps of insertion delay at the port registers, 30 ps of
skew among them and 60 ps of clock slew at the typical corner.
``scripts/clock_report.tcl`` measures these on the routed block. The
structure up to run P6 put 338 ps into the registers at SS and 250 ps at TT,
with a spread of 49 ps at SS among the port registers. The present one, first
routed in run P7, puts 272 ps into the registers at SS and 202 ps at TT, so
insertion meets its aim. Routed, its port registers spread over 34.3 ps at
SS, 29.0 ps at TT and 26.2 ps at FF (run P8): the index and outlier streams'
port registers in the east hang on trunk branches with long wires and come
last, the activation stream's in the west first. The tree stage's estimate
had put that spread at 22 ps at SS and global route at 27 ps; the long
branches came out slower once their wires were extracted. The ECO stage
therefore balances the port registers on the extracted parasitics (Cell
flavours): clock buffers above the latest port registers go from the L to
the SL flavour, which moves no wire. In run P9 it swapped 21 buffers, and
the spread came to 23.6 ps at SS, 23.6 ps at TT and 24.1 ps at FF, within
the aim at every corner. The stricter count of Port budgets, from the
``clk`` pin, needs less insertion than this and does not hold yet, so the
port budgets are met against the mean clock arrival, as sign-off counts
them.

Scan chains
-----------

Every flop is a scan flop. The RTL has plain flops, ``scan_in`` unread and
``scan_out`` tied to 0. After floorplan the flow swaps every flop for an SDFH
scan flop of the same drive and flavour, and after global placement it
stitches the chains by location. There are eight chains, split by clock
domain.

.. list-table::
   :header-rows: 1
   :widths: 30 16 54

   * - Ports
     - Clock
     - Flops
   * - ``scan_in[6:0]``, ``scan_out[6:0]``
     - ``clk``
     - seven chains of 1,537 or 1,538
   * - ``scan_in[7]``, ``scan_out[7]``
     - ``reg_clk``
     - one chain of 137

Each chain takes a horizontal band of its domain's flops, runs east along the
lower half of the band and back west along the upper half, so that both of
its ends lie near the scan pins on the west edge. Once the clock tree is
built, ``scripts/scan_restitch.tcl`` reorders each chain so that flops on one
clock leaf follow each other. Leaves keep their order along the band, and
where two leaves meet, the later-clocked one launches if that costs little
wire. A hop between leaves sees their skew and needs hold buffers, so this
cuts the hops from about 7,650 to about 1,800. A synchronizer's first stage
is followed on its chain by its own second stage, so in shift mode too it
feeds nothing else, and no chain ends on a first stage. The SDFH cell has
only an inverted output, so the data inverts at every flop of a chain. Clock
gates are ICG cells behind ``laiwu_clock_gate``, whose test enable is
``scan_en``.

``scripts/scan_shift.sh`` checks the chains of the final netlist. It traces
every chain from its ``scan_in`` to its ``scan_out``, simulates the netlist
and shifts a flush pattern and a random pattern through every chain, with
one capture between them: both clocks stop, ``scan_en`` falls, each clock
gives one edge, ``scan_en`` rises and shifting resumes. It fails if a chain
cannot be traced, mixes clocks or leaves a scan flop off every chain, if any
bit of the two patterns comes out wrong, if the capture leaves a chain as a
shift would, or if a change of ``scan_en`` comes less than 12 ``clk`` periods
(9.996 ns) before the next rising edge of either clock or less than one
period after the last. That protocol is what the flow's multicycle path from
``scan_en`` assumes. ``make scan-shift-cases`` shows the check failing on a
cut chain and on ``scan_en`` moved too near an edge.

Cell flavours
-------------

LVT is the base flavour for flops and clock buffers. SLVT is added only by
repair and by the ECO stage, to at most 28% of cells.

The ECO stage mends what is left on the routed database by flavour swaps
alone. The L, R and SL flavours of a cell share footprint and pins, so a swap
moves no wire. It first balances the clock of the ``clk`` port registers
(``flow/eco_clock.tcl``), in a session of its own with only the SS libraries
and the flow's SPEF loaded, since several corners in one session mix their
delays: the nearest L buffer above the latest port register goes to SL, unless
a port register below that buffer comes within 12 ps of the earliest, in which
case the next buffer up is taken, until the spread is within 24 ps. The spread
and the worst setup and hold are then reported at FF and at TT, in one session
each. ``flow/eco_vt.tcl`` follows, also one corner a session
(``flow/eco_vt.sh`` runs the sessions in turn). At SS, cells on setup paths
under 2 ps go one flavour faster and drivers of slew misses go to SL. Then,
round by round, a session at FF lists the cells on hold paths under 2 ps,
and a session at SS takes each one flavour slower where its worst setup path
keeps 20 ps (8 ps in a second phase that may also take the launch flop),
until no hold path is under 2 ps or a round swaps nothing. Last come the
figures at SS, FF and TT. This step leaves clock-tree cells and clock gates
as they are, and reads the flow's SPEF and the committed SDC with
``scan_en`` held, as sign-off does. Up to run P9 it loaded SS and FF in one
session, and there it read hold at FF a few ps worse than sign-off (on run
P9's database -0.3 ps after the ECO against sign-off's +2.5 ps) and slowed
49 cells for hold. On the same database, in one-corner sessions, it finds 3
hold endpoints under 2 ps at FF instead of 51, mends them with 3 launch
flops, and reads +2.5 ps at FF afterwards.

Sizes and margins
=================

Port budgets
------------

Each input goes into a flop through at most a little logic, and each output
comes from a flop, so no path runs from an input port to an output port. Inputs
are driven by BUFx2_ASAP7_75t_L and outputs carry 5 fF. A stream's budget holds
for its ready signal too. Sign-off counts the outside delay from the mean clock
arrival at the block's registers, so what is left inside the block is the period
less the outside delay and the setup uncertainty. A register's offset from that
mean, which we hold to 30 ps, comes off this figure.

.. list-table::
   :header-rows: 1
   :widths: 26 14 14 16 30

   * - Interface
     - Clock period
     - Outside
     - Inside
     - Path inside
   * - index stream
     - 833 ps
     - 330 ps
     - 478 ps
     - pin to flop, and ``index_tready`` flop to pin
   * - activation and outlier streams
     - 833 ps
     - 415 ps
     - 393 ps
     - pin to flop, and ``act_tready`` and ``outlier_tready`` flop to pin
   * - result stream
     - 833 ps
     - 375 ps
     - 433 ps
     - flop to pin, and ``result_tready`` pin to flop
   * - register port
     - 5 ns
     - 2.75 ns
     - 2.225 ns
     - both ways
   * - scan ports (shift)
     - 10 ns
     - 4 ns (40%)
     - 5.975 ns
     - both ways

The tightest outputs are ``act_tready`` and ``outlier_tready``. Counted from
the clock edge at the ``clk`` pin, each has 833 - 415 - 25 = 393 ps, less its
flop's clock insertion delay with the 5% late derate, for clock-to-output and
the route to the pin. At 250 ps of insertion that leaves 130 ps, which was
about 4 ps short for a register 40 to 50 um from its pin (the design review,
DR-10). With the ``act_`` pins over standard cells and their registers
beneath, and the insertion at the port registers held to about 200 ps, it
leaves 183 ps. Sign-off's mean-arrival reference removes the insertion from
this sum, but we keep to the stricter count so that the budget also holds if
the top level refers its delays to the ``clk`` pin.

At the trial placement, with ideal clocks, ``act_tready`` has +194.5 ps and
``outlier_tready`` +231.9 ps, so clock-to-output and the route take 198.5 ps
for ``act_tready``. The insertion delay of its flop must still come out of
the slack. Under the stricter count the slack stays positive only while that
insertion, with the late derate, is below 194.5 ps, which is about 185 ps
before the derate and a little less than the 200 ps aimed at. DR-10 is
therefore judged on the timing after clock tree synthesis. After the first
clock tree (run P3) the flop was clocked 422 ps late, and with the present
clock structure no ``clk`` register is clocked earlier than 356 ps (Clock
structure), so the stricter count does not hold.

X2 and M3
---------

X2 starts from the R1 register beside the banks and ends at the SRAM address
pin. It has 833 - 25 ps less the address setup of 55 ps (50 ps typical with
the 10% derate, an estimate), which leaves 753 ps before OCV for clock-to-Q,
the LANES-way round-robin choice, the word select and the read/write select. In
the plan as first drawn, a 200 um route and about 110 ps of hold buffers from
the builder's write sat in this stage, and the path came to about 873 ps
(the design review, DR-6). R1 now carries the route, and the write's hold
delay sits ahead of the select. At the trial placement the worst ``u_xbar``
path is such an X2 path, from an R1 register to a bank address pin, with
-0.3 ps of setup slack. Routed, it had +1.9 ps in run P4, the block's worst
setup path.

M3 starts at the bank clock pin. The read takes 240 ps with the derate (an
estimate), and the merge compare runs beside it from registered addresses, so
the plan expected M3 to have about 500 ps to spare. That is why the bank
clock pins may take late useful skew, which moves time from M3 into X2. At
the trial placement the worst path from the SRAM read data to the crossbar's
entry register has +168.4 ps with ideal clocks. That is less than the plan
expected, but still far more than the few picoseconds that X2 lacks there.

Timing at the trial placement
-----------------------------

The trial placement (run P2 in the run records) was made on the frozen RTL
in a trial outline of 390.10 x 84.24 um, before the outline was set. It is
timed at SS with placement parasitics and ideal clocks, before the flow's
timing repair, so its figures are estimates.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Figure
     - Run P1
     - Run P2
   * - worst setup slack (WNS)
     - -202.6 ps
     - -38.5 ps
   * - total negative slack (TNS)
     -
     - -2.16 ns
   * - worst ``u_xbar`` setup slack (X2)
     -
     - -0.3 ps
   * - SRAM read data to the entry register (M3)
     -
     - +168.4 ps
   * - ``act_tready``, ideal clocks
     -
     - +194.5 ps

Run P1 was made before the RTL changes that registered the lanes' done and
free flags, added ``u_complete_out`` and the activation buffer's column
register and gave each lane slot its own adder. The worst path of run P2
starts at ``u_seq.job_active``, crosses the strip into the outlier unit's
ready and ends at the enable of ``u_complete_out``.

Chunk bound
-----------

The requirement is at most 600 + 44,800/LANES cycles for a 1,024-row by
64-column chunk with uniformly random indices and 1% outliers (each weight an
outlier with probability 0.01, about 655 triples a chunk), rebuild included.
A chunk spends about 520 cycles on the rebuild, then the lookups, and a short
tail through completion, outliers and the accumulator. The eight
banks give at most eight reads a cycle, so the 16,384 lookups of a chunk need
at least 2,048 cycles at any lane count, less what merging saves, which is
little for random indices (50 to 80 merged lookups a chunk). With more lanes
the lookup time therefore levels off, near 2,430 cycles at 18 lanes.

The reference model measures the lookup policy of this specification with its
cycle model (``python3 model/laiwu_gemv_ref.py throughput``). The standard run
has 8 jobs of 5 chunks of 1,024 rows and 64 columns, with uniform indices and
1% outliers (seed 1). It takes the rebuild as 515 cycles and never lets the
index stream or the activations run late. Because 16 to 18 lanes have the
least margin, a longer run of 150 chunks (30 jobs of 5, seed 2) was made for
them. The RTL figure is the longest chunk that the testbench's sustained run
(``+test=workload``, R = 1,024, K = 4) reads from CHUNK_CYCLES. The reference
model counts chunk 0 from START and the later chunks as the specification
does. Mean and worst are taken over chunks 1 to 4 of each job.

.. list-table::
   :header-rows: 1
   :stub-columns: 1
   :widths: 30 10 10 10 10 10 10 10

   * - LANES
     - 12
     - 13
     - 14
     - 15
     - 16
     - 17
     - 18
   * - bound (cycles)
     - 4,333
     - 4,046
     - 3,800
     - 3,586
     - 3,400
     - 3,235
     - 3,088
   * - estimate from the plan's cycle model
     -
     -
     -
     -
     - 2,960
     -
     - 2,942
   * - reference model, lookup cycles (mean)
     - 2,716
     - 2,632
     - 2,554
     - 2,498
     - 2,458
     - 2,449
     - 2,430
   * - reference model, chunk (mean)
     - 3,231
     - 3,143
     - 3,072
     - 3,014
     - 2,973
     - 2,963
     - 2,944
   * - reference model, chunk (worst)
     - 3,268
     - 3,209
     - 3,162
     - 3,076
     - 3,051
     - 3,016
     - 2,994
   * - reference model, chunk 0 (worst)
     - 3,264
     - 3,225
     - 3,086
     - 3,044
     - 3,023
     - 3,010
     - 2,984
   * - reference model, 150 chunks (worst)
     -
     -
     -
     -
     - 3,069
     - 3,086
     - 3,047
   * - RTL, ``+test=workload`` (longest chunk)
     - 3,312
     -
     -
     -
     - 3,087
     -
     -

The RTL figure at 12 lanes is from the frozen RTL. The one at 16 lanes was
taken before the placed long paths were cut (Lookup pipeline and Completion,
outliers and accumulation), which moved the 12-lane figure from 3,343 to
3,312 cycles, and it has not been taken again.

At 12 lanes, the frozen lane count, the RTL's longest chunk leaves 1,021
cycles (24%). At 16 lanes the reference model's worst chunk leaves 349 cycles
(10%) and the RTL's 313 (9%). At 18 lanes the longer run leaves only 41 cycles
(1.3%), and the RTL misses the bound at 18 lanes, so LANES stops at 17. The
figure that counts is the one that the sustained testbench run reads from
CHUNK_CYCLES on the routed netlist.

Cells and area
--------------

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Estimate at 16 lanes
   * - synthesized cells
     - about 50,000 (lanes 27,000, builder 11,000, crossbar 5,000, rest 7,000)
   * - hold and clock cells
     - about 4,300
   * - placed cells
     - about 54,300
   * - flip-flops
     - about 12,000
   * - standard-cell area after scan
     - about 8,000 um2
   * - macro area
     - 5,769 um2
   * - core at 46%
     - about 30,000 um2

The hold cells are five buffers on each of the 738 SRAM write-side inputs (42
on each bank, 264 on the codebook store, 138 on the accumulator), about 3,700,
and the rest are clock buffers and gates. The hold figure is an estimate,
because it rests on the typical-only SRAM Liberty. The macro area is 8 x 351.1
um2 for the banks, 1,556.1 um2 for the codebook store and 1,404.5 um2 for the
accumulator. The core comes to (8,000 + 5,769) / 0.46 = 29,900 um2, which at
the accumulator's 84 um is a width of about 355 um.

LANES is the sizing parameter, allowed from 12 to 17. Cells are counted at the
first synthesis, and LANES is then set once, to the value whose final placed
count, with scan, repair, hold and clock cells, comes nearest 50,000. As a
guide, a lane and its share of the crossbar come to about 2,000 cells on the
estimates above, so each lane fewer removes about 2,000 placed cells and
loosens the chunk bound, from 3,400 cycles at 16 lanes to 3,586 at 15, for
example. The testbench reads the value from the LANES register.

The first full synthesis at 16 lanes gave 73,136 cells, 12,659 of them
flip-flops. A lane alone maps to about 2,050 cells and the crossbar to about
6,700 at 16 lanes, so every lane count from 12 to 18 lands above 50,000. LANES
is set to 12, which comes nearest. The estimates in the table above are the
plan's and have not been revised.

The frozen netlist gives the figures below at 12 lanes.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Frozen netlist, 12 lanes
   * - synthesized cells
     - 63,982
   * - flip-flops (all swapped to scan flops)
     - 10,902
   * - standard-cell area at synthesis, plain flops
     - 8,562.5 um2
   * - macro area
     - 5,769.5 um2
   * - core
     - 369.900 x 84.240 um, 31,160.4 um2
   * - starting utilization
     - 45.99%

The synthesized count alone is about 14,000 above the plan's 50,000. Placed
and routed counts, with the hold buffers and clock cells that each run adds,
change with every run, so they are kept in the run records.

Cells by unit
~~~~~~~~~~~~~

The table below splits the frozen design by unit. ``scripts/unit_area.sh``
made it. The script runs the flow's synthesis with its own settings, except
that every module is kept as a level of its own (``SYNTH_HIERARCHICAL=1`` and
``SYNTH_MINIMUM_KEEP_SIZE=0``), counts each module's cells and their SS Liberty
area with yosys ``stat``, and adds up the instances of each unit. The clock
gates are counted on their own. The flat netlist it was given is the flow's
own synthesis of the frozen RTL in run P4 (``1_2_yosys.v``). In that netlist
the script counts each unit's flops by instance name and the area that the
scan swap adds.

Kept module boundaries cost 6,001 cells (9.4%) and 640.5 um2, because flat
synthesis shares logic across them. The banks' write registers are an
example. Write enable and address are the same in all eight banks, and the
flat netlist keeps one copy of those nine flops, 265 of the 328 flops in all.
A unit's figure is therefore a little above its part of the flat
netlist.

.. list-table::
   :header-rows: 1
   :widths: 30 10 12 10 12 14 12

   * - Unit
     - Instances
     - Cells
     - Share
     - Area (um2)
     - Flops (flat)
     - Flops (hier.)
   * - lanes
     - 12
     - 24,780
     - 35.4%
     - 3,396.0
     - 4,764
     - 4,764
   * - crossbar
     - 1
     - 7,607
     - 10.9%
     - 887.0
     - 680
     - 680
   * - table builder
     - 1
     - 19,466
     - 27.8%
     - 2,460.5
     - 1,506
     - 1,506
   * - banks' logic
     - 8
     - 752
     - 1.1%
     - 122.2
     - 265
     - 328
   * - accumulator and drain
     - 1
     - 2,625
     - 3.8%
     - 386.6
     - 818
     - 818
   * - skid buffers
     - 4
     - 3,066
     - 4.4%
     - 404.4
     - 602
     - 626
   * - register side
     - 1
     - 1,022
     - 1.5%
     - 147.9
     - 252
     - 252
   * - activation buffer
     - 1
     - 5,421
     - 7.7%
     - 689.6
     - 1,065
     - 1,065
   * - outlier unit
     - 1
     - 2,166
     - 3.1%
     - 285.1
     - 295
     - 343
   * - sequencer
     - 1
     - 854
     - 1.2%
     - 107.5
     - 134
     - 134
   * - dispatch
     - 1
     - 848
     - 1.2%
     - 116.4
     - 201
     - 201
   * - completion
     - 1
     - 788
     - 1.1%
     - 99.7
     - 119
     - 119
   * - codebook store logic
     - 1
     - 472
     - 0.7%
     - 73.9
     - 201
     - 201
   * - top level
     - 1
     - 9
     - 0.0%
     - 0.6
     - 0
     - 0
   * - clock gates
     - 97
     - 97
     - 0.1%
     - 25.5
     - 
     - 
   * - standard cells, hierarchical synthesis
     - 
     - 69,973
     - 100%
     - 9,203.0
     - 10,902
     - 11,037
   * - standard cells, flat synthesis
     - 
     - 63,972
     - 
     - 8,562.5
     - 10,902
     - 
   * - scan, after synthesis
     - 
     - 0
     - 
     - +794.8
     - 10,902
     - 
   * - SRAM macros (Liberty area)
     - 10
     - 10
     - 
     - 5,645.2
     - 
     - 

Against the plan's split at 16 lanes (lanes 27,000, builder 11,000, crossbar
5,000, rest 7,000), three units account for most of the difference. The table
builder takes 19,466 cells rather than 11,000, and 18,232 of them are its
eight dot-product units (2,279 each, four INT8 multipliers and their sum). The
units other than the lanes, the crossbar and the builder come to 18,120 cells
rather than 7,000, most of them in the activation buffer (5,421), the four
skid buffers (3,066) and the accumulator (2,625). A lane is 2,065 cells and
the crossbar 7,607 at 12 lanes, so a lane with its share of the crossbar is
about 2,700 cells, where the plan assumed 2,000.

The scan swap after floorplan replaces each of the 10,902 flops by an SDFH
flop of the same drive and flavour. It adds no cell and 794.8 um2. Stitching
then puts a port buffer at each of the 16 scan ports and removes the tie cell
that held ``scan_out`` at 0. The placed database of run P4 has 10,902 SDFH
flops and 16 scan port buffers.

Protocol model
==============

The lane, request, grant, replay and merge rules, with the rebuild and
dispatch rules around them, were model-checked in Murphi before the lane and
crossbar RTL was written. The two models are in ``model/`` and run under
rumur (2025.02.02). Both use two lanes, two banks and two indices a row,
the smallest size at which requests collide on a bank, merge on a word and
cross a chunk boundary.

Message model (``lookup_messages.m``)
   Lanes send ``{slot, index, bank, word}`` requests into queues. In each
   arbiter cycle the head request of every lane is taken, each bank goes to
   its round-robin winner, every head request for the winner's word is
   merged, and each lane gets back GRANT, which carries the tag of the table
   word that was read, or LOSS. A lane that receives a response it does not
   expect (for an empty slot, for an index not in flight or for another word)
   fails an assertion. The sequencer, the builder (word by word, so that a
   half-built table can be read), the dispatch rule, in-order completion and
   back-to-back jobs are in the model.

Lane-pipeline model (``lane_pipeline.m``)
   The pipeline cycle by cycle, with the L0, R1, X2, M3 and X4 registers of
   every lane and two row slots in which each index is pending, in flight or
   added. It has the per-bank round robin with merge, the SRAM read in M3, the
   bank write register, the parity rule, the rebuild after the counted grants,
   the dispatch rule, two activation buffers, a one-row outlier unit that can
   stall for any number of cycles, and back-to-back jobs. It has only the
   stalls and bypasses that this specification states. Three switches select
   variants: ``DISPATCH_RULE`` (dispatch rule on or off),
   ``VECTOR_COUNT_RULE`` (the rebuild waits for a vector that no rebuild has
   used, or only for an occupied buffer) and ``FREE_ENVIRONMENT`` (activation
   vectors and outlier releases at any time, or as soon as they can be taken).

The models check the following. Latency and the bank port are checked in the
pipeline model only.

Ownership
   Every index in flight is carried by exactly one pipeline register or
   message of its lane, and a response for an index that is not in flight is
   an error. The grants counted in a chunk never exceed 16R. A lost index
   returns to pending and is replayed.

Data
   Every entry added comes from a table word written in this job for the
   row's own chunk. Reading a word that is unwritten, half rebuilt, left from
   the previous job or built for another chunk is an error. Table ``c`` must
   be built from vector ``c``, and the outlier unit must see the row's own
   vector. A table write and a lookup read never meet on one bank port.

Order
   The older slot of the lane that holds the next row in order holds exactly
   that row, and rows leave in row order.

Deadlock
   The message model has no stuck state, and from every reachable state the
   job can complete (rumur liveness, AG EF). Full liveness was far too slow in
   the pipeline model, so it checks bounded progress instead. With every input
   offered, no more than nine cycles in a row pass without an entry being
   added or a row leaving the outlier unit. A limit of 10 passes at R = 1, 2
   and 3, and one of 8 fails at R = 1. The longest quiet stretch is the start
   of chunk 0 (vector, rebuild, first lookup). Rows leave only in order, and
   only a finite number of entries can be added before a row must leave, so
   the bound also rules out a starved row.

Latency
   Every grant is in the running sum at X4, four cycles after its L0 cycle.
   This is an invariant against the limit of five and is also asserted at the
   add.

Runs
----

The times are for six threads. All of ``make model`` took about four
minutes, compiles included.

.. list-table::
   :header-rows: 1
   :widths: 24 40 14 10 12

   * - Run
     - Size
     - States
     - Time
     - Result
   * - ``messages``
     - 2 lanes, 2 banks, 2 indices a row, R = 2, K = 3, queues 2 deep,
       jobs back to back
     - 56,387
     - 2 s
     - pass, liveness included
   * - ``pipeline_r1``
     - 2 lanes, 2 banks, 2 indices a row, R = 1, K = 3, free inputs
     - 62,404
     - 1 s
     - pass
   * - ``pipeline_r2``
     - as ``pipeline_r1`` with R = 2
     - 16,346,129
     - 144 s
     - pass
   * - ``pipeline_r3``
     - R = 3, vectors and outlier releases as soon as they can be taken
     - 5,581,510
     - 42 s
     - pass
   * - ``pipeline_no_dispatch_rule``
     - R = 1, ``DISPATCH_RULE`` = 0
     - 41,976 to the error
     - under 1 s
     - fails as expected (F2)
   * - ``pipeline_no_vector_count``
     - R = 1, ``VECTOR_COUNT_RULE`` = 0
     - 23,315 to the error
     - under 1 s
     - fails as expected (F1)

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 6 54 40

   * - Id
     - Finding
     - Rule
   * - F1
     - New. With the rebuild waiting only for an occupied buffer, table
       ``c`` can be built from vector ``c-2`` when the outlier stream lags.
       The variant fails with "table built from another chunk's
       activations".
     - ``vector_full`` means complete and not yet used by a rebuild
       (Chunk rules, Rebuild rule).
   * - F2
     - Expected. Without ``c <= tables_done`` a row of chunk ``c+2`` reads
       table ``c``. The variant fails with "entry read from another chunk's
       table".
     - Dispatch rule (Chunk rules).
   * - F3
     - Confirms the parity rule. A hand mutant without the parity check fails
       at R = 2 with a read of another chunk's table, and the message model
       counts more grants than lookups in the chunk.
     - Parity rule (Chunk rules). With the dispatch rule it is sufficient.
   * - F4
     - A hand mutant that leaves ``table_valid`` set at job start fails at
       R = 1 with a read of the previous job's table.
     - Job start rule (Chunk rules).
   * - F5
     - The bank write passes at two and three cycles after ``table_we`` and
       fails at four. Raising ``rebuild_done`` in the cycle of the last
       ``table_we`` still passes at two.
     - Bank write margin (Lookup pipeline).
   * - F6
     - No deadlock, no lost or duplicated index, rows in order and a latency
       of four cycles, at every size run. A hand mutant that never replays a
       lost index fails "index in flight exactly once" at R = 2, which shows
       that the ownership invariant can fail.
     -

The hand mutants were run once and are not make targets. Each counterexample
has a testbench case, listed in the design review table. The trace of F1, at
R = 1 and K = 3, runs as follows.

1. START. Vector 0 arrives, row 0 of chunk 0 enters slot 0 of lane 0, table 0
   is built and the row's lookups finish.
2. Vector 1 arrives and row 0 of chunk 1 enters slot 1. Rebuild 1 runs once
   chunk 0's grants have been counted.
3. Chunk 0's row leaves the lanes and waits in the outlier unit, because
   chunk 0's TLAST beat has not come. Buffer 0 still holds vector 0.
4. Table 1 is complete (``tables_done`` = 2), row 0 of chunk 2 is accepted,
   and chunk 1's lookups finish.
5. Rebuild 2 starts because buffer 0 is occupied, but the buffer holds
   vector 0. Vector 2 cannot even have arrived.

At full size the same case needs chunk ``c-1``'s R rows to fit in the lanes
behind the held row, so it can happen for R up to about twice the lane count.

Choices fixed by the models
---------------------------

Where the plan left a choice, the models fixed one, and the RTL follows it.
The lane's choice of row, bank and index, the replay of a lost index from the
next cycle without a bypass, the round-robin pointer, the merge and the use of
the two slots are given in Lookup pipeline. The rebuild is started from
registered state, and the job start rule is given in Operation. The model
takes the tightest timing that the rules allow: ``grant_count`` in the M3
cycle, ``table_valid`` low from the cycle after ``rebuild_start``, the first
``table_we`` no sooner than the cycle after ``rebuild_start``,
``rebuild_done`` in the cycle after the last ``table_we`` and ``table_valid``
high in the cycle after ``rebuild_done``. The RTL counts grants two cycles
later, drops ``table_valid`` one cycle sooner and issues its first write
later, and each of these differences adds margin.

What the models leave out
-------------------------

* Size. Two lanes rather than 12 to 17, two banks rather than eight, two
  indices a row rather than 16, two words a bank rather than 256, K = 3
  (jobs repeat) and R from 1 to 3. With two banks the bank preference
  rotates over two banks, not eight.
* Index values. The pipeline model gives each index one of three values
  (bank 0 word 0, bank 1 word 0, bank 0 word 1), which keeps conflicts and
  merges but drops bank 1 word 1. The message model fixes each index value by
  chunk, row and index, chosen so that rows in flight together meet both a
  conflict and a merge. With free values it ran past 20 million states.
* Inputs at R = 3. That run offers vectors and outlier releases as soon as
  they can be taken, because with free inputs it explored 24 million states
  in 300 s without finishing. Free inputs are covered at R = 1 and 2, where
  F1 and F2 show.
* Detail. The rebuild is two write cycles, starting the cycle after
  ``rebuild_start``, instead of 256 writes through the builder pipeline. An
  activation vector arrives as one event, not eight beats. The outlier unit
  holds one row and does no arithmetic. Sums are not computed. The models
  track which entries were added and from which table (chunk and job) they
  came.
* Units and events. The accumulator and the result stream, resets
  (``rst_n`` in mid-job, the design review's DR-2 and DR-4), clock gating,
  the register interface, codebook slots and loads, the index TLAST error
  and the port registers, ``u_complete_out`` among them, are not modelled.
* Later RTL changes. The registered done flags in ``u_complete``, the
  registered free flags in ``u_dispatch`` and the two-cycle activation read
  of the outlier unit came after the model runs. They delay a take, a load or
  a product by a cycle and leave the lookup protocol as modelled, and the
  testbench covers them.
* Progress. In the pipeline model deadlock freedom is the bounded-progress
  check with every input offered, not a full fairness proof.
* Traces. The counterexamples come from a multi-threaded search, so they are
  short but not always the shortest.

Running the models
------------------

``make model`` runs the message model and the pipeline model at R = 1, 2 and
3, with six threads and a limit of 300 s for each run (``THREADS`` and
``TIME_LIMIT`` in ``model/Makefile``). rumur's C output is compiled with
``-O2 -mcx16`` in ``build/model/``. A time-out, a verifier crash or an error
message fails the run. With four threads ``pipeline_r2`` takes about 220 s,
close to the limit. ``make -C model expect-fail`` runs the two variants with
a rule removed. Each passes only if its verifier fails with a data error (a
read of another chunk's table or activations), and it prints the trace.
``make -C model no-dispatch-rule`` and ``make -C model no-vector-count`` run
one variant each. The model runs are not part of CI.

Verification
============

The top-level testbench (``tb/laiwu_gemv_tb.sv``) checks the block at its
ports only, against its own model of the function and of the interface
document. Sign-off runs its twelve runs on the RTL, on the synthesized and the
final netlist and for every mutant. Two checks of this section look inside the
block, so they run outside the sign-off testbench, which may not reach inside
the design.

Lookup latency
--------------

A lookup granted at its first request must be in its lane's running sum at
most five cycles after the lane presents it. ``tb/laiwu_lane_latency.sv`` is
bound into every ``laiwu_lane`` and follows each request from the cycle in
which it leaves the lane (``request_valid``). Outcomes come back in request
order, a grant as ``entry_valid`` and a loss as the index pending again, so
the monitor pairs them with requests by order alone and never reads the
lane's X2 to X4 registers. A stage added anywhere on the way is therefore
counted. A granted entry must be in the slot's running sum in the next cycle,
which the monitor checks by value, and for a lookup granted at its first
request it counts the cycles from the presentation to that cycle and holds
them to five. A run fails on a longer count, on an outcome that matches no
request, or when it sees no grant at all.

``scripts/lookup_latency.sh`` builds the testbench with the monitor and runs
the twelve runs of sign-off, and ``make latency`` runs it in CI. Every run
gives 4 cycles for every grant, the count of Lookup pipeline, over 164,872
lookups granted at their first request and 112,962 granted after a loss.

``make latency-case`` shows where the check fails. It applies
``tests/cases/lookup_one_more_stage.patch`` and
``tests/cases/lookup_two_more_stages.patch`` to copies of the RTL in
``build/latency_case``. Each adds return registers in ``u_xbar`` and the
matching stages to the lane's track, so the function is unchanged and the
testbench passes. With one more stage every grant takes 5 cycles and the
check passes, at the limit. With two more it takes 6, and every run fails.
One more stage would use the spare cycle that Lookup pipeline holds for timing
closure, and a second would break the requirement.

Mutants
-------

Sign-off draws 30 mutants over all modules and 20 more in control logic. On
the frozen RTL the testbench catches 28 of the 30 and 19 of the 20, against
thresholds of 26 and 14. The three survivors change nothing that leaves their
units, so no test at the ports can catch them, and sign-off cannot decide them
within its time limit. ``scripts/mutant_proofs.sh`` (``make mutant-proofs``,
about four minutes) proves each with SBY and smtbmc on z3. It works on copies
of the units in which each clock gate becomes an enable of its flops, which is
what a gate does while ``scan_en`` is low. Each proof has a second task that
compares the signal the mutant does change and must fail, and covers that
must be reached, so neither the miter nor its assumptions can make a proof
pass on their own.

.. list-table::
   :header-rows: 1
   :widths: 14 26 34 26

   * - Survivor
     - Mutation
     - Why the ports cannot see it
     - Proof (``tests/cases/mutant_proofs``)
   * - 9 (all)
     - In ``u_outlier_in``, ``skid_valid | take_in`` stuck at 1. The output
       word loads in every cycle in which the output register is free.
     - The word then also loads when nothing is taken, but ``m_valid`` falls
       at the same edge, so the word differs only while ``m_valid`` is low.
       ``u_outlier`` reads the beat only with ``beat_valid``, except for the
       column of its activation fetch, and a fetch with no triple applied is
       multiplied by a value of 0.
     - ``u_outlier_in`` and ``u_outlier`` against the pair with the mutant,
       with the activation read of ``u_act_buf`` over any vector contents.
       ``outlier_tready``, the row handshake, the rows to the accumulator,
       the vector release and the error events are equal in every cycle,
       from a start of zeros, with a core reset of at least four cycles.
   * - 20 (all), 99 (control)
     - The reset term removed from the enable of ``u_slot0_gate`` in lane 3
       (20) and of ``u_slot1_gate`` in lane 7 (99).
     - The gate clocks only the slot's indices, which have no reset and are
       loaded with every load of the slot. Without the term a reset leaves
       the old indices in place. The indices of an empty slot reach only
       ``request_word`` while ``request_valid`` is low, and ``u_xbar`` uses a
       lane's word only with its valid, in the arbitration and the merge
       compare.
     - The lane against the mutated lane, from any state that is the same in
       both, with loads only into free slots and takes only of done rows.
       Every output is equal in every cycle, and ``request_word`` whenever
       ``request_valid`` is high.

The reset term stays in these enables, because every gate's enable includes
its domain's reset (Units). For the slot gates it is redundant.
