###############################################
Instruction Fetch Unit: Interface Specification
###############################################

==================
1. Interfaces
==================

The instruction fetch unit (``ifu``) meets its neighbors through six
interfaces, each with its own port prefix and its own edge of the block. Every
port is synchronous to ``clk`` except the register port, which runs on
``reg_clk``, and the resets. The interfaces are listed in the following table.

================  ===================================  =====  ===========  ============================================
Interface         Prefix                               Edge   Clock        Function
================  ===================================  =====  ===========  ============================================
Decode            ``dec_``                             east   ``clk``      two instruction lanes out, valid/ready
Back end          ``be_redirect_``, ``be_update_``     east   ``clk``      redirect and predictor update in
L2                ``l2_req_``, ``l2_fill_``            north  ``clk``      line request out, four fill beats in
ITLB              ``itlb_``                            west   ``clk``      fetch page out, translation in a cycle later
Register port     ``reg_``                             south  ``reg_clk``  4-phase request/acknowledge, 32-bit data
Clocks and scan   none                                 south  none         ``clk``, ``reg_clk``, resets, scan chains
================  ===================================  =====  ===========  ============================================

==========================
2. Electrical and timing
==========================

Every input, the clocks included, is assumed driven by a ``BUFx2_ASAP7_75t_L``
(BUFx2, LVT), and every output is assumed loaded with 4 fF. A budget counts
from the mean clock arrival at the block's registers. An input budget is the
time after that arrival at which the input is stable at the pin. An output
budget is the time that the outside needs before the next clock edge, so the
output must be stable at the pin by the period less the budget and the 33 ps
setup uncertainty. Every minimum delay is 0. The budgets are given in the
following table, with the time that they leave inside the block (a flip-flop
setup of 23 ps taken off for inputs).

=====================================  =========  ===========  =========  ====================================
Ports                                  Direction  Clock        Budget     Time inside the block
=====================================  =========  ===========  =========  ====================================
``be_redirect_*``, ``be_update_*``     in         ``clk``      610 ps     445 ps to a register
``l2_fill_*``                          in         ``clk``      610 ps     445 ps to a register
``itlb_`` inputs                       in         ``clk``      500 ps     555 ps to a register
``dec_ready``                          in         ``clk``      555 ps     500 ps to a register
``l2_req_*``                           out        ``clk``      555 ps     out by 523 ps
``itlb_`` outputs                      out        ``clk``      500 ps     out by 578 ps
``dec_lane0_*``, ``dec_lane1_*``       out        ``clk``      445 ps     out by 633 ps
``reg_`` inputs                        in         ``reg_clk``  4 ns       5.94 ns to the ``reg_req`` register
``reg_`` outputs                       out        ``reg_clk``  4 ns       out by 5.97 ns
``scan_in``, ``scan_out``              both       chain clock  40%        of the chain clock period, 4 ns in
                                                                          ``shift`` and 444 ps for chains 0 to
                                                                          6 in ``func``
``scan_en``                            in         none         static     held in each mode
``rst_n``, ``reg_rst_n``               in         none         async      wire to the synchronizer within
                                                                          one ``clk`` period
=====================================  =========  ===========  =========  ====================================

The clocks are given in the following table.

=============  ===========  ===========  =======================================
Clock          ``func``     ``shift``    Note
=============  ===========  ===========  =======================================
``clk``        1.111 ns     10 ns        core, 900 MHz at SS, 0.63 V, 100 C
``reg_clk``    10 ns        10 ns        register port, asynchronous to ``clk``
=============  ===========  ===========  =======================================

The register handshake works at any ratio of the two clocks. The edge counts
of sections 7.1 and 10 hold at the ``func`` periods of this table.

``reg_addr``, ``reg_write`` and ``reg_wdata`` are also sampled in the ``clk``
domain. They are held stable by the handshake (section 7), so their paths into
``clk`` registers carry a bounded delay rather than a clocked check.

=============
3. Decode
=============

3.1 Ports
---------

The decode interface carries two lanes, each with the ports of the following
table (N is 0 or 1), and takes one ready from decode.

=========================  ===  =====  ========================================================
Port                       Dir  Width  Content
=========================  ===  =====  ========================================================
``dec_laneN_valid``        out  1      the lane holds an instruction
``dec_laneN_bytes``        out  120    instruction bytes, first byte in ``[7:0]``, byte i in
                                       ``[8i+7:8i]``, bytes past the length are 0
``dec_laneN_length``       out  4      length in bytes, 1 to 15, or 0 for a fault
``dec_laneN_pc``           out  48     virtual address of the first byte
``dec_laneN_fault``        out  2      fault code (section 3.3)
``dec_laneN_record``       out  46     prediction record (section 8.2)
``dec_ready``              in   1      decode takes both lanes at this edge
=========================  ===  =====  ========================================================

3.2 Protocol
------------

A lane is taken by decode at an edge where its valid and ``dec_ready`` are
both 1. Both lanes move together, and lane 1 is valid only when lane 0 is
valid. Lane 0 holds the older instruction. A valid lane holds its contents
until it is taken. ``dec_ready`` may be 1 in any cycle, with or without valid
lanes.

A back-end redirect clears both lanes at the edge that ends its cycle. Lanes
that decode takes at that edge are not presented again. When the new stream
hits in the ITLB and the cache, its first lane is valid in cycle 6, counting
the cycle of the redirect as cycle 0, or in cycle 7 when its first instruction
ends in the next 16-byte block.

3.3 Fault codes
---------------

A lane with a fault code other than FAULT_NONE carries the PC at which decode
must raise the fault. It is the last lane before the next back-end redirect,
and lane 1 is never valid beside it when it is lane 0. The codes are given in
the following table (``ifu_pkg`` ``FAULT_*``).

=============  =====  =================================================================
Code           Value  Meaning
=============  =====  =================================================================
FAULT_NONE     0      an instruction, with ``length`` and ``bytes`` valid
FAULT_ITLB     1      the ITLB reported a fault for the fetch address. The PC is the
                      fetch address, and the length and bytes are 0.
FAULT_LONG     2      the instruction is longer than 15 bytes. The bytes hold its first
                      15 bytes and the length is 15.
FAULT_CROSS    3      the instruction starts in a page that translated and runs into a
                      page that faulted. The PC is its first byte, and the length and
                      bytes are 0.
=============  =====  =================================================================

================
4. Back end
================

4.1 Redirect
------------

The back end redirects fetch with the ports of the following table.

============================  ===  =====  ================================================
Port                          Dir  Width  Content
============================  ===  =====  ================================================
``be_redirect_valid``         in   1      redirect in this cycle
``be_redirect_invalidate``    in   1      with the redirect, invalidate the whole cache
``be_redirect_target``        in   48     virtual address of the first instruction
``be_redirect_mode``          in   2      code size of the new stream (section 8.1)
``be_redirect_history``       in   13     global history to continue from
``be_redirect_ras_ptr``       in   4      return stack top pointer to continue from
``be_redirect_ras_depth``     in   5      return stack depth to continue from, 0 to 16
============================  ===  =====  ================================================

A redirect is taken in any cycle outside core reset, and ``be_redirect_valid``
may be 1 in consecutive cycles, the last redirect winning. The back end builds
the history, pointer and depth from the record of the instruction that
redirects. For a branch they are the record's ``spec_hist``, ``ras_ptr`` and
``ras_depth`` after that branch has acted with its real outcome. A JCC or LOOP
branch shifts the history left by one with its direction (1 for taken) into
bit 0. A CALL or CALL_IND pushes, which adds 1 to the pointer modulo 16 and to
the depth up to 16. A RET pops, which subtracts 1 from the pointer modulo 16
and from the depth, and changes neither when the depth is 0. For any other
instruction the record's values are sent as they are.

A redirect withdraws every lane that has not been taken. From the edge that
ends the redirect cycle, both ``dec_`` lanes are invalid until the first
instruction of the new stream arrives. A transfer in the redirect cycle itself
belongs to the old stream, and decode must discard it. The unit counts it as
taken and does not offer it again. The usual rule that a valid lane is held
until it is taken therefore does not hold across a redirect.

``be_redirect_invalidate`` is read only with ``be_redirect_valid``. It makes
every line of the cache invalid before the first fetch of the new stream, so
that fetch misses and reads the line again from the L2. A fill in flight when
it arrives is completed but never becomes valid. The back end sets it on the
redirect that follows a serializing instruction and on the redirect that
follows any store or DMA write into code that may be cached (self-modifying or
cross-modifying code). The redirect latency limit of 7 cycles does not apply
to an invalidating redirect, whose first fetch misses.

4.2 Predictor update
--------------------

The back end reports every resolved branch with the ports of the following
table.

============================  ===  =====  ================================================
Port                          Dir  Width  Content
============================  ===  =====  ================================================
``be_update_valid``           in   1      update in this cycle
``be_update_pc``              in   48     virtual address of the branch's last byte
``be_update_kind``            in   3      branch kind (section 8.1)
``be_update_taken``           in   1      the branch was taken
``be_update_target``          in   48     the branch's real target
``be_update_record``          in   46     the record of the lane that carried the branch
============================  ===  =====  ================================================

One update can be given in every cycle outside core reset, in the order the
branches resolve. The predictor sweep after a core reset writes in the first
128 cycles out of reset, and status bit ``sweep_done`` is 0 until they end. An
update presented in the last of them is written and stands, and earlier ones
are dropped. A JCC or LOOP update changes the counters only when its record
names bimodal or gshare as the source. An update of a kind other than JCC,
LOOP, JMP_IND and CALL_IND changes nothing in revision A0. Revision B0 also
writes the ITB for a RET whose record ``ras_depth`` is 0 (section 11).

========
5. L2
========

The L2 interface has the ports of the following table.

====================  ===  =====  ==========================================================
Port                  Dir  Width  Content
====================  ===  =====  ==========================================================
``l2_req_valid``      out  1      line request, one cycle for each request
``l2_req_addr``       out  34     physical line address ``[39:6]``, valid with the request
``l2_fill_valid``     in   1      a fill beat in this cycle
``l2_fill_data``      in   128    beat data, byte 0 of the beat in ``[7:0]``
====================  ===  =====  ==========================================================

At most one line request is outstanding. A request is outstanding from the
cycle of ``l2_req_valid`` until the fourth beat has been taken, and the next
request leaves only after the line has been written to the cache. The L2 has no ready and must accept every request. The L2
returns the line as four beats in order, beat b holding bytes ``16b`` to
``16b+15`` of the line. The first beat may come in the cycle after the request
at the earliest, and beats may have gaps of any length between them. A beat
while no request is outstanding is ignored.

==========
6. ITLB
==========

The ITLB interface has the ports of the following table.

====================  ===  =====  ==========================================================
Port                  Dir  Width  Content
====================  ===  =====  ==========================================================
``itlb_va_valid``     out  1      a translation is wanted for ``itlb_va``
``itlb_va``           out  36     virtual page number ``[47:12]``
``itlb_hit``          in   1      the page translated, ``itlb_ppn`` is valid
``itlb_fault``        in   1      the page faults
``itlb_ppn``          in   28     physical page number ``[39:12]``
====================  ===  =====  ==========================================================

For every cycle in which ``itlb_va_valid`` is 1, the ITLB answers in the next
cycle, by 500 ps, with a hit, a fault, or neither (a miss). An answer with both
``itlb_hit`` and ``itlb_fault`` set is taken as a fault. The answer in a cycle
that follows no request is ignored. A miss makes the unit repeat the request
until the answer is a hit or a fault, so the ITLB must handle its own refill.
The same page may be requested in many cycles in a row, and a request may be
cancelled inside the unit by a redirect after it leaves.

===================
7. Register port
===================

7.1 Ports and handshake
-----------------------

The register port has the ports of the following table, all on ``reg_clk``.

================  ===  =====  ==================================================================
Port              Dir  Width  Content
================  ===  =====  ==================================================================
``reg_req``       in   1      request, held high until ``reg_ack`` rises
``reg_write``     in   1      1 for a write, 0 for a read
``reg_addr``      in   4      word address
``reg_wdata``     in   32     write data
``reg_ack``       out  1      acknowledge, high until ``reg_req`` falls
``reg_rdata``     out  32     register value before the access, valid from the rise of
                              ``reg_ack`` until the next access completes
================  ===  =====  ==================================================================

An access is a 4-phase handshake in these steps:

1. The requester drives ``reg_write``, ``reg_addr`` and ``reg_wdata``, and
   raises ``reg_req`` at the same edge or later.
2. The unit makes the access once in the ``clk`` domain and raises
   ``reg_ack``, with ``reg_rdata`` valid.
3. The requester lowers ``reg_req``.
4. The unit lowers ``reg_ack``, and the next access may start.

``reg_write``, ``reg_addr`` and ``reg_wdata`` must stay stable from the edge at
which ``reg_req`` rises until ``reg_ack`` falls. ``reg_rdata`` returns the
value that the addressed register held just before the access, for a write as
for a read, and keeps it until the next access completes.

With ``clk`` running at 1.111 ns and the core out of reset, ``reg_ack`` rises
at the third ``reg_clk`` edge after the edge that first samples ``reg_req``
high, and falls at the third edge after the one that first samples it low. The
requester must accept any later answer, because a core reset delays it.

7.2 Registers
-------------

The registers are listed in the following table. An address that is not listed
reads 0 and ignores writes. The RW registers are reset by the core reset
(``rst_n``), and the register port reset does not touch them.

=======  ==========  ======  ============  ===================================================
Address  Name        Access  Reset         Content
=======  ==========  ======  ============  ===================================================
0        ID          RO      32'h1F0A0A00  block identifier
1        CTRL        RW      0             control bits, below
2        STATUS      RO      none          status bits, below
3        BLOCKS      RW      0             blocks loaded into R1
4        MISSES      RW      0             line requests sent
5        REDIRECTS   RW      0             back-end redirects taken
6        TAKEN       RW      0             redirects made by F4
7        LANES       RW      0             lanes taken by decode, fault lanes included
8 to 15  none        none    none          reads 0, writes ignored
=======  ==========  ======  ============  ===================================================

The counters are 32 bits wide and wrap. Each counts its events one cycle after
they happen. The fields of CTRL and STATUS are given in the following table.
Bits not listed read 0 and ignore writes.

=========  ===  ==================  =======================================================
Register   Bit  Name                Meaning
=========  ===  ==================  =======================================================
CTRL       0    ``static_only``     1 predicts every branch by the static rule alone and
                                    treats the ITB as missing
CTRL       1    ``force_bimodal``   A0 reads 0 and ignores writes. B0 is RW with reset 0,
                                    and 1 predicts every branch that uses the tables
                                    from the bimodal table and stops chooser training
                                    (section 11)
STATUS     0    ``sweep_done``      the predictor sweep after reset has ended
STATUS     1    ``fill_busy``       a line request is outstanding, until its tag is
                                    written with the last beat, which can come
                                    after the fourth beat arrives (specification,
                                    section 6.2). Its line can hit from the
                                    cycle after the fourth beat (section 9).
STATUS     2    ``fetch_stopped``   fetch stopped after an ITLB fault
STATUS     3    ``replay_pending``  a block waits to be fetched again
=========  ===  ==================  =======================================================

Software tells B0 from A0 by writing 1 to ``force_bimodal`` and reading it
back.

==========================
8. Codes and records
==========================

8.1 Codes
---------

The codes that cross the ports are given in the following table (``ifu_pkg``).

===================  =====  ================================================
Code                 Value  Meaning
===================  =====  ================================================
MODE_16              0      16-bit code
MODE_32              1      32-bit code
MODE_64              2      64-bit code (3 is not used)
KIND_NONE            0      not a predicted branch
KIND_JCC             1      conditional jump
KIND_LOOP            2      LOOPNE, LOOPE, LOOP, JrCXZ
KIND_JMP             3      direct jump
KIND_CALL            4      direct call
KIND_RET             5      near return
KIND_JMP_IND         6      indirect jump
KIND_CALL_IND        7      indirect call
SRC_NONE             0      no prediction (not a branch)
SRC_STATIC           1      static rule
SRC_BIMODAL          2      bimodal table
SRC_GSHARE           3      gshare table
===================  =====  ================================================

8.2 Prediction record
---------------------

Every lane carries a 46-bit record, and the back end returns it with the update
and uses it to build a redirect. Its fields are given in the following table
(``ifu_pkg`` ``REC_*``). The prediction fields, from ``bimodal`` up, have a
meaning only on the lane of a branch. The three counter fields are 0 when the
tables were not used, and ``source`` then reads SRC_STATIC.

===============  ========  ================================================================
Field            Bits      Content
===============  ========  ================================================================
``idx_hist``     [12:0]    history used to index gshare for the block
``spec_hist``    [25:13]   history before this instruction
``ras_ptr``      [29:26]   return stack top pointer before this instruction
``ras_depth``    [34:30]   return stack depth before this instruction, 0 to 16
``bimodal``      [36:35]   bimodal counter as read
``gshare``       [38:37]   gshare counter as read
``chooser``      [40:39]   chooser counter as read
``source``       [42:41]   source of the direction (``SRC_*``)
``static``       [43]      static prediction, 1 for taken
``taken``        [44]      predicted taken
``itb_hit``      [45]      1 on a JMP_IND or CALL_IND lane whose ITB entry was valid with a
                           matching tag and in use (block read after the sweep and
                           ``static_only`` 0), else 0
===============  ========  ================================================================

==============================
9. Requests that meet
==============================

Where two requests meet on one address or resource in the same cycle, the
outcome is given in the following table.

+-----------------------------+--------------------------------------------------------------+
| Requests                    | Outcome                                                      |
+=============================+==============================================================+
| Fill write and fetch read   | The fetch reads, and the beat waits in the line buffer,      |
| of a valid line in the      | when the fetch reads a set whose line in the fill's way is   |
| fill's way                  | valid. A fetch of a valid line never loses its read to a     |
|                             | fill.                                                        |
+-----------------------------+--------------------------------------------------------------+
| Fill write and fetch read   | The fill writes. The fetch hits or misses on the other       |
| of an invalid line in the   | three ways or the held line. When the write was the last one |
| fill's way                  | and the fetch is in the fill's set but not of the fill's     |
|                             | line, it is fetched again, since the fill's way has just     |
|                             | become valid and returned no data.                           |
+-----------------------------+--------------------------------------------------------------+
| Fetch of the line being     | Until the fourth beat has arrived, the fetch waits for the   |
| filled                      | fill to end and is then fetched again, and no second request |
|                             | leaves. From the cycle after the fourth beat it hits in the  |
|                             | line buffer, written or not, unless an invalidating redirect |
|                             | has come since the request.                                  |
+-----------------------------+--------------------------------------------------------------+
| Miss while a fill runs      | The fetch waits for the fill to end and is then fetched      |
|                             | again, which may send its own request.                       |
+-----------------------------+--------------------------------------------------------------+
| Predictor update and F0     | The read returns the old row, and the update is written.     |
| read of the same row        |                                                              |
+-----------------------------+--------------------------------------------------------------+
| Two updates of one counter  | Each writes the counter of its own record stepped once, and  |
|                             | the later write stands.                                      |
+-----------------------------+--------------------------------------------------------------+
| ITB update and lookup of    | The lookup returns the old entry, and the update is written. |
| the same entry              |                                                              |
+-----------------------------+--------------------------------------------------------------+
| Back-end redirect and F4    | The back end wins. F4 does not fire, so its redirect, push,  |
| redirect in one cycle       | pop and history shift are dropped.                           |
+-----------------------------+--------------------------------------------------------------+
| Back-end redirect and a     | The block in F1 sends no request. A request already sent     |
| miss or a fill              | completes its fill, and any pending replay is cancelled.     |
+-----------------------------+--------------------------------------------------------------+
| Back-end redirect and       | Both act, and their order is free.                           |
| predictor update            |                                                              |
+-----------------------------+--------------------------------------------------------------+
| Back-end redirect and       | Lanes that decode takes at that edge are not presented       |
| ``dec_ready``               | again. All other lanes are cleared.                          |
+-----------------------------+--------------------------------------------------------------+
| Register write and counter  | The write wins, and the increment of that cycle is lost.     |
| increment                   |                                                              |
+-----------------------------+--------------------------------------------------------------+
| Register write to CTRL and  | The new control bits take effect in the cycle after the      |
| the core's use of it        | write. Predictions made before then use the old bits.        |
+-----------------------------+--------------------------------------------------------------+
| Register read and counter   | The read returns the count before the increment of that      |
| increment                   | cycle.                                                       |
+-----------------------------+--------------------------------------------------------------+

==================
10. Resets
==================

10.1 Reset timing
-----------------

``rst_n`` resets the ``clk`` domain and ``reg_rst_n`` the ``reg_clk`` domain.
Either may be asserted at any time, alone or with the other, and must be held
low for at least eight cycles of its clock. The clocks must run during and
after a reset. Both edges of a reset reach the logic through flip-flops of its
clock, so a reset pin never changes a flip-flop or an output between clock
edges. The edges in the following table are counted from the first rising edge
of the domain's clock after the pin changes (edge 1). A pin change within a
setup or recovery time of edge 1 can move each count by one.

=====================  =====  ===============================================
Event                  Edge   Effect
=====================  =====  ===============================================
pin falls              2      ``itlb_va_valid`` falls
pin falls              3      the logic is in reset: ``dec_lane*_valid``,
                              ``l2_req_valid`` and ``reg_ack`` are low, and
                              inputs after edge 2 are ignored
pin rises              4      the first cycle out of reset begins, and
                              ``itlb_va_valid`` rises at this edge
=====================  =====  ===============================================

Until edge 3 the ports work as usual, and a transfer in those cycles completes.
When edge 2 of a fall comes at or before edge 4 of the rise before it, the
reset continues without a break, and ``itlb_va_valid`` stays low.

The core reset is followed by the predictor sweep of 128 ``clk`` cycles. Fetch
starts in the first cycle after the core reset ends, at address
``48'h0000_FFFF_FFF0`` in 16-bit mode, with the global history, the return
stack pointer and the return stack depth at 0. The first lanes reach decode
after the ITLB and the L2 have answered. Until the sweep ends, every branch is
predicted by the static rule, and updates are treated as section 4.2 gives.

10.2 Each reset alone
---------------------

No port accepts a transfer while the logic behind it is in reset. What each
port does while one domain is in reset and the other runs is given in the
following table.

+-----------------------+--------------------------------------------+-------------------------------------------+
| Ports                 | ``rst_n`` low, ``reg_rst_n`` high          | ``reg_rst_n`` low, ``rst_n`` high         |
+=======================+============================================+===========================================+
| ``dec_``              | Both lanes are invalid. ``dec_ready`` is   | Normal operation.                         |
|                       | ignored.                                   |                                           |
+-----------------------+--------------------------------------------+-------------------------------------------+
| ``be_``               | Ignored.                                   | Normal operation.                         |
+-----------------------+--------------------------------------------+-------------------------------------------+
| ``l2_``               | No request. Beats are ignored, and a fill  | Normal operation.                         |
|                       | in progress is abandoned.                  |                                           |
+-----------------------+--------------------------------------------+-------------------------------------------+
| ``itlb_``             | ``itlb_va_valid`` is 0, and answers are    | Normal operation.                         |
|                       | ignored.                                   |                                           |
+-----------------------+--------------------------------------------+-------------------------------------------+
| ``reg_``              | A request that the core accepted before    | ``reg_ack`` is 0 and requests are not     |
|                       | the reset completes with the data it read. | taken. A handshake in flight is           |
|                       | A request not yet accepted waits for the   | abandoned, and the core finishes its side |
|                       | end of the reset and then completes.       | when the synchronized request falls. The  |
|                       |                                            | registers keep their contents, and a      |
|                       |                                            | write whose ``reg_req`` was sampled high  |
|                       |                                            | before edge 3 is made in the core.        |
|                       |                                            | ``reg_rdata`` can load at edge 3 for an   |
|                       |                                            | access whose ``reg_ack`` never rises, and |
|                       |                                            | it is valid again from the next rise of   |
|                       |                                            | ``reg_ack``.                              |
+-----------------------+--------------------------------------------+-------------------------------------------+

A transfer in the first cycle after a reset ends is taken. A back-end redirect
in the first cycle after the core reset ends replaces the reset address. A
register request raised in the first ``reg_clk`` cycle after the register port
reset ends completes as usual.

A write that the core accepted before a core reset is done, and the reset then
sets the register to its reset value. The L2 must drop a request that was
outstanding when the core reset was asserted, because the unit takes no beat of
it after the reset. ``rst_n`` therefore resets the L2's port for this unit as
well: once ``rst_n`` is asserted, no beat of a request made before it may
arrive after ``rst_n`` rises, and the L2 must accept a request from the first
cycle after the reset ends. Beats carry no address, so a stale beat would be
written under the tag of the next line request.

===================
11. Revision B0
===================

Revision B0 has the ports of A0 and differs from it in the two behaviours of
this section. Each is given with the window around its cause in which either
revision's outcome is allowed, so that a testbench can check every case
outside it.

11.1 Return predicted from the ITB
----------------------------------

A RET that is the first predicted-taken branch of its block is predicted to
the ITB target of its block, in place of the return stack's top entry, when all
of the following hold:

* the return stack depth when the block's predictions are made is 0, which is
  the ``ras_depth`` that the return's record carries,
* the ITB entry at row ``[9:4]`` of the block's address is valid and holds
  tag ``[24:10]`` of that address,
* the block's address was presented on ``itlb_va`` after the 128 cycles of the
  predictor sweep that follows a core reset,
* ``static_only`` was 0 when the block was predicted.

Otherwise the RET takes the top entry as in A0, which at depth 0 is the stale
one, or address 0 after a core reset until the first push. The record is the
same in both revisions: ``ras_depth`` 0, ``itb_hit`` 0, ``source`` SRC_STATIC
and ``taken`` 1. A RET at depth 0 leaves the pointer and the depth unchanged.

An update of kind RET whose record ``ras_depth`` is 0 writes the ITB entry at
row ``be_update_pc[9:4]`` with tag ``be_update_pc[24:10]`` and target
``be_update_target``, as an update of kind JMP_IND or CALL_IND does. It does so
whatever ``be_update_taken`` and ``static_only`` are, and follows the sweep
rule of section 4.2. A block whose address is presented on ``itlb_va`` from the second cycle
after the update onward reads the new entry, and one presented in the first
cycle after it reads the old one. An update of kind RET with any other depth
changes nothing. One entry serves every indirect branch and every RET at depth
0 whose last byte lies in the same 16-byte block.

A write to ``static_only`` acts on a RET as on any other prediction (section 9):
a RET whose block's address is presented on ``itlb_va`` after ``reg_ack`` has
risen follows the new bit, and one presented earlier may follow either.

11.2 Force bimodal
------------------

While ``force_bimodal`` is 1, every chooser counter reads 0, so every branch
that uses the tables is predicted from the bimodal counter and its record
carries ``chooser`` 0 and ``source`` SRC_BIMODAL. The bimodal and gshare fields
of the record are as read, and branches predicted by the static rule are
unchanged. ``static_only`` overrides the bit. No chooser counter is written
while the bit is 1, and the bimodal and gshare counters are updated by the
source that each record names, as in A0. The sweep after a core reset writes
every chooser counter whatever the bit, and the core reset clears the bit.

The windows around a write of the bit are given in the following table. A
write is made in the ``clk`` domain before ``reg_ack`` rises and after
``reg_req`` rises.

+--------------------------------+------------------------------------------+------------------------------------------+
| Event                          | New value applies                        | Either value may apply                   |
+================================+==========================================+==========================================+
| Prediction of a block          | The block's address is presented on      | The address is presented earlier. A      |
|                                | ``itlb_va`` after ``reg_ack`` has risen. | block that is past F1 at the write keeps |
|                                |                                          | its chooser however long ``dec_ready``   |
|                                |                                          | stays low.                               |
+--------------------------------+------------------------------------------+------------------------------------------+
| Chooser write of an update     | The update is presented after            | The update is presented between the rise |
|                                | ``reg_ack`` has risen.                   | of ``reg_req`` and the rise of           |
|                                |                                          | ``reg_ack``.                             |
+--------------------------------+------------------------------------------+------------------------------------------+

An update is gated by the value of the bit when it is written, not by its
record. An update whose branch was predicted before the bit was set, and which
is written while it is 1, writes no chooser. An update whose branch was
predicted while the bit was 1, and which is written after the bit is cleared,
carries chooser 0 and is written as in A0: where the bimodal and gshare
predictions differed, the chooser steps from 0 to 0 or 1, and its trained value
is lost. Software that must keep the trained choosers clears the bit only when
no branch predicted under it is still to be reported on ``be_update_``.
