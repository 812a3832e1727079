#####################################
Instruction Fetch Unit: Specification
#####################################

==========
1. Design
==========

The instruction fetch unit (``ifu``) fetches 16-byte blocks of x86 code from
a 16 KB, 4-way instruction cache, predicts branches, and hands two instructions
per cycle to decode. It is one flat block in the ASAP7 PDK, clocked at 900 MHz
(1.111 ns) at the SS corner (0.63 V, 100 C), and planned at about 48,000
standard cells and 13 SRAM macros. Revision A0 is taped out first. Revision B0
is a metal-only respin of A0 that adds two changes from spare cells
(section 15).

Each cycle a next-fetch unit picks one address among the sequential address, a
predicted target, the top of a 16-entry return stack, a back-end redirect and a
replay address, and issues one 16-byte fetch. The tags are compared against a
physical page number that the neighboring ITLB returns a cycle later. A length
decoder marks instruction boundaries and finds branches before the blocks enter
a byte queue, so that a predicted-taken branch redirects fetch while the queue
still holds the bytes ahead of it. An aligner takes two marked instructions per
cycle from the queue to the decode outputs.

The direction predictor keeps the scheme of the WinChip 4 (WinChip 4 Thumbs
Nose at ILP, sections "Aggressive Predictor Reduces Branch Stalls" and "Dual
Dynamic Predictors Are Small But Effective"). A static rule by branch kind and
condition code predicts the easy branches alone. The others use a bimodal and a
gshare table in agree mode, with a chooser between them. Every single-bit entry
of the original becomes a 2-bit saturating counter here. The three tables
hold 16K counters, the entry count given for the WinChip 4 in PC Processors for
Model Year 2000 (section "Branch Misprediction Saps Performance", Table 1).
Direct targets are computed from the instruction bytes by adders, so there is
no branch target buffer. Indirect targets come from a 64-entry indirect target
buffer (ITB) and return targets from the return stack.

The main figures of the unit are given in the following table.

=================================  ===============================================
Item                               Value
=================================  ===============================================
Fetch                              one 16-byte block per cycle on a hit, 14.4 GB/s
Decode                             two instructions per cycle while they average
                                   8 bytes or less
Virtual address                    48 bits, fetch block address ``[47:4]``
Physical address                   40 bits, page number ``[39:12]`` (28 bits)
Cache                              16 KB, 4 ways, 64-byte lines, 64 sets, virtual
                                   index ``[11:6]`` inside the page
Code size                          16, 32 and 64 bit, sent with every back-end
                                   redirect
Byte queue                         ``QUEUE_DEPTH`` entries of 16 bytes, 3 to 6
                                   (default 4)
Back-end redirect to decode        7 cycles at most
Predicted-taken direct branch      fetch redirected within 6 cycles of the read
                                   of its block, while decode is ready and the
                                   byte queue has room
Clocks                             ``clk`` 1.111 ns, ``reg_clk`` 10 ns,
                                   asynchronous
=================================  ===============================================

The ports, registers and protocols are specified in the Instruction Fetch Unit
Interface Specification, and the pins, power feed and hand-off views in the
Instruction Fetch Unit Integration Notes.

=============================
2. Units and estimated sizes
=============================

The unit is built from the modules in the following table, one module to a
file. The cell counts are estimates from the architecture plan. Section 17
holds the counts from synthesis.

==============  =======  ====================================================  =======
Module          Stage    Function                                              Cells
==============  =======  ====================================================  =======
``ifu_nfa``     F0       next-fetch select, sequential, replay and hold          1,500
                         addresses, macro address drive
``ifu_icache``  F1       tag compare, valid and LRU bits, way select, miss       4,000
                         request, fill writes
``ifu_lendec``  F2, F3   lengths over a 31-byte window, end marks, direction    14,000
                         of every branch, first predicted-taken branch
``ifu_branch``  F4       target adder, redirect and select registers, history    3,500
                         shift, block record
``ifu_bpred``   F0, F3   bimodal, gshare, chooser, global history, update        3,000
                         writes, sweep after reset
``ifu_itb``     F0, F4   indirect target buffer lookup and update                  800
``ifu_ras``     F4       16-entry return stack, recovery on redirect             3,000
``ifu_byteq``   Q        byte queue with marks and prediction records            6,000
``ifu_align``   A1, A2   two instructions from at least 45 bytes, decode         8,000
                         output registers
``ifu_regs``    none     register port handshake, control, status, counters      1,500
flow            none     hold buffers at macro inputs and short paths            1,500
flow            none     spare cell groups (section 14)                          1,000
``ifu``         none     top level, global control signals                       none
==============  =======  ====================================================  =======

The length decoder is built from ``ifu_lenbyte`` (tables of one byte),
``ifu_lenop`` (opcode at one position), ``ifu_lenpos`` (instruction at one
start) and ``ifu_lenwalk`` (walk and branch directions), and the aligner uses
``ifu_rotate`` for its byte rotators. The macros, clock gates and synchronizers
are reached only through wrappers: ``ifu_sram_data`` (``fakeram_256x128``),
``ifu_sram_tag`` (``fakeram7_64x28``), ``ifu_rf_128x64``
(``fakeregfile_128x64``), ``ifu_rf_64x64`` (``fakeregfile_64x64``),
``ifu_clkgate`` (ICG cell), ``ifu_sync`` (two-flop synchronizer) and
``ifu_rstsync`` (reset synchronizer).

===========
3. Pipeline
===========

3.1 Stages
----------

A block moves through the stages of the following table, one stage per cycle.
The stage registers are named R1 (F1 to F2), R2 (F2 to F3) and R3 (F3 to F4).

=====  ===========================================================================
Stage  Work
=====  ===========================================================================
F0     next-fetch select, address to all 13 macros and to ``itlb_va``
F1     ITLB answer, tag compare of 4 ways, 4-way select of the 128-bit block,
       block and predictor rows into R1
F2     length and branch class of an instruction starting at each of 31 window
       positions (last 15 bytes of the previous block and this block), gshare
       counters put in byte order, into R2
F3     end marks from the carried start, static and dynamic direction of every
       branch, first predicted-taken branch with kind, displacement and end,
       into R3
F4     target adder, return stack push and pop, history shift, redirect and
       select registers, block record, push into the byte queue
Q      byte queue of ``QUEUE_DEPTH`` entries, bypassed when empty
A1     aligner picks and rotates two instructions, in the same cycle as F4
A2     decode output registers, ``dec_lane0_*`` and ``dec_lane1_*``
=====  ===========================================================================

An instruction is handled with the block that holds its last byte. No stage
therefore waits for a block that has not been fetched. Three signals control
the pipeline as a whole:

* ``stall`` is registered and comes from the byte queue. In a stall cycle R1,
  R2 and R3 hold, F4 does not fire, and F0 fetches again the block that is in
  F1 (select HOLD) while the registered select waits for the next cycle.
* ``flush`` is ``be_redirect_valid`` outside core reset. It clears the valid
  bits of F1, R1, R2, R3, the queue and A2 at the edge that ends the cycle in
  which the redirect is presented, and restores the global history and the
  return stack from the redirect.
* ``br_redirect`` is asserted when F4 fires with a predicted-taken branch in
  its block (section 8.4). It drops every younger block, the ones in R2, R1,
  F1 and F0, at the edge that ends the F4 cycle.
  It is never asserted with ``flush`` or ``stall``.

F4 fires when R3 is valid and neither ``stall`` nor ``flush`` is asserted.
Firing pushes the block of R3 into the queue.

3.2 Latency
-----------

Latencies are counted in clock edges, where edge k ends cycle k-1. Cycle 0 of a
back-end redirect is the cycle in which ``be_redirect_valid`` is presented. The
two latency targets are traced in the following table for a redirect or branch
whose blocks hit in the cache while decode is ready and the byte queue has
room.

==================================  =========================  =================
Step                                Back-end redirect          Taken direct
                                                               branch
==================================  =========================  =================
Redirect presented, or block read   cycle 0                    edge 1
Redirect target register            edge 1                     none
F0 presents the new address         cycle 1                    none
New block read by the macros        edge 2                     none
R1 loaded (F1)                      edge 3                     edge 2
R2 loaded (F2)                      edge 4                     edge 3
R3 loaded (F3)                      edge 5                     edge 4
F4 and A1                           cycle 5                    cycle 4
A2 loaded, first instruction        edge 6, on ``dec_`` in     none
                                    cycle 6
Target and select registers         none                       edge 5
Target read by the macros           none                       edge 6
Latency                             6 cycles                   5 cycles
Case ending in the next block       7 cycles                   6 cycles
Limit                               7 cycles                   6 cycles
==================================  =========================  =================

The taken-branch latency does not depend on how many branches the block holds
or on the position of the taken one among them, because F3 predicts every
branch of the block in the same cycle (section 8.4). Each ``stall`` cycle after
the read of the block and before F4 fires adds one cycle to it, because R1 to
R3 hold and F0 reads the block in F1 again (section 4).

The redirect cannot enter F0 in its own cycle. It arrives 610 ps after the
clock, and ``itlb_va`` must leave the block by 578 ps (section 13.4).

=====================
4. Next-fetch select
=====================

The next-fetch unit drives one 48-bit fetch address each cycle through
a 6-input one-hot mux. Every input of the mux is a register, and the select is
a register too, so the address settles early in the cycle. The inputs are
listed in the following table with their select bit (``ifu_pkg`` ``SEL_*``).

============  ==================================================================
Select        Source
============  ==================================================================
SEQ           previous F0 address plus 16, computed a cycle ahead
TARGET        target register of F4 (``br_target_q``)
RAS           return target register of F4 (``ras_target_q``)
BE            back-end redirect target register, loaded from
              ``be_redirect_target``
REPLAY        address of a block that missed, met an ITLB miss or a fill
              conflict
HOLD          address of the block now in F1, fetched again in a stall cycle
============  ==================================================================

The select register is loaded by the first of these that applies:

1. ``flush`` selects BE.
2. ``br_redirect`` selects TARGET, or RAS for a return.
3. A registered ITLB miss or fill conflict selects REPLAY at once.
4. A registered cache miss selects REPLAY and stops fetch until the fill
   ends. An ITLB fault stops fetch until the next redirect, from the back end
   or from F4.
5. A replay that waited for a fill selects REPLAY once the fill ends.
6. Outside a stall, SEQ is selected while fetch runs.

HOLD applies only while F1 holds a block. In a stall cycle with a block in F1,
the address sent to the macros is overridden by HOLD, which re-reads that
block, and the registered select takes effect in the first cycle without a
stall. In a stall cycle with F1 empty, as after a taken branch whose push
filled the queue, F0 fetches the registered select at once, and that block is
then held in F1 under HOLD until the stall ends. Rules 1 to 5 still load
the select register in a stall cycle, and a flush also clears the stall, so a
redirect or a registered miss is never lost to a stall. Both kinds of redirect
clear the fetch stop after an ITLB fault, the wait for a fill and any pending
replay, while the fill itself completes. The hit or miss of the block in F1
never enters the select directly. The outcome is registered, the blocks then in
F1 and F0 are dropped a cycle later, and the replay address is a copy of the F1
address that trails it by one cycle and freezes while a replay is owed.

Each fetch carries a descriptor from F0 through F1, R1, R2, R3 and the queue:
the block address ``[47:4]``, the first byte to use (``offset[3:0]``, 0 for a
sequential block), the code size mode, and a restart bit that marks the first
block after a redirect or a taken branch. The code size mode is
loaded from ``be_redirect_mode`` on every back-end redirect.

The fetch valid (``f0_valid``, seen at the port as ``itlb_va_valid``) is 0
while the core is in reset, while fetch waits for a fill, and after an ITLB
fault until the next back-end or F4 redirect. After reset, fetch starts in the first
cycle at address ``48'h0000_FFFF_FFF0`` in 16-bit mode with restart set, as an
x86 reset vector.

===========
5. Memories
===========

5.1 Organization
----------------

The 13 macros and their use are given in the following table. No macro is
shared between uses.

==============  ======================  =====  =======================  =============================
Use             Macro                   Count  Rows x bits              Row address
==============  ======================  =====  =======================  =============================
Cache data      ``fakeram_256x128``     4      256 x 128, 1RW           ``addr[11:4]``, one per way
Cache tags      ``fakeram7_64x28``      4      64 x 28, 1RW             ``addr[11:6]``, one per way
Gshare          ``fakeregfile_128x64``  2      128 x 64, 1R1W           ``addr[11:5] ^ hist[11:5]``
Bimodal         ``fakeregfile_128x64``  1      128 x 64, 1R1W           ``addr[11:5]``
Chooser         ``fakeregfile_128x64``  1      128 x 64, 1R1W           ``addr[11:5]``
ITB             ``fakeregfile_64x64``   1      64 x 64, 1R1W            ``addr[9:4]``
==============  ======================  =====  =======================  =============================

The valid bits of the cache (4 a set) and a 3-bit tree PLRU for each set are
kept in flip-flops, and both are cleared by the core reset. The victim of a
miss is the lowest-numbered invalid way of the set, or the way that the PLRU
bits point to when all four are valid. A hit updates the PLRU bits of its set
one cycle later. A counter row holds 32 counters of 2 bits and covers 32 bytes
of code, one counter for each byte position. A branch uses the counter of its
last byte, so one row read in F0 holds the counters of every branch in the
block.

The macros behave as follows, and their simulation models follow these rules.

* A read is synchronous. The data is out in the cycle after the edge that
  takes the address, and holds while the enable is low.
* In a write cycle of a 1RW macro the read data is undefined, and the unit
  never uses it.
* A 1R1W macro has both clocks tied to ``clk``. A read of the row that is being
  written in the same cycle returns the old row.
* A write changes exactly the bits whose mask bit is set.
* The contents are unknown after power-up. The predictor macros are written
  after every core reset (section 8.9). The tag macros need no sweep, because
  the valid bits are in flip-flops.

5.2 Macro input pins
--------------------

The hold and wiring budgets count the macro input pins. Their number is derived
in the following table from the platform LEF views.

======================  ===========================================  ====  =====  =====
Macro                   Inputs                                       Each  Count  Total
======================  ===========================================  ====  =====  =====
``fakeram_256x128``     8 address, 128 write data, write, enable     138   4      552
``fakeram7_64x28``      6 address, 28 write data, write, enable      36    4      144
``fakeregfile_128x64``  7 + 7 address, 64 data, 64 mask, 2 enables   144   4      576
``fakeregfile_64x64``   6 + 6 address, 64 data, 64 mask, 2 enables   142   1      142
Total                                                                             1,414
======================  ===========================================  ====  =====  =====

=======================
6. Instruction cache
=======================

6.1 Lookup
----------

In F0 the set and block ``addr[11:4]`` address the four data macros and
``addr[11:6]`` the four tag macros, and ``itlb_va`` carries ``addr[47:12]`` to
the ITLB. In F1 the ITLB answers with ``itlb_hit``, ``itlb_fault`` and
``itlb_ppn``. Each tag is compared with ``itlb_ppn`` and qualified by its valid
bit, and the hitting way's 128 bits are selected. Once its four beats are
held, the line being filled is looked up as a fifth way (section 6.2). The
index lies inside the 4 KB page, so no two virtual addresses of one physical
line can sit in different sets.

The block in F1 has exactly one of the outcomes in the following table. An
outcome acts only in a cycle without ``stall``, ``flush`` and ``br_redirect``.

==============  ===================================================================
Outcome         Action
==============  ===================================================================
Hit             A way or the held fill line hits. R1 loads the block with its
                valid bit set.
ITLB fault      R1 loads the block with its fault bit set, and fetch stops until
                the next back-end redirect. The block's bytes are not used. An
                answer with both ``itlb_hit`` and ``itlb_fault`` set is a fault.
ITLB miss       The block is replayed at once. An ITLB miss is retried until the
                ITLB answers with a hit or a fault.
Cache miss      One line request leaves on ``l2_req_valid`` in the next cycle,
                with the address ``{itlb_ppn, addr[11:6]}``. The victim way's
                valid bit is cleared in the same cycle, and the block is
                replayed after the fill.
Fill conflict   No way hits, and the fill's way is valid but returned no data,
                because F0 read the fill's own set in the cycle in which the
                last beat and the tag were written, and the block is not of
                the fill's line. The block is replayed at once.
==============  ===================================================================

A miss found while a fill is in progress sends no second request. The block
waits for the fill to end and is then replayed. A block of the line being
filled waits in the same way until the fourth beat has arrived, and hits from
the next cycle on.

6.2 Fills
---------

The L2 returns a line as four 128-bit beats in order, each qualified by
``l2_fill_valid``, with any gaps between them. Each beat is registered in a
four-entry line buffer. The beats are written to the victim way's data macro in
order, one a cycle, at row ``{set, beat}`` through a per-way address select,
from the cycle after each arrives. A beat is written only in a cycle in which
F0 reads no set whose line in the victim way is valid, so a fill never takes
the read of a valid line from fetch. Without such reads each beat is written in
the cycle after it arrives. The tag is written with the last beat, and the
valid bit is set at the end of that cycle, which also ends the fill and clears
``fill_busy``. While the fill runs, fetch goes on reading every way.

From the cycle after the fourth beat arrives until the cycle after the tag
write, the line buffer answers F1 as a fifth way. A block whose set is the
fill's and whose ``itlb_ppn`` is the fill's page hits there, with the buffer's
beat for its block, unless an invalidate has arrived since the request. Such a
hit touches no replacement bits. A fetch of the line therefore costs no more
than a hit once its beats have arrived, however long the writes are held.

A fetch that waits for the fill (a miss, or a fetch of the line being filled
before its fourth beat) leaves F0 idle or on the fill's own set, whose victim
way is invalid, and a fetch stop leaves F0 idle, so every fill ends. A fetch that keeps hitting in
sets whose victim way is valid can hold the last writes back for as long as it
runs.

The set, way and tag of the fill are held apart from the replay address. A
back-end redirect during a fill therefore leaves the fill to complete, and it
cancels any pending replay.

6.3 Invalidation
----------------

The 256 valid bits are flip-flops. A back-end redirect with
``be_redirect_invalidate`` is registered at the edge that ends its cycle, and
the next edge clears every valid bit. F1 is empty in the cycle after a flush,
so no lookup of the new stream sees an old valid bit. A fill that is in flight
when the invalidate arrives takes its four beats but does not set its valid
bit, and a fill that ends in the redirect cycle or the next one is cleared
with the rest.

==================
7. Length decoder
==================

7.1 Window and marks
--------------------

F2 decodes a window of 31 bytes: the last 15 bytes of the previous block
followed by the 16 bytes of this block. At each window position it computes the
length of an instruction that starts there (1 to 15, or long) in the code size
of the block, and its branch class. F3 walks the instruction ends from the
carried start, which is the start of the first instruction not yet handled. It
marks every end that falls in this block (``end_mark[15:0]``), predicts the
direction of every branch that ends in this block (section 8.3), and finds the
first of them that is predicted taken.

A block with its restart bit set ignores the previous block, and the walk
starts at its offset. The carried start moves on only when F3 passes a block to
F4. A block never follows one with its fault bit set, because fetch stops.

A faulting block carries no marks. Its ``pend_start`` gives the window position
of the first unhandled instruction. A position from 0 to 14 lies in the
previous block, and the instruction runs into the faulting page (fault code
FAULT_CROSS with that instruction's PC). Position 15 plus the block offset
means the fetch target itself faults (FAULT_ITLB).

7.2 Coverage of the instruction set
-----------------------------------

Lengths are decoded for 16-, 32- and 64-bit code. The length is the sum of the
prefixes, the opcode bytes, a ModRM byte with its SIB byte and displacement,
and the immediate. The cases covered are given in the following table.

=====================  ===================================================================
Feature                Rule
=====================  ===================================================================
Legacy prefixes        F0, F2, F3, 2E, 36, 3E, 26, 64, 65, 66 and 67, in any number and
                       order. 66 toggles the operand size and 67 the address size.
REX                    40 to 4F in 64-bit code only. A REX counts only directly before
                       the opcode, and one followed by another prefix is ignored.
                       REX.W selects 64-bit operands, which give ``B8+r`` an 8-byte
                       immediate, and overrides 66. Other immediates stay at 4 bytes.
VEX                    C5 (2 bytes, map 0F) and C4 (3 bytes, maps 0F, 0F38 and 0F3A by
                       ``mmmmm``). In 16- and 32-bit code C4 and C5 are VEX only when the
                       next byte has bits 7:6 equal to 11, and are LES and LDS otherwise.
Opcode maps            one-byte map, 0F, 0F38 (ModRM, no immediate), 0F3A (ModRM and an
                       8-bit immediate), and 3DNow 0F 0F (ModRM and an 8-bit suffix)
Addressing             16-bit ModRM forms with ``disp8`` and ``disp16``, 32- and 64-bit
                       forms with SIB, ``disp8`` and ``disp32``, RIP-relative in 64-bit
                       code
Special immediates     ``moffs`` of A0 to A3 by address size (2, 4 or 8 bytes), ENTER
                       (3 bytes), far pointers 9A and EA in 16- and 32-bit code, F6 /0
                       and F7 /0 (TEST with an immediate)
Near branches          Jcc ``rel8`` and ``rel16/32``, JMP, CALL, LOOP forms and JrCXZ.
                       In 64-bit code the displacement is 32 bits whatever 66 says. In
                       16- and 32-bit code 66 selects ``rel16`` or ``rel32``.
=====================  ===================================================================

The ModRM byte and the immediate of each opcode are given by the following
tables. A ModRM byte brings its SIB byte and displacement by the address size,
and ``z`` stands for 2 bytes at a 16-bit operand size and 4 bytes otherwise.
The one-byte map is given first.

==============================  =========================  ==========================================
Opcodes                         ModRM                      Immediate or displacement
==============================  =========================  ==========================================
00 to 3F, low 3 bits 0 to 3     yes                        none
00 to 3F, ending in 4 or C      no                         1 byte
00 to 3F, ending in 5 or D      no                         ``z``
62                              yes, no in 64-bit code     none
63                              yes                        none
68                              no                         ``z``
69                              yes                        ``z``
6A                              no                         1 byte
6B                              yes                        1 byte
70 to 7F                        no                         1 byte (``rel8``)
80, 83                          yes                        1 byte
81                              yes                        ``z``
82                              yes                        1 byte, none in 64-bit code
84 to 8F                        yes                        none
9A, EA                          no                         far pointer of 2 + ``z`` bytes, none in
                                                           64-bit code
A0 to A3                        no                         ``moffs`` of 2 or 4 bytes by address size,
                                                           8 in 64-bit code (4 with 67)
A8                              no                         1 byte
A9                              no                         ``z``
B0 to B7                        no                         1 byte
B8 to BF                        no                         ``z``, 8 bytes with REX.W
C0, C1                          yes                        1 byte
C2, CA                          no                         2 bytes
C4, C5 (not VEX)                yes                        none
C6                              yes                        1 byte
C7                              yes                        ``z``
C8                              no                         3 bytes
CD                              no                         1 byte
D0 to D3, D8 to DF              yes                        none
D4, D5                          no                         1 byte, none in 64-bit code
E0 to E7                        no                         1 byte
E8, E9                          no                         ``z``, 4 bytes in 64-bit code
EB                              no                         1 byte
F6                              yes                        1 byte for /0, none otherwise
F7                              yes                        ``z`` for /0, none otherwise
FE, FF                          yes                        none
any other                       no                         none
==============================  =========================  ==========================================

The table of the 0F map, for the opcode byte after 0F, follows.

=====================  =========================  ==========================================
Opcodes after 0F       ModRM                      Immediate or displacement
=====================  =========================  ==========================================
00 to 03, 0D           yes                        none
0F (3DNow)             yes                        1 byte
other 0x               no                         none
20 to 27               yes, always 1 byte         none
30 to 3F               no                         none (38 and 3A open their own maps)
70 to 73               yes                        1 byte
77                     no                         none
80 to 8F               no                         ``z``, 4 bytes in 64-bit code
A0 to A2, A8 to AA     no                         none
A4, AC, BA             yes                        1 byte
C2, C4, C5, C6         yes                        1 byte
C8 to CF               no                         none
any other              yes                        none
0F 38 map              yes                        none
0F 3A map              yes                        1 byte
=====================  =========================  ==========================================

VEX map 0F (C5, or C4 with ``mmmmm`` of 1) uses the 0F table for the byte after
the VEX prefix. VEX maps 0F38 and 0F3A follow their legacy rows, and any other
VEX map takes a ModRM and no immediate.

An opcode that is not defined takes the ModRM and immediate of its row in these
tables, as a defined opcode in its place would. Decode then raises the
undefined-opcode exception from the bytes that it receives.

An instruction longer than 15 bytes is cut. Its end is marked at its start
plus 14 with ``long_mark`` set there, and the walk goes on after it. The
aligner delivers it as a lane with fault code FAULT_LONG and its
first 15 bytes.

The following are not covered. EVEX (62 in 64-bit code) is given a length of 1,
while 62 in 16- and 32-bit code is BOUND with ModRM. XOP (8F with a map field)
is decoded as POP with ModRM. Far branches, INT, IRET, SYSCALL, SYSRET and the
other control transfers that are not near branches are decoded for length but
not predicted.

7.3 Branch classes
------------------

F3 classifies each branch by its opcode into the kinds of the following table,
whose codes (``ifu_pkg`` ``KIND_*``) are given in the interface specification.
The condition field of a branch carries the ``tttn`` code of a Jcc and the low
two bits of E0 to E3 for a LOOP form.

================  ==================================================
Kind              Opcodes
================  ==================================================
KIND_NONE         any other, not predicted
KIND_JCC          70 to 7F (``rel8``), 0F 80 to 0F 8F (``rel16/32``)
KIND_LOOP         E0 LOOPNE, E1 LOOPE, E2 LOOP, E3 JrCXZ
KIND_JMP          EB, E9
KIND_CALL         E8
KIND_RET          C3, C2 ``iw``
KIND_JMP_IND      FF /4
KIND_CALL_IND     FF /2
================  ==================================================

F3 passes F4 the first predicted-taken branch of the block with its kind,
sign-extended 32-bit displacement (0 for returns and indirect branches) and the
position of its last byte. For every byte position it also passes whether a
branch ends there, whether that branch is a JCC or LOOP, and its predicted
direction, static direction, use of the tables and ITB hit. A branch that ends
in this block but starts in the previous one is handled like the others.

=====================
8. Branch prediction
=====================

8.1 Reading the tables
----------------------

The predictor macros are read in F0 with the fetch address and with the global
history as it stands in that cycle (``hist_f0``, kept in the record as
``idx_hist``). In F1 the half row selected by ``addr[4]`` (for gshare by
``addr[4] ^ hist[4]``) and the ITB entry are registered, and they travel with
the block through R2 and R3. On the way into R2 the gshare half row is put in
byte order, moving the counter at column ``i ^ hist[3:0]`` to column ``i``, so
that in every table the counter of a branch is the one at the position of its
last byte. The bits of each index are used as the following table gives.

===========  ==========================  ============================  ==========================
Table        Macro (F0)                  Row (F0)                      Counter (F1 and F2)
===========  ==========================  ============================  ==========================
Bimodal      one                         ``addr[11:5]``                ``addr[4]``, last byte
                                                                       ``[3:0]``
Chooser      one                         ``addr[11:5]``                ``addr[4]``, last byte
                                                                       ``[3:0]``
Gshare       ``addr[12] ^ hist[12]``     ``addr[11:5] ^ hist[11:5]``   ``addr[4] ^ hist[4]``,
             (both read, one picked                                    last byte ``[3:0] ^
             in F1)                                                    hist[3:0]``
ITB          one                         ``addr[9:4]``                 whole entry
===========  ==========================  ============================  ==========================

The gshare index of a branch is therefore its address ``[12:0]`` XOR the 13
history bits, as in the WinChip 4 predictor (WinChip 4 Thumbs Nose at ILP,
section "Dual Dynamic Predictors Are Small But Effective").

8.2 Static rule
---------------

The static rule predicts by branch kind, condition and direction, after the
static predictor of the WinChip 4 (WinChip 4 Thumbs Nose at ILP, section
"Aggressive Predictor Reduces Branch Stalls"). Branches on overflow and parity
are left to the static rule alone, so they use no table entries. The rule is
given in the following table. A branch is backward when its displacement is
negative.

=====================  ========================  ====================================  ==============
Kind                   Condition                 Static prediction                     Dynamic tables
=====================  ========================  ====================================  ==============
JCC                    O (0), P (A)              not taken                             no
JCC                    NO (1), NP (B)            taken                                 no
JCC                    any other                 taken if backward, else not taken     yes
LOOP                   E0, E1, E2                taken if backward, else not taken     yes
LOOP                   E3 (JrCXZ)                not taken                             no
JMP, CALL              none                      taken                                 no
RET                    none                      taken, target from the return stack   no
JMP_IND, CALL_IND      none                      taken if the ITB entry is valid and   no
                                                 its tag matches, else not taken
=====================  ========================  ====================================  ==============

The article's static predictor also looks at the kind of instruction that last
set the flags. This unit does not, because that instruction can lie in an
earlier block.

8.3 Dynamic direction
---------------------

The bimodal and gshare counters work in agree mode. A counter of 2 or more
means that the branch agrees with its static prediction, so the predicted
direction is the static one when the counter agrees and the opposite one when
it does not. A chooser counter of 2 or more selects gshare, and a lower one
selects bimodal. The record keeps the source of the prediction (``SRC_*``).

The direction of every branch of a block is found in F3, in parallel, from the
branch class of its start and the three counters at its last byte. The sign of
the displacement, which decides backward, is bit 7 of that last byte.

While ``static_only`` is set in the control register, every branch is predicted
by the static rule alone, and the ITB is treated as missing. The same holds for
a block whose rows were read before the sweep after reset ended, because they
may not have been written yet. In revision B0 the ``force_bimodal`` control bit
gates the chooser half select in F1, so every chooser counter of the block
reads 0 and every branch is predicted from the bimodal table. The records of
such branches carry a chooser of 0, and no chooser counter is written while the
bit is set (section 15.2).

8.4 Redirect and targets
------------------------

The first branch of the block that F3 predicts taken redirects fetch from F4,
wherever it lies among the branches of the block. Its target is formed from
``next``, the address of the byte after the branch (block address times 16,
plus its last byte position, plus 1).

* A direct branch goes to ``next`` plus the displacement. In 16-bit code only
  bits ``[15:0]`` are summed and bits ``[47:16]`` of ``next`` are kept, and in
  32-bit code bits ``[31:0]`` are summed and ``[47:32]`` kept. In 64-bit code
  all 48 bits are summed. The wrap is exact when the code segment base is a
  multiple of 64 KB in 16-bit code and of 4 GB in 32-bit code. With another
  base a wrapping branch gets a wrong target, which the back end corrects as a
  misprediction.
* A return takes the return stack target (select RAS).
* An indirect branch takes the ITB target.

A block without a predicted-taken branch goes on to the next sequential block,
however many branches it holds.

8.5 Global history
------------------

The global history holds 13 bits. It shifts in the predicted direction of every
JCC and LOOP branch of the block up to and including the first predicted-taken
branch, or of all of them when none is taken. All of these but the taken one
shift in 0, so F4 shifts the history left by their count (at most 8) and sets
bit 0 when the taken branch is a JCC or LOOP. The record of each instruction
keeps the history before it (``spec_hist``). A back-end redirect loads the
history from ``be_redirect_history``.

8.6 Return stack
----------------

The return stack has 16 entries, a top pointer and a depth from 0 to 16. A
CALL, or a CALL_IND that hits the ITB, pushes the address of the byte after it
in F4 when it is the predicted-taken branch of its block, and a predicted RET
pops. A CALL_IND that misses the ITB is predicted not taken and pushes nothing.
The back end's redirect restores the pointer and depth past the call, but the
entry stays unwritten, so the matching return is mispredicted. A block makes at
most one return stack operation, because a taken branch ends it. The pointer
points to the top entry. A push writes the entry above it and moves the pointer
up, and a pop moves it down. A push at depth 16 overwrites the oldest entry and
leaves the depth at 16. A pop at depth 0 changes neither the pointer nor the
depth, and revision A0 then takes the stale top entry as the target. The
entries are cleared by the core reset, so a return from an empty stack after
reset goes to address 0. The popped entry is registered (``ras_target_q``) when
the RET is predicted and must hold until F0 takes it in the first cycle without
a stall.

A back-end redirect restores the pointer and the depth from
``be_redirect_ras_ptr`` and ``be_redirect_ras_depth``. The entries are not
restored, so a return after a wrong-path call can still get a wrong target.

8.7 Indirect target buffer
--------------------------

The ITB is direct mapped with 64 entries, indexed by the address ``[9:4]`` of
the block that holds the last byte of the branch. An entry holds a valid bit
(``[63]``), a 15-bit tag of address ``[24:10]`` (``[62:48]``) and the 48-bit
target (``[47:0]``). The tag is compared in F1 with ``[24:10]`` of the fetch
block address, and the result travels with the block to F4. The valid bit is
kept in the entry, so the sweep after reset clears it. For every RET, revision
A0 also loads the target register with the ITB target, which the select
ignores (section 15).

8.8 Update
----------

The back end reports every resolved branch on ``be_update_*``, with the address
of its last byte, its kind, outcome and target, and the record that travelled
with it. The update is registered and written in the next cycle, from the
record's counters and through the write masks, so the tables are never read for
an update. The rules are given in the following table. "Agree" means that the
branch went the way of its static prediction.

====================  ==================================================================
Table                 Rule
====================  ==================================================================
Chooser               written only when the bimodal and gshare predictions differed,
                      one step toward the table that was right
Bimodal               written when its prediction was right or it was the source, one
                      step toward agree when the branch agreed and toward disagree
                      otherwise
Gshare                same as bimodal, at the index ``pc[12:0] ^ idx_hist``
ITB                   written for JMP_IND and CALL_IND, at row ``pc[9:4]``, with
                      ``{1, pc[24:10], be_update_target}``
====================  ==================================================================

Only JCC and LOOP branches whose record names bimodal or gshare as the source
update the counters, so a branch predicted while the tables were not in use
trains nothing. An update whose write cycle falls in the sweep is dropped. A
table that was right learns, as in the WinChip 4 (WinChip 4 Thumbs Nose at
ILP, section "Dual Dynamic Predictors Are Small But Effective"). The source
also learns when it was wrong, so that a branch that both tables mispredict
still trains. A counter is written with the value that the record carries,
stepped once. Two updates of one counter from predictions that overlapped in
flight therefore count once.

8.9 Sweep after reset
---------------------

After the core reset ends, a 7-bit counter writes every row of the four counter
macros with weak counters (``COUNTER_WEAK``, 2'b10) and every ITB row as
invalid, one row a cycle for 128 cycles. Prediction is static until the sweep
ends, which ``sweep_done`` shows in the status register, and updates are
dropped as section 8.8 gives. Fetch does not wait for it.

===========================
9. Byte queue and aligner
===========================

9.1 Byte queue
--------------

The byte queue holds ``QUEUE_DEPTH`` entries (4 by default, 3 to 6 allowed).
Each F4 firing pushes one entry with the bytes, address, mode, restart bit,
offset, end marks, long marks, fault bit, ``pend_start``, the ends of JCC and
LOOP branches (``cond_mark[15:0]``) and the block record. The end marks past
the taken branch are cleared. The block record holds the fields of the
following table, 211 bits in all.

=============================  ========  ==================================================
Field                          Bits      Content
=============================  ========  ==================================================
``idx_hist``                   13        history that indexed the gshare row of the block
``spec_hist``                  13        history before the first instruction of the block
``ras_ptr``, ``ras_depth``     9         return stack before the block
Prediction fields by byte      16 x 11   ``bimodal`` to ``itb_hit`` of the branch that
                                         ends at the byte, 0 where none ends
=============================  ========  ==================================================

The back-pressure ``stall`` is registered and conservative. It is asserted for
the next cycle when the entries present after this cycle's push, with no credit
for a pop in the same cycle, reach ``QUEUE_DEPTH``. When the queue is empty, A1
sees R3 directly behind the queue entries, so a redirect target reaches A2 in
the cycle after F3.

9.2 Aligner
-----------

A1 takes the next two instructions from the byte pointer (head entry and byte
offset). Each instruction ends at the next end mark, and it may start in one
entry and end in the next. The first instruction starts in the head entry. A1
reads a window of 45 bytes, the head entry, the next entry and the
first 13 bytes of the third. Two instructions of 15 bytes that start at the
last byte of the head entry end at byte 15 + 30 - 1 = 44, so the window always
holds the pair.

An entry cut by a taken branch is dropped once its last
marked instruction has been taken, in a cycle that delivers no lane. The next
entry then restarts the stream at its offset. Lane 1 never takes an instruction
from an entry that restarts the stream, and never one from R3 that ends past
the taken branch of F4.

Each lane takes the prediction fields of its last byte and the shared fields of
the entry that holds that byte. Its ``spec_hist`` is the history of the block
shifted left, with zeros, by the number of JCC and LOOP branches that end ahead
of it in the block, because all of them are predicted not taken. The count of
the head entry is a register kept beside the byte pointer: the number of JCC
and LOOP lanes already taken from that entry, which returns to 0 whenever the
head moves on. Lane 0 uses it when it ends in the head entry, and lane 1 adds
lane 0 itself when both end in one entry. A lane that ends in a later entry
than the one before it counts from 0.

A faulting entry gives one lane with its fault code and the PC of
``pend_start``, and a long instruction gives one FAULT_LONG lane. Nothing
follows either lane until the next back-end redirect.

9.3 Decode outputs
------------------

A2 holds the two lanes and loads when it is empty or when decode takes its
contents (``dec_ready``). Lane 1 is valid only with lane 0, and both lanes move
together. The bytes are rotated so that the first byte of the instruction lies
in ``[7:0]``.

A back-end redirect clears both A2 valid bits at the edge that ends its cycle,
whether or not decode took the lanes, so no lane of the old stream is valid
after that edge.

=================
10. Register port
=================

The register port connects an outside requester on ``reg_clk`` to the control,
status and counter registers, which live in the ``clk`` domain. The ``reg_clk``
side holds only the request register, the synchronizer of the returning
acknowledge, and the acknowledge and read data capture registers. The request
crosses to ``clk`` through a two-flop synchronizer, and the access is made once
on its rising edge. The address, write flag and write data are held stable by
the requester for the whole handshake and are sampled in the ``clk`` domain
under the synchronized request. The register map and the handshake are
specified in the interface specification.

==============================
11. Clocks, resets and modes
==============================

11.1 Clocks
-----------

``clk`` runs the whole unit at 1.111 ns. ``reg_clk`` runs the ``reg_clk`` side
of the register port at 10 ns and is asynchronous to ``clk``. The only signals
that cross between them are the request and the acknowledge of the register
port, each through a two-flop synchronizer (``ifu_sync``), and the address and
data that the handshake holds stable.

11.2 Resets
-----------

Each domain has its own reset, ``rst_n`` for ``clk`` and ``reg_rst_n`` for
``reg_clk``. A reset is asserted asynchronously and released through a two-flop
reset synchronizer (``ifu_rstsync``), whose two flip-flops are the only ones
with an asynchronous reset. Every other flip-flop has a synchronous reset or
none, because no ASAP7 scan flop has an asynchronous reset. The synchronizer's
output passes two more plain flip-flops, and only their output resets the
domain's logic. The second stage clears as soon as the pin falls, at any point
of the cycle, so the third may go metastable and the fourth gives it a cycle to
settle. Both edges of the internal reset therefore follow the clock, and a
reset that falls just before the edge that would complete a register read
cannot leave the acknowledge and the read data disagreeing. The internal reset
rises at the second edge after the pin falls and falls at the fourth edge
after it rises (the interface specification gives the edges at the ports).

While the core logic is in reset it drives no valid on ``dec_``, ``l2_req_``
or ``itlb_va_valid``, and ignores the back-end, fill and ITLB inputs. The
``reg_clk`` side runs on. A register request that the core has accepted
completes with the data it read, because neither the core acknowledge nor the
read data is cleared by ``rst_n``. A request that the core has not yet accepted
waits for the end of the reset and then completes. When the reset ends, fetch
starts in the next cycle at the reset address and the predictor sweep runs
(section 8.9).

While ``reg_rst_n`` alone is asserted the core keeps fetching, and its
registers keep their contents. The request register falls, so a handshake in
flight on the core side ends cleanly when the synchronized request falls, and
``reg_ack`` stays low until the reset ends.

11.3 Modes
----------

The unit has two modes, ``func`` and ``shift``, told apart by ``scan_en`` as
the following table gives.

=========  ===========  =====================  ====================================
Mode       ``scan_en``  Clocks                 Use
=========  ===========  =====================  ====================================
func       0            ``clk`` 1.111 ns,      normal operation
                        ``reg_clk`` 10 ns
shift      1            both at 10 ns          scan shift through the eight chains
=========  ===========  =====================  ====================================

11.4 Scan
---------

Every flip-flop except those of the two reset synchronizers is a scan flop.
There are eight chains, from ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 6
hold only ``clk`` flops, and chain 7 holds only ``reg_clk`` flops, so no chain
crosses a clock domain and no lockup latch is needed. The ASAP7 scan flop
(SDFH) has only an inverted output, so every stage of a chain inverts. A bit
shifted through a chain of odd length comes out inverted. No chain ends on the
first stage of a synchronizer. The spare flops of section 14 are stitched into
the chains in A0.

11.5 Clock gates
----------------

Clock gates are ASAP7 ICG cells behind the ``ifu_clkgate`` wrapper. They gate
each byte queue entry, which loads only on a push, each decode output lane,
which loads only when it takes a new instruction, each return stack entry, and
the predictor and ITB copies of R1 to R3, which hold in a stall. Their test
enable is driven by ``scan_en``, so every gated flop shifts in ``shift`` mode.
The spare flops, and with them the flops that B0 adds, hang on ungated ``clk`` leaves.

The write clock (``wclk``) of each of the five 1R1W tables, the four
predictor tables and the ITB, has a gate of its own in the table's wrapper
(``ifu_rf_128x64``, ``ifu_rf_64x64``). Its enable is the table's write enable,
which holds the reset sweep, so the gated clock pulses only in a cycle that
writes and in ``shift`` mode. The gate takes the clock pin's power out of the
supply next to the west wall (section 12.4). The read clocks and the clocks
of the single-port macros stay ungated, because their enables hold
``f0_valid``, which is high in every cycle, stalls included.

11.6 Clock tree
---------------

Each clock has one tree from a BUFx12 root. A clock gate of the RTL drives up
to 330 registers spread over the block, so before the tree is built each gate
is split into clones of about 24 registers, each placed at the centre of its
cluster. The clones are sinks of the register tree like the registers, and
every gated net stays short, which keeps the gated registers near the
ungated ones in arrival and gives each gate enable nearly the whole cycle.
The write-clock gates are not sinks of the register tree. Each is driven
from the trunk net that feeds the macro branch of section 13.2, beside the
branch's head buffer, and drives a BUFx12 beside its table's ``wclk`` pin,
since the gate alone would give the 25 fF pin about 290 ps of transition.
The trunks, the clock nets that drive only buffers, and the macro branch of
section 13.2 are routed with double spacing. The measured skew, insertion
delay and macro advance are given in the run records.

=============
12. Floorplan
=============

12.1 Outline
------------

The core outline is set from a starting utilization of 56% at an aspect ratio
near 1.6:1, wide east to west. Utilization counts cells and macros over the
core area. The macro areas follow from the platform LEF views, as given in the
following table.

======================  ===============  ==========  =====  ===========
Macro                   Size (um)        Area (um2)  Count  Total (um2)
======================  ===============  ==========  =====  ===========
``fakeram_256x128``     16.72 x 84.00    1,404.48    4      5,617.92
``fakeram7_64x28``      14.63 x 6.00     87.78       4      351.12
``fakeregfile_128x64``  8.36 x 33.60     280.90      4      1,123.58
``fakeregfile_64x64``   8.36 x 28.00     234.08      1      234.08
Total                                                13     7,326.70
======================  ===============  ==========  =====  ===========

The standard-cell area is taken from the estimate of 48,000 cells at an assumed
average of 0.111 um2 a cell until synthesis gives the real figure. That average
holds for a mix in which one cell in ten is a scan flop (SDFHx1, 0.365 um2) and
the rest average 0.083 um2 (between a NAND2x1 at 0.087 um2 and an INVx1
at 0.044 um2). The outline is then derived as follows.

===========================================  =============================
Quantity                                     Value
===========================================  =============================
Standard-cell area                           48,000 x 0.111 = 5,328 um2
Cells and macros                             5,328 + 7,327 = 12,655 um2
Core area at 56%                             12,655 / 0.56 = 22,598 um2
Width at 1.6:1                               sqrt(22,598 x 1.6) = 190.2 um
Height                                       190.2 / 1.6 = 118.9 um
Height on the row grid (0.270 um)            440 rows = 118.80 um
Width on the site grid (0.054 um)            3,520 sites = 190.08 um
Core area as set                             22,581.5 um2
Utilization as set                           12,655 / 22,581.5 = 56.0%
Area left to cells                           22,581.5 - 7,326.7 = 15,255 um2
Cell density in that area                    5,328 / 15,255 = 35%
===========================================  =============================

The outline is frozen at RTL freeze with the cell area of the first synthesis
in place of the assumed average (section 17). The synthesis of the full RTL at
depth 4 gave 6,320 um2 of standard cells (0.110 um2 a cell), and the floorplan
stage computes from it a core of 198.72 x 124.20 um at 56.07% starting
utilization and an aspect ratio of 1.600 (``runs/placement.rst``, second run).
That is the outline the flow uses until RTL freeze. At the flow's later ABC
delay target of 400 ps the current RTL synthesizes to 61,936 cells and
7,195.5 um2, and the same stage computes 203.90 x 127.44 um at 55.89%
(``runs/placement.rst``, last run).

The RTL is frozen at commit e6482d5. Its synthesis at the flow's settings gives
62,148 cells and 7,219.9 um2 of standard cells, and the floorplan stage sets
the outline of the following table, which is the block's outline from here on.
A later RTL change needs a reason from a report, a review or a failing test,
and must fit this outline.

The parallel branch prediction that followed the freeze (section 3, plan review
S5) synthesizes to 64,209 cells and 7,491.8 um2 of standard cells by their
LEF sizes, which the floorplan stage reports as 57.03% starting utilization in
this outline. The floorplan stage sets this outline by its sites and rows and
no longer derives it from the cells.

The routed timing report of that layout and the review of the B0 plan led to
two further changes. Kept nets at the B0 insertion points (section 15) add no
logic, and a reordered start-length sum in F2 (commit ce09995,
``runs/lendec.rst``) takes one adder off the worst F2 path. That RTL
synthesizes to 65,073 cells, which the floorplan check reports as 57.58%
starting utilization in this outline (CI at commit fc022a2).

===========================================  =============================
Quantity                                     Value
===========================================  =============================
Cells and macros                             7,219.9 + 7,326.7 = 14,546.6 um2
Core                                         203.904 x 127.440 um (472 rows)
Core area                                    25,985.5 um2
Starting utilization                         55.98%
Aspect ratio                                 1.600
Core margin on each side                     2.160 um
Die                                          208.224 x 131.760 um
Die area                                     27,435.6 um2
===========================================  =============================

12.2 Macro placement
--------------------

The data flow runs from the ITLB on the west, through the tags and data macros,
to decode on the east, with fills entering from the north. The arrangement is
sketched below.

.. code-block:: text

                         north: l2_req_, l2_fill_
            +-----------------------------------------------------------+
            | P |ch| P | D0   |way| D1 | D2   |way| D3 |  R1, F2, F3      |
            | R |  | R | R180 |sel| MX | R180 |sel| MX |  length decoder, |
            | E |  | E |      | A |    |      | B |    |  byte queue,     |
     west:  | D |  | D |      |   |    |      |   |    |  A1, A2, F4      | east:
     itlb_  |   |  |   |___ address pins on this line___|                  | dec_, be_
            |   |  | T0-T3  F0 next fetch, return stack, ITB, predictor   |
            |      comparators, length decoder, register block          |
            +-----------------------------------------------------------+
                  south: reg_, clk, rst_n, reg_clk, reg_rst_n, scan_

The four data macros stand along the north edge in two facing pairs. Each pair
faces a channel that holds its 2:1 way select. The macro pins lie on M4 along
one long edge, with the address pins near one end of it. D0 and D2 are placed
R180 and D1 and D3 MX, so that the pins of each pair face their channel and
every address pin lies near the south end, on one line above the next-fetch
logic. The read data pins are then at the north end, beside the fill inputs.

The band under the data macros is 127.44 - 84.0 = 43.4 um tall, which leaves
no room for the 33.6 um predictor macros with their keep-outs and the logic
that must pass under them. The five predictor macros therefore stand upright
in a column pair on the west side, three flush with the west edge from the
north corner and two beside them, facing a channel between them. The data
macros stand back to back with the inner predictor column, so that the only
cells west of them are the predictors' own. The four tag macros are stacked
under the inner column, below the address line, with their pins east toward
the comparators and the next-fetch logic. The east part holds R1, the length
decoder, the byte queue, the aligner and F4, so instructions leave on the east
edge, and the band under the data macros carries the rest. The macros block M1
to M4, so a horizontal wire can cross a data macro only on M6: with logic on
both sides of the data macros, as in the first arrangement, the global route
overflowed there (``runs/routing.rst``). Wires cross the macros on M5 to M7,
which the macro views leave free.

Every macro keeps a 1.08 um halo free of rows. Each pin channel is 16.2 um wide
and is held to 50% cell density, so that half of its area is left to the buses
that cross it. The widths along the north edge follow in the next table.

===================================================  ===========
Part, west to east                                   Width (um)
===================================================  ===========
Predictor columns, 2 x 8.36, and their channel       32.92
Gap of two halos                                     2.16
Data macros, 4 x 16.72, and their two channels       99.33
Logic east of the data macros                        69.50
Total                                                203.90
===================================================  ===========

The ITLB answer pins stay south of the outer predictor column, whose foot is
28.7 um above the core's south edge, and the page number runs about 40 um from
the west edge to the comparators east of the tags (section 13.5).

The floorplan is judged after global placement and global route, on the
congestion map and the worst paths, and changed where they show it wrong.

The predictor columns draw most of the current of the west side, and the
nearest VDD bumps stand east and south of them (section 12.4). Moves of the
columns toward the bumps were probed on placements of the RTL with gated
write clocks (``runs/ir.rst``). Moving every macro 20 um east and the columns
down more than halved the drop, but took the width from the length decoder
east of the data macros and left its F2 paths 690 ps over at placement.
With the write clocks gated the arrangement above already meets the drop
limit on the probe, so it is kept.

12.3 Layers
-----------

Signals route on M2 to M7. M1 carries only cell-internal and rail wiring, so a
metal-only ECO never changes it. M8 and M9 carry the power mesh. The pin sides
and the power feed are given in the integration notes.

12.4 Power grid and IR-drop budget
----------------------------------

The grid is built in layers. The M1 and M2 cell rails reach the M5 straps
through stacks of V2 to V4, and each layer above meets the next only where
two straps cross. M5 to M7 carry signals between the straps, and M8 and M9
carry only the grid. The block is fed where the chip's bumps land on the M9
straps, at the points of the bump model in the integration notes. The
narrow macros (the predictor tables, the indirect target buffer and the
tags) have grids of their own, with M5 pairs every 1.08 um across their M4
supply bars, and the tags also M6 pairs every 2.7 um.

The specification's limit is a static drop of 2% of the supply on each rail,
from the feed points to every cell rail and macro pin. Static drop is judged
at the typical corner's 0.7 V, so the budget is 14.0 mV. The current is that
of the workload's power, 86.8 mW, which is 124 mA on each rail. The macros
take 70.8 mW of it: the power of their Liberty views (45.3 mW) and the locked
figures (3 mW for each data macro, 1.5 mW for each other macro). Each macro
type therefore draws the current of the following table.

===========================  =====  ============  ============  ============
Macro                        Count  Power (mW)    Current (mA)  Size (um)
===========================  =====  ============  ============  ============
``fakeregfile_128x64``       4      6.47          9.2           8.36 x 33.6
``fakeregfile_64x64``        1      6.48          9.3           8.36 x 28.0
``fakeram_256x128`` (data)   4      5.55 to 5.59  7.9 to 8.0    16.72 x 84.0
``fakeram7_64x28`` (tags)    4      4.05          5.8           14.63 x 6.0
===========================  =====  ============  ============  ============

The west column of predictor and tag macros draws 69 mA, 56% of the rail. The
nearest VDD bumps stand at x = 47.2 um, 37 to 45 um east of the outer
predictor macros. In the bump model's placement, which gives VDD the fewest
bumps, the drop to the north-west corner is set by the spread of that current
through the M8 and M9 mesh. Each of the two layers can give a rail at most a
third of its area, since straps are at most 2.0 um wide and straps over 1 um
wide stand 1 um apart (M8.S.8, M9.S.8). At the ir check's 0.401 ohm/sq for
both layers, the mesh has about 1.3 ohm/sq per rail in each direction. A bump
feeding 35 mA over 55 um through such a sheet, from a feed area about 4 um
across, drops about 35 mA x 1.3 / 2 pi x ln(55 / 4) = 19 mV, more than the
whole budget. The budget below therefore gives the layers under M8 the shares
that they can meet, and leaves the M8 and M9 shares to be met by a feed nearer
the west column.

The budget is shared out by layer as in the following table, with the drop
measured at the worst VDD point (the bimodal table) and the worst VSS point
(the tag macro of way 3). Resistance is that of one strap, or of the cuts at
one crossing, as the ir check takes it. A macro pin and a cell rail are the
two ends of a path, so the macro path takes the row for the pins and the
cell path the row for the rails, and each path sums to at most 14.0 mV.

=========================  ==========  ===========  =====================  ======  ======  ======
Layer                      Width (um)  Pitch per    Resistance             Budget  VDD     VSS
                                       rail (um)                           (mV)    (mV)    (mV)
=========================  ==========  ===========  =====================  ======  ======  ======
M9 and V8                  1.68        5.4          0.239 ohm/um,          4.0     7.8     6.4
                                                    0.028 ohm (225 cuts)
M8                         1.68        5.4          0.239 ohm/um           4.0     8.4     1.2
M7 and V7                  0.544       2.7          0.737 ohm/um,          0.5     0.4     0.2
                                                    0.053 ohm (154 cuts)
M6 and V6                  0.288       5.4, tags    1.32 ohm/um,           1.0     0.4     0.4
                                       2.7          0.29 ohm (28 cuts)
M5 and V5                  0.12        5.4, narrow  3.86 ohm/um,           1.0     0.7     0.6
                                       macros 1.08  5.9 ohm (2 cuts)
V4 and macro M4 pins       0.096       0.768        5.07 ohm/um,           2.5     0.5     2.3
                                                    5.9 ohm (2 cuts)
M1 and M2 rails, V1 to V4  0.018       0.54         46 ohm/um (M2),        3.5     3.4     3.4
stacks (cells)                                      stack 20 ohm
Total, worst path                                                          14.0    18.2    11.1
=========================  ==========  ===========  =====================  ======  ======  ======

The measured columns are the drop of the ir check on the placement of commit
49b31c8 with the grid of commit 2412859 (VDD 2.60%, VSS 1.58%). They are split
by layer with the project's IR probe, which gives the same totals. A row's
share is the fall in drop when its layer and those above it are made ideal
(``runs/ir.rst``). The cell row gives the worst cell, a clock buffer east of
way 3's data macro, where the upper layers add little. VSS meets the
limit. VDD misses it by 4.2 mV. M8 and M9 take 16.2 mV against their 8.0 mV,
while every layer below M8 is within its share.

The write clocks of the five 1R1W tables are gated (section 11.5). A
macro's Liberty view charges 1.345 pJ on each clock edge, so a running
clock pin costs 2 x 1.345 pJ x 0.9 GHz = 2.42 mW, or 3.46 mA at 0.7 V. The
workload decodes code without a branch, so after the reset sweep it writes
no table, and the gates take 12.1 mW (17.3 mA) out of the west column,
which falls from 69 to 52 mA. These figures rest on the abstract Liberty
views of the macros and are estimates. On the IR probe of a placement of
this floorplan (``runs/ir.rst``) the worst VDD drop falls from 17.7 mV
(2.53%) to 11.9 mV (1.70%). The update of a conditional branch writes up
to three tables (bimodal, one gshare half and the chooser), and that of an
indirect branch the ITB. With all five write clocks running in every cycle, as with one
update of every table in every cycle, the drop is the ungated one, 2.53%
on the probe and 2.63% in the sign-off of the ungated release layout, so
the limit holds only while updates stay rare.

==================
13. Timing budgets
==================

13.1 Constraints
----------------

The budgets below use the constraints and cell figures of the following table.
Times count from the mean clock arrival at the registers, which is where the
port budgets count from too.

============================================  ========================================
Item                                          Value
============================================  ========================================
Period of ``clk``                             1.111 ns at SS, 0.63 V, 100 C
Uncertainty                                   33 ps setup, 8 ps hold
Derate                                        5% on cells and nets, 10% on the macros,
                                              which have only a typical view
Macro clock-to-output                         218 ps, 240 ps derated
Macro setup and hold                          50 ps, 55 ps derated
Flip-flop clock-to-output (DFFHQNx1)          65 ps at SS, 33 ps at FF
Flip-flop setup (DFFHQNx1, SS)                23 ps
Gate delay, LVT, SS                           about 30 to 40 ps a level
Clock buffer stage (BUFx4)                    30 ps at SS, 17 ps at FF
============================================  ========================================

The flip-flop, gate and buffer figures are read from the platform Liberty
tables at a light load.

13.2 Hold at the macro inputs and the macro clock advance
---------------------------------------------------------

Hold binds at the FF corner, at the 1,414 macro input pins (section 5.2). A
macro needs its input held 55 ps after its clock (derated), and the hold
uncertainty adds 8 ps, so an input must not change before 63 ps. A flip-flop
launches at FF in 33 ps, or 31 ps with the early derate, and its clock can lie
about 10 ps before the registers' mean arrival. With the macro clocked together
with the registers, every input would be short by 63 - 31 + 10 = 42 ps.
At 13 ps for a BUFx2 at FF, that takes three hold buffers an input, over 4,000
cells in all.

The macro clock pins are therefore taken off the tool's macro tree and driven
from the register tree at a point that reaches them about 40 ps ahead of the
registers' mean arrival at FF. The 42 ps shortfall is then covered, and hold
buffers remain only where a launching register lies further from the mean. They
are counted in the 1,500 hold-buffer cells of section 2.

The advance is made of clock buffer delay, which grows by about 30/17 = 1.76
from FF to SS. It is therefore about 70 ps at SS, where it costs the F0 paths
into the macros (section 13.3) and gives the same time to the paths out of
them. A macro read launches at -70 + 240 = 170 ps at SS, well before the ITLB
answer at 500 ps, so the data and tag outputs never bind in F1. The advance
measured on the built tree is recorded in the run records.

13.3 F0 loop
------------

The F0 loop runs from the select and source registers through the one-hot mux
to the address pins of all 13 macros. Its budget at SS is given in the
following table.

==========================================================  ===========
Step                                                        Time (ps)
==========================================================  ===========
Register clock-to-output                                    65
One-hot select, two levels with the select fanout           80
Per-way fill address select (data and tag macros)           35
Buffering and wire to 13 macros, about 150 um               150
Derate, 5% of 330                                           17
Arrival                                                     347
Required: 1,111 - 33 uncertainty - 55 setup - 70 advance    953
Slack                                                       606
==========================================================  ===========

The slack is kept for the long wires of a 56% floorplan with macros on two
sides. The same mux output feeds the sequential increment, a 44-bit carry tree
of six AND levels and an XOR, which adds about 250 ps after the mux and ends
near (65 + 80 + 250) x 1.05 = 415 ps at the SEQ register. The logic that loads
the select register, and the chooser half select in F1, keep 100 ps of setup
slack in A0 as the ECO margin for B0.

13.4 Fetch address to the ITLB
------------------------------

``itlb_va`` must leave the west edge by 1,111 - 500 - 33 = 578 ps after the
mean clock arrival, because the ITLB takes 500 ps of the cycle outside the
block. The path shares the F0 mux, as the following table shows.

==========================================================  ===========
Step                                                        Time (ps)
==========================================================  ===========
Register clock-to-output                                    65
One-hot select                                              80
Buffering and wire to the west edge, about 100 um           100
Derate, 5% of 245                                           12
Arrival                                                     257
Required                                                    578
Slack                                                       321
==========================================================  ===========

A back-end redirect arrives at 610 ps, later than 578 ps even with no logic, so
it is registered before it enters F0 (section 3.2).

13.5 F1 tag compare
-------------------

The F1 path runs from the ITLB page number through the tag compare and the way
select into R1. Its budget at SS is given in the following table.

==========================================================  ===========
Step                                                        Time (ps)
==========================================================  ===========
``itlb_ppn`` at the west pins                               500
Input buffer and wire to the comparators, about 40 um       50
28-bit compare with the valid bit, 6 levels                 210
Hit fanout to 128 way-select gates, up to 85 um             120
Way select in the channel and across the two channels       90
Wire to R1, about 30 um east of the second channel          25
Derate, 5% of 495                                           25
Arrival at R1                                               1,020
Required: 1,111 - 33 uncertainty - 23 setup                 1,055
Slack                                                       35
==========================================================  ===========

This is the thinnest margin of the design, and the placed timing run must
confirm it. The tags themselves are read at 170 ps and wait for the page
number. The ITLB pins stand south of the outer predictor column, level with
the tag stack, so the page number's wire stays near 40 um (section 12.2).

===============
14. Spare cells
===============

Spare cells are placed in groups for the B0 changes. A group holds a NAND2x1, a
NOR2x1, an INVx1, an AO22x1, an XOR2x2, two SDFHx1 scan flops and the TIELOx1
that ties their inputs. ASAP7 has no mux2 cell, so the AO22 forms a 2:1 mux
with the group's inverter on the select. The group area is derived in the
following table.

===============  ==========
Cell             Area (um2)
===============  ==========
NAND2x1          0.087
NOR2x1           0.087
INVx1            0.044
AO22x1           0.131
XOR2x2           0.160
SDFHx1, two      0.729
TIELOx1          0.044
Group            1.283
===============  ==========

Spare cells must take at least 2% of the cell area. At the estimated 5,328 um2
that is 107 um2, or at least 84 groups. The flow sizes them at 2.1% of the
placed cell area, which keeps the share above 2% after the spares themselves
are counted. At the estimate that is 5,328 x 0.021 / 1.283 = 88 groups,
about 700 cells.

No point of a standard-cell row may lie more than 30 um from a group. Groups
are first added at the worst-covered row point until every point lies
within 27 um of one, which leaves 3 um for legalization. A grid at that reach
needs a pitch of 27 x 1.41 = 38 um, about 16 groups over the core. The rest
stand in the busiest 4 um bins of the F0 select logic, the F4 branch unit, the
predictor's F1 chooser select and the register block, where the B0 changes
land, at least 3 um apart.

The groups are placed after global placement. Their inputs are tied through tie
cells that are reached from M2, so that connecting a spare later changes no M1.
Their flops are clocked from existing ungated ``clk`` leaves and are stitched
into the scan chains of A0.

====================
15. Revision B0
====================

A0 is taped out without two changes. B0 adds them from spare cells only, on the
routed database of A0, with at most 30 gates for each change and its spare
flops counted apart. Placement stays untouched and routing stays on M2 to M7,
and a layout XOR must show the front-end layers and M1 identical to A0. B0 is
proved equivalent to the changed RTL, which is the A0 RTL with the patch
``eco/b0_rtl.patch`` applied (``make b0-src``), and meets every A0 target. A0
holds the nets that the changes need, and no logic that serves only B0.

15.1 Return predicted from the ITB
----------------------------------

In A0 a return always takes the return stack target, which at depth 0 is the
stale top entry. In B0 a return at depth 0 takes the ITB target instead when its
block had a usable ITB hit. The target register already holds the ITB target for
every return (section 8.7), so only the one-hot select changes: the logic that
loads the select register in F4 selects TARGET in place of RAS. The following
rules hold at the edges.

* The depth is that of the return stack in the F4 cycle, after the push or pop
  of every older block and after any back-end restore. It is the ``ras_depth``
  that the return's record carries.
* A usable hit means that the block's ITB entry was valid with a matching tag,
  that the block's rows were read after the sweep ended, and that
  ``static_only`` was clear while the block was in F3. An indirect branch of
  the same block would be predicted taken under the same condition. The hit is
  carried into R3 with the block and held while a stall holds R3.
* On a miss, during the sweep after reset, or with ``static_only`` set, a
  return at depth 0 keeps the A0 choice, the stale top entry. After a core
  reset that entry is 0 until the first push.
* The pop at depth 0 changes neither the pointer nor the depth, and the record
  is the same as in A0 (depth 0, ``itb_hit`` 0, source static).
* A back-end redirect in the F4 cycle wins. The B0 gates lie ahead of the
  flush in the select register's input, so the register loads BE alone.
* One ITB entry serves every indirect branch and every return at depth 0 whose
  last byte lies in its block.

On the update side, a return whose record depth is 0 writes the ITB in the same
way as an indirect branch. The entry at row ``pc[9:4]`` is written with
``{1, pc[24:10], be_update_target}`` in the cycle after the update, whatever
``be_update_taken`` and ``static_only`` are, and the update is dropped while the
sweep runs. A return with any other record depth writes nothing, as in A0.

15.2 Force bimodal
------------------

Bit 1 of the control register (``force_bimodal``) reads 0 and ignores writes in
A0. In B0 it is read-write with reset 0. While it is 1, both chooser half
selects of F1 are closed, so every chooser counter of a block reads 0 and every
branch that uses the tables is predicted from the bimodal table. Its record
carries a chooser of 0 and source bimodal. The following rules hold at the
edges.

* The bit acts on blocks whose rows are registered in F1 from the cycle after
  the write. Blocks then in R1, R2 and R3 keep the chooser that they read,
  however long a stall holds them, and may still be predicted from gshare.
  Clearing the bit acts in the same way.
* No chooser counter is written while the bit is 1. The gate acts on the
  chooser write enable in the cycle in which the update is written, the cycle
  after it is presented, and does not look at the record. The bimodal and
  gshare counters train as in A0, by the source that the record names.
* An update whose branch was predicted before the bit was set carries the
  chooser that it read, and writes no chooser while the bit stays 1.
* An update whose branch was predicted while the bit was set, and which is
  written after the bit clears, carries chooser 0. It is written as in A0, so
  where bimodal and gshare differed the chooser steps from 0 and loses its
  trained value.
* ``static_only`` overrides the bit, because a branch predicted by the static
  rule uses no counter.
* The sweep after reset writes every chooser row whatever the bit, and the core
  reset clears the bit.

15.3 Spare cells and insertion points
-------------------------------------

The spare cells of each change and the A0 nets that they read or cut are given
in the following tables. A cut net keeps its A0 driver, which feeds the spare
gate, and the spare gate's output takes over the loads named in the last
column. Every A0 net named here is a port, a kept net of the RTL or the output
of a named register, so it can be found in the A0 netlist. The spare flops
have only an inverted output, so each holds the inverse of its bit, and the B0
RTL writes its register the same way so that equivalence pairs them one to
one.

The cells of the return change are listed in the following table. Where A0
buffers or inverts a net that a gate reads, the gate reads the copy of the
same polarity nearest to it, and the table names the net that is copied.

+-----------+---------+------------------------------------+-----------------------------------+----------------------------------------+
| Cell      | Type    | Function                           | A0 nets read                      | Output to                              |
+===========+=========+====================================+===================================+========================================+
| F1        | SDFHx1  | usable hit in R3, held inverted    | none                              | G1 and G4 (QN is the hit)              |
+-----------+---------+------------------------------------+-----------------------------------+----------------------------------------+
| G1        | INVx1   | no hit held in R3                  | none                              | G3                                     |
+-----------+---------+------------------------------------+-----------------------------------+----------------------------------------+
| G2        | INVx1   | ``stall``                          | ``u_bpred.stage_gate.enable``,    | G3                                     |
|           |         |                                    | the inverse of ``u_byteq.stall``  |                                        |
+-----------+---------+------------------------------------+-----------------------------------+----------------------------------------+
| G3        | AO22x1  | D of F1, the hold mux              | ``u_bpred.stage_gate.enable``,    | F1                                     |
|           |         |                                    | the inverse of                    |                                        |
|           |         |                                    | ``u_lendec.itb_usable``           |                                        |
+-----------+---------+------------------------------------+-----------------------------------+----------------------------------------+
| G4        | AO22x1  | AND2: depth 0 and usable hit       | ``u_ras.ras_empty``               | G5                                     |
+-----------+---------+------------------------------------+-----------------------------------+----------------------------------------+
| G5        | NOR2x1  | new RAS select                     | ``u_branch.sel_target``           | cut of ``u_branch.sel_ras`` at both    |
|           |         |                                    |                                   | select registers of ``u_nfa``          |
+-----------+---------+------------------------------------+-----------------------------------+----------------------------------------+
| G6, G7    | INVx1   | depth bits 0 and 1                 | ``be_update_record[31:30]``       | G8                                     |
+-----------+---------+------------------------------------+-----------------------------------+----------------------------------------+
| G8        | NAND2x1 | D of F2, depth bit 0 or 1 set      | none                              | F2                                     |
+-----------+---------+------------------------------------+-----------------------------------+----------------------------------------+
| F2        | SDFHx1  | depth bits 0 and 1 clear, held     | none                              | G18                                    |
|           |         | inverted                           |                                   |                                        |
+-----------+---------+------------------------------------+-----------------------------------+----------------------------------------+
| G9 to G11 | INVx1   | depth bits 2 to 4                  | ``be_update_record[34:32]``       | G12 and G13                            |
+-----------+---------+------------------------------------+-----------------------------------+----------------------------------------+
| G12       | AO22x1  | AND2: depth bits 3 and 4 clear     | none                              | G13                                    |
+-----------+---------+------------------------------------+-----------------------------------+----------------------------------------+
| G13       | NAND2x1 | D of F4, depth bit 2, 3 or 4 set   | none                              | F4                                     |
+-----------+---------+------------------------------------+-----------------------------------+----------------------------------------+
| F4        | SDFHx1  | depth bits 2 to 4 clear, held      | none                              | G19                                    |
|           |         | inverted                           |                                   |                                        |
+-----------+---------+------------------------------------+-----------------------------------+----------------------------------------+
| G14       | INVx1   | kind bit 1 clear                   | ``be_update_kind[1]``             | G15                                    |
+-----------+---------+------------------------------------+-----------------------------------+----------------------------------------+
| G15       | NAND2x1 | not valid, or kind bit 1 set       | ``be_update_valid``               | G17                                    |
+-----------+---------+------------------------------------+-----------------------------------+----------------------------------------+
| G16       | NAND2x1 | not (kind bits 2 and 0 set)        | ``be_update_kind[2]``, ``[0]``    | G17                                    |
+-----------+---------+------------------------------------+-----------------------------------+----------------------------------------+
| G17       | AO22x1  | OR2: D of F5, not a valid RET      | none                              | F5                                     |
+-----------+---------+------------------------------------+-----------------------------------+----------------------------------------+
| F5        | SDFHx1  | valid update of a RET, held        | none                              | G18                                    |
|           |         | inverted                           |                                   |                                        |
+-----------+---------+------------------------------------+-----------------------------------+----------------------------------------+
| G18       | AO22x1  | AND2: a RET with depth bits 0 and  | none                              | G19                                    |
|           |         | 1 clear                            |                                   |                                        |
+-----------+---------+------------------------------------+-----------------------------------+----------------------------------------+
| G19       | NAND2x1 | no RET at depth 0                  | none                              | G21                                    |
+-----------+---------+------------------------------------+-----------------------------------+----------------------------------------+
| G20       | NOR2x1  | no indirect write and no sweep     | ``u_itb.update_indirect``, the    | G21                                    |
|           |         |                                    | inverse of ``sweep_done``         |                                        |
+-----------+---------+------------------------------------+-----------------------------------+----------------------------------------+
| G21       | NAND2x1 | ITB write enable                   | none                              | ``u_itb.buffer.write_enable``, driven  |
|           |         |                                    |                                   | anew                                   |
+-----------+---------+------------------------------------+-----------------------------------+----------------------------------------+

In the A0 netlist both select registers read ``u_branch.sel_ras`` alone,
and ``u_branch.sel_target``, its inverse, reaches only the return stack's
pointer. The ECO therefore cuts ``u_branch.sel_ras`` at both registers and
reads ``u_branch.sel_target``. Synthesis also folds ``u_itb.update_indirect``
into the gate that drives the ITB write enable, so the ECO cuts the write
enable itself and reads the kept net. The margin of section 13.3 is taken at
these cuts.

The cells of the force-bimodal change are listed in the following table.

+-----------+---------+------------------------------------+-----------------------------------+----------------------------------------+
| Cell      | Type    | Function                           | A0 nets read                      | Output to                              |
+===========+=========+====================================+===================================+========================================+
| F3        | SDFHx1  | ``force_bimodal``, held inverted,  | none                              | H2, H4, H6, H7 and H9 (QN is the bit)  |
|           |         | on an ungated ``clk`` leaf         |                                   |                                        |
+-----------+---------+------------------------------------+-----------------------------------+----------------------------------------+
| H1        | INVx1   | ``~ctrl_write``                    | ``u_regs.ctrl_write``             | H2                                     |
+-----------+---------+------------------------------------+-----------------------------------+----------------------------------------+
| H2        | AO22x1  | load mux                           | ``u_regs.ctrl_write``,            | H3                                     |
|           |         |                                    | ``reg_wdata[1]``                  |                                        |
+-----------+---------+------------------------------------+-----------------------------------+----------------------------------------+
| H3        | NAND2x1 | D of F3, synchronous reset to 0    | the inverse of ``core_reset``     | F3                                     |
+-----------+---------+------------------------------------+-----------------------------------+----------------------------------------+
| H4        | AO22x1  | AND2: bit 1 of the control         | ``u_regs.ctrl_select``            | H5                                     |
|           |         | register selected                  |                                   |                                        |
+-----------+---------+------------------------------------+-----------------------------------+----------------------------------------+
| H5        | AO22x1  | OR2: read-back of bit 1            | ``u_regs.read_value[1]``          | cut of ``u_regs.read_value[1]`` at the |
|           |         |                                    |                                   | read data register                     |
+-----------+---------+------------------------------------+-----------------------------------+----------------------------------------+
| H6        | NOR2x1  | upper chooser half select          | ``u_bpred.f1_chooser_low``        | input of the A0 buffer of              |
|           |         |                                    |                                   | ``u_bpred.f1_chooser_high``            |
+-----------+---------+------------------------------------+-----------------------------------+----------------------------------------+
| H7        | NOR2x1  | lower chooser half select          | ``u_bpred.f1_chooser_high``       | input of the A0 buffer of              |
|           |         |                                    |                                   | ``u_bpred.f1_chooser_low``             |
+-----------+---------+------------------------------------+-----------------------------------+----------------------------------------+
| H8        | INVx1   | ``~write_chooser``                 | ``u_bpred.write_chooser``         | H9                                     |
+-----------+---------+------------------------------------+-----------------------------------+----------------------------------------+
| H9        | NOR2x1  | chooser write enable gated by the  | none                              | cut of ``u_bpred.write_chooser`` at    |
|           |         | bit                                |                                   | the chooser write enable               |
+-----------+---------+------------------------------------+-----------------------------------+----------------------------------------+

The counts by cell type are given in the following table. The count of the
ECO adds each change's spare flops to its gates, against the limit of 30.

==================  ======  ======  ======  ======  =======  ===========  =======
Change              NAND2   NOR2    INV     AO22    Gates    Spare flops  Total
==================  ======  ======  ======  ======  =======  ===========  =======
Return from ITB     6       2       8       5       21       4            25
Force bimodal       1       3       2       3       9        1            10
Limit                                                                     30
==================  ======  ======  ======  ======  =======  ===========  =======

Only G5 lies between ``u_branch.sel_target`` and the select registers, ahead of
the ``br_steer`` mux and the flush, so the return change adds one gate and its
wire to the path that keeps the ECO margin (section 13.3). G4 is fed from the
return stack's empty decode and F1 and settles early. F1 and G3, the AO22 of
its hold mux, stand by the buffered copies of ``u_lendec.itb_usable``, so that
no tapped net of the usable hit is stretched and the output of F1 alone
crosses to the select logic.

The update decode is split at its pins, because the record pins and the kind
and valid pins lie 90 um apart on the east edge and their inputs arrive at 610
ps, and the record bits' inverters stand in spare groups 25 to 66 um from their
pins. Depth bits 0 and 1 pass an inverter and G8 into F2, bits 2 to 4 an
inverter, G12 and G13 into F4, and valid and kind pass G14 to G17 into F5 by
their pins. G18 and G19 join the three flops in the next cycle, so a return at
depth 0 writes the ITB in the cycle after the update as before, while the wire
between the pin groups has a cycle of its own.

The flow buffers each chooser half select in A0, so that H6 and H7 each drive
one buffer input rather than 32 AND-OR inputs. The output of F3 reaches both
the register block and the predictor column, and is static while the bit is in
use.

The B0 route holds every net that the changes do not touch and splices in the
changed ones.

=======================================
16. Changes from the architecture plan
=======================================

The design departs from the architecture plan in the two points of the
following table.

+----------------------------+--------------------------------+----------------------------------------------------+
| Point                      | Architecture plan              | This design, and the reason                        |
+============================+================================+====================================================+
| Block with more than two   | F3 holds the block one more    | F3 predicts every branch of the block in parallel  |
| branches                   | cycle for each further pair of | and passes only the first predicted-taken one to   |
|                            | branches.                      | F4 (section 8.4), so a block is never held. The    |
|                            |                                | hold would be known late in F3 and would have to   |
|                            |                                | reach the F0 select register and the F2 enables in |
|                            |                                | the same cycle, and every further pair would cost  |
|                            |                                | the taken-branch latency a cycle.                  |
+----------------------------+--------------------------------+----------------------------------------------------+
| Byte queue back-pressure   | not stated                     | ``stall`` is registered and takes no credit for a  |
|                            |                                | pop in the same cycle, so that ``dec_ready`` (555  |
|                            |                                | ps) drives only the A2 and A1 enables and never    |
|                            |                                | reaches F0 or the stage registers.                 |
+----------------------------+--------------------------------+----------------------------------------------------+

===========
17. Sizing
===========

Cells are counted at the first synthesis with ``QUEUE_DEPTH`` at 4. The depth
is then set within 3 to 6 to come nearest the planned 48,000 cells, and the
bench reports the taken-branch bubbles that reach decode at that depth. If the
count stays far from 48,000, the planned size in this specification is
corrected, and no logic is added or removed to reach it. The sign-off ceiling
is 96,000 cells, twice the estimate, because synthesis settings alone move the
count by half.

The synthesis runs of the sizing record (``runs/sizing.rst``) gave the
figures of the following table, with the flow's ABC delay target of 520 ps.
Standard cells exclude the 13 macros, and cell area excludes their 7,326.7 um2.

=====================================  ==========  ==========  ==========
Figure                                 Depth 3     Depth 4     Depth 6
=====================================  ==========  ==========  ==========
Standard cells after synthesis         56,153      57,376      60,307
Flip-flops                             5,313       5,621       6,238
Clock gates                            23          24          26
Cell area (um2)                        6,170       6,320       6,758
Average cell area (um2)                0.110       0.110       0.112
Fetch bandwidth, workload (GB/s)       13.09       14.40       not run
Decode rate, workload (per cycle)      1.82        2.00        not run
Taken-branch bubbles at decode         669         714         not run
=====================================  ==========  ==========  ==========

Depth 3 comes nearest the planned 48,000 cells, but it misses both throughput
targets. The queue stall is registered and takes no credit for a pop in the
same cycle (section 16), so three entries cannot cover the aligner's 45-byte
window and one block in flight at the same time. ``QUEUE_DEPTH`` is therefore
set to 4, the smallest depth that meets the targets. The count stays about 20%
above the plan at every depth, mostly because the length decoder takes about
25,000 cells against the 14,000 estimated. The planned size of this
specification is corrected to 57,000 standard cells, which the locked ceiling
of 96,000 still covers. The bubble count is the number of cycles of the
branch-heavy run in which decode was ready and received nothing outside a
redirect or a fill.

==============
18. References
==============

* WinChip 4 Thumbs Nose at ILP, sections "Aggressive Predictor Reduces Branch
  Stalls" and "Dual Dynamic Predictors Are Small But Effective".
* PC Processors for Model Year 2000, section "Branch Misprediction Saps
  Performance", Table 1.
