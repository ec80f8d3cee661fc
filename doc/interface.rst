============================
AMBD Interface Specification
============================

AMBD is the assignment A-MAP blind decoder of a WiMAX 2 terminal modem. It
takes the soft bits of one subframe's A-MAP region, decodes every candidate
position at both A-A-MAP sizes and posts a 64-bit record for each assignment
whose CRC matches a configured station, random-access or broadcast ID. This
document gives what is seen at the ports and registers, in enough detail to
verify the block from it. The plan and its derivations are in the AMBD
Design Specification.

1 Ports
=======

The following table lists every port. Inputs marked asynchronous are
synchronized inside the block.

.. list-table::
   :header-rows: 1
   :widths: 18 6 8 12 56

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk_core``
     - in
     - 1
     - 
     - Core clock, 115 MHz (8.70 ns)
   * - ``rst_core_n``
     - in
     - 1
     - async
     - Core reset, active low
   * - ``clk_apb``
     - in
     - 1
     - 
     - APB clock, 50 MHz (20.0 ns), asynchronous to ``clk_core``
   * - ``rst_apb_n``
     - in
     - 1
     - async
     - APB reset, active low
   * - ``sb_valid``
     - in
     - 1
     - ``clk_core``
     - Soft-bit beat valid
   * - ``sb_data``
     - in
     - 24
     - ``clk_core``
     - Four 6-bit LLRs, lane j in bits [6j+5:6j]
   * - ``sb_first``
     - in
     - 1
     - ``clk_core``
     - First beat of a subframe's A-MAP region
   * - ``sb_last``
     - in
     - 1
     - ``clk_core``
     - Last beat of a subframe's A-MAP region
   * - ``sb_ready``
     - out
     - 1
     - ``clk_core``
     - Beat accepted at a rising edge where ``sb_valid`` and ``sb_ready`` are 1
   * - ``res_valid``
     - out
     - 1
     - ``clk_core``
     - Result record valid
   * - ``res_data``
     - out
     - 64
     - ``clk_core``
     - Result record (section 6)
   * - ``res_ready``
     - in
     - 1
     - ``clk_core``
     - Record taken at a rising edge where ``res_valid`` and ``res_ready`` are 1
   * - ``apb_psel``
     - in
     - 1
     - ``clk_apb``
     - APB select
   * - ``apb_penable``
     - in
     - 1
     - ``clk_apb``
     - APB enable
   * - ``apb_pwrite``
     - in
     - 1
     - ``clk_apb``
     - APB write
   * - ``apb_paddr``
     - in
     - 12
     - ``clk_apb``
     - APB byte address; bits [1:0] are ignored
   * - ``apb_pwdata``
     - in
     - 32
     - ``clk_apb``
     - APB write data
   * - ``apb_prdata``
     - out
     - 32
     - ``clk_apb``
     - APB read data
   * - ``apb_pready``
     - out
     - 1
     - ``clk_apb``
     - APB ready
   * - ``apb_pslverr``
     - out
     - 1
     - ``clk_apb``
     - APB error response
   * - ``test_mode``
     - in
     - 1
     - static
     - Scan test mode; bypasses the reset synchronizers
   * - ``scan_en``
     - in
     - 1
     - both
     - Scan shift enable
   * - ``scan_in``
     - in
     - 8
     - both
     - Scan chain inputs; chains 0 to 6 on ``clk_core``, chain 7 on ``clk_apb``
   * - ``scan_out``
     - out
     - 8
     - both
     - Scan chain outputs
   * - ``mbist_mode``
     - in
     - 1
     - static
     - Memory BIST mode
   * - ``mbist_start``
     - in
     - 1
     - async
     - Starts the memory test on a rising edge
   * - ``mbist_done``
     - out
     - 1
     - ``clk_core``
     - Memory test finished
   * - ``mbist_fail``
     - out
     - 1
     - ``clk_core``
     - Memory test found a fault; valid while ``mbist_done`` is 1

2 Clocks and resets
===================

2.1 Clocks
----------

``clk_core`` runs the data path, the memories and the memory test at
115 MHz. ``clk_apb`` runs the register file at 50 MHz and has no phase
relation to ``clk_core``. In scan shift both clocks run at 25 MHz. Both
clocks must run while either reset is asserted.

2.2 Resets
----------

Each reset is asserted asynchronously and released through a two-stage
synchronizer in its own domain. The following table gives what each reset
clears and its minimum length.

.. list-table::
   :header-rows: 1
   :widths: 14 50 36

   * - Reset
     - Clears
     - Minimum length
   * - ``rst_core_n``
     - Ingest, both soft-bit banks' ownership, the decoder, the result FIFO,
       the status counters, the core's copy of the configuration, the
       subframe sequence number and the memory test with its outputs
       ``mbist_done`` and ``mbist_fail``. The APB registers keep their
       values.
     - 4 periods of ``clk_apb`` (80 ns in the functional mode)
   * - ``rst_apb_n``
     - The APB registers (to their reset values) and the APB side of both
       handshakes. The core keeps decoding with the configuration that it
       holds.
     - 4 periods of ``clk_apb`` (80 ns in the functional mode)

The length covers the two-stage synchronizers of the other domain, so that
the far side of each handshake sees the request or acknowledge fall before
the reset ends.

The core domain leaves reset at the second rising edge of ``clk_core``
after ``rst_core_n`` rises, and the APB domain at the second rising edge of
``clk_apb`` after ``rst_apb_n`` rises. An input that is 1 only before that
edge is ignored, ``mbist_start`` included.

After ``rst_core_n`` is released, ``sb_ready`` stays 0 until the complete
configuration has been copied again from the APB registers (section 5.2),
and ``res_valid`` stays 0 until a record is posted. No port accepts a
transfer while the logic behind it is in reset: ``sb_ready`` and
``res_valid`` are 0 while ``rst_core_n`` is asserted, and ``apb_pready`` is
0 while ``rst_apb_n`` is asserted and in the first ``clk_apb`` cycle after
the synchronized release. An access under way when ``rst_apb_n`` is
asserted waits and completes after the reset: a write takes effect, and a
read returns the value after the reset.

After ``rst_apb_n`` alone, the register defaults are copied to the core like
any other change. A subframe accepted before that copy completes keeps the
configuration that it captured.

3 Soft-bit port
===============

3.1 Beats and subframes
-----------------------

A beat carries four LLRs. An LLR is a 6-bit two's complement value in which
a positive value favours a transmitted 0. The beat with ``sb_first`` opens a
subframe, and the beat with ``sb_last`` closes it; both may be set on one
beat. Every 48 beats of a subframe form one unit, the first beat of the
subframe starting unit 0.

The following rules decide what happens to each accepted beat.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Beat
     - Outcome
   * - ``sb_first`` with no subframe open
     - Opens a subframe and takes the configuration snapshot (section 3.3)
   * - ``sb_first`` inside an open subframe
     - Taken as an ordinary beat of the open subframe
   * - Any beat with no subframe open and no ``sb_first``
     - Dropped and counted in ``DROPPED``
   * - Beats past the 64th unit of a subframe
     - Dropped and counted in ``DROPPED``; the subframe keeps 64 units
   * - ``sb_last``
     - Closes the subframe. Only complete units count; the beats of a
       partial last unit are stored but never decoded

The subframe's unit count U is the smaller of the snapshot's region size N
and the number of complete units received. A subframe with U = 0 posts only
its end-of-subframe record.

3.2 Flow control
----------------

``sb_ready`` is driven by a flip-flop. It is 1 when the block can take two
more beats: the two-entry input buffer has room, a soft-bit bank is free or
being filled, and the core holds a valid configuration. Ingest writes one
beat a cycle, so with a free bank ``sb_ready`` stays 1 through a subframe.
After a beat with ``sb_last`` is accepted while no bank is free, at most one
further beat is accepted, and ``sb_ready`` then stays 0 until a bank is
freed.

3.3 Configuration snapshot
--------------------------

At the rising edge that accepts a ``sb_first`` beat that opens a subframe,
the block copies the region size N and the eight ID entries from the core's
copy of the configuration. Every candidate of that subframe is decoded and
matched with this snapshot, whatever is written over APB later. The
snapshot is taken at the port, so a subframe that waits in the input buffer
for a free bank keeps the values of its acceptance. The subframe also gets
the next 8-bit sequence number, which counts from 0 after a core reset.

3.4 Coding and rate matching
----------------------------

An A-A-MAP information block holds 56 bits u(0) to u(55): a 40-bit payload
a(0) to a(39) followed by a 16-bit CRC p(0) to p(15) XORed with a 16-bit
mask. The CRC uses g(D) = D^16 + D^12 + D^5 + 1 on a register that starts
at zero, over a(0) first; p(0) is the register's most significant bit at
the end. The mask bit m(0), XORed into p(0), is bit 15 of the mask value.

The block is coded with a tail-biting convolutional code of constraint
length 7 and rate 1/3. The encoder state before u(0) is u(50) to u(55).
Output g of step t is the XOR of u(t - i) over every i from 0 to 6 whose bit
(6 - i) of the generator is 1, indices taken modulo 56. The generators are
133, 171 and 165 (octal) for outputs 0, 1 and 2.

Output 2 of every step t with t mod 7 = 6 is punctured, which leaves 160
bits. Each output's bits, in step order, pass through a sub-block
interleaver: they fill a matrix of 32 columns row by row after enough
dummy entries to fill it, and are read column by column in the order 1, 17,
9, 25, 5, 21, 13, 29, 3, 19, 11, 27, 7, 23, 15, 31, 0, 16, 8, 24, 4, 20, 12,
28, 2, 18, 10, 26, 6, 22, 14, 30, skipping the dummies. The three
interleaved outputs, output 0 first, form a 160-bit circular buffer. A unit
sends 192 bits, positions 0 to 159 followed by positions 0 to 31 again, in
beat order, lane 0 of each beat first.

A size-1 A-A-MAP occupies one unit. A size-2 A-A-MAP sends the same 192-bit
unit twice, in units k and k + 1, with k even.

Ingest adds the two received LLRs of each of positions 0 to 31 and
saturates the sum to the range -32 to 31. The soft-bit bank stores each
unit as 8 rows of 20 LLRs (row r holds steps 7r to 7r + 6), spread over
four SRAM lanes of five 6-bit fields. The lane and field of every position
are given in the AMBD Design Specification, section 4 (Soft-bit layout),
and in the package ``ambd_derate_pkg``. Each beat's four LLRs go to four
different lanes.

4 Decoding
==========

4.1 Candidates
--------------

A subframe with U units has these candidates, decoded in this order:
size 1 at every unit k from 0 to U - 1, then size 2 at every even k with
k + 1 < U, in increasing k. At U = 64 that is 96 candidates. A size-2
candidate adds the stored LLRs of units k and k + 1 and saturates each sum to
the range -32 to 31 before the branch metrics.

4.2 Viterbi decoding
--------------------

The state before step t is the last six inputs, u(t - 1) in bit 5 down to
u(t - 6) in bit 0. The state after step t is {u(t), state[5:1]}, so the two
predecessors of state n are {n[4:0], 0} and {n[4:0], 1}.

The branch metric of a step is the sum of the magnitudes of its received
LLRs whose sign disagrees with the branch's coded bit (a negative LLR
disagrees with 0, a zero or positive LLR with 1). A punctured output adds
nothing. The magnitude of -32 is 32, so a step's metric is at most 96.

Path metrics are 10-bit unsigned values added and compared modulo 1024.
Candidate metric m1 (from predecessor {n[4:0], 1}) replaces m0 when bit 9 of
(m1 - m0) mod 1024 is 1; the decision bit is then 1. A tie keeps m0.

The first pass starts with every path metric at 0 and runs steps 0 to 55.
The second pass continues from the first pass's metrics over the same 56
steps and keeps the decision bits.

4.3 List traceback and CRC
--------------------------

The four end states with the smallest second-pass metrics, compared modulo
1024, are ranked 0 to 3; a tie goes to the lower state number. From each end
state e the traceback runs from step 55 to step 0: u(t) is bit 5 of the state
after step t, and the state before step t is {state[4:0], decision bit}. A
path passes the tail-biting check when its state before step 0 equals e.

For each path, the CRC of a(0) to a(39) is XORed with the decoded p(0) to
p(15); the path matches ID entry i when entry i is enabled and the result
equals its mask value. The candidate posts one hit record for the
lowest-ranked path that passes the tail-biting check and matches an entry,
with the lowest matching entry. A candidate posts nothing otherwise.

4.4 Metric bound
----------------

The spread of the 64 path metrics is the largest metric less the smallest,
which the block measures against the metric of state 0 as signed 10-bit
differences. The modulo compare is exact while every compare difference is
below 512. A step adds at most 96, so a spread of at most 415 before a step
keeps every compare difference of that step below 512. An assertion in the
add-compare-select array checks this bound at every step of every
simulation. The AMBD Design Specification, section 5, gives the spread
reached by the worst inputs found and why the size-2 sum is saturated.

5 Configuration
===============

5.1 Registers
-------------

The following table lists the APB registers. Offsets are byte offsets from
the block's base. Bits outside the listed fields read 0, and writes to them
are ignored. A write to a read-only or unmapped offset, and a read of
an unmapped offset, completes with ``apb_pslverr`` 1 and changes nothing;
such a read returns 0. Every access completes in its first access cycle
(``apb_pready`` is 1 outside reset). ``apb_prdata`` is registered at the end
of the setup phase.

.. list-table::
   :header-rows: 1
   :widths: 10 14 8 14 54

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``IDENT``
     - RO
     - 0x414D4244
     - Block identification
   * - 0x004
     - ``REGION``
     - RW
     - 0x00000040
     - [6:0] region size N in units. A write of any 32-bit value above 64
       stores 64
   * - 0x008
     - ``STATUS``
     - RO
     - 0x00000001
     - [0] ``cfg_busy``: set by a write to ``REGION`` or an ID register,
       cleared once the core holds the values (section 5.2).
       [1] ``core_ready``: the core holds a valid configuration, as it
       stood at most 16 ``clk_apb`` cycles earlier. After an APB reset it
       reads 0 until it is refreshed, within 16 ``clk_apb`` cycles of the
       domain leaving reset
   * - 0x00C
     - ``DROPPED``
     - RO
     - 0
     - [15:0] dropped beats, saturating at 0xFFFF
   * - 0x010
     - ``SUBFRAMES``
     - RO
     - 0
     - [15:0] end-of-subframe records posted, modulo 65536
   * - 0x014
     - ``HITS``
     - RO
     - 0
     - [15:0] hit records posted, modulo 65536
   * - 0x020 + 4i
     - ``ID0`` to ``ID7``
     - RW
     - 0
     - [15:0] mask value of entry i, [16] enable of entry i

The counters are kept in the core and copied to the APB side continuously.
A read returns a value that was current at most 16 ``clk_apb`` cycles
earlier. After a core reset they read 0 once the copy has been refreshed.
While ``rst_core_n`` is asserted the copy keeps the values from before the
reset. After either reset the copy is refreshed within 16 ``clk_apb``
cycles of the domain leaving reset, and after an APB reset it reads 0
until then.

5.2 Configuration transfer
--------------------------

``REGION`` and ``ID0`` to ``ID7`` reach the core as one 143-bit set. The
set passes through a holding register on the APB side under a four-phase
request and acknowledge handshake, and each handshake signal crosses through
a two-stage synchronizer. A transfer takes these steps:

1. A write to any of the registers sets ``cfg_busy`` at the ``clk_apb`` edge
   that ends its access phase.
2. The core raises its request once the previous handshake has ended on its
   side, if it sees ``cfg_busy`` or holds no valid copy (after a core
   reset).
3. At the third ``clk_apb`` edge after the request rises, the APB side loads
   the holding register from the registers and raises the acknowledge.
4. At the third ``clk_core`` edge after the acknowledge rises, the core takes
   the whole set from the holding register and lowers its request.
5. At the third ``clk_apb`` edge after the request falls, the APB side lowers
   the acknowledge and clears ``cfg_busy``. If a write came at or after the
   edge that loaded the holding register, ``cfg_busy`` stays 1 instead, and
   the core requests again once it has seen the acknowledge fall.

The holding register has no reset and is loaded only in step 3, so a reset
of either domain during a transfer leaves the core with either the complete
old set or the complete new one.

Software writes the configuration, waits for ``cfg_busy`` to read 0, and
from then on every subframe whose ``sb_first`` is accepted uses the new
values. A subframe accepted earlier uses the values of its snapshot. After
a core reset the core has no configuration and holds ``sb_ready`` at 0 until
the set has arrived. After an APB reset alone, ``cfg_busy`` reads 1 and the
register defaults follow the same path.

The steps lead to the rules in the following table, which can be checked at
the ports. Edge 0 is the ``clk_apb`` edge that ends the access phase of a
write, and a read of ``STATUS`` returns ``cfg_busy`` as it stood before the
edge that ends the read's setup phase. A write is made with no transfer
under way when the last read of ``STATUS`` returned ``cfg_busy`` 0 and
``core_ready`` 1 and no write or reset came after that read.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Case
     - Rule
   * - Read after a write
     - A read whose setup phase ends at edge 1 or later returns
       ``cfg_busy`` 1 until a transfer that carries the write has completed
   * - Shortest busy time
     - After a write made with no transfer under way, ``cfg_busy`` cannot
       clear before edge 6 (120 ns), because the rise and the fall of the
       request each take three ``clk_apb`` edges to act on the APB side
       (steps 3 and 5). A read whose setup phase ends at edge 6 or earlier
       returns 1
   * - Earliest use of a write
     - The holding register takes a write at edge 1 at the earliest and is
       held for three ``clk_core`` edges before the core takes it (step 4).
       A subframe whose ``sb_first`` is accepted less than one ``clk_apb``
       period and three ``clk_core`` periods (46.1 ns) after edge 0
       therefore uses the values from before the write
   * - Subframe during a change
     - A subframe accepted while ``cfg_busy`` reads 1 uses the registers as
       they stood at one ``clk_apb`` edge, at most 16 ``clk_apb`` cycles
       before its acceptance, so every register write applies whole. Writes
       to several registers can apply one at a time
   * - Write just after ``cfg_busy`` reads 0
     - Opens a new transfer under the same rules. Every transfer completes
       all four phases before the core raises the next request, so a
       change may follow the read of ``cfg_busy`` 0 at once

6 Result port
=============

6.1 Records
-----------

Results leave through a 256-entry FIFO in the order in which they are
posted: the hits of each candidate in candidate order, and then the
subframe's end-of-subframe record, after every hit of that subframe. The
following tables give the two record formats.

.. list-table:: Hit record
   :header-rows: 1
   :widths: 16 84

   * - Bits
     - Field
   * - [63:62]
     - 2'b01
   * - [61:54]
     - Subframe sequence number
   * - [53:48]
     - Unit k
   * - [47]
     - 1 for size 2, 0 for size 1
   * - [46:44]
     - Matching ID entry
   * - [43:42]
     - Rank of the path
   * - [41:40]
     - 0
   * - [39:0]
     - Payload, a(0) in bit 39

.. list-table:: End-of-subframe record
   :header-rows: 1
   :widths: 16 84

   * - Bits
     - Field
   * - [63:62]
     - 2'b10
   * - [61:54]
     - Subframe sequence number
   * - [53:47]
     - Units decoded, U
   * - [46:40]
     - Candidates decoded
   * - [39:32]
     - Hit records of the subframe
   * - [31:0]
     - 0

6.2 Flow control
----------------

``res_valid`` and ``res_data`` come from flip-flops. A record stays on the
port until it is taken. Records can leave at consecutive edges, at most
two in any four cycles, far above the rate at which records are posted (at
most 97 in 12,288 cycles). A stalled port never stops a candidate that has
started: a candidate starts only when the FIFO has room for every record
that can still be posted. With ``res_ready`` held at 0, the decoder stops
before the FIFO overflows, and ``sb_ready`` falls once both banks are full.

7 Test
======

7.1 Scan
--------

With ``test_mode`` and ``scan_en`` at 1, the eight chains shift from
``scan_in[i]`` to ``scan_out[i]`` at 25 MHz. Chains 0 to 6 are clocked by
``clk_core`` and chain 7 by ``clk_apb``. The reset synchronizers pass
``rst_core_n`` and ``rst_apb_n`` straight through while ``test_mode`` is 1,
and the tester holds both resets at 1 during shift. Clock gates are open
while ``scan_en`` is 1.

7.2 Memory test
---------------

With ``mbist_mode`` at 1, a pulse of ``mbist_start`` runs a March C-
test on all twelve SRAMs through their test ports at 115 MHz, using solid
0 and 1 data backgrounds. The two-port FIFO SRAMs are written on port A and
read on port B. The test starts once for each pulse of ``mbist_start`` that
is 1 for at least two periods of ``clk_core`` after at least two periods at
0, however long the pulse is, and never while ``mbist_start`` stays at 0.
While ``mbist_mode`` is 0, ``mbist_start`` is ignored.
``mbist_done`` rises when every memory has finished and holds until
``mbist_mode`` falls or a pulse starts a new test. After ``mbist_mode``
falls, ``mbist_done`` is 0 from the next edge of ``clk_core``. While
``mbist_done`` is 1, ``mbist_fail`` is 1 if any read differed from its
expected value. The test takes fewer than 5,300 cycles of ``clk_core``.
A pulse while a test runs starts the test again:
``mbist_done`` stays at 0 until the end of the last test started, which
comes the test's whole length after that pulse, and ``mbist_fail`` is
then final and tells of that test alone. ``mbist_start`` passes a
two-stage synchronizer, so the test sees a pulse at the second edge of
``clk_core`` after it rises, or at the third if it rises within the
synchronizer's setup and hold window of an edge, and a test runs until the
edge at which ``mbist_done`` rises. A pulse that rises in one of the last two cycles
before ``mbist_done`` rises is seen at or after that edge, so it starts a
new test after the end of the first: ``mbist_done`` rises at the end of
the first test with that test's final ``mbist_fail``, and falls again. A
pulse that starts a test while ``mbist_done`` is 1 makes it fall at the
third edge of ``clk_core`` after the pulse rises, which is one cycle after
the end for a pulse that rises two cycles before it and two cycles after
the end for one that rises one cycle before it. A core reset clears
``mbist_done`` and ``mbist_fail``. A core reset ends a pulse:
``mbist_start`` still at 1 when the core domain leaves reset starts a test.
``mbist_mode`` must stay at 1 for the whole test. If it falls during a
test, ``mbist_done`` and ``mbist_fail`` are undefined until a core reset.

The soft-bit and result ports must be idle in this mode, and the memories'
contents are lost: a core reset must follow before functional use.

The test runs the six elements of the following table in order. An element
visits every address of a memory once, in the order given, and makes all of
its operations at one address before it moves to the next. Ascending order
runs from address 0 to the memory's last address, and descending order runs
back to 0.

.. list-table::
   :header-rows: 1
   :widths: 14 20 66

   * - Element
     - Address order
     - Operations at each address
   * - M0
     - Ascending
     - Write 0
   * - M1
     - Ascending
     - Read 0, write 1
   * - M2
     - Ascending
     - Read 1, write 0
   * - M3
     - Descending
     - Read 0, write 1
   * - M4
     - Descending
     - Read 1, write 0
   * - M5
     - Ascending
     - Read 0

Every address thus sees ten operations, in the order write 0, read 0,
write 1, read 1, write 0, read 0, write 1, read 1, write 0, read 0, and each
read expects the background that the write before it left. A write sets
every bit of the word (all bit-mask bits at 1), to all zeros for background
0 and all ones for background 1. Each operation takes one cycle of
``clk_core``, and no cycle enables both the read and the write of a memory.
The 256-word memories take the same steps at their addresses 0 to 255 and
are idle while the 512-word memories are at addresses 256 to 511. The SRAM
models of the testbench check this sequence at their test pins.

8 Requests that meet
====================

The following table gives the outcome wherever two requests can meet on one
address or resource.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Case
     - Outcome
   * - Ingest and decoder on one soft-bit bank
     - Cannot occur. A bank belongs either to ingest or to the decoder;
       ingest fills banks 0 and 1 alternately and the decoder takes them
       in the same order. An assertion checks that no bank sees both
   * - A bank is released and a beat waits for it
     - The bank passes to ingest at the release edge, and the waiting beat
       is written in the next cycle
   * - FIFO write and read in one cycle
     - Both take place; the count is unchanged
   * - FIFO full and a record due
     - Cannot occur, because candidates start only with room for their
       records (section 6.2)
   * - APB write and the core's snapshot in one cycle
     - The snapshot takes the core's copy, which changes only when a
       transfer completes; the write reaches the core later and applies from
       the next snapshot after ``cfg_busy`` reads 0
   * - APB write while a transfer is in flight
     - The register takes the value at once. A write that ends before the
       holding register is loaded goes with that transfer. A later one keeps
       ``cfg_busy`` at 1, and a further transfer carries it (section 5.2)
   * - APB write just after ``cfg_busy`` reads 0
     - Opens a new transfer. ``cfg_busy`` reads 1 again for at least six
       ``clk_apb`` edges and clears once the core holds the new values
   * - Two writes to one register in consecutive accesses
     - The second value stands; the core receives at least the last one
   * - Core reset during a configuration transfer
     - The core discards it and requests a new one after the reset
   * - APB reset during a configuration transfer
     - The core captures either the complete set in the holding register or,
       after a new request, the register defaults

9 Measured figures
==================

The testbench measures these figures at the ports.

``subframe_cycles`` is the number of ``clk_core`` cycles between two
consecutive end-of-subframe records leaving the FIFO, for back-to-back
64-unit subframes (96 candidates) with ``res_ready`` at 1. The limit is
12,300.

``candidate_latency`` is counted from a candidate's first soft-bit read to
the cycle in which its record is written into the FIFO. For a subframe
whose ``sb_last`` beat is accepted at edge E while the decoder is idle, the
first read of candidate c is at edge E + H + 128c, and a record written at
edge W reaches ``res_valid`` at edge W + F with an empty FIFO and
``res_ready`` at 1. H and F are given in the following table. The testbench
takes the largest latency over the candidates with hits. The limit is 280.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Constant
     - Cycles
     - Meaning
   * - H
     - 6
     - From the ``sb_last`` edge to candidate 0's first soft-bit read
   * - F
     - 3
     - From the FIFO write edge to ``res_valid`` at the port

``overlap_start_ns`` and ``overlap_end_ns`` bound the power-virus window of
the workload run: from the acceptance of the second beat to the acceptance
of the last beat of the third subframe, which ingest writes while the
decoder reads the second. The third subframe's first beat is accepted
early and waits in the input buffer until a bank is freed (section 3.2),
so the window starts at its second beat.
