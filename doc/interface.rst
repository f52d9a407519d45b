=========================
laiwu-gemv interface
=========================

laiwu-gemv is driven through four AXI4-Stream interfaces on ``clk`` and a
request and acknowledge register port on ``reg_clk``. Weights arrive as index
rows, activations and codebooks share one tagged stream, outlier triples come
on a third, and the results leave on the fourth. Software sets up a job through
the registers and starts it, and the job ends with the last result beat. This
document gives everything that can be seen at the ports and registers. The
specification explains how the block produces it.

A job has R rows (1 to 1024) and K chunks (1 to 65,535) of 64 columns. The
block is built with the parameter LANES, allowed from 12 to 17 and set to 12
in the frozen RTL, which the LANES register reports.

Ports
=====

Each input goes into a flop through at most a little logic, and each output
comes from a flop. No path runs from an input port to an output port. The
timing budget of each interface is given in the specification, Port budgets.

.. list-table::
   :header-rows: 1
   :widths: 20 7 8 10 55

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 833 ps in functional mode, 10 ns in shift mode
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``index_tvalid``
     - in
     - 1
     - clk
     - index stream valid
   * - ``index_tready``
     - out
     - 1
     - clk
     - index stream ready
   * - ``index_tdata``
     - in
     - 128
     - clk
     - one row of 16 indices
   * - ``index_tlast``
     - in
     - 1
     - clk
     - last row of a chunk
   * - ``act_tvalid``
     - in
     - 1
     - clk
     - activation and codebook stream valid
   * - ``act_tready``
     - out
     - 1
     - clk
     - activation and codebook stream ready
   * - ``act_tdata``
     - in
     - 64
     - clk
     - eight activations, or two codebook centroids
   * - ``act_tuser``
     - in
     - 2
     - clk
     - beat type (Activation and codebook stream)
   * - ``act_tlast``
     - in
     - 1
     - clk
     - last beat of a vector or of a codebook load
   * - ``outlier_tvalid``
     - in
     - 1
     - clk
     - outlier stream valid
   * - ``outlier_tready``
     - out
     - 1
     - clk
     - outlier stream ready
   * - ``outlier_tdata``
     - in
     - 64
     - clk
     - two triples
   * - ``outlier_tlast``
     - in
     - 1
     - clk
     - last beat of a chunk's list
   * - ``result_tvalid``
     - out
     - 1
     - clk
     - result stream valid
   * - ``result_tready``
     - in
     - 1
     - clk
     - result stream ready
   * - ``result_tdata``
     - out
     - 128
     - clk
     - four INT32 sums
   * - ``result_tlast``
     - out
     - 1
     - clk
     - last beat of the job
   * - ``reg_clk``
     - in
     - 1
     -
     - register clock, 5 ns in functional mode, 10 ns in shift mode,
       asynchronous to ``clk``
   * - ``reg_rst_n``
     - in
     - 1
     - async
     - register-side reset, active low
   * - ``reg_req``
     - in
     - 1
     - reg_clk
     - access request
   * - ``reg_we``
     - in
     - 1
     - reg_clk
     - write enable
   * - ``reg_addr``
     - in
     - 16
     - reg_clk
     - byte address, bits 1:0 ignored
   * - ``reg_wdata``
     - in
     - 32
     - reg_clk
     - write data
   * - ``reg_ack``
     - out
     - 1
     - reg_clk
     - acknowledge, high for one cycle per access
   * - ``reg_rdata``
     - out
     - 32
     - reg_clk
     - read data, valid while ``reg_ack`` is high after a read
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, 0 in functional mode
   * - ``scan_mode``
     - in
     - 1
     -
     - scan test mode, 0 in functional mode
   * - ``scan_in[6:0]``
     - in
     - 7
     - clk
     - inputs of scan chains 0 to 6
   * - ``scan_out[6:0]``
     - out
     - 7
     - clk
     - outputs of scan chains 0 to 6
   * - ``scan_in[7]``
     - in
     - 1
     - reg_clk
     - input of scan chain 7
   * - ``scan_out[7]``
     - out
     - 1
     - reg_clk
     - output of scan chain 7

The scan chains are added by the flow. In the RTL ``scan_in`` is unread and
``scan_out`` is tied to 0. In the routed block chains 0 to 6 hold 1,537 or
1,538 flops each and chain 7 holds 137, and the data inverts at every flop.
Shifting is done in the shift mode (``scan_en`` and ``scan_mode`` high, both
clocks at 10 ns), which the specification describes in Clocks, resets and
modes.

Streams
=======

A transfer is a rising ``clk`` edge at which ``tvalid`` and ``tready`` are both
high. The usual AXI4-Stream rules hold in both directions, so a sender keeps a
beat stable from ``tvalid`` until it is transferred.

Each input stream has a two-entry port register. It accepts beats whether or
not a job runs, and ``tready`` goes low when both entries are full. Beats are
consumed in order, so a beat that waits holds up the beats behind it.

Index stream
------------

One beat is one row. ``index_tdata[8k+7:8k]`` is the index for subvector ``k``
(``k`` = 0 to 15), which covers columns ``4k`` to ``4k+3`` of the chunk. Rows
come in order, rows 0 to R-1 of chunk 0, then chunk 1, up to chunk K-1, R x K
beats for a job. TLAST marks row R-1 of each chunk. The block counts rows by R,
so TLAST is only checked.

Activation and codebook stream
------------------------------

``act_tuser`` tells the beat types apart.

.. list-table::
   :header-rows: 1
   :widths: 12 22 66

   * - ``act_tuser``
     - Beat
     - Handling
   * - 2'b00
     - activation
     - Consumed only while a job runs, fewer than K of its vectors have
       arrived and the next vector buffer is free. Otherwise it waits.
   * - 2'b01
     - reserved
     - Accepted and dropped, sets TUSER_RESERVED.
   * - 2'b10
     - codebook, slot 0
     - Written into slot 0, unless a job on slot 0 is running.
   * - 2'b11
     - codebook, slot 1
     - Written into slot 1, unless a job on slot 1 is running.

An activation vector is eight beats. Byte ``i`` of beat ``b``
(``act_tdata[8i+7:8i]``) is ``a[8b+i]``, INT8, so ``a[0]`` is in bits 7:0 of
the first beat and ``a[63]`` in bits 63:56 of the eighth. Vector ``n`` of a job
belongs to chunk ``n``. The block holds two vectors. The buffer of chunk ``c``
is freed when the last row of chunk ``c`` has left the outlier unit, so the
vector of chunk ``c+2`` waits until then.

A codebook load is 128 beats with one slot tag. Beat ``n`` holds centroid
``2n`` in bits 31:0 and centroid ``2n+1`` in bits 63:32. Element ``e`` (0 to
3) of a centroid is byte ``e`` of its 32 bits, INT8. For example, element 2 of
centroid 201 is in ``act_tdata[55:48]`` of beat 100. The block writes one
memory word for every four beats, and the slot of each word is the slot of the
beat that completes it. Loads into the slot of the running job are dropped (see
Outcomes where requests meet), and loads into the other slot, or into either
slot while no job runs, are written.

Outlier stream
--------------

A beat carries two triples, triple 0 in ``outlier_tdata[31:0]`` and triple 1
in ``outlier_tdata[63:32]``, triple 0 first. A triple's 32 bits are
``{value[15:0], col[5:0], row[9:0]}``, so the value (INT16) is in bits 31:16,
the column in bits 15:10 and the row in bits 9:0. A triple with value 0 is
empty and is dropped.

The triples of a chunk come in row order, and each chunk's list ends with a
beat that has TLAST set. A chunk without outliers sends one beat of two empty
triples with TLAST. A row may have several triples.

The block works through a chunk's rows in order and holds one of them at a
time, the current row, starting at row 0. It takes the triples in list order,
the low triple of a beat first, and applies at most one a cycle. An empty
triple is ignored. It neither moves the current row nor counts for the order
test. Each non-empty triple is handled by the first of these rules that
applies:

1. Once the chunk's last row has been released, every non-empty triple up to
   and including the chunk's TLAST beat is dropped and sets OUTLIER_RANGE.
2. A triple with row R or more releases the chunk's remaining rows, is
   dropped and sets OUTLIER_RANGE. Rule 1 then drops the rest of the list.
3. A triple whose row is below the current row goes backwards. It is dropped
   and sets OUTLIER_ORDER.
4. Otherwise the rows before the triple's row are released, that row becomes
   the current row, and ``value * a[col]`` is added to it.

When the beat with TLAST has been handled, the chunk's remaining rows are
released without further triples. A released row carries the products of all
its kept triples.

For example, with R = 37 the list (row 5, row 3, row 40, row 7, row 36) keeps
only the triple of row 5, and rows 0 to 4 are released without triples. Row 3
is below the current row 5 and sets OUTLIER_ORDER. Row 40 releases rows 5 to
36 and sets OUTLIER_RANGE, and rows 7 and 36 come after it and set
OUTLIER_RANGE too.

Result stream
-------------

After the last chunk, the block sends ``ceil(R/4)`` beats in row order. Beat
``b`` holds the INT32 sum of row ``4b+i`` in ``result_tdata[32i+31:32i]``.
Lanes for rows at or above R are 0. TLAST is set on the last beat, and the job
is done when that beat is transferred. With R = 37, for example, the job sends
ten beats, and beat 9 holds row 36 in bits 31:0 and zeros in the other three
lanes.

TLAST
-----

.. list-table::
   :header-rows: 1
   :widths: 20 28 52

   * - Stream
     - TLAST expected on
     - When it is missing or misplaced
   * - index
     - row R-1 of each chunk
     - Sets INDEX_TLAST and has no other effect, because rows are counted
       by R.
   * - activation
     - beat 7 of each vector
     - Sets ACT_TLAST. Vector boundaries follow the beat count.
   * - codebook
     - beat 127 of a load
     - Sets CB_TLAST. The beat counter returns to 0 after any TLAST, and
       words completed up to and including the TLAST beat stay written. A
       partly assembled word is discarded. Without TLAST the counter wraps
       from 127 to 0.
   * - outlier
     - the last beat of each chunk's list
     - Not checked, because TLAST alone ends a list. An early TLAST leaves the
       rest of the chunk's rows without triples, and the beats after it
       belong to the next chunk. A missing TLAST joins two chunks' lists, and
       the next chunk's triples are handled by the order and range rules as
       if they were this chunk's.
   * - result
     - the last beat of the job
     - Output only.

Registers
=========

Addresses are byte addresses of 32-bit registers. Unmapped addresses read 0
and ignore writes. Register bits that are not listed read 0 and ignore
writes.

.. list-table::
   :header-rows: 1
   :widths: 8 16 20 14 42

   * - Address
     - Name
     - Access
     - Reset
     - Bits
   * - 0x00
     - ID
     - read only
     - 0x4C574756
     - constant
   * - 0x04
     - LANES
     - read only
     - LANES
     - [4:0] lane count
   * - 0x08
     - CONTROL
     - write only, reads 0
     -
     - [0] START, write 1 to start a job
   * - 0x0C
     - STATUS
     - read only
     -
     - [0] BUSY, [1] DONE, [2] CORE_RESET, [3] STALE
   * - 0x10
     - ROWS
     - read and write
     - 0
     - [10:0] R
   * - 0x14
     - CHUNKS
     - read and write
     - 0
     - [15:0] K
   * - 0x18
     - SLOT
     - read and write
     - 0
     - [0] codebook slot
   * - 0x1C
     - ERROR
     - read only, write 1 to clear
     - 0
     - sticky error bits
   * - 0x20
     - CHUNK_CYCLES
     - read only
     - 0
     - longest completed chunk of the running or last job, in clk cycles,
       saturating at 2^32-1
   * - 0x24
     - CHUNKS_DONE
     - read only
     - 0
     - [15:0] chunks completed in the running or last job

STATUS
------

.. list-table::
   :header-rows: 1
   :widths: 8 16 76

   * - Bit
     - Name
     - Meaning
   * - 0
     - BUSY
     - A job is running, or a START has been written that the core has not
       yet reported taking, or STALE is set. BUSY reads 1 from the access
       that writes an accepted START until the core reports the job done.
   * - 1
     - DONE
     - The last START the core took ran to its last result beat. The core
       clears it when it takes a START, and the register side shows this with
       the message that reports the START taken. Until then DONE can still
       read 1 from the previous job while BUSY already reads 1. A refused
       START leaves it as it was.
   * - 2
     - CORE_RESET
     - ``rst_n`` is asserted, as seen through the register side's
       synchronizer. It rises at the second or third reg_clk edge after
       ``rst_n`` falls and falls at the third or fourth edge after it
       rises.
   * - 3
     - STALE
     - No status has arrived from the core since either reset ended. It is
       set from the moment the register side sees either reset and clears
       when the core's first status after both have ended arrives, within the
       bound given in the specification, Reset length.

DONE, CHUNK_CYCLES, CHUNKS_DONE and the core's error events come from status
messages that the core sends when they change. A value read can lag the core by
one handshake and one message, up to about 50 ns (ten reg_clk cycles). While
both resets are high either clock may stop. Status messages then wait, and
the lag counts cycles of running clocks. When BUSY reads 0 after a job, that
job's final CHUNK_CYCLES, CHUNKS_DONE and error events are in place, because
they come in the message that clears BUSY or in an earlier one. The core
clears CHUNK_CYCLES and CHUNKS_DONE when it takes START.

The chunk lengths behind CHUNK_CYCLES are counted as given in the
specification, Chunk cycles. In short, chunk 0 is counted from the cycle in
which the core starts the job, which is cycle 1, and every chunk ends with
the accumulator write of its last row sum.

ERROR
-----

Writing 1 to a bit clears it, and writing 0 leaves it. An error that occurs in
the same reg_clk cycle as the write that clears its bit leaves the bit set.

.. list-table::
   :header-rows: 1
   :widths: 6 20 14 60

   * - Bit
     - Name
     - Set by
     - Cause
   * - 0
     - START_BUSY
     - register side
     - START written while BUSY. START is refused.
   * - 1
     - START_RESET
     - register side
     - START written while CORE_RESET. START is refused.
   * - 2
     - START_CONFIG
     - register side
     - START written with ROWS not in 1 to 1024, or CHUNKS = 0. START is
       refused.
   * - 3
     - WRITE_BUSY
     - register side
     - Write to ROWS, CHUNKS or SLOT while BUSY, STALE included. The write is
       ignored.
   * - 4
     - CB_SLOT_ACTIVE
     - core
     - Codebook beat for the slot of the running job, dropped.
   * - 5
     - TUSER_RESERVED
     - core
     - Beat with ``act_tuser`` = 2'b01, dropped.
   * - 6
     - CB_TLAST
     - core
     - Codebook TLAST missing on beat 127 or present on another beat.
   * - 7
     - ACT_TLAST
     - core
     - Activation TLAST missing on beat 7 or present on another beat.
   * - 8
     - INDEX_TLAST
     - core
     - Index TLAST missing on row R-1 or present on another row.
   * - 9
     - OUTLIER_ORDER
     - core
     - Triple dropped because its row goes backwards (Outlier stream).
   * - 10
     - OUTLIER_RANGE
     - core
     - Triple dropped because its row is R or more, or because it comes
       after the chunk's last row has been released (Outlier stream).
   * - 11
     - JOB_ABORTED
     - register side
     - ``rst_n`` asserted while the register side saw BUSY and not STALE.

A START that meets several refusal conditions sets one bit only, the first of
START_RESET, START_BUSY and START_CONFIG that applies. During a core reset,
for example, BUSY also reads 1 because STALE is set, but a START sets only
START_RESET. Core-side events travel in the next status message and are ORed
into ERROR when it arrives.

Register port
=============

The host raises ``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata``
and holds them stable. The block raises ``reg_ack`` for exactly one reg_clk
cycle, the cycle after the one in which the request is first seen, and that
cycle completes the access. For a read, ``reg_rdata`` is valid in that cycle.
At other times ``reg_rdata`` is not defined. A request that is still high in
the cycle after ``reg_ack`` is a new access, acknowledged one cycle later, so a
held request is acknowledged every other cycle. The port therefore completes at
most one access every two cycles.

The example writes 37 to ROWS and then reads STATUS. The host samples
``reg_ack`` at the end of cycle 1, drops the request in cycle 2, and starts
the read in cycle 3.

.. list-table::
   :header-rows: 1
   :stub-columns: 1
   :widths: 22 13 13 13 13 13 13

   * - reg_clk cycle
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
   * - ``reg_req``
     - 1
     - 1
     - 0
     - 1
     - 1
     - 0
   * - ``reg_we``
     - 1
     - 1
     -
     - 0
     - 0
     -
   * - ``reg_addr``
     - 0x0010
     - 0x0010
     -
     - 0x000C
     - 0x000C
     -
   * - ``reg_wdata``
     - 37
     - 37
     -
     -
     -
     -
   * - ``reg_ack``
     - 0
     - 1
     - 0
     - 0
     - 1
     - 0
   * - ``reg_rdata``
     -
     -
     -
     -
     - STATUS
     -

A read that follows the acknowledge of a write returns the written value.

Running a job
=============

A job runs as follows.

1. Load the codebook into a slot, unless it is there already. Beats for the
   job's slot are dropped once the job runs, so the load's last beat must be
   transferred before START is written, with no activation beat queued ahead
   of it.
2. Read STATUS until BUSY is 0.
3. Write ROWS, CHUNKS and SLOT, then write 1 to CONTROL.
4. Send R x K index rows, K activation vectors and K outlier lists. They may
   be sent before the START, up to the two beats of each port register. Send
   the three streams side by side, none waiting for transfers on another,
   because index rows wait for their chunk's table and outlier list.
5. Take ``ceil(R/4)`` result beats. BUSY falls and DONE rises after the last
   one.

For example, R = 37 and K = 3 take 111 index beats, 24 activation beats, at
least three outlier beats and ten result beats.

Outcomes where requests meet
============================

Where the order of two events is free, the result is the same either way
unless the table says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Case
     - Outcome
   * - Two lanes ask for the same table word in one cycle.
     - One bank read serves both, and any other lane asking for that word,
       whatever half each needs. Seen at the ports only as timing.
   * - Lanes ask for different words of one bank in one cycle.
     - Round-robin arbitration per bank. The order is free and the results
       are identical.
   * - START while BUSY, including a pending START and STALE.
     - Refused, START_BUSY (unless CORE_RESET is set). A running job
       continues unchanged.
   * - START while CORE_RESET.
     - Refused, START_RESET only, although BUSY also reads 1.
   * - START with ROWS outside 1 to 1024 or CHUNKS = 0.
     - Refused, START_CONFIG (unless CORE_RESET or BUSY is set).
   * - START written shortly before ``reg_rst_n`` falls.
     - Free. The job runs if the core took the START before it saw the
       reset, and does not otherwise. STATUS shows which once STALE clears.
   * - START written shortly before ``rst_n`` falls.
     - The job does not run, or is aborted, and JOB_ABORTED is set.
   * - Write to ROWS, CHUNKS or SLOT while BUSY, including while STALE.
     - Ignored, WRITE_BUSY. A running job keeps the values it started
       with.
   * - Write to ERROR, or to a read-only or unmapped address, during a job.
     - ERROR bits written with 1 clear. Other writes are ignored without an
       error.
   * - An error event and the write that clears its bit in one cycle.
     - The bit stays set.
   * - A read of STATUS, ERROR or a counter as a status message arrives.
     - Free. The read returns the value before or after the message.
   * - Codebook beat for the slot of the running job.
     - Accepted and dropped, CB_SLOT_ACTIVE. The beat counter, the word being
       assembled and its TLAST are not affected.
   * - Codebook beats for both slots interleaved.
     - They share one beat counter and one assembly register. Each word is
       written to the slot of the beat that completes it.
   * - Beat with ``act_tuser`` = 2'b01.
     - Accepted and dropped, TUSER_RESERVED. Counters are not affected.
   * - Codebook write meets a builder read of the codebook store.
     - The builder goes first and the write waits at most one cycle. The
       stored word is the same. ``act_tready`` may be low for that cycle.
   * - Outlier triple whose row is below the current row.
     - Dropped, OUTLIER_ORDER.
   * - Outlier triple with row R or more.
     - Dropped, OUTLIER_RANGE. The chunk's remaining rows are released, and
       the rest of that chunk's list, up to and including its TLAST beat, is
       dropped with OUTLIER_RANGE too.
   * - Empty triple (value 0).
     - Dropped without an error. It does not count for the order test.
   * - Activation -128.
     - Used as given. The table entries saturate to INT16 as specified.
   * - TLAST in the wrong place.
     - As in the TLAST table for each stream.
   * - Index rows of chunk ``c`` while the table of chunk ``c-1`` is not
       yet complete.
     - They wait, and ``index_tready`` goes low once the port register is
       full, until that table is complete. Rows never run two chunks ahead
       of the table. Seen at the ports only as timing.
   * - Activation vector of chunk ``c+2`` while chunk ``c``'s last row has
       not left the block's outlier unit.
     - It waits, and ``act_tready`` goes low once the port register is full,
       until that row has left. Seen at the ports only as timing.
   * - Index, activation or outlier beats before START.
     - Up to two beats of each stream are held in its port register and
       taken by the next job. ``tready`` is low while the register is full.
   * - More beats than the job needs.
     - They wait for the next job. Codebook beats behind an activation beat
       wait with it.
   * - ``result_tready`` low.
     - The result beat is held until it is transferred. BUSY stays 1 until
       the last beat has been transferred, and nothing is lost.

Resets
======

Each reset must be held low for at least 20 ns with both clocks running (40 ns
when ``reg_clk`` runs at 10 ns). The resets are asynchronous at the pins and
are synchronized by three flops in each domain, which sets the delays in the
table. The edge counts are edges of the port's clock after the pin changes.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Ports
     - ``rst_n``
     - ``reg_rst_n``
   * - ``index_tready``, ``act_tready``, ``outlier_tready``
     - Low from edge 3 or 4 after the fall to edge 3 or 4 after the rise.
       Beats transferred before they fall are lost.
     - Not affected.
   * - ``result_tvalid``
     - Low from edge 4 or 5 after the fall until the next job's results. A
       result stream cut by the reset is not resumed.
     - Not affected.
   * - ``reg_ack``, ``reg_rdata``
     - The register port keeps working. STATUS shows CORE_RESET, then STALE
       and BUSY until the core's first status.
     - ``reg_ack`` low from edge 3 or 4 after the fall. For a request that
       is already waiting, ``reg_ack`` first rises at edge 4 or 5 after the
       rise. An access not acknowledged before the reset is not performed.
   * - registers
     - ERROR keeps its bits and may gain JOB_ABORTED.
     - All take their reset values, and ERROR is cleared.

A beat offered in the first ``clk`` cycle after ``rst_n`` rises waits until
``tready`` rises and is transferred at edge 4 or 5 after the rise. A register
request raised in the first ``reg_clk`` cycle after ``reg_rst_n`` rises gets
``reg_ack`` at edge 4 or 5 after the rise and is performed normally. After
``rst_n`` alone the register port can be used at any time, but a START is
refused until STALE clears.

Core error events that have not reached ERROR when either reset is asserted
may be lost. Events that occur in the core while the register side is in reset
arrive with the first status after it.

A core reset aborts a running job. The codebook and accumulator memories keep
their contents, a codebook load in progress stops (its written words stay,
the partly assembled word is discarded, and the next codebook beat is beat 0
of a load), and the next job's chunk 0 overwrites the old sums. After it,
STATUS reads BUSY = 0 and DONE = 0, and CHUNK_CYCLES and CHUNKS_DONE read 0,
once STALE has cleared. Until then they keep the values they had before the
reset.

A register reset lets a running job continue. After it, STATUS reads STALE and
BUSY until the core re-sends its status, and the message then shows whether
the job is still running. DONE, CHUNK_CYCLES and CHUNKS_DONE read 0 until that
message and then show the core's values.

Software should read STATUS after either reset until BUSY reads 0 before it
writes the job registers, because writes to ROWS, CHUNKS and SLOT are ignored
while BUSY reads 1.
