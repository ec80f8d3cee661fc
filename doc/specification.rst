===========================
AMBD Design Specification
===========================

1 Design
========

AMBD is the 802.16m assignment A-MAP blind decoder of a WiMAX 2 terminal
modem, built in IHP SG13G2. The demapper delivers the equalized soft bits of
a subframe's A-MAP region, and the block stores them in one of two soft-bit
banks. One tail-biting Viterbi decoder then tries each candidate position at
both A-A-MAP sizes. For each candidate the four best end states are traced
back together, each path's CRC-16 is checked against the eight configured ID
masks, and each hit is posted to the MAC processor as a 64-bit record. What
is seen at the ports and registers is given in the AMBD Interface
Specification. This document is the plan behind it: the units, the memories,
the pipeline, the floorplan, the clocks and the power grid, with the sizes
and margins that they rest on.

The block is hardened as one flat level named ``ambd``, planned at about
30,000 instances and 12 SRAMs. A design of this size places and routes in
minutes. A hardened partition would split the IR-drop budget between levels
and add boundary timing without easing any of the risks below, so there is
no hierarchy and no flat-timing step.

The core clock ``clk_core`` runs at 115 MHz (8.70 ns). The period is set by
the 512-word soft-bit SRAMs, whose slow-corner clock-to-output of 6.45 ns
leaves about 1.9 ns for the wire to a capture register (section 7). The
register file runs on ``clk_apb`` at 50 MHz, asynchronous to the core, and
the two domains meet only in ``ambd_cdc`` and ``ambd_tac``.

2 Signal processing parameters
==============================

The following table fixes the figures that the units, the reference model
and the testbench share.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Item
     - Value
   * - Code
     - Tail-biting convolutional code, K = 7 (64 states), mother rate 1/3,
       generators 133, 171 and 165 (octal)
   * - Information block
     - 56 bits, a 40-bit payload followed by a 16-bit masked CRC
   * - CRC
     - CRC-16, g(D) = D^16 + D^12 + D^5 + 1, XORed with a 16-bit mask
       (1-bit prefix, 3-bit type, 12-bit ID)
   * - LLR
     - 6-bit two's complement, four a beat on the soft-bit port
   * - Coded unit
     - 3 x 56 = 168 mother-code bits less the third output of the 8 steps
       with t mod 7 = 6, which leaves 160
   * - Received unit
     - 192 LLRs in 48 beats, the 160-LLR circular buffer followed by its
       first 32 positions again
   * - Stored unit
     - 160 LLRs after repeat combining, as 8 rows of 20 LLRs. A row holds
       the 21 outputs of 7 trellis steps less the one punctured position
   * - Region
     - N units (N at most 64, set over APB). A subframe decodes U units,
       the smaller of N and the complete units received before ``sb_last``
   * - Candidates
     - Size 1 at every unit k, size 2 at every even k with k + 1 < U. That
       is U + floor(U/2), so 96 at 64 units
   * - Size-2 combining
     - The LLRs of units k and k + 1 are added and saturated to -32 to 31
       before the branch metrics
   * - Branch metric
     - One-sided: the sum of the magnitudes of the LLRs whose sign disagrees
       with the branch label, at most 3 x 32 = 96 a step
   * - ID masks
     - 8 entries, each a 16-bit value with an enable (station, random-access
       and broadcast IDs)
   * - Path metric
     - 10 bits, modulo 1024, no normalization. Compare differences must
       stay below 512 (section 5)
   * - Decoding
     - Two wrap-around passes of 56 steps, then a list traceback of the
       four best end states with a tail-biting check

The de-rate-matching order itself (sub-block interleaver, puncturing and the
order of the circular buffer) is given in the AMBD Interface Specification,
section 3.4.

3 Units
=======

3.1 Unit list
-------------

The following table lists the units, hardest first. Each is one module in
a file of the same name under ``rtl/``. The estimates are the planned
instance counts before scan and clock tree. The counts of the synthesized
netlist are kept in ``runs/synthesis.rst``.

.. list-table::
   :header-rows: 1
   :widths: 20 52 8 20

   * - Unit
     - Function
     - Clock
     - Estimate (instances)
   * - ``ambd_acs_array``
     - ``ACS_BUTTERFLIES`` radix-2 butterflies (``ambd_butterfly``), 64
       path metrics, shuffle and a 64-bit decision word a step
     - core
     - 10,000
   * - ``ambd_traceback``
     - Four tracers over one survivor word a cycle, tail-biting check,
       56-bit paths
     - core
     - 1,500
   * - ``ambd_best4``
     - Four best end states of the 64 metrics in 12 cycles
     - core
     - 1,500
   * - ``ambd_bmu``
     - Row reads, two-row prefetch buffer, size-2 combining, eight branch
       metrics a step
     - core
     - 1,500
   * - ``ambd_ingest``
     - Input registers and skid buffer, de-rate-matching, repeat combining,
       bank writes, configuration snapshot
     - core
     - 2,000
   * - ``ambd_softbuf``
     - Eight 512x32 SRAMs in two banks, bank ownership, port multiplexing,
       read capture registers
     - core
     - 1,500
   * - ``ambd_sched``
     - Candidate walk, slot timing, bank and FIFO flow control,
       end-of-subframe record
     - core
     - 800
   * - ``ambd_crc``
     - CRC-16 of four paths, mask match against 8 entries, hit selection
     - core
     - 1,500
   * - ``ambd_survivor``
     - Two 256x64 SRAMs, ping-pong between forward pass and traceback
     - core
     - 800
   * - ``ambd_result_fifo``
     - 256 x 64-bit FIFO in two two-port 256x32 SRAMs, result port
     - core
     - 700
   * - ``ambd_regs``
     - APB register file, IDs, region size, status
     - APB
     - 2,000
   * - ``ambd_cdc``
     - Configuration and status handshakes between the two clocks
     - both
     - 500
   * - ``ambd_mbist``
     - March C- controller and one ``ambd_mbist_collar`` a memory with a
       local comparator
     - core
     - 3,500
   * - ``ambd_tac``
     - Test access, MBIST start and status
     - core
     - 300
   * - Wrappers
     - ``ambd_sram_512x32``, ``ambd_sram_256x64``,
       ``ambd_sram_2p_256x32``, ``ambd_clock_gate``, ``ambd_sync``,
       ``ambd_reset_sync``
     -
     -

The units add up to about 28,100 instances. The scan enable tree, the clock
tree and timing repair bring the total to the planned 30,000, of which the
ACS array is about a third. ``ACS_BUTTERFLIES`` is 32 and is not overridden
at instantiation. The array also elaborates with 16 butterflies at two
cycles a step, which gives about 240 cycles a candidate and
96 x 240 = 23,040 cycles a subframe, far above the limit of 12,300. That
size is therefore synthesized once for its count and not used. If the
synthesized count at 32 lands far from 30,000, the plan's figure is
corrected here, and no logic is added or removed to reach it.

The first synthesis (``runs/synthesis.rst``) gave 30,222 cells for the
whole block, so the planned size stands. The decoder alone had 20,056 cells
at 32 butterflies and 19,457 at 16, which took 255 cycles a candidate. The
choice is 32: halving the array saves 3% of the decoder's cells, because
the slot logic, best-4, traceback and CRC do not shrink, and misses the
throughput limit.

The instances are named ``u_decoder``, ``u_ingest``, ``u_softbuf``,
``u_fifo``, ``u_regs``, ``u_cdc``, ``u_mbist`` and ``u_tac`` at the top,
and ``u_sched``, ``u_bmu``, ``u_acs``, ``u_survivor``, ``u_best4``,
``u_traceback`` and ``u_crc`` inside ``u_decoder``.

3.2 Decoder interface
---------------------

``ambd_decoder`` holds the candidate pipeline (scheduler, branch metrics,
ACS array, survivor memory, best-4, traceback and CRC). The periphery
(ingest, soft-bit buffer, result FIFO, registers, CDC and test) meets it
only at the ports in the following table. Bank b and memory m index the
packed vectors as shown.

.. list-table::
   :header-rows: 1
   :widths: 22 6 8 64

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - ``clk_core``
   * - ``rst_n``
     - in
     - 1
     - Synchronized core reset
   * - ``scan_en``
     - in
     - 1
     - Test enable of the clock gates
   * - ``sbuf_rd_en``
     - out
     - 1
     - Soft-bit read, from a flop
   * - ``sbuf_rd_bank``
     - out
     - 1
     - Bank of the read, from a flop
   * - ``sbuf_rd_addr``
     - out
     - 9
     - Row address, unit x 8 + row, from a flop
   * - ``sbuf_rd_data``
     - in
     - 128
     - Lane j in [32j+31:32j], valid in the second cycle after the
       ``sbuf_rd_en`` cycle
   * - ``bank_full``
     - in
     - 2
     - Level. Bank b holds a complete subframe and belongs to the decoder
   * - ``bank_units``
     - in
     - 14
     - U of bank b in [7b+6:7b]
   * - ``bank_seq``
     - in
     - 16
     - Sequence number of bank b in [8b+7:8b]
   * - ``bank_id_value``
     - in
     - 256
     - Mask value of bank b, entry i in [128b+16i+15:128b+16i]
   * - ``bank_id_enable``
     - in
     - 16
     - Enable of bank b, entry i in [8b+i]
   * - ``bank_release``
     - out
     - 2
     - One-cycle pulse from a flop after the decoder's last read of bank b
   * - ``fifo_wr_en``
     - out
     - 1
     - Result FIFO write, from a flop
   * - ``fifo_wr_data``
     - out
     - 64
     - Record, from a flop
   * - ``fifo_free``
     - in
     - 9
     - Free FIFO entries, 0 to 256, from a flop
   * - ``bist_en``
     - in
     - 1
     - 1 in the ``mbist`` mode, to both survivor SRAMs
   * - ``surv_bist_men``, ``surv_bist_wen``, ``surv_bist_ren``
     - in
     - 2 each
     - Test-port enables of survivor memory m in bit m
   * - ``surv_bist_addr``
     - in
     - 16
     - Test address of memory m in [8m+7:8m]
   * - ``surv_bist_din``, ``surv_bist_bm``
     - in
     - 128 each
     - Test data and bit mask of memory m in [64m+63:64m]
   * - ``surv_dout``
     - out
     - 128
     - Raw macro output of memory m in [64m+63:64m], to its MBIST collar

The following rules hold at this interface:

* ``bank_full[b]`` rises when ingest has closed a subframe in bank b and
  falls at the edge after ``bank_release[b]``. Ingest fills banks 0, 1, 0,
  1 and so on from reset, and the decoder takes them in the same order.
* The snapshot inputs of bank b (``bank_units``, ``bank_seq``,
  ``bank_id_value`` and ``bank_id_enable``) are stable while
  ``bank_full[b]`` is 1 and may change after the release. The decoder
  therefore keeps a copy of what its candidates still need for the
  mask match and the end-of-subframe record.
* The decoder reads only a bank with ``bank_full`` set, and no other request
  reaches that bank.
* A subframe with U = 0 posts only its end-of-subframe record and releases
  its bank.
* If ``bank_full[b]`` rises at edge X while the decoder is idle, the first
  read of candidate 0 is sampled by the SRAMs at edge X + 3.
* ``fifo_free`` drops by one at the edge after a cycle with ``fifo_wr_en``
  and rises after a read. The decoder starts a candidate only under the
  room rule of section 6.4.
* In the ``mbist`` mode the decoder's functional state does not matter, and
  a core reset follows the memory test.

4 Soft-bit layout
=================

4.1 Rows, lanes and fields
--------------------------

A bank stores up to 64 units of 8 rows each, so each of its four SRAMs
holds 64 x 8 = 512 words. Row r of a unit holds the 20 LLRs of trellis steps
7r to 7r + 6. The row is spread over the four SRAMs of the bank, called
lanes, with five 6-bit fields in each 32-bit word. Field f occupies bits
[6f+5:6f], and bits [31:30] are unused. All four lanes of a row share the
address unit x 8 + row, so one read of the bank returns a whole row, and a
pass of 56 steps takes 8 reads at size 1 and 16 at size 2. Lane j of bank b
is the SRAM ``u_softbuf/u_sram{4b+j}``.

Ingest writes one beat a cycle. A beat's four LLRs always go to four
different lanes, so each SRAM takes one 6-bit field per cycle, and the
bit mask (``A_BM``) selects that field. The four lanes of a beat may write
different rows, so each lane has a separate write address. Positions 0 to
31 arrive twice in a unit, in beats 0 to 7 and again in beats 40 to 47.
Ingest holds beats 0 to 7 in registers and writes each of those positions
once, as the saturated sum, at beats 40 to 47. A repeated position has the
same lane and field as its first copy, so the combining needs no second
table.

4.2 Lane assignment
-------------------

The lane and field of each circular-buffer position are produced by
``model/rate_match.py``, which writes the package ``ambd_derate_pkg``
(functions ``ingest_map`` and ``step_slot``) and the table of section 4.3.
The method is as follows:

1. The 20 positions of each row, taken in circular-buffer order, are split
   into 5 groups of four, which gives 40 groups per unit.
2. The 40 distinct beats of a unit (beats 0 to 39) and the 40 groups form
   the two sides of a bipartite multigraph, with one edge for each
   position, joining its beat to its group. Each beat carries four positions
   and each group holds four, so the graph is 4-regular.
3. The edges are coloured with four colours so that no two edges at one
   node share a colour. Each colour class is then a perfect matching, and
   the colour of a position is its lane.
4. Within a row, the five positions of each lane are numbered in
   circular-buffer order, and that number is the field.

A colouring always exists. By Koenig's edge-colouring theorem the edges of a
bipartite multigraph of largest degree 4 can be coloured with 4 colours,
and in a 4-regular graph each class is a perfect matching. The script finds
the matchings one at a time by augmenting paths, since removing a perfect
matching from a k-regular bipartite multigraph leaves a (k-1)-regular one.
Each beat then meets four different lanes, and each group gives one
position to each lane, so a row holds five positions in each lane.

Nothing in this argument depends on the transmit order. A different order
(for example the 802.16m standard's, should it differ from the AMBD
Interface Specification, section 3.4) changes only the generated package and
the model's tables, and ingest and the branch-metric unit are unchanged
(AMBD Design Review, DR-9).

4.3 Layout table
----------------

.. include:: derate_tables.rst

5 Path metric bound
===================

5.1 Modulo compare
------------------

The path metrics are 10-bit values that wrap modulo 1024 and are not
normalized. The ACS takes the difference of its two candidates modulo 1024
and reads bit 9 as the sign. The result is exact while the true difference
lies between -512 and 511.

The two candidates of a state are m_a + b_a and m_b + b_b, where m_a and
m_b are predecessor metrics and b_a and b_b are branch metrics of 0 to 96.
Their difference is at most S + 96, where S is the spread of the 64 metrics
(largest less smallest) before the step. The compare therefore stays exact
while S + 96 <= 511, that is, while the spread before each step is at most
415.

5.2 Spread actually reached
---------------------------

The classical bound does not reach 415. Any state can be reached from any
other in K - 1 = 6 steps, and metrics never decrease, so the spread cannot
exceed the largest branch metric sum over 6 steps. Six consecutive steps
can miss the punctured step, so that sum is 6 x 96 = 576, well above 415.
The design therefore rests on the spread that inputs can actually produce,
which ``model/metric_bound.py`` finds by search.

The search runs breadth-first over the reachable metric vectors, each
normalized to its smallest entry, for received LLRs of magnitude 0 or 32
with either sign, the puncturing pattern included. The model is also run on
clean full-scale blocks of both sizes, on random LLRs, and on size-2 sums
left unsaturated. The following table gives its results.

The following table gives the results of one run of the script (9 minutes
on one core). The search is partial: it stopped at its time limit after 7
complete steps, with about ten times more vectors at each further step, so
it gives no bound by itself. The beam search keeps the 10,000 vectors of
largest spread at each of 224 steps and gives only a lower bound.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Input
     - Largest spread
     - Largest compare difference
     - Vectors visited or blocks
   * - Breadth-first search, LLRs of 0 and +-32 (partial, 7 steps)
     - 192
     - 256
     - 22,098,521 vectors
   * - Beam search, 10,000 vectors a step (lower bound)
     - 352
     - 448
     - 224 steps
   * - Clean full-scale size 1
     - 352
     - 448
     - 200 blocks
   * - Clean full-scale size 2, saturated sum
     - 352
     - 448
     - 200 blocks
   * - Random LLRs, size 1
     - 149
     - 202
     - 200 blocks
   * - Random LLRs, size 2, saturated sum
     - 202
     - 255
     - 200 blocks
   * - Size 2, unsaturated sum, exact compare
     - 702
     - 894
     - 200 blocks

The largest spread found by any input is 352, reached by clean full-scale
codewords, and it leaves 63 of margin to 415. Because the search is
partial, the bound is not proved, and the assertion of section 5.3 carries
it in every simulation. The search treats +32 as a possible LLR, although
the largest is +31, so its figures slightly overstate real inputs.

5.3 Size-2 saturation and the assertion
---------------------------------------

A size-2 candidate adds the LLRs of two units. Left unsaturated, the sum
reaches 62 on the positive side and a magnitude of 64 on the negative side,
a step can add up to 3 x 64 = 192, and clean size-2 blocks push the spread
to 702 (table above). With the modulo compare, 1,401 decisions went wrong
over 200 such blocks and none decoded; with the saturated sum none went
wrong and all 200 decoded. That breaks the compare on all clean full-scale size-2
blocks (AMBD Design Review, DR-1). The sum is therefore saturated back to 6
bits (-32 to 31) before the branch metrics, and the bound of section 5.1
applies to both sizes alike.

``ambd_acs_array`` carries an assertion that checks the bound at each
step. It takes the difference of each metric from the metric of state 0
as a signed 10-bit value, and fails when the largest less the smallest of
these differences exceeds 415. The assertion is active in all testbench
runs on the RTL, including the clean full-scale IEs of both sizes in the
``hits`` run.

6 Candidate pipeline
====================

6.1 Slot
--------

A candidate occupies a slot of 128 core cycles. Cycle 0 is the cycle in
which its first row leaves the prefetch buffer, and its first soft-bit read
comes 4 cycles earlier, in the previous slot. The slot is
4 + 56 + 56 + 12 = 128 cycles. The following table gives the work of one
candidate as implemented, counted from its cycle 0.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Cycles
     - Work
   * - -6
     - Start decision (cycle 122 of the previous slot when back to back)
   * - -4 to -1
     - Row 0 read (unit k, and unit k + 1 at size 2) and captured into the
       two-row prefetch buffer
   * - 1 to 3
     - LLR select, sign and magnitude, branch metrics registered; path
       metrics cleared at cycle 3
   * - 4 to 59
     - Forward pass 1, 56 steps from equal metrics
   * - 60 to 115
     - Forward pass 2, 56 steps; each decision word is written to one
       survivor SRAM a cycle later (61 to 116)
   * - 7r and 56 + 7r
     - Row r loaded into the row register for pass 1 and pass 2, the two
       units added and saturated at size 2; its reads come 3 to 4 cycles
       earlier, the last at cycle 102
   * - 103, 104
     - Bank snapshot copied, and ``bank_release`` for the subframe's last
       candidate
   * - 116 to 126
     - Best-4 reads the held metrics, sorts and merges; end states ready at
       cycle 127
   * - 127 to 185
     - Survivor reads from step 55 down to 0, four tracers one word a cycle
   * - 186 to 188
     - CRC-16, mask match, hit selection
   * - 190
     - Hit record written to the FIFO; the subframe's end-of-subframe record
       follows at cycle 191

The ACS array is busy for 112 of the 128 cycles of a slot. Best-4 reads the
metrics held in the array during cycles 116 to 126, before the next
candidate's pass 1 starts from equal metrics at its cycle 4. The next
bank's ``bank_full`` must be set by cycle 122 of a subframe's last slot for
the change of subframe to cost no cycle.

6.2 Prefetch and the size-2 slot
--------------------------------

Row r is needed at step 7r of each pass, so the array consumes one row
every 7 cycles, and the rows are read again for the second pass. A size-2
candidate reads each row twice, once for each unit, from the same
single-port SRAMs. Without a prefetch the first row would take one extra
cycle, and a size-2 slot would last 129 cycles, giving
64 x 128 + 32 x 129 = 12,320 cycles a subframe, above the limit of 12,300
(AMBD Design Review, DR-3).

The branch-metric unit therefore holds a two-row buffer. The last row of
pass 2 is read at cycle 102, so the bank is idle from cycle 103. The next
candidate's first row is read at cycle 124 of the current slot, and at
size 2 its second at cycle 125, while best-4 runs, and a slot is 128 cycles
at both sizes.

6.3 Latency and throughput
--------------------------

A candidate's record is written at cycle 190 of its slot, and its first
read is at cycle -4. The latency is therefore 190 + 4 = 194 cycles,
against the limit of 280 (planned as about 210). The
margin of 86 cycles covers pipeline stages that timing closure may add. The hits run of the testbench measures the latency
(``FIGURE candidate_latency``).

A subframe of 96 candidates takes 96 x 128 = 12,288 cycles between
end-of-subframe records, against the limit of 12,300. The margin of 12
cycles is less than one tenth of a slot, so the decoder must change banks
and subframes without a bubble. The start of the next subframe's candidate
0 is decided at cycle 122 of the current subframe's last slot, and its one
read falls at cycle 124, as for any other size-1 candidate.

When the decoder is idle, the first read follows a subframe's ``sb_last``
by H = 6 cycles. Ingest raises ``bank_full`` 3 cycles after the edge that
accepts the ``sb_last`` beat, and the decoder's first read is sampled 3
cycles later. A record written into the FIFO at edge W reaches
``res_valid`` at edge W + 3 (F = 3). The testbench measures the latency from
these constants (AMBD Interface Specification, section 9).

6.4 Result FIFO room
--------------------

The decoder starts a candidate only when ``fifo_free``, less the records
that candidates already started may still post, leaves room for this
candidate's hit and for its subframe's end-of-subframe record. A stalled
result port therefore delays the start of a candidate but does not stop one
that has started, and a write cannot meet a full FIFO.

The start of a candidate is decided at its cycle -6, which is cycle 122 of
the previous slot, and its first read follows at cycle -4. The candidate two
places earlier has posted by then. Its hit is written at cycle 190 of its
own slot and its end-of-subframe record at cycle 191, which is cycle 63 of
the previous one.
At most one started candidate is still open, with at most one hit and one
end-of-subframe record to come. The rule therefore asks for at most four
free entries, and with ``res_ready`` at 1 the decoder runs at full rate.

6.5 Bank alternation
--------------------

Ingest fills bank 0 after reset, then bank 1, and so on. The decoder takes
the banks in the same order. It pulses ``bank_release`` after the last read
of a subframe's last candidate, which falls in that candidate's pass 2, and
``bank_full`` falls at the next edge. The bank then belongs to ingest.

A 64-unit subframe arrives in 64 x 48 = 3,072 cycles, and its decoding takes
12,288 cycles. In back-to-back traffic the other bank is therefore always
full before the decoder needs it, and ingest waits for a free bank with
``sb_ready`` at 0 for about 9,216 cycles of each subframe. The first
candidate of the next bank needs its ``bank_full`` at cycle 122 of the last
slot. If it is not yet set, the decoder goes idle, decides the start in the
first cycle in which it is set, and samples the first read 3 cycles after
the edge that raises it.

6.6 Configuration snapshot
--------------------------

At the edge that accepts a ``sb_first`` beat opening a subframe, ingest
copies the region size N and the eight ID entries from the core's copy of
the configuration into the set of the bank that the subframe will fill.
The copy is taken at the port, so a subframe that waits in the input buffer
for a free bank keeps the values of its acceptance (AMBD Design Review,
DR-10). The set also receives the sequence number and, at ``sb_last``, the
unit count U.

The last candidate of a subframe reaches its mask match at cycle 187 of
its slot, 59 cycles into the next subframe, and its end-of-subframe record
is written 4 cycles later, after its bank has been released and possibly
refilled with a new snapshot. Each candidate therefore carries its ID set
through the pipeline to the mask match, and the scheduler keeps U, the
sequence number and the hit count until the subframe's end-of-subframe
record has been written. An APB write or reset then cannot reach a
subframe that has been accepted (AMBD Design Review, DR-7).

7 Memories
==========

The following table lists the 12 SRAM macros. Sizes are from the macros'
LEF views.

.. list-table::
   :header-rows: 1
   :widths: 22 30 24 12 12

   * - Instances
     - Macro
     - Use
     - Size (um)
     - Area (um2)
   * - ``u_softbuf/u_sram0`` to ``u_sram7``
     - ``RM_IHPSG13_1P_512x32_c2_bm_bist``
     - Soft-bit banks 0 and 1, four lanes each
     - 416.64 x 191.34
     - 8 x 79,720
   * - ``u_decoder/u_survivor/u_sram0``, ``u_sram1``
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - Survivor decisions, 56 words a candidate
     - 784.48 x 118.78
     - 2 x 93,181
   * - ``u_fifo/u_sram_low``, ``u_sram_high``
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - Result FIFO bits [31:0] and [63:32], port A write, port B read
     - 702.83 x 136.97
     - 2 x 96,267

The macro area is 637,759 + 186,361 + 192,533 = 1,016,654 um2. The soft-bit
banks use all 512 words at 64 units and 30 of the 32 bits of each word. The
survivor memories alternate between candidates because a candidate's pass 2
starts writing at its cycle 60, while the previous candidate's traceback
reads until cycle 62 of the same slot. The FIFO holds 256 records, more than
the 2 x 97 records of two full subframes.

Each macro sits behind a wrapper (``ambd_sram_512x32``,
``ambd_sram_256x64`` and ``ambd_sram_2p_256x32``). The wrapper ties
``A_DLY`` (and ``B_DLY`` of the two-port macro) to 1, as the macro
documentation asks, and brings out the BIST port to the MBIST collar. The
supply pins ``VDD!``, ``VDDARRAY!`` and ``VSS!`` are vertical Metal4
stripes in the macro frame (section 10.3).

A read returns data on ``dout`` after the edge that samples the address.
At the slow corner the 512x32 macro's clock-to-output is 6.45 ns, so
8.70 - 0.26 - 6.45 = 1.99 ns of the period remain, less the setup time of
the next register. Each SRAM output is therefore captured in a register
placed at the macro's pins and used only in the next cycle. The 256x64 and
two-port macros are about 1 ns faster and follow the same rule, so all
memory paths have the same form.

8 Clocks, resets and modes
==========================

8.1 Clocks
----------

The following table gives the clocks. Their SDC names equal their ports,
and the two clocks are asynchronous in all modes.

.. list-table::
   :header-rows: 1
   :widths: 14 22 18 23 23

   * - Clock
     - Period (func, mbist)
     - Period (shift)
     - Setup uncertainty
     - Hold uncertainty
   * - ``clk_core``
     - 8.70 ns
     - 40.0 ns
     - 260 ps
     - 50 ps
   * - ``clk_apb``
     - 20.0 ns
     - 40.0 ns
     - 600 ps
     - 50 ps

Both clocks enter at the north edge and drive their trees straight from the
ports. Every unit that idles gates its clock, as section 8.4 gives.

8.2 Resets
----------

``rst_core_n`` and ``rst_apb_n`` are active low, asserted asynchronously
and released through ``ambd_reset_sync`` (two flops) in their domain.
Each flop of a domain takes the synchronized reset, except the two
holding registers of ``ambd_cdc``, which have none by design. What each
reset clears, and that no port accepts a transfer while the logic behind it
is in reset, is given in the AMBD Interface Specification, section 2.2.

Both resets must last at least 4 periods of ``clk_apb`` (80 ns in the
functional mode), with both clocks running. The length is set by the
handshakes of ``ambd_cdc``. A reset clears its side of a handshake at
once, and the far side must see the request or acknowledge fall before the
reset ends. That takes up to 3 edges of the far clock (one for the phase
and two synchronizer stages), 60 ns when the far side is on ``clk_apb``.
One more period lets the far side act on it, which gives 4 periods. A far
side on ``clk_core`` needs only 3 x 8.70 = 26.1 ns, so the same length
covers both resets.

After a core reset alone the core has no configuration. It requests the
whole set from the APB side and holds ``sb_ready`` at 0 until the set has
arrived (AMBD Design Review, DR-11). The set travels from a holding
register that has no reset and changes only while no transfer is in
flight. Only the request and acknowledge flops are reset, so a reset of
either domain in any cycle of a transfer leaves the core with the complete
old set or the complete new one, not a mixture. The status counters
travel to the APB side in the same way (AMBD Design Review, DR-12).

While ``test_mode`` is 1, ``ambd_reset_sync`` passes its reset pin straight
to the domain, and the tester holds both resets at 1. A scan pattern shifted
through the synchronizer's flops then does not reset the domain (AMBD
Design Review, DR-5).

Each synchronized reset reaches its domain through a buffer tree that the
layout flow builds after global placement (``flow/reset_tree.tcl``), not
through the repair passes. The root is the bypass multiplexer behind the
synchronizer's second stage, found in the netlist and checked to be
selected by ``test_mode``. The reset pins are clustered by recursive
bisection into groups of at most 8, the Liberty fanout limit, and each
group gets a buffer at its centre, level by level, so that every reset pin
sits below the same number of buffers. A buffer beside the multiplexer
drives the top level. Each buffer is sized by the half-perimeter of its
loads (``sg13g2_buf_1`` up to 60 um, then ``buf_2``, ``buf_4`` and
``buf_8`` up to 200, 450 and 900 um, ``buf_16`` above). The clock-gate
enables that are open in reset (section 8.4) hang on a cell of their own
beside the multiplexer. Tree buffers and nets are marked dont-touch, so
that no later repair resizes, removes or rebuffers them, and they are named
``rst_core_L<level>_<index>`` and ``rst_apb_L<level>_<index>``. The
following table gives the trees of the release 2.0 layout at both corners
(``make reset-tree``). Every flop sees the release in the cycle after the
synchronizer's edge.

.. list-table::
   :header-rows: 1
   :widths: 16 8 8 10 8 14 14 11 11

   * - Reset
     - Corner
     - Pins
     - Buffers
     - Levels
     - Arrival (ns)
     - Spread (ns)
     - Recovery (ns)
     - Removal (ns)
   * - ``rst_core_n``
     - slow
     - 4,476
     - 651
     - 5
     - 3.763 to 4.241
     - 0.478
     - +5.610
     - +1.635
   * - ``rst_core_n``
     - fast
     - 4,476
     - 651
     - 5
     - 1.576 to 1.824
     - 0.248
     - +7.200
     - +0.674
   * - ``rst_apb_n``
     - slow
     - 235
     - 36
     - 3
     - 2.354 to 2.520
     - 0.166
     - +17.549
     - +1.116
   * - ``rst_apb_n``
     - fast
     - 235
     - 36
     - 3
     - 0.935 to 1.004
     - 0.070
     - +18.693
     - +0.413

The buffer counts include the enable cells. Release 1.1 reached the core
reset's flops through 1,110 repair buffers in 5 to 36 levels.

8.3 Modes
---------

The following table gives the three modes and the pin values that define
them.

.. list-table::
   :header-rows: 1
   :widths: 10 12 10 13 15 40

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - ``mbist_mode``
     - Clocks
     - Constraints
   * - ``func``
     - 0
     - 0
     - 0
     - 115 MHz, 50 MHz
     - ``constraints/ambd_func.sdc``
   * - ``shift``
     - 1
     - 1
     - 0
     - 25 MHz, 25 MHz
     - ``constraints/ambd_shift.sdc``
   * - ``mbist``
     - 0
     - 0
     - 1
     - 115 MHz, 50 MHz
     - ``constraints/ambd_mbist.sdc``

``test_mode`` and ``mbist_mode`` are static in each mode and are held by
case analysis. ``mbist_start`` and both resets are asynchronous inputs,
synchronized inside, and carry a bounded delay. Each timing exception has
its reason written beside it in the constraints.

8.4 Clock gates
---------------

Every unit that idles gates its clock through ``ambd_clock_gate``, one
``sg13g2_slgcp_1`` integrated clock gate with its test enable on
``scan_en``, so that every gate is open during shift. The gate's latch is
transparent while the clock is low, so an enable that is true in a cycle
passes the edge that ends that cycle. Each enable is the load condition of
the registers behind its gate in the same cycle, formed from the unit's own
state and registered inputs, so no cycle is added anywhere. The testbench
still measures 12,288 cycles a subframe and a candidate latency of 194
cycles. Every gate is also open while its domain is in reset (the term
``~rst_n`` in each enable), except the two gates of the ``ambd_cdc``
holding registers, which have no reset and keep their word. A simulation
that starts with the reset already low sees no reset edge, and the
registers behind a shut gate would otherwise keep their start values.

The block has 69 gates: 24 in the decoder, which clock 2,408 of its 2,467
flops, and 45 in the periphery (33 on ``clk_core``, 12 on ``clk_apb``),
which clock 2,375 flops. Registers whose load condition equals their gate's
enable are written without a hold multiplexer. The SRAM clocks, the
soft-bit port's input registers, ``sb_ready``, the synchronizers and the
request and acknowledge flops of the crossings stay on the free clock.

8.4.1 Decoder
~~~~~~~~~~~~~


Every register group of the decoder that loads in only part of a slot sits
behind its own ``ambd_clock_gate``. A gate's enable is the load condition of
the registers behind it, formed in the unit from its own state and from the
strobes it receives, so a register behind a gate is written without a hold
multiplexer wherever its load condition equals the enable. The test enable of every gate is ``scan_en``,
so all gates are open during shift. The enable is sampled by the gate's
latch at the rising edge, and a gate whose enable is 1 in cycle n passes the
edge that ends cycle n. No cycle is added to the slot of section 6.1.

The following table gives the gates. Cycles are counted in the slot of the
candidate that the unit is working on, as in section 6.1 (cycle 0 is the
cycle in which its first row leaves the prefetch buffer, and the start
decision falls at cycle -6). Cycles above 127 fall into the next slot, so
cycle 186 is cycle 58 of the next one. "Waiting" means the cycles in which
the scheduler has no candidate in its front end and cannot launch one (no
full bank, or no room in the result FIFO). Every gate is closed once no
candidate is in flight, apart from the record gate, which also opens for the
end-of-subframe record of a subframe without units.

.. list-table::
   :header-rows: 1
   :widths: 20 22 20 6 16 16

   * - Instance (in ``u_decoder``)
     - Enable
     - Signals
     - Flops
     - Open in cycles
     - Closed in cycles
   * - ``u_sched.u_gate_launch``
     - A candidate is launched
     - ``launch``
     - 17
     - -6
     - all others
   * - ``u_sched.u_gate_slot``
     - A candidate is launched or the slot counter runs
     - ``launch || front_active``
     - 16
     - -6 to 121, every cycle back to back
     - waiting
   * - ``u_sched.u_gate_snapshot``
     - Bank snapshot of the candidate
     - ``snapshot``
     - 159
     - 103
     - all others
   * - ``u_sched.u_gate_record``
     - A record is taken for the FIFO
     - ``hit_write || end_due || empty_post``
     - 72
     - 189 (hit), 190 (end of subframe), empty subframe
     - all others
   * - ``u_bmu.u_gate_read``
     - A soft-bit read is issued
     - ``read_request``
     - 11
     - 7r - 5 and, at size 2, 7r - 4 (r = 0 to 15)
     - all others
   * - ``u_bmu.g_prefetch[0].u_gate``
     - Read data of unit k arrives
     - ``arriving && !arriving_second``
     - 120
     - 7r - 2
     - all others
   * - ``u_bmu.g_prefetch[1].u_gate``
     - Read data of unit k + 1 arrives
     - ``arriving && arriving_second``
     - 120
     - 7r - 1 at size 2
     - all others, every cycle at size 1
   * - ``u_bmu.u_gate_row``
     - Row register load
     - ``advance && row_load``
     - 120
     - 7r
     - all others
   * - ``u_bmu.u_gate_step``
     - Select, sign and metric stages advance
     - ``advance``
     - 101
     - -5 to 121
     - 122 (launch of the next candidate), waiting
   * - ``u_acs.u_gate``
     - Metrics cleared or one step taken
     - ``clear || (run && commit)``
     - 640
     - 3 to 115
     - 116 to 127, 0 to 2, waiting
   * - ``u_survivor.u_gate_write``
     - Decision word written
     - ``write_enable``
     - 72
     - 60 to 115
     - all others
   * - ``u_survivor.g_capture[0].u_gate``
     - Read data of SRAM 0 returns
     - ``capture[0]``
     - 64
     - 129 to 184 when the candidate's words are in SRAM 0
     - all others
   * - ``u_survivor.g_capture[1].u_gate``
     - Read data of SRAM 1 returns
     - ``capture[1]``
     - 64
     - 129 to 184 when the candidate's words are in SRAM 1
     - all others
   * - ``u_best4.u_gate_group``
     - Metric groups scanned
     - ``start || scanning``
     - 132
     - 116 to 123
     - all others
   * - ``u_best4.u_gate_sort``
     - Group of eight sorted
     - ``group_valid``
     - 128
     - 117 to 124
     - all others
   * - ``u_best4.u_gate_merge``
     - Sorted halves merged
     - ``sorted_valid``
     - 64
     - 118 to 125
     - all others
   * - ``u_best4.u_gate_best``
     - Running best four updated
     - ``merged_valid``
     - 64
     - 119 to 126
     - all others
   * - ``u_traceback.u_gate_read``
     - Survivor reads issued
     - ``start || reading``
     - 7
     - 127 to 182
     - all others
   * - ``u_traceback.u_gate_state``
     - Tracer states loaded or stepped
     - ``start || consume``
     - 24
     - 127, 130 to 185
     - all others
   * - ``u_traceback.u_gate_origin``
     - End states taken
     - ``start``
     - 24
     - 127
     - all others
   * - ``u_traceback.u_gate_bits``
     - Path bits shifted
     - ``consume && !start``
     - 224
     - 130 to 185
     - all others
   * - ``u_crc.u_gate_check``
     - Syndromes taken
     - ``start``
     - 68
     - 186
     - all others
   * - ``u_crc.u_gate_match``
     - Mask match taken
     - ``checked``
     - 32
     - 187
     - all others
   * - ``u_crc.u_gate_result``
     - Hit record taken
     - ``matched``
     - 65
     - 188
     - all others

The 24 gates drive 2,408 of the 2,467 flops that the decoder has after
synthesis. The slot counter's ``half`` flop is constant at 32 butterflies
and is not counted. Where several registers share a gate, each keeps its
own condition inside the gate's enable: the slot counter keeps its ``tick``
condition, ``hits`` keeps its choice between ``hit_write`` and ``end_due``,
the write pointer of the survivor memory keeps its wrap, and the tracer
states choose between the end states and the next step. Every other
register behind a gate loads in every cycle in which its gate is open, so
it has no hold multiplexer. Of the decoder's flops, 36 keep a load enable of
their own, against 2,426 without the gates. With 16 butterflies
(section 3.1), the half-step registers of the ACS array stay on the ungated
clock with their own enable, because that size is synthesized only for its
count.

The scheduler's strobes come from the slot counter only up to cycle 121,
where the slot gate may close. Every later strobe comes from the back-end
chain itself (``best_start`` is registered at cycle 115, then the best-4
``done``, the traceback ``done`` and the CRC ``result_valid``), so the hit
and end-of-subframe records of the last candidate before an idle period are
written with the slot counter stopped. The end-of-subframe record of a
subframe without units is not taken from the snapshot. Its sequence number
is read from ``bank_seq`` of the walked bank, which is stable while its
``bank_full`` is set, and its unit count, candidate count and hit count are
0.

In back-to-back decoding the gates leave 39.6% of the decoder's flop clock
edges, averaged over the 64 size-1 and 32 size-2 slots of a subframe, and
2.4% (the 59 ungated flops) while the decoder is idle. The following table
gives the share of the largest groups. The slot and step gates save nothing
back to back and serve the idle periods.

.. list-table::
   :header-rows: 1
   :widths: 40 12 24 24

   * - Gate
     - Flops
     - Open cycles per slot, back to back
     - Flop edges per slot
   * - ``u_acs.u_gate``
     - 640
     - 113
     - 72,320
   * - ``u_bmu.u_gate_step``
     - 101
     - 127
     - 12,827
   * - ``u_traceback.u_gate_bits``
     - 224
     - 56
     - 12,544
   * - ``u_survivor.u_gate_write``
     - 72
     - 56
     - 4,032
   * - ``u_sched.u_gate_slot``
     - 16
     - 128
     - 2,048
   * - The other 19 gates
     - 1,355
     - 1 to 57
     - 13,600
   * - All 24 gates
     - 2,408
     -
     - 117,371 of 308,224

The survivor read capture registers are gated, one gate for each macro.
Each capture register loads in 56 of 256 cycles, and the gate removes the
hold multiplexer from the path between the macro output and the register.
The gate takes its clock from its macro's own branch of the tree, as
section 8.4.3 describes. The SRAM clocks themselves are not gated. Their
Liberty views give an edge without an access no internal power, and a gate
on the macro clock would lengthen the read path.

The following table gives the decoder's registers that stay on the ungated
clock.

.. list-table::
   :header-rows: 1
   :widths: 24 8 68

   * - Registers
     - Flops
     - Reason
   * - ``u_sched``: ``walk_bank``
     - 1
     - Loads on the last launch of a subframe and on an empty subframe, a
       condition that matches no gate
   * - ``u_sched``: ``best_start``, ``bank_release``, ``fifo_wr_en``,
       ``end_due``, ``pending``
     - 8
     - Strobes and the reservation count, which take a new value in every
       cycle and must fall in the cycle after a pulse
   * - ``u_bmu``: ``sbuf_rd_en``, ``returning``, ``returning_second``,
       ``arriving``, ``arriving_second``
     - 5
     - Read pipeline strobes, which must fall after every read. Two of
       them form the enables of the prefetch gates
   * - ``u_survivor``: ``memory_enable``, ``memory_write``,
       ``memory_read``, ``memory_address``
     - 22
     - Macro input registers at the macro pins. The strobes must fall after
       every access, and the address already chooses between the write
       and read addresses in every access
   * - ``u_survivor``: ``capture``, ``shown``
     - 3
     - Enables of the capture gates and the memory select of the read data
   * - ``u_best4``: ``group_valid``, ``group_first``, ``group_last``,
       ``sorted_valid``, ``sorted_first``, ``sorted_last``,
       ``merged_valid``, ``merged_first``, ``merged_last``, ``done``
     - 10
     - Stage flags, which form the enables of the next stage and must fall
       after the last group
   * - ``u_traceback``: ``word_due``, ``final_due``, ``done``
     - 7
     - Read delay line, which forms the enables of the tracer gates
   * - ``u_crc``: ``checked``, ``matched``, ``result_valid``
     - 3
     - Stage strobes, which form the enables of the next stage

Each gate has three assertions beside it, evaluated in every cycle of every
testbench run and disabled during reset. The ``_open`` assertion requires
the enable in every cycle in which a register behind the gate must load,
written as that register's load condition. The ``_closed`` assertion
requires the enable low in the idle cycles of the first table. The
``_held`` assertion requires every register behind the gate to keep its
value at the edge after a cycle with the enable low, which also catches a
gate held open through its test enable or its cell. The gates of the two
prefetch entries and the two capture registers share their ``_open`` and
``_closed`` assertions and have one ``_held`` assertion each
(``prefetch_held``, ``prefetch_second_held``, ``capture_held`` and
``capture_second_held``). The following table gives the enable assertions.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Gate
     - Assertions
     - Load condition
     - Idle condition
   * - ``u_sched.u_gate_launch``
     - ``launch_open``, ``launch_closed``
     - ``launch``
     - ``!launch``
   * - ``u_sched.u_gate_slot``
     - ``slot_open``, ``slot_closed``
     - ``launch || front_active``
     - ``!launch && !front_active``
   * - ``u_sched.u_gate_snapshot``
     - ``snapshot_open``, ``snapshot_closed``
     - ``front_active && tick && count == RELEASE_COUNT``
     - ``!front_active || count != RELEASE_COUNT``
   * - ``u_sched.u_gate_record``
     - ``record_open``, ``record_closed``
     - ``hit_write || end_due || empty_post``
     - none of the three
   * - ``u_bmu.u_gate_read``
     - ``read_open``, ``read_closed``
     - ``read_request``
     - ``!read_request``
   * - ``u_bmu.g_prefetch[e].u_gate``
     - ``prefetch_open``, ``prefetch_closed``, ``prefetch_other_closed``
     - ``arriving`` for entry ``arriving_second``
     - ``!arriving``, and the other entry while ``arriving``
   * - ``u_bmu.u_gate_row``
     - ``row_open``, ``row_closed``
     - ``advance && row_load``
     - ``!advance || !row_load``
   * - ``u_bmu.u_gate_step``
     - ``step_open``, ``step_closed``
     - ``advance``
     - ``!advance``
   * - ``u_acs.u_gate``
     - ``metric_open``, ``metric_closed``
     - ``clear || (run && commit)``
     - ``!clear && !run``
   * - ``u_survivor.u_gate_write``
     - ``write_open``, ``write_closed``
     - ``write_enable``
     - ``!write_enable``
   * - ``u_survivor.g_capture[m].u_gate``
     - ``capture_open``, ``capture_closed``
     - ``capture[m]``
     - ``!capture[m]``
   * - ``u_best4.u_gate_group``
     - ``group_open``, ``group_closed``
     - ``start || scanning``
     - ``!start && !scanning``
   * - ``u_best4.u_gate_sort``
     - ``sort_open``, ``sort_closed``
     - ``group_valid``
     - ``!group_valid``
   * - ``u_best4.u_gate_merge``
     - ``merge_open``, ``merge_closed``
     - ``sorted_valid``
     - ``!sorted_valid``
   * - ``u_best4.u_gate_best``
     - ``best_open``, ``best_closed``
     - ``merged_valid``
     - ``!merged_valid``
   * - ``u_traceback.u_gate_read``
     - ``read_open``, ``read_closed``
     - ``start || reading``
     - ``!start && !reading``
   * - ``u_traceback.u_gate_state``
     - ``state_open``, ``state_closed``
     - ``start || consume``
     - ``!start && !consume``
   * - ``u_traceback.u_gate_origin``
     - ``origin_open``, ``origin_closed``
     - ``start``
     - ``!start``
   * - ``u_traceback.u_gate_bits``
     - ``bits_open``, ``bits_closed``
     - ``consume && !start``
     - ``!consume || start``
   * - ``u_crc.u_gate_check``
     - ``check_open``, ``check_closed``
     - ``start``
     - ``!start``
   * - ``u_crc.u_gate_match``
     - ``match_open``, ``match_closed``
     - ``checked``
     - ``!checked``
   * - ``u_crc.u_gate_result``
     - ``result_open``, ``result_closed``
     - ``matched``
     - ``!matched``

A gate held open changes no output of the block in most cases, because the
registers behind it are read only after their next load. The ``_closed``
and ``_held`` assertions are therefore the only checks that catch it.

8.4.2 Periphery
~~~~~~~~~~~~~~~


The periphery gates its clocks with ``ambd_clock_gate`` (one
``sg13g2_slgcp_1``), with ``test_enable`` on ``scan_en`` in every
instance. Each gate takes ``clk_core`` or ``clk_apb`` from the clock tree,
and no gate drives another. The gates of the SRAM capture registers and
collars take the leaf clock net of their macro, as described below, and the
others hang off the tree wherever the clock tree builder puts them. An
enable is computed in the cycle that ends in the edge at which the
registers behind the gate must load. The gate's latch is
transparent while the clock is low, so the gate opens for exactly that edge
and no cycle is added to any path. Enables use only the unit's own state,
its input registers and the registered outputs of neighbouring units
(``bank_release``, ``fifo_wr_en``, the synchronized handshake levels). The
APB register file has no input register, so its enables use the APB select
and strobe pins, as its load conditions always have.

Where the enable of a gate equals the load condition of every register
behind it, those registers are written without a hold multiplexer. Behind
``u_ingest.u_gate``, ``u_fifo.u_gate`` and the memory-test gates the
registers keep their own load conditions.

Every gate except the two on the ``ambd_cdc`` holding registers is also
open while its domain is in reset (the term ``~rst_n`` in each enable).
In simulation an asynchronous clear acts on the falling edge of the reset
or on a clock edge while it is low. A simulation that starts with the
reset already low has no such reset edge, so the registers behind a shut
gate would keep their start values. With the gate open they
are cleared at the first clock edge in reset, as the free-running
registers are. The holding registers have no reset, and their gates stay
shut in reset so that they keep their word.

The following table lists the gates. Flops are counted per gate, and the
load cycle is the cycle that ends in the loading edge. Every gate opens in
the load cycle of its registers and in reset, and is shut otherwise, as the
last column gives.

.. list-table::
   :header-rows: 1
   :widths: 18 6 24 24 8 20

   * - Instance
     - Clock
     - Enable
     - Registers behind
     - Flops
     - Shut
   * - ``u_ingest.u_gate``
     - core
     - A beat in the port register, the head of the skid buffer moving on,
       the cycle after a bank write, the two cycles after a close, or a
       bank release (``in_beat | head_go | wr_en | closing | closed |
       (bank_release != 0)``)
     - ``port_open``, ``skid_head``, ``skid_tail``, ``skid_count``,
       ``beat_count``, ``unit_count``, ``wr_en``, ``bank_busy``,
       ``fill_bank``, ``closing``, ``closing_bank``, ``closed``,
       ``closed_bank``, ``bank_full``, ``set_units``, ``dropped``
     - 110
     - Between subframes, and while an opener waits in the skid buffer for
       its bank
   * - ``u_ingest.u_held_gate``
     - core
     - A taken beat 0 to 7 or 40 to 47 of a unit (``take & (held_beat |
       repeat_beat)``)
     - ``held``
     - 192
     - In the other 32 beats of a unit and between subframes
   * - ``u_ingest.u_write_gate``
     - core
     - A beat that is written to the bank (``write_beat``)
     - ``wr_bank``, ``wr_addr``, ``wr_llr``, ``wr_field``
     - 73
     - In beats 0 to 7 of a unit and between subframes
   * - ``u_ingest.u_open_gate``
     - core
     - An opener leaves the port (``opener_go``)
     - ``region``, ``seq_next``
     - 15
     - In all but one cycle of a subframe
   * - ``u_ingest.g_bank[b].u_gate``
     - core
     - An opener leaves the port while bank b is filled (``opener_go &
       fill_bank == b``)
     - ``g_set[b]`` ``id_value``, ``id_enable``, ``seq`` (the set of
       bank b)
     - 2 x 144
     - In all but one cycle of every second subframe
   * - ``u_ingest.u_snap_gate``
     - core
     - The core copy of the configuration changed after the last load, and
       no opener is held (``snap_stale & ~opener_waiting``)
     - ``snap_region``, ``snap_id_value``, ``snap_id_enable``
     - 143
     - In all but one cycle after each configuration transfer
   * - ``u_softbuf.g_capture[m].u_gate``
     - core
     - The cycle after a read of the bank of SRAM m
       (``read_done[m / 4]``)
     - ``g_capture[m].word``
     - 8 x 32
     - Whenever the decoder did not read that bank in the previous cycle
   * - ``u_fifo.u_gate``
     - core
     - A record is written, read, in flight, captured or on the port
       (``wr_en | rd_issue | in_flight | captured_valid | res_valid``)
     - ``wr_ptr``, ``rd_ptr``, ``stored``, ``free``, ``in_flight``,
       ``captured_valid``, ``res_valid``, ``res_data``, ``hits``,
       ``subframes``
     - 133
     - While the FIFO and the result port are empty
   * - ``u_fifo.u_low_gate``, ``u_fifo.u_high_gate``
     - core
     - The cycle after a read (``in_flight``)
     - ``captured_low``, ``captured_high``
     - 2 x 32
     - In every cycle without a read word on the macro output
   * - ``u_regs.u_read_gate``
     - APB
     - Setup phase, or an access still waiting for ``pready``
       (``psel & (~penable | ~pready)``)
     - ``prdata``, ``pslverr``
     - 33
     - Outside APB accesses and in their access phase
   * - ``u_regs.u_region_gate``
     - APB
     - Access phase of a write to the region register (``write_go &
       sel_region``)
     - ``region``
     - 7
     - In every other cycle
   * - ``u_regs.g_id[i].u_gate``
     - APB
     - Access phase of a write to ID entry i (``write_go & sel_id &
       id_index == i``)
     - ``g_id[i]`` ``value``, ``enable``
     - 8 x 17
     - In every other cycle
   * - ``u_cdc.u_hold_gate``
     - APB
     - The APB side loads the configuration holding register
       (``cfg_load``), not in reset
     - ``cfg_hold_apb``
     - 143
     - In all but the loading cycle of each transfer
   * - ``u_cdc.u_config_gate``
     - core
     - The core takes the held configuration (``cfg_capture``)
     - ``core_cfg_valid``, ``core_region``, ``core_id_value``,
       ``core_id_enable``
     - 144
     - In all but the capture cycle of each transfer
   * - ``u_cdc.u_status_hold_gate``
     - core
     - The core loads the status holding register (``status_load``), not in
       reset
     - ``status_hold_core``
     - 48
     - In all but the loading cycle of each status round trip
   * - ``u_cdc.u_status_gate``
     - APB
     - The APB side takes the held counters (``status_capture``)
     - ``apb_dropped``, ``apb_subframes``, ``apb_hits``
     - 48
     - In all but the capture cycle of each status round trip
   * - ``u_mbist.u_gate``
     - core
     - ``mbist_mode``, or the March sequence still running (``mode |
       running``)
     - ``running``, ``element``, ``address``, ``phase``
     - 14
     - Outside the ``mbist`` mode
   * - ``u_mbist.g_sbuf[m]``, ``g_surv[m]``, ``g_fifo[m]``
       ``.u_collar.u_gate``
     - core
     - ``mbist_mode`` or the sequence running, and the two cycles after,
       while the collar pipeline drains and its done and fail bits clear
       (``collar_enable``)
     - The whole collar: read pipeline, ``captured``, ``done``, ``fail``
     - 8 x 40, 2 x 72, 2 x 40
     - Outside the ``mbist`` mode, from the third cycle after it ends

The 45 gates hold 2,391 flops. The snapshot flag ``snap_stale`` is set by
a one-cycle output of ``ambd_cdc`` (``core_cfg_load``, equal to
``cfg_capture``) and cleared when the snapshot loads. While it is 0 the
snapshot equals the core copy, so loading the snapshot only while the flag
is set gives the same value in every cycle as loading it at every edge
without a held opener. ``collar_enable`` is ``mode | running`` together
with the same level delayed by one and two cycles (``active_delay``).

The soft-bit read capture registers are gated with one gate for each SRAM
(eight gates of 32 flops), and the FIFO capture register with one gate for
each of its two SRAMs. The registers load in a small share of the cycles,
and each gate replaces 32 hold multiplexers. The memory-test collars follow
the same rule with one gate each, so every one of the 12 macros has one
collar gate, and each soft-bit and FIFO macro has one more for its read
capture. The SRAM clocks themselves stay ungated.

These 22 gates, and the survivor memory's two capture gates of section
8.4.1, take their clock from their macro's own branch of the tree where
the balancing of section 8.4.3 finds a net, so that each read path keeps a
common clock path.

The following table gives the share of core or APB cycles in which each
gate is open, in two runs of the testbench.

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Gate
     - ``workload`` (%)
     - ``hits`` (%)
   * - ``u_ingest.u_gate``
     - 23.4
     - 20.3
   * - ``u_ingest.u_held_gate``
     - 7.8
     - 6.8
   * - ``u_ingest.u_write_gate``
     - 19.5
     - 16.9
   * - ``u_ingest.u_open_gate``, ``g_bank[b].u_gate``, ``u_snap_gate``
     - under 0.1
     - under 0.1
   * - ``u_softbuf.g_capture[m].u_gate`` (bank 0, bank 1)
     - 7.8, 7.8
     - 8.5, 5.0
   * - ``u_fifo.u_gate``
     - 0.04
     - 0.6
   * - ``u_fifo.u_low_gate``, ``u_high_gate``
     - 0.01
     - 0.1
   * - ``u_cdc.u_config_gate``, ``u_hold_gate``
     - under 0.1
     - under 0.2
   * - ``u_cdc.u_status_hold_gate`` (core)
     - 6.5
     - 6.5
   * - ``u_cdc.u_status_gate`` (APB)
     - 14.9
     - 14.9
   * - ``u_regs`` gates
     - under 0.3
     - under 0.4
   * - ``u_mbist`` gates
     - 0
     - 0

The following table lists the periphery's registers that stay on the free
clock.

.. list-table::
   :header-rows: 1
   :widths: 34 8 58

   * - Registers
     - Flops
     - Reason
   * - ``u_ingest`` ``in_valid``, ``in_data``, ``in_first``, ``in_last``,
       ``in_ready``
     - 28
     - Soft-bit port input registers, which sample the pins at every edge
   * - ``u_ingest.sb_ready``
     - 1
     - Ready follows the configuration and the banks in every cycle
   * - ``u_ingest.snap_stale``
     - 1
     - Must see every configuration transfer
   * - ``u_softbuf`` ``read_done``, ``data_bank``
     - 3
     - Follow the read enables at every edge, and drive the capture gates
   * - ``u_regs.pready``
     - 1
     - Loads once after reset and must rise without an access
   * - ``u_cdc`` ``cfg_ack_apb``, ``cfg_dirty``, ``apb_cfg_busy``,
       ``status_req_apb``, ``cfg_req_core``, ``cfg_settle``,
       ``status_ack_core``
     - 7
     - Request and acknowledge levels that launch into synchronizers, kept
       as the crossing structure
   * - ``ambd_sync`` instances in ``u_cdc`` and ``u_tac``
     - 14
     - Synchronizer flops
   * - ``u_core_reset``, ``u_apb_reset``
     - 4
     - Reset synchronizers
   * - ``u_mbist.active_delay``
     - 2
     - Hold the collar gates open while the collars drain
   * - ``u_tac`` ``start_seen``, ``mbist_done``, ``mbist_fail``
     - 3
     - Follow a synchronizer and the test result in every cycle, and a gate
       would cost more than it saves
   * - SRAM macros
     - 12
     - A clock edge without an access draws no internal power in the
       macros, and a gate would sit on the worst setup paths of the block

Every gate has assertions beside it, evaluated in every testbench run. The
first kind states that the gate is open in every cycle in which a register
behind it loads or would change (its load condition, or its next value
differing from its present one). The second kind states that the gate is
shut in the idle cycles of the gate table. All are disabled in reset. The
following table lists them.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Unit
     - Assertions
   * - ``ambd_ingest``
     - ``busy_gate_open``, ``busy_gate_idle``, ``busy_gate_wait``,
       ``held_gate_open``, ``held_gate_idle``, ``write_gate_open``,
       ``write_gate_idle``, ``open_gate_open``, ``open_gate_idle``,
       ``set_gate_other``, ``snap_gate_open``, ``snap_gate_held``,
       ``snap_gate_once``
   * - ``ambd_softbuf``
     - ``g_capture[m].capture_gate_open``, ``g_capture[m].capture_gate_idle``
   * - ``ambd_result_fifo``
     - ``busy_gate_open``, ``busy_gate_idle``, ``capture_gate_open``,
       ``capture_gate_idle``
   * - ``ambd_regs``
     - ``read_gate_open``, ``read_gate_idle``, ``region_gate_open``,
       ``entry_gate_open``, ``config_gate_idle``, ``config_gate_single``
   * - ``ambd_cdc``
     - ``hold_gate_open``, ``hold_gate_idle``, ``config_gate_open``,
       ``config_gate_idle``, ``config_gate_once``,
       ``status_hold_gate_open``, ``status_hold_gate_idle``,
       ``status_gate_open``, ``status_gate_idle``, ``status_gate_once``
   * - ``ambd_mbist``, ``ambd_mbist_collar``
     - ``sequence_gate_open``, ``sequence_gate_idle``,
       ``collar_gate_open``, ``collar_gate_idle``, and
       ``collar_gate_open`` in each collar

8.4.3 Gates in the clock tree
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each gate is one cell at the root of its own branch. Global placement puts
it among its registers, and the tree builder builds the branch behind it
and balances gated branches against free ones. The gates are not cloned at
leaf clusters, because the kit marks the cell as not to be used or
changed by optimization, and because one gate for each enable keeps the
assertions, the equivalence proof and the power count per gate. The
largest group is the ACS array's 640 flops.

After the tree is built, the flow (``flow/gate_balance.tcl``) takes the
following scripted steps before timing repair, all measured at the slow
corner on estimated wires. A capture gate here is a gate whose registers
capture the read data of one SRAM, and of no other: the soft-bit, FIFO
and survivor capture gates and the 12 memory-test collar gates, 24 in
all. It meets its SRAM at level N when its clock path and the path to
each of the SRAM's clock pins (the functional and the memory-test clock)
first share a net N levels above the SRAM's own clock net; level 0 means
that the gate hangs on the SRAM's net or below it.

1. Each capture gate moves onto its SRAM's own branch where a net within
   the limits below exists. Its clock pin joins the ancestor of the
   SRAM's leaf net whose arrival leaves the gated registers nearest the
   mean arrival of the free registers without being later, one level
   higher while the wire leaves them later by over 20 ps, and at most
   three levels above the leaf. Higher up, the wires from the trunk to
   gates beside the SRAMs slowed the whole tree (setup +0.49 ns in a
   trial layout). A gate joins no net that already drives 8 pins, the
   Liberty fanout limit, nor a net whose driver is weaker than
   ``sg13g2_buf_4``, and a branch that a move leaves without loads is
   removed.
2. Where a capture gate finds no such net (the one net at the level its
   registers need is driven by ``sg13g2_buf_1`` or already drives 8
   pins), the SRAM comes to the gate instead: all its clock pins join the
   gate's clock net, or the nearest net above it with a strong driver and
   room under the fanout limit, such that every capture gate of that SRAM
   then meets it at most three levels up. The SRAM is then clocked about
   as early as its gate, 0.3 to 1.1 ns before its capture registers: its
   read paths gain that setup, and its input paths, which had 2.6 ns or
   more of setup to spare at the slow corner (run R17), lose it (in run
   R19 the least is +1.89 ns, into soft-bit SRAM 2).
3. Each SRAM clock net that arrives later than the mean arrival at the
   registers capturing that SRAM's data climbs its own branch, one
   ancestor at a time, until it is no later, within the same fanout
   limit. The read paths are the worst paths into these registers, and
   the SRAM's input paths have nanoseconds of setup to spare.
4. Each gated branch whose registers come later than the free registers
   of their clock by more than 20 ps takes its clock one net higher while
   that brings it nearer, within the same limits. Each that comes earlier
   by more than 20 ps gets ``sg13g2_buf_1`` delay cells ahead of its gate,
   one at a time, until it is within 20 ps or one more cell would leave it
   further off.
5. Step 4 may take a capture gate higher, and the tree builder may hang an
   SRAM's memory-test clock pin on another leaf than its functional one.
   Each SRAM with a capture gate that now meets it more than three levels
   up comes to its gates as in step 2, the furthest gate tried first. The
   log then lists each capture gate's level.

In the revision 2.0 layout of run R19, step 1 moves 12 capture gates and
finds 7 already on their SRAM's branch; step 2 brings soft-bit SRAMs 0, 2
and 3 to their gates and step 5 soft-bit SRAMs 1, 4 and 5. All 24 capture
gates then meet their SRAM within three levels on the final layout, 8 of
them at level 0, 3 at level 1, 3 at level 2 and 10 at level 3 (``make
sram-branch``, which fails above three levels). The layout of run R17,
which had steps 1, 3 and 4 alone, had 13 of the 24 within three levels by
the same measure (4 at level 4 and 7 at level 5); its record counted a
gate as on the branch wherever it hung on an ancestor of the SRAM's
functional clock pin, without the memory-test pin.

Soft-bit SRAMs 4 and 5 hang in R19 on a trunk net one level below the
root, beside their gates, which step 4 had taken there. Their read paths
then share less clock path with their capture registers, and their
common-path credit at the slow corner is 0.071 ns, against 0.116 ns in
R17; the same holds for SRAM 3, whose capture gate climbs one net above
it in step 4. Their setup slack is +0.97 to +1.59 ns, against +0.59 to
+0.71 ns in R17. Two other forms were tried and not kept. With a climb in
step 4 that stops three levels above the SRAM (commit c080bbf, run R20),
SRAMs 4 and 5 stayed on their leaves and their credit rose to 0.131 ns,
but one leaf buffer then drove the four gates of both SRAMs over 300 um of
wire, and the drop map's hot-spot rule named 2 L tiles there (local drop
0.815 mV against a bar of 0.658 mV). With the SRAM's clock pins following
a climbing gate one net up, the core clock's spread after routing was
0.160 ns, over the revision's 0.15 ns. A climb of four levels in place of
three in step 1 put more gates on their branch in a trial layout of R17's
flow, but its SRAM read paths lost setup (+0.400 ns against the goal of
+0.50 ns), so that limit stays at three.

These steps work on estimated wires, and after routing the branches drift
apart again: in the layout of run R15, which ended with the balancing of
step 4, the spread of the register arrivals was 0.254 ns on the core
clock and 0.237 ns on the APB clock at the slow corner. A last step
therefore runs on
the routed layout, before the hold repair on extracted wires
(``flow/clock_skew_eco.tcl``). For each clock it reads every register's
clock arrival on the extracted wires at the slow corner, as the mean of
its early and late arrival, and narrows their spread to 0.12 ns:

6. The latest register's leaf buffer, or one of the two buffers above it,
   takes the size (``sg13g2_buf_1`` to ``sg13g2_buf_16``) that makes that
   leaf earliest, while it finds one. Then each gate or buffer whose
   registers all come earlier than the latest arrival less 0.12 ns takes a
   ``sg13g2_buf_1`` or ``sg13g2_buf_2`` delay cell ahead of it, or a
   buffer a size, whichever brings them nearest the middle of that window,
   largest branches first; then each leaf still early does the same. No
   change may take a register's setup slack below the smaller of its own
   and 0.60 ns, nor its clock slew above the larger of its own and 0.15 ns
   at the slow corner. Buffers above a gate or an SRAM clock pin are not
   changed, so the gates' enables and the SRAM read paths keep their
   clock. A delay cell goes into a 50 um tile that holds fewer than four
   clock-tree cells (gates counted), as the tree stage spreads them, and
   changed cells are legalized and fixed before the hold repair.

In the revision 2.0 layout (run R19) step 6 resizes 135 tree buffers and
adds 61 delay cells. The spread of the register arrivals is then 0.144 ns
on the core clock and 0.137 ns on the APB clock at the slow corner,
against the revision's 0.15 ns (R17, before steps 2 and 5: 0.127 and
0.133 ns).

The timing record of each layout (``make timing-record``) gives, for every
gate, its flops, their mean insertion against the free registers of its
clock at both corners, and the setup and hold slack of its enable, and for
every SRAM the worst read path with its launch and capture latency and
common-path credit.

9 Floorplan
===========

9.1 Outline
-----------

The core is a 1.6:1 rectangle, long side east to west, sized so that the
standard cells and the macros fill 53% of it at the first placement. With
the planned cell area of about 450,000 um2 (an estimate for 30,000
instances) the arithmetic is as follows.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Quantity
     - Value
   * - Cell area (estimate)
     - 450,000 um2
   * - Macro area
     - 1,016,654 um2
   * - Core area at 53%
     - (450,000 + 1,016,654) / 0.53 = 2,767,272 um2
   * - Core height
     - sqrt(2,767,272 / 1.6) = 1,315.1 um, rounded to 348 rows of 3.78 um,
       1,315.44 um
   * - Core width
     - 1.6 x 1,315.44 = 2,104.70 um, rounded to the 0.48 um site,
       2,104.80 um
   * - Die
     - Core plus 9.60 um (20 sites) east and west and 10.08 um north and
       south for pins and supply taps, 2,124.0 x 1,335.6 um
   * - Free area for cells
     - 2,768,738 - 1,016,654 = 1,752,084 um2, of which cells fill about 26%

The low cell density leaves room for scan, which grows each flop from 52.6
to 68.9 um2 (``sg13g2_dfrbp_1`` to ``sg13g2_sdfrbp_1``), for the clock tree
and timing repair, and for the Metal5 straps of section 10. The outline is
computed by ``flow/floorplan.py`` from the synthesized cell area
(``runs/synthesis.rst``) with the rules of this section. All figures below
are given at the estimated cell area, in core coordinates.

The RTL was frozen at commit 2752f8d, after the first full layout and
sign-off run. The outline was frozen with it, from the synthesized
standard-cell area of 477,356 um2 of the first full netlist, and
``flow/floorplan.py`` now holds that area as a fixed number. The following
table gives the frozen figures; the sign-off configuration holds the die
to them as goals, and ``runs/floorplan.rst`` records them.

The RTL of release 2.0, with the clock gates of section 8.4, is frozen at
commit c82ffdd. Its outline, pins, supply taps, macro places and power grid
are those of the first freeze. The gated netlist is smaller (24,785
synthesized cells against 30,261), but the frozen standard-cell area still sets the
outline.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - Frozen value
   * - Synthesized cells at the frozen commit
     - 30,261 cells, 477,557 um2 of standard cells
   * - Core
     - 2,123.04 x 1,326.78 um (2,816,807 um2), aspect 1.600
   * - Die
     - 2,142.24 x 1,364.58 um (2,923,258 um2)
   * - Starting utilization
     - 53.04% (cells and macros over the core)
   * - Channels C0 and C1, middle band, FIFO channel
     - 122.40 um, 122.40 um, 315.18 um, 100.15 um

Later RTL changes need a reason from a report, a review or a failing test.

9.2 Macro placement
-------------------

Data flows from west to east: ingest, soft-bit banks, branch metrics, ACS
array, traceback, CRC and result FIFO. Each SRAM has all its pins on its
bottom edge, so each is turned to face a logic channel. The following table
places the macros.

.. list-table::
   :header-rows: 1
   :widths: 28 32 16 24

   * - Macro
     - Place
     - Orientation
     - Pins
   * - SB0, SB1 (bank 0, lanes 0 and 1)
     - North edge, west block
     - R0
     - South, into channel C0
   * - SB2, SB3 (bank 0, lanes 2 and 3)
     - Below channel C0
     - MX
     - North, into C0
   * - SB4, SB5 (bank 1, lanes 0 and 1)
     - Above channel C1
     - R0
     - South, into C1
   * - SB6, SB7 (bank 1, lanes 2 and 3)
     - South edge, west block
     - MX
     - North, into C1
   * - SURV0
     - North edge, east of the west block
     - R0
     - South, into the middle band
   * - SURV1
     - South edge, below SURV0
     - MX
     - North, into the middle band
   * - FIFO0
     - East end of the middle band, standing, west of the FIFO channel
     - R90
     - East, into the FIFO channel
   * - FIFO1
     - East edge, standing, east of the FIFO channel
     - R270
     - West, into the FIFO channel

SBn is ``u_softbuf/u_sram<n>``, SURVm is ``u_decoder/u_survivor/u_sram<m>``,
and FIFO0 and FIFO1 are ``u_fifo/u_sram_low`` and ``u_fifo/u_sram_high``.
The even lane of each pair stands in the west column.

The west block is two SRAM columns wide with a routing gap of at least
40 um between them (40.32 um on the site grid), 2 x 416.64 + 40.32 =
873.60 um in all. A further 60 um of routing space separates it from SURV0
and SURV1, which span x = 933.60 to 1,718.08 um. The standing FIFOs are
136.97 um wide each and face each other across a 100 um channel, so they
take 373.9 um and fit east of the survivor memories, ending at the east
edge of the core. They stand on the top of SURV1's row (y = 120.96 to
823.79 um), so that the north-east corner above them stays free of macros.

9.3 Channels and band
---------------------

The four SRAM rows of the west block take 4 x 191.34 = 765.36 um of the core
height. Channels C0 and C1 get at least 120 um each, rounded up so that
every macro stands on a row boundary, and the band between them takes the
rest. The following table gives the stack from south to north.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Row
     - From y (um)
     - Height (um)
     - Placeable height (um)
   * - SB6, SB7
     - 0
     - 191.34
     -
   * - Channel C1
     - 191.34
     - 122.40
     - 82.4
   * - SB4, SB5
     - 313.74
     - 191.34
     -
   * - Band
     - 505.08
     - 303.84
     - 283.8
   * - SB2, SB3
     - 808.92
     - 191.34
     -
   * - Channel C0
     - 1,000.26
     - 122.40
     - 82.4
   * - SB0, SB1
     - 1,122.66
     - 191.34
     -

Each macro keeps a placement halo of 20 um on its pin edge and 10 um on
the other edges inside the core. The halos come out of the channels and the
band and are not added to the core, which leaves 122.40 - 2 x 20 = 82.4 um
(21 rows) in each channel and 303.84 - 2 x 10 = 283.8 um in the band (AMBD
Design Review, DR-8). With the frozen core height H, the band is
H - 765.36 - 244.80 um, less up to one row lost to the rounding.

Each channel holds its bank's write registers, read capture registers and
four MBIST collars. That is about 230 flops (128 capture bits, about 80
bits of write address, data and mask, and control) and four collars, an
estimated 25,000 um2 against about 873 x 82 = 72,000 um2 of placeable
area. The band holds ingest at its west edge and the bank multiplexing
east of it, an estimated 40,000 um2 in about 873 x 284 = 248,000 um2.

9.4 Logic placement
-------------------

The middle band lies between SURV0 and SURV1 and is
1,315.44 - 2 x 118.78 = 1,077.9 um high. It holds the scheduler and the
branch-metric unit at its west end, next to the channels' exits, the ACS
array as a compact block at its centre, best-4 beside it, the traceback
between the survivor pins, and the CRC next to the FIFO channel. The
butterfly shuffle is the densest wiring and the hottest spot of the block,
and its one-cycle 10-bit add-compare-select loop must close in one period.
Keeping the array compact keeps the shuffle's wires short. The loop is
planned at about 4 to 5 ns of the 8.70 ns period (an estimate), and its
synthesized slack is recorded in ``runs/synthesis.rst``.

The result registers, the APB registers, ``ambd_cdc``, the MBIST controller
and ``ambd_tac`` sit in the north-east corner, east of SURV0 and above the
FIFOs, next to their pins.

9.5 Pins
--------

The following table places the 201 pins by interface.

.. list-table::
   :header-rows: 1
   :widths: 30 10 14 46

   * - Ports
     - Count
     - Edge
     - Place
   * - ``sb_*``
     - 28
     - West
     - Within the band, next to ingest
   * - ``res_*``
     - 66
     - East
     - North of the FIFOs
   * - ``apb_*``
     - 81
     - North
     - North-east corner, east of SURV0
   * - Test ports
     - 22
     - North
     - North-east corner
   * - ``clk_core``, ``rst_core_n``, ``clk_apb``, ``rst_apb_n``
     - 4
     - North
     - North-east corner

Each bus is placed in bit order, and the pins keep 10 um from the nearest
macro halo. The 107 north pins share about 354 um of the north edge east
of SURV0, a pitch of about 3.3 um. The 28 soft-bit pins use about 264 um of
the band's west end, and the 66 result pins about 462 um of the east edge
above FIFO1.

The soft-bit port has the tightest budget. Its input delay and its ready
output delay are both 5.65 ns, 65% of the period, which leaves
8.70 - 5.65 - 0.26 = 2.79 ns inside the block for each path. The input
registers, the skid buffer and the ``sb_ready`` flop of ingest are therefore
placed at the west edge, with no logic between a pin and its first flop.
``sb_ready`` comes straight from a flop because the demapper samples it
without one.

9.6 Routing layers
------------------

Signals route on Metal1 to Metal5, and the grid uses TopMetal1 and
TopMetal2 with Metal5 where needed. The SRAMs block Metal1 to Metal4, so
wires cross them only on Metal5, where they share the tracks with the macro
grid straps. The 64-bit survivor words fan out to the four tracers of the
traceback, which is placed between the survivor pins for that reason.

9.7 Spare cells
---------------

A bank of spare cells lies in the base layers for a later metal-only ECO.
The flow places it after the placement repair (``flow/spares.tcl``), in
40 groups on a 184 um grid over the standard-cell region. A grid point is
kept where row segments cover a box of 24 um by two rows with a 6 um
margin to every macro and placement blockage (the SRAM halos and the
channels between SRAMs), all found by query of the database. The following
table gives the mix of one group.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Cell
     - Count
     - Inputs
   * - ``sg13g2_nand2_1``
     - 2
     - Tied high
   * - ``sg13g2_nor2_1``
     - 2
     - Tied low
   * - ``sg13g2_inv_1``
     - 1
     - Tied low
   * - ``sg13g2_a21oi_1``
     - 1
     - Tied low
   * - ``sg13g2_mux2_1``
     - 1
     - Tied high
   * - ``sg13g2_sdfrbpq_1``
     - 1 in every second group
     - ``D``, ``SCD`` and ``SCE`` low, ``RESET_B`` high, ``CLK`` on
       ``clk_core``
   * - ``sg13g2_tiehi``, ``sg13g2_tielo``
     - 2, or 3 with a flop
     - Each tie net drives at most 8 pins

The bank holds 299 spare cells (80 NAND2, 80 NOR2, 40 inverters, 40 A21OI,
40 MUX2 and 19 scan flops with reset), about 1% of the logic cells, and 99
tie cells, 4,393 um2 in all. Cells are named
``spare_<row>_<column>_<type>_<index>`` (for example
``spare_3_7_nor2_1``), tie cells ``spare_<row>_<column>_tie_<net>``, so an
ECO finds a group by its grid position. Gates, tie cells and tie nets are
dont-touch. The flops are not, because the clock tree builder must connect
their clock pins, so each is a balanced sink of the core tree and no
register is unclocked. They stay off the scan chains, which are stitched
before the bank exists, and with ``SCE`` low they are outside the shift
path in every mode.

Revision 2.1 uses two spares, the AOI ``spare_3_4_a21oi_0`` and the
inverter ``spare_3_4_inv_0`` of the group at grid place row 3, column 4
(about 140 um from the memory-test controller's clear logic), and no spare
flop. The metal-only ECO (``eco/revision_2_1/metal_eco.tcl``) rewires them so that the
collars' clear also covers element 0 (section 11.2). The other 297 spare
cells stay tied.

10 Power
========

10.1 Grid
---------

The following table gives the layers of the grid. The widths and pitches
are set in ``flow/pdn.tcl``.

.. list-table::
   :header-rows: 1
   :widths: 16 16 68

   * - Layer
     - Direction
     - Use
   * - TopMetal2
     - East-west
     - Core straps, fed from the supply taps
   * - TopMetal1
     - North-south
     - Core straps, and the macro grid of the standing FIFOs
   * - Metal5
     - East-west
     - Macro grid over the SRAMs placed R0 or MX, and straps over the
       placed ACS array, traceback and configuration crossing, at rail
       ends by SRAMs and round the supply taps (``flow/unit_straps.tcl``)
   * - Metal1
     - East-west
     - Rails along the cell rows

Each rail meets each TopMetal1 strap of its net in a stack of eight cuts
a layer up to TopMetal1. Over the three units the Metal5 straps lie on a
VDD and a VSS rail every fourth row, with a stack from the rail to Metal5
every 10 um between the TopMetal1 straps. In and beside those regions,
every rail that ends at an SRAM halo, and so is fed from one end only, has
a strap from the last TopMetal1 stack of its net to the halo. Within
120 um of each supply tap every rail has a strap, with a second and third
stack abutting the grid's stack under each TopMetal1 strap of the rail's
net, since those stacks also carry the current that the rails take on to
the cells under the next straps. A strap is cut to the rail under it and
kept only where it gets a stack of its own. Decaps (``sg13g2_decap_4`` and
``sg13g2_decap_8``) are placed before detailed routing in the unit regions
and within 10 um of each clock buffer (``flow/decaps.tcl``). The clock
tree keeps at most four clock-tree cells in a 50 um tile: cells over the
limit move one at a time to the nearest tile with room, each move is
legalized and kept only if the cell stays there, and the clock-tree cells
are then fixed, so that later repairs and legalizing move other cells
round them (``flow/clock_spread.tcl``).

Wherever a TopMetal2 line is wider than 5 um, it keeps at least 5 um to a
parallel TopMetal2 neighbour that runs beside it for more than 50 um (the
kit's rule TM2.bR). The rule is kept in the straps and in the taps, and it
is measured on the final layout by a check of the project.

10.2 Supply taps
----------------

VDD and VSS each enter the block at five TopMetal2 taps from the chip grid,
three on the north edge and two on the south edge. The taps are pins of the
block's LEF abstract, spread along each edge, and they are the power
sources of the sign-off IR-drop analysis. Their coordinates are written by
the flow and read by sign-off.

10.3 Macro grids
----------------

The supply pins of the SRAMs are vertical Metal4 stripes in the macro
frame. Over the soft-bit and survivor macros, placed R0 or MX, the stripes
stay vertical, and horizontal Metal5 straps cross them with a via at each
crossing.

The FIFO macros stand at R90 and R270, so their stripes run east to west,
parallel to Metal5, and a Metal5 strap cannot cross them (AMBD Design
Review, DR-4). Their macro grid uses TopMetal1 straps, which run north to
south, dropped to Metal4 through stacked vias. The shortest supply stripe of
the two-port macro is 47 um long, so a strap pitch under 45 um puts at least
one strap across each stripe.

10.4 IR-drop limit and power-virus window
-----------------------------------------

The limit is a static drop of 2% on each rail at 1.25 times the power-virus
power. Static drop is linear in current, so the sign-off limit is
2% / 1.25 = 1.6% at the power-virus power itself. The drop is measured from
the ten taps as ideal sources, and the drop of the chip grid up to the taps
comes on top (AMBD Integration Notes, section 4).

The power virus is random LLRs that fail all CRC checks, with back-to-back
64-unit subframes, so the decoder does not idle. Ingest streams only while
it fills a bank, 3,072 of every 12,288 cycles, and averaged over a whole run
its four SRAM writes a cycle would count at a quarter of their power
(AMBD Design Review, DR-2). Power and drop are therefore taken over the
window in which ingest streams into one bank while the decoder reads the
other. The workload run of the testbench prints that window as
``FIGURE overlap_start_ns`` and ``FIGURE overlap_end_ns``, from the
acceptance of the first to that of the last beat of the third subframe,
about 3,072 x 8.70 ns = 26.7 us. The locked limits name these two figures.

Hot spots are cleared with added straps and vias and by spreading clock
buffers, and the Metal5 straps over the ACS array take tracks from its
routes, so each change is followed by a new timing run. The power and the
drop of the window, before and after each change, are recorded in
``runs/power.rst`` and ``runs/ir_hotspots.rst``, and the drop map is a
hand-off view.

10.5 Idle and average power
---------------------------

Idle power is measured by ``make power-idle`` on the final layout at the
typical corner with extracted parasitics. The activity comes from a
simulation of the final netlist (``tests/power/ambd_idle_tb.sv``) in which
both clocks run, the configuration is loaded, one subframe has been decoded
and its records drained, and no soft bits arrive, over a window of 10 us.
The following table gives idle and busy power, and the average over one
0.617 ms type-1 subframe (70,955 core cycles) with the decoder busy for the
12,288 cycles that the hits run measures. The average is an estimate,
because the power-virus window overstates busy power.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Release 1.1
     - Revision 2.0 (run R19)
     - Source
   * - Idle power
     - 33.51 mW
     - 2.57 mW
     - ``make power-idle``
   * - Busy power (power-virus window)
     - 59.97 mW
     - 38.67 mW
     - Sign-off power check
   * - Subframe average (estimate)
     - 38.09 mW
     - 8.82 mW
     - Both figures

In idle, release 1.1 spent 10.2 mW in the clock tree and 23.3 mW in the
clock pins of its registers. With the clock gates of section 8.4 only the
trunk of the tree, the free registers and the SRAM clock pins still toggle.

11 Test
=======

11.1 Scan
---------

Flops are swapped for muxed scan flops after the floorplan and stitched by
location after global placement into eight chains. Chains 0 to 6 are
clocked by ``clk_core`` and chain 7 by ``clk_apb``, so no chain crosses a
clock. No chain ends on the first stage of a synchronizer, since the
crossing check of sign-off fails a first stage that drives a scan output.
``scan_en`` reaches the scan flops and any clock gates through a buffer
tree. The scan ports stand in the RTL with
``scan_out`` tied to 0, so the LEF and the RTL agree, and they are rewired
by the stitching. The chain lengths are recorded in ``runs/placement.rst``.

11.2 Memory BIST
----------------

``ambd_mbist`` runs a March C- test on all twelve memories in parallel
through their BIST ports at 115 MHz. The elements are up(w0), up(r0,w1),
up(r1,w0), down(r0,w1), down(r1,w0) and up(r0), which is 10 operations a
word. The 512-word soft-bit memories set the length at 10 x 512 = 5,120
cycles, which with the start and end sequence stays under the 5,300 cycles
of the AMBD Interface Specification, section 7.2. The two-port FIFO memories
are written on port A and read on port B.

Each memory has a collar with a comparator and a sticky fail bit, placed
in the channel next to the macro. A read word appears 6.45 ns after
the edge, and the 1.9 ns that remain are not enough to carry 32 or 64 bits
across the die to a central comparator. Only a done bit and a fail bit from
each collar travel to the controller, through registers.

A start pulse clears every collar's done and fail bits, and so does every
cycle of element 0, which reads nothing. A collar's read pipeline holds
each read for two cycles (``read_done`` and ``read_last``, then ``check``
and ``check_last``) before it can set fail or done, and a restart does not
empty it. Element 0 lasts 512 cycles, far longer than
the pipeline, so a read of the aborted test that is still in the pipeline
sets neither bit for the restarted test, which begins with clear collars.
The controller's done is held at 0 in the cycle of a start pulse, whose
clear reaches the collars only at the next edge. Revision 2.1's patch
adds the clear through element 0 and this hold to release 2.0's RTL.

12 Verification
===============

12.1 Reference model
--------------------

``model/ambd_model.py`` is a bit-exact model of the block's function in
Python, written from the AMBD Interface Specification before the RTL. It
covers the CRC with masks, the encoder, rate matching and ingest (through
``model/rate_match.py``), the bank image, the candidate walk, size-2
combining, the two-pass Viterbi decoder with 10-bit modulo metrics, best-4,
the traceback and the records. ``model/gen_cases.py`` writes the test cases
in ``tests/cases/`` with fixed seeds, and ``tests/test_model.py`` checks
the model itself. ``model/metric_bound.py`` gives the figures of section 5.2.

12.2 Testbench
--------------

The self-checking testbench ``tb/ambd_tb.sv`` is written from the AMBD
Interface Specification, independently of the RTL, and checks each record
against the model's cases. The following table lists its runs, which
together take less than 40 seconds of simulation.

.. list-table::
   :header-rows: 1
   :widths: 16 64 20

   * - Run
     - Content
     - Figures printed
   * - ``workload``
     - Four back-to-back 64-unit subframes of random LLRs with no hits, at
       full rate. Fails above 12,300 cycles a subframe
     - ``subframe_cycles``, ``overlap_start_ns``, ``overlap_end_ns``
   * - ``hits``
     - Clean and noisy IEs of both sizes, including clean full-scale ones,
       every ID entry, decoder idle before each subframe. Fails above 280
       cycles
     - ``candidate_latency``
   * - ``flow``
     - Random gaps on ``sb_valid`` and random ``res_ready``, then the result
       port stalled until the FIFO is full and ``sb_ready`` falls
     -
   * - ``regions``
     - Region sizes 0, 1, 63 and 64, short, long and partial-unit
       subframes, N = 0, and stale data in a reused bank
     -
   * - ``config``
     - ID table and N changed between back-to-back subframes, a change
       while a subframe waits for a bank, an APB reset in mid-traffic, an
       ID write in each cycle of a transfer's capture window, and new sets
       written each time ``cfg_busy`` reads 0, checked against the rules of
       the Interface Specification, section 5.2
     -
   * - ``reset_core``
     - ``rst_core_n`` alone at its minimum length at several points of
       traffic, then ``sb_first`` offered in the first cycle after it
     -
   * - ``reset_apb``
     - ``rst_apb_n`` alone at its minimum length in mid-traffic, then an
       APB access in the first cycle after it
     -
   * - ``reset_cross``
     - Both resets together, and one reset in each cycle of a
       configuration transfer, counted in either clock
     -
   * - ``apb``
     - Reset values, read and write, clamping, error responses and
       counters of all registers
     -
   * - ``mbist``
     - The memory test with its cycle count, then a core reset and a short
       functional subframe, then the test again with a planted stuck,
       coupling or address fault in each memory kind, each expecting
       ``mbist_fail``
     -
   * - ``rows``
     - One unit of weak zeros to each bank while a stuck sign bit sits in
       each of the soft-bit words 256 to 263 in turn, a word that only units
       32 to 63 reach. Fails on any lost or changed record
     -
   * - ``restart``
     - The memory test's length L, then 24 episodes after a core reset
       each: a second start pulse 2 to 4 cycles after the first, at the
       ends of elements M0, M2 and M4, and 3 to 18 cycles before the first
       test's end (a planted fault at 5, a fault in the first test alone at
       6). ``mbist_done`` is judged at every edge: 0 until exactly L after
       the second pulse, then 1 with the due ``mbist_fail``. Pulses 1 and 2
       cycles before the end must give the first test's end, the fall at
       the third edge and the second end. Release 2.0's testbench instead
       gives one second pulse 1 to 7 cycles before the end and lets
       ``mbist_done`` rise one test length after either pulse, with
       ``mbist_fail`` at 0
     -

The testbench changes the test pins a tenth of a ``clk_core`` period
after a clock edge, never at the edge, because simulators differ on the
value that the memory test's gated registers take from a pin changed in
the same time step. The testbench also asserts the port protocols, and the RTL asserts the
metric bound (section 5.3) and that ingest and the decoder do not address
one bank in the same cycle. The testbench's own SRAM models
(``tb/models``), which sign-off also uses, plant the faults and check at
their test pins that the memory test keeps the March C- order of the
Interface Specification, section 7.2. The same runs pass on the synthesized and the final
netlists, from random start states as well as from all ones.

12.3 Sign-off checks
--------------------

Sign-off is the installed ``signoff`` command with the configuration
``signoff/ambd.toml``. It checks the testbench on the RTL and the netlists,
coverage and mutants, equivalence, the clock-domain crossings, setup and
hold in every mode at the slow and fast corners with extracted parasitics
and 5% OCV, the port budgets and the skew at port registers, slew,
capacitance and fanout, placement, routing, antennas, the power grid,
static IR drop, DRC and LVS.

Scripts of the project cover the rest. Each of the following has a fault
target that must fail on a spoiled copy of its input, and ``make
own-checks`` runs them all:

* a scan shift simulation through every chain on the final netlist,
* a short four-state simulation in which no control output is unknown after
  reset,
* the TopMetal2 spacing of section 10.1, measured on the final layout,
* the levels, release spread, recovery and removal of both reset trees
  (section 8.2),
* the idle power of section 10.5,
* the level at which each SRAM's capture gates meet its clock (section
  8.4.3),
* a proof that the skid buffer never holds a second beat, and testbench
  runs on RTL copies with a gate's test enable inverted or the collars'
  drain flag spoiled, which answer three mutants that the sign-off's
  mutation analysis leaves undecided.

The floorplan check ``scripts/check_floorplan.py`` holds the placed design
and the flow settings to the targets of sections 9 and 11.1 (utilization,
halos, macro places and orientations, pin edges, routing layers and scan
chains).

CI runs the lock, design and bench checks with mutants, coverage from RTL
freeze on, the proof and runs that stand in for the undecided mutants,
the flow through global placement with an equivalence proof of its
netlist, the early sign-off check on the placed design and the floorplan
check. ``make signoff`` rebuilds the block from a clean checkout
to GDS and runs all checks. The result of each decisive run is recorded in
``runs/``, which ``runs/index.rst`` lists, and the README gives the
verdict of each release.

13 Sign-off names
=================

The following table gives the names that the constraints, the sign-off
configuration and the testbench share.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Item
     - Name
   * - Level
     - ``ambd``, limits in ``signoff/ambd.limits.toml``, configuration in
       ``signoff/ambd.toml``
   * - Levels of revision 2.1 and the 125 MHz grade
     - ``ambd_2_1`` (``signoff/ambd_2_1.toml``) and ``ambd_125``, limits in
       ``signoff/ambd_125.limits.toml``, configuration in
       ``signoff/ambd_125.toml``
   * - Modes
     - ``func``, ``shift``, ``mbist``
   * - Clocks
     - ``clk_core``, ``clk_apb``
   * - Port prefixes
     - ``sb_``, ``res_``, ``apb_``
   * - ``FIGURE subframe_cycles``
     - Cycles between consecutive end-of-subframe records of back-to-back
       96-candidate subframes in the workload run, the locked goal
       ``bench_subframe_cycles`` at most 12,300
   * - ``FIGURE candidate_latency``
     - Largest count from a candidate's first soft-bit read to its record's
       FIFO write in the hits run, the locked goal
       ``bench_candidate_latency`` at most 280
   * - ``FIGURE overlap_start_ns``, ``FIGURE overlap_end_ns``
     - The power-virus window of the workload run (section 10.4), named by
       the locked ``[power]`` table

14 125 MHz grade
================

The 125 MHz grade is revision 2.1 built for a modem whose core clock runs
at 8.00 ns. Its RTL and testbench are revision 2.1's, unchanged, and it
keeps the outline, the pins, the twelve SRAMs and the supply taps. Only
synthesis and layout are its own, and it is judged by the sign-off level
``ambd_125`` (``signoff/ambd_125.toml``). Its limits differ from the
block's in the core period and a goal on the subframe time, and its
configuration keeps revision 2.0's goals: hold, power, cell area, clock
spread and, from release 3.1, the setup margin of 0.50 ns. Its constraints are
``constraints/ambd_125_func.sdc``, ``ambd_125_shift.sdc``,
``ambd_125_mbist.sdc`` and ``ambd_125_flow.sdc``, its flow settings
``flow/config_125.mk``, and it is built in ``build/ambd_125``.

14.1 Clocks and port budgets
----------------------------

The following table gives the grade's clocks. Uncertainties are those of
section 8.1.

.. list-table::
   :header-rows: 1
   :widths: 14 22 18 23 23

   * - Clock
     - Period (func, mbist)
     - Period (shift)
     - Setup uncertainty
     - Hold uncertainty
   * - ``clk_core``
     - 8.00 ns
     - 40.0 ns
     - 260 ps
     - 50 ps
   * - ``clk_apb``
     - 20.0 ns
     - 40.0 ns
     - 600 ps
     - 50 ps

The port budgets stay in nanoseconds, since the neighbours' logic does not
speed up with the period. The following table gives what is left inside
the block after the setup uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 30 20 25 25

   * - Ports
     - Budget outside
     - Inside at 8.70 ns
     - Inside at 8.00 ns
   * - ``sb_*`` inputs, ``sb_ready``
     - 5.65 ns
     - 2.79 ns
     - 2.09 ns
   * - ``res_*``
     - 3.90 ns
     - 4.54 ns
     - 3.84 ns
   * - ``apb_*`` (``clk_apb``)
     - 8.00 ns
     - 11.40 ns
     - 11.40 ns
   * - ``mbist_done``, ``mbist_fail``
     - half a period
     - 4.09 ns
     - 3.74 ns

The bound on every asynchronous input and crossing (section 8.2 and the
common constraints) is one functional core period, 8.00 ns in this grade.

14.2 Budgets by path class
--------------------------

The budgets below start from release 2.1's routed layout (runs R30 and
R31) timed with the grade's constraints on its extracted parasitics at the
slow corner (run R35). That layout was synthesized and placed for 8.70 ns,
so it shows where 0.70 ns less period falls before any work for the grade.
The following table gives the worst setup slack of each class.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 34

   * - Class
     - 8.70 ns (R31)
     - 8.00 ns (R35)
     - Plan
   * - Best-4 key compare (``u_best4``)
     - +0.769
     - +0.068
     - Synthesized at 8.00 ns, placed and sized for its path
   * - Soft-bit SRAM read into its capture register or collar
     - +0.822
     - +0.122 (SRAM 7) to +0.892 (SRAM 4)
     - A lead of 0.7 ns for each (section 14.3)
   * - Survivor and FIFO SRAM read
     - +1.563
     - +0.863 to +1.368
     - None
   * - SRAM inputs (address, data, enables, test port)
     - +1.88
     - +1.179 (soft-bit SRAM 2) and more
     - Pays for the lead
   * - Ingest from ``sb_*`` and its own counters
     - +1.00
     - +0.298
     - Registers at the west edge (section 9.5)
   * - ``sb_ready`` output
     - +1.988
     - +1.29
     - None
   * - Every other path
     - over +1.4
     - over +0.7
     - None

A read of a 512x32 SRAM takes 6.45 ns at the slow corner, 6.77 ns with the
late derate, so that 8.00 - 0.26 - 6.77 = 0.97 ns remain for the wire, the
capture register's setup time and any multiplexer ahead of it. An SRAM
whose clock comes before its capture registers' gains the difference on
each read path and loses it on each input path. Leads in this section are
differences of mean clock arrivals (the mean of the early and the late
arrival), as the balancing steps of section 8.4.3 and ``make
timing-classes`` count them. In R35 the soft-bit SRAMs lead their capture
registers by 0.19 ns (SRAM 7) to 1.20 ns (SRAM 5). SRAMs 0, 1 and 3 lead
by about 0.5 ns and keep +0.28 ns, and SRAM 7 keeps +0.13 ns. Each further
0.1 ns of lead gains about 0.1 ns on the reads and loses it on the inputs,
whose least is +1.18 ns. The 256x64 and two-port macros are about 1.2 ns
faster and keep +0.86 ns with the lead that the tree gives them.

The best-4 compare holds 5.43 ns of logic in one cycle. Synthesis at
8.00 ns estimates -0.79 ns for it with ideal clocks and wires by fanout,
against -0.92 ns for release 2.0 at 8.70 ns, which placement repair turned
into +0.77 ns. The ACS recursion is not among the paths under +0.7 ns in
R35.

Hold does not depend on the period. Release 2.1 holds +0.130 ns at the
fast corner, and an SRAM clocked earlier makes the hold check at its
inputs easier. Its read paths keep over +1.6 ns of hold at the fast corner.

Power at the power virus scales with the clock, since leakage is 0.016 mW
of R31's 38.67 mW: about 38.67 x 125 / 115 = 42.0 mW is expected (an
estimate). The static drop scales with the current, from R31's 3.111 mV
(0.259%) to about 0.282%, against the limit of 1.6%. The workload of 12,288
cycles a subframe takes 12,288 x 8.00 = 98,304 ns, against the grade's
limit of 98,400 ns.

14.3 Clock tree and placement
-----------------------------

The grade's SRAM clock pins hang on a trunk of their own from the
``clk_core`` port, and the register tree carries registers and clock gates
only. In release 2.1's tree the SRAMs share the register tree's nets, and
to clock the soft-bit SRAMs early their pins and their collar gates took
the trunk nets above the capture gates, which then stayed on leaf nets and
came late. The register clock spread stayed at 0.173 ns against 0.15 ns
(run R47) after four layouts that varied the routed stage.

The tree is built in four parts:

1. Before the tree builder runs, every SRAM clock pin, functional and
   memory-test (28 pins on 12 SRAMs), leaves ``clk_core`` and waits on an
   undriven net (``flow/sram_park.tcl``). A trunk laid before the builder
   ran was buffered again by it, with the SRAM pins on its register
   tree, in a trial at the tree stage.
2. The tree builder builds the register tree, and step 4 of section 8.4.3
   balances every gate, the capture gates and collars included, against
   the free registers. Steps 1 to 3 and 5 and the SRAM step of release 3.0,
   which move SRAMs and gates on the register tree, are left out, and the
   rule of steps 1 and 2 that a capture gate meets its SRAM's clock within
   three levels applies to releases 2.0 and 2.1 only. A gate on a tree
   buffer weaker than ``sg13g2_buf_4`` takes that size for the buffer.
3. The trunk is laid (``flow/sram_trunk.tcl``). A ``sg13g2_buf_16`` root
   stands beside the port. SRAMs whose clock pins lie within 500 um of
   each other form a group (survivor SRAM 0, survivor SRAM 1, the FIFO
   pair, soft-bit SRAMs 0 to 3 and soft-bit SRAMs 4 to 7). Each group
   buffer is reached along the shortest path clear of the macros, with
   ``sg13g2_buf_16`` repeaters at most 800 um apart, and drives one leaf
   buffer for each SRAM, which drives all the SRAM's clock pins, so that
   the functional and memory-test pins never part (GR-3).
4. Each SRAM's lead over the mean arrival at its capture registers is set
   on its leaf after the gates are balanced: 0.8 to 0.9 ns for soft-bit
   SRAMs 0 to 3, at least 0.70 ns for soft-bit SRAMs 4 to 7, which the
   trunk cannot reach sooner (below), and 0.3 to 0.4 ns for the survivor
   and FIFO SRAMs. A leaf that comes too early gets delay cells ahead of
   it, one that comes too late takes the size that makes it earliest, and
   the log gives each lead.

The repeater spacing was chosen at the tree stage. With 250, 320, 400, 500
and 600 um the far group (soft-bit SRAMs 4 to 7, 2.4 mm of path) reached
leads of at most 0.21, 0.37, 0.54, 0.62 and 0.66 ns. With 800 um it
reached 0.69 to 0.73 ns with ``sg13g2_buf_8`` leaves, and the slew at the
repeater inputs stayed under 0.27 ns. A first repeater 40 um from the root
made that group later still (0.65 to 0.69 ns). Its reads keep +0.62 to
+0.98 ns with these leads (R50), and the log counts its four SRAMs among
those short of the 0.8 ns aim.

The read paths lose common-path credit. Sign-off derates cell and net
delays by 5% early and late, so the credit on a path is a tenth of the
clock path that launch and capture share. In R46 the soft-bit reads shared
four or five buffers with their captures and were credited 0.09 to 0.14 ns,
the survivor and FIFO reads 0.10 to 0.12 ns. On the trunk they share only
the port, and ``make timing-classes`` gives no credit on any read path (run
R49, R50). The soft-bit aim is therefore 0.1 ns above the 0.7 ns of
section 14.2. The input paths lose the same credit and the lead, and keep
over +1.5 ns (R50).

Step 6 keeps each register's setup slack above 0.60 ns or its own, so a
capture branch of an SRAM whose read has less than 0.60 ns cannot be made
earlier, and the spread then rests on it. In R49, with the soft-bit aim
at 0.7 ns, soft-bit SRAM 3's collar registers came latest with a read of
+0.553 ns, and the spread stayed at 0.155 ns. With 0.8 ns (R50) the worst
read is +0.624 ns and the spread 0.121 ns. The leads are set once, on
estimated wires, and moved by up to 0.05 ns after routing in R50.

Step 6, the narrowing of the register clock spread on the routed layout,
runs twice (``ECO_ROUNDS = 2``) with a setup floor of 0.60 ns, as in
revision 2.0, since the goals of the grade keep revision 2.0's setup
margin of 0.50 ns. The routing of a round's changes widens the spread:
from 0.12 to 0.144 ns in release 2.0 (R19), from 0.121 to 0.173 ns in R39
and from 0.145 to 0.161 ns in the second round of R41. The widest of
these, 0.052 ns, would be the allowance of a single round, whose spread
would have to come to 0.098 ns or less before routing. The second round
measures again on the first round's routed wires, so only its own routing
counts, which widened the spread by 0.016 ns (R41) and 0.001 ns (R49), and
the step's aim of 0.12 ns is kept. Where a late register's gate has at
least 2.0 ns of enable slack, the step may size the buffer above that gate
(``CLOCK_SKEW_GATE_SLACK``). The APB gates' enables have a 20 ns period,
and in R47 the latest APB registers sat behind the gate of ID 2 on a
``sg13g2_buf_1`` leaf that the step could not touch. R57 ends at 0.120 ns
on ``clk_core`` and 0.105 ns on ``clk_apb``.

A fix round follows on the second round's routed and extracted wires
(``ECO_FIX = 1``). It neither balances nor recovers power. It repairs slew
and load with 20% of each limit in hand, where the rounds before keep 10%,
since a capture register's output came 9% over the load limit in R51. It
moves the leaf buffer of any register whose clock slew is over 0.17 ns at
the slow corner (``ECO_FIX_CLOCK_SLEW``) to the middle of the leaf's
registers, or the nearest point off the SRAMs in a tile with room, and it
repairs hold. In R51 soft-bit collar 0's fail flag sat 249 um from its leaf
buffer, which its other registers held beyond SRAM 2. Its routed clock
slew was 0.197 ns at the slow corner and 158.6 ps at the typical one,
where sign-off's limit is 150 ps, while the estimates at the tree stage
gave no register over 0.10 ns. Moving such leaves at the tree stage (R55)
moved 26 leaves and left a memory-test path at +0.270 ns, and moving the
one leaf before the second round's balance (R56) left soft-bit SRAM 3's
read at +0.439 ns: in both the repairs that followed changed. The two
rounds are therefore kept as in R50, and the fix round changes only what
it must.

The tree is judged at the tree stage and at global route by ``make
timing-classes-stage`` (the worst path of each class, each SRAM's lead and
the register spread of each clock on estimated wires at the slow corner),
and on the routed layout by ``make timing-classes``. The estimates before
routing read the gated branches differently from extraction, so they are
compared with the same figures of R46 (0.581 ns on ``clk_core`` and
0.505 ns on ``clk_apb`` at the tree stage), not with the goal.

The grade's own check ``make sram-trunk`` reads the routed layout and fails
where an SRAM's clock pins are not all on its own trunk leaf, where a net
between a leaf and the port clocks anything but trunk cells, or where an
SRAM leads the capture register of its worst read by less than nothing,
or a soft-bit SRAM by less than 0.65 ns. ``make sram-trunk-fault`` moves
soft-bit SRAM 0's memory-test clock pin onto a register's clock net and
must fail.

Each SRAM's capture registers and collar sit at its data pins, as section
7 gives, and the best-4 compare beside the ACS array, as section 9.4
gives. Timing-driven placement draws both there. The repair at global
route aims at -0.3 ns, as in revision 2.0. The scripted stage on the
routed database (``flow/eco_hold.tcl``) narrows the clock spread and
repairs hold on the extracted wires as before, and it is where a setup
miss left after routing would be mended.
