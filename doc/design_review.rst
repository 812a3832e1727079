###################################
Instruction Fetch Unit: Plan Review
###################################

==========
1. Review
==========

The architecture plan was reviewed against the requirements before any design
work. The review worked concrete cases through the plan step by step: area and
pin counts against the floorplan, timing budgets across the block boundary and
the corners, the clock and power plans, and the hazards of the design itself.
It kept only faults that a failing case could show, and the plan was fixed
before the specification was written.

Each finding is listed in the following table with its failing case, its
severity, the fix or the reason for none, and the bench run or flow run that
covers it. The mark at the end of the last column gives the state of that
run. Passed means that the bench run passes in ``signoff run --only
design,bench`` at commit f876222, and again at 3de3695 with eleven runs.
Landed means that the figure stands in the sizing record
(``runs/sizing.rst``). Planned means that the run has not landed.

+------+----------+--------------------------------------+--------------------------------------+----------------------------------+
| No.  | Severity | Failing case                         | Fix, or reason for none              | Covered by                       |
+======+==========+======================================+======================================+==================================+
| R1   | high     | F2 decoded this block together with  | F2 decodes the last 15 bytes of the  | Bench ``+test=branches``: a      |
|      |          | the next one, which is registered a  | previous block with this block, and  | taken branch ending at byte 15   |
|      |          | cycle later. Every latency grew by   | an instruction is handled with the   | and one spanning into the next   |
|      |          | one, a branch ending in the next     | block that holds its last byte. No   | block, with                      |
|      |          | block took 7 cycles, and a return at | stage waits on a block that has not  | ``taken_branch_cycles``. Bench   |
|      |          | the end of a block waited on a miss  | been fetched.                        | ``+test=faults``: a return at    |
|      |          | or hung on an ITLB fault in the      |                                      | the end of a block followed by a |
|      |          | block after it.                      |                                      | missing and by a faulting block. |
|      |          |                                      |                                      | Passed.                          |
+------+----------+--------------------------------------+--------------------------------------+----------------------------------+
| R2   | high     | A redirect whose target hits came    | The victim way is invalidated when   | Bench ``+test=misses``: a        |
|      |          | during a wrong-path fill. The four   | the request leaves. Beats wait in a  | back-end redirect one cycle      |
|      |          | beats held the 1RW data macros and   | four-entry line buffer and are       | before the first beat and at     |
|      |          | the replay fetched the dead line     | written into that way alone, through | each beat, and a redirect whose  |
|      |          | again, so the redirect took 9 to 10  | a per-way address select, only in    | target misses while a wrong-path |
|      |          | cycles and fetched the wrong path.   | cycles in which F0 reads no valid    | miss is outstanding. Every       |
|      |          |                                      | line of that way, so no fetch of a   | redirect whose target hits is    |
|      |          |                                      | valid line loses its read. The fill  | measured, beats or not, in all   |
|      |          |                                      | state is kept apart from the replay  | eleven runs. Own check ``make    |
|      |          |                                      | address, and any redirect cancels    | fill_write``. Passed at ad5fe2e. |
|      |          |                                      | the replay.                          |                                  |
+------+----------+--------------------------------------+--------------------------------------+----------------------------------+
| R3   | medium   | A 32-byte aligner window gave 10     | The aligner reads 45 bytes, the head | Bench ``+test=workload`` on a    |
|      |          | instructions in 6 cycles on a mix    | entry of the byte queue, the next    | varied mix averaging 8 bytes,    |
|      |          | averaging 8 bytes (lengths 3, 8, 11, | entry and the first 13 bytes of the  | with ``decode_ipc`` and          |
|      |          | 11, 10, 11, 11, 5, 5, 5), because a  | third. Two instructions of 15 bytes  | ``fetch_gbps``. Passed.          |
|      |          | pair starting at byte 15 needs 45    | that start at the last byte of the   |                                  |
|      |          | bytes. Decode and fetch both missed  | head entry end at byte 44.           |                                  |
|      |          | their rates.                         |                                      |                                  |
+------+----------+--------------------------------------+--------------------------------------+----------------------------------+
| R4   | medium   | The predictor macros were never      | After reset a 7-bit counter writes   | Four-state reset simulation      |
|      |          | written after reset. The first       | every predictor and ITB row with     | (``make xreset``, two runs) and  |
|      |          | conditional branch read an unknown   | weak counters and invalid entries.   | bench ``+test=resets``. Passed   |
|      |          | counter, and the select, ``itlb_va`` | Prediction is static and updates are | at 3de3695.                      |
|      |          | and the decode valids went unknown   | dropped until it ends, while fetch   |                                  |
|      |          | in four-state simulation.            | starts at once.                      |                                  |
+------+----------+--------------------------------------+--------------------------------------+----------------------------------+
| R5   | high     | An ITLB fault was handled as a miss  | Each decode lane carries a fault     | Bench ``+test=faults``: a        |
|      |          | and replayed for ever, and an        | code (ITLB fault, longer than 15     | redirect into a faulting page    |
|      |          | instruction over 15 bytes had no way | bytes, running into a faulting page) | and an instruction running into  |
|      |          | to reach decode. Nothing reached     | with its PC. An ITLB miss is retried | one. Bench ``+test=lengths``: a  |
|      |          | decode and the core hung.            | and a fault never is, and fetch      | 16-byte prefixed instruction.    |
|      |          |                                      | stops after a faulting block until   | Passed.                          |
|      |          |                                      | the next redirect.                   |                                  |
+------+----------+--------------------------------------+--------------------------------------+----------------------------------+
| R6   | high     | An ECO route on the A0 database      | Signals route on M2 to M7 in A0, and | B0 sign-off with the frozen      |
|      |          | moves neighboring nets. A spare      | spare inputs are tied through tie    | placement and base layers, then  |
|      |          | input tied on M1 and moved by B0     | cells reached from M2. The B0 route  | the layout XOR of the front-end  |
|      |          | changes M1, and the layout XOR fails | holds every untouched net and        | layers and M1. Planned.          |
|      |          | after A0 has taped out.              | splices in the changed ones.         |                                  |
+------+----------+--------------------------------------+--------------------------------------+----------------------------------+
| R7   | medium   | The force-bimodal bit of B0 was a    | F4 predicts only the first two       | B0 bench ``+test=predictor`` and |
|      |          | spare scan flop with no reset, so it | branches of a block, so the chooser  | ``+test=registers`` with the bit |
|      |          | powered up unknown, and the chooser  | select is two nets. The bit gets a   | set and after reset, B0          |
|      |          | select stood at up to 16 byte        | synchronous reset and load from      | equivalence, and the spare gate  |
|      |          | positions, near 23 of the 30 spare   | spare gates on an ungated ``clk``    | count. Planned.                  |
|      |          | gates.                               | leaf, and its register position      |                                  |
|      |          |                                      | reads 0 in A0. Estimated at 8 gates  |                                  |
|      |          |                                      | and one flop.                        |                                  |
+------+----------+--------------------------------------+--------------------------------------+----------------------------------+
| R8   | medium   | A core reset between the core        | The core acknowledge rises only when | Bench ``+test=resets``:          |
|      |          | acknowledge and the next ``clk``     | the synchronized request is high and | ``rst_n`` asserted 0 to 3 cycles |
|      |          | edge cut the acknowledge to one      | the core is out of reset, and falls  | after the acknowledge rises,     |
|      |          | ``clk`` cycle. ``reg_clk`` caught it | only when that request falls.        | over several ``reg_clk`` phases. |
|      |          | in about one phase in nine and       | Neither it nor the read data is      | Bench ``+test=registers``: an    |
|      |          | acknowledged with cleared data       | cleared by ``rst_n``. An accepted    | access in the first cycle after  |
|      |          | during reset.                        | request completes with its data, and | each reset. Passed.              |
|      |          |                                      | one not yet accepted waits for the   |                                  |
|      |          |                                      | end of the reset.                    |                                  |
+------+----------+--------------------------------------+--------------------------------------+----------------------------------+
| R9   | high     | The sign-off cell limit of 96,000 is | No change. The limit is set at twice | Cell count of the first          |
|      |          | checked with a margin of 1.5 times,  | the estimate on purpose, because     | synthesis, in the sizing table   |
|      |          | so a design of 144,000 cells would   | synthesis settings alone move the    | of the specification. Landed.    |
|      |          | pass against a plan of 48,000.       | count by half. The specification     |                                  |
|      |          |                                      | keeps the 48,000 estimate, and the   |                                  |
|      |          |                                      | count of each synthesis is reported  |                                  |
|      |          |                                      | against it.                          |                                  |
+------+----------+--------------------------------------+--------------------------------------+----------------------------------+
| R10  | high     | The latency goals read the figure of | The goals bound the worst latency    | Every bench run. Passed.         |
|      |          | the workload run, which has no       | over every bench run, and every run  |                                  |
|      |          | redirects, so a directed run at 8    | that redirects prints its own worst  |                                  |
|      |          | cycles would pass.                   | ``redirect_cycles`` and              |                                  |
|      |          |                                      | ``taken_branch_cycles``.             |                                  |
+------+----------+--------------------------------------+--------------------------------------+----------------------------------+
| R11  | medium   | Setting the queue depth to come      | No change. The depth is set by trial | Sizing table with the bubble     |
|      |          | nearest 48,000 cells picks 6 from    | synthesis within 3 to 6, and every   | count of bench                   |
|      |          | the plan estimates, 3,000 cells that | entry serves the function by         | ``+test=branches``. Landed.      |
|      |          | add no throughput.                   | absorbing taken-branch bubbles. The  |                                  |
|      |          |                                      | bubbles that reach decode are        |                                  |
|      |          |                                      | reported at the chosen depth, and if |                                  |
|      |          |                                      | depth 6 is still short of the        |                                  |
|      |          |                                      | estimate the planned size is         |                                  |
|      |          |                                      | corrected.                           |                                  |
+------+----------+--------------------------------------+--------------------------------------+----------------------------------+
| R12  | medium   | A redirect target whose first        | Cycle 0 is the cycle in which        | Bench ``+test=offsets``:         |
|      |          | instruction ends in the next block   | ``be_redirect_valid`` is presented.  | redirect targets at offsets 0,   |
|      |          | reached decode 8 cycles after the    | The aligner runs beside F4, and the  | 13 and 15, with first            |
|      |          | cycle of the redirect.               | taken decision of F4 squashes a lane | instructions crossing the block  |
|      |          |                                      | past a taken branch, so this case    | boundary. Passed.                |
|      |          |                                      | takes 7 cycles and the usual one 6.  |                                  |
|      |          |                                      | The redirect cannot enter F0 in its  |                                  |
|      |          |                                      | own cycle, because ``itlb_va`` must  |                                  |
|      |          |                                      | leave by 578 ps.                     |                                  |
+------+----------+--------------------------------------+--------------------------------------+----------------------------------+
| R13  | medium   | Hold at the 1,414 macro input pins   | The macro clock pins are driven      | Clock tree of 49b31c8: hold met  |
|      |          | needs 55 ps plus 8 ps of uncertainty | about 40 ps ahead of the mean        | at FF with 2,915 hold buffers,   |
|      |          | and the skew. A flip-flop at FF      | arrival of the register tree, which  | advance 39.2 ps at FF            |
|      |          | launches in about 30 ps, so 2 or 3   | eases hold and the F1 paths and      | (``runs/clock_tree.rst``).       |
|      |          | hold buffers an input were needed,   | costs the F0 paths little. The       | Routed hold met: +1.9 ps at FF   |
|      |          | about 3,000 cells missing from the   | remaining hold buffers are counted   | (``runs/routing.rst``).          |
|      |          | estimate and the outline.            | in the size and the outline.         |                                  |
+------+----------+--------------------------------------+--------------------------------------+----------------------------------+

Two further points came out of the same cases and were settled in the
floorplan and the spare-cell plan. The predictor macros (33.6 um tall) cannot
stand in the band under the 84 um data macros (34.8 um in the plan's outline,
43.4 um in the frozen one) with their keep-outs, so they stand in a column pair
on the west side. ASAP7 has no mux2 cell, so a spare group carries
an AO22, which forms a 2:1 mux with the group's inverter.

=========================
2. Changes after the plan
=========================

Five changes were made after the plan review: the continuation that replaces
the F3 hold for a third branch, the registered queue stall without credit for
a same-cycle pop, no return-stack push for an indirect call that misses the
ITB, one predicted-target register for each branch slot with the taken
decision moved into the select register, and the queue depth kept at 4 with the
planned size corrected. They were reviewed independently of their design, from
the requirements and this specification alone, by the same method as the plan.
The findings are listed in the following table, numbered C1 to C7, with the
state of each.

+------+----------+--------------------------------------+--------------------------------------+----------------------------------+
| No.  | Severity | Failing case                         | Fix, or reason for none              | State                            |
+======+==========+======================================+======================================+==================================+
| C1   | high     | The text said the select keeps its   | The RTL already loads BE on a flush  | Text corrected. Bench            |
|      |          | registered choice in every stall     | and REPLAY on a registered ITLB miss | ``+test=misses`` and             |
|      |          | cycle, so a flush or an ITLB miss in | in a stall cycle, and the flush      | ``+test=faults`` pass.           |
|      |          | a stall cycle would be lost.         | clears the stall. Section 4 now says |                                  |
|      |          |                                      | so.                                  |                                  |
+------+----------+--------------------------------------+--------------------------------------+----------------------------------+
| C2   | medium   | A stall set by the push of a taken   | HOLD applies only while F1 holds a   | Fixed at e6482d5. Bench          |
|      |          | branch's block makes F0 wait one     | block, so that F0 fetches the target | ``+test=review`` case            |
|      |          | cycle with F1 empty, so a branch     | at once and holds it in F1.          | ``queued_taken_branch``: 6       |
|      |          | spanning two blocks reaches 7        |                                      | cycles with the queue held at 1  |
|      |          | cycles when the queue holds 3.       |                                      | to 3 entries. Passed.            |
+------+----------+--------------------------------------+--------------------------------------+----------------------------------+
| C3   | high     | The text let only a back-end         | The RTL clears the fetch stop, the   | Text corrected. Bench            |
|      |          | redirect clear the stop after an     | fill wait and the pending replay on  | ``+test=faults`` passes.         |
|      |          | ITLB fault, so a taken branch or a   | every ``br_redirect`` as on a flush, |                                  |
|      |          | continuation before a faulting page  | and the fill completes.              |                                  |
|      |          | would hang fetch.                    |                                      |                                  |
+------+----------+--------------------------------------+--------------------------------------+----------------------------------+
| C4   | medium   | A taken third branch of a block is   | F3 predicts every branch of a block  | Fixed after RTL freeze. Bench    |
|      |          | reached through a continuation, 10   | in parallel and hands only the first | ``+test=review`` case            |
|      |          | cycles after the first read of its   | predicted-taken one to F4, so the    | ``five_branch_taken``: 5 cycles. |
|      |          | block against a limit of 6.          | continuation is gone.                | Passed.                          |
+------+----------+--------------------------------------+--------------------------------------+----------------------------------+
| C5   | medium   | With one target register per slot,   | The continuation address is loaded   | Fixed. Bench ``+test=branches``  |
|      |          | the continuation address and the     | into the back-end target register,   | and ``+test=offsets`` pass.      |
|      |          | second branch's target share slot 1  | idle while a block is in R3, and the |                                  |
|      |          | and the late decision returns.       | select takes BE for it.              |                                  |
+------+----------+--------------------------------------+--------------------------------------+----------------------------------+
| C6   | low      | The text said a later call refills   | Text corrected: the return after a   | Text corrected.                  |
|      |          | the entry that a cold indirect call  | cold indirect call is mispredicted.  |                                  |
|      |          | left unwritten, which cannot happen  |                                      |                                  |
|      |          | before its return pops it.           |                                      |                                  |
+------+----------+--------------------------------------+--------------------------------------+----------------------------------+
| C7   | low      | The outline, spare-group count and   | The outline is derived at RTL freeze | Closed: the outline was set at   |
|      |          | band sizes still rested on 48,000    | from the synthesized area.           | RTL freeze, e6482d5              |
|      |          | cells and allowed depth 3.           |                                      | (specification, section 12.1).   |
+------+----------+--------------------------------------+--------------------------------------+----------------------------------+

==============================
3. Second reading of the plan
==============================

A second reading of the plan against the requirements worked six more cases
through it, with nothing run. Each held for the plan as written. They are
listed in the following table with the test that shows each on the design and
its state. The bench cases are sub-cases of ``+test=review``.

+------+--------------------------------------+--------------------------------------+----------------------------------+
| No.  | Failing case in the plan             | Design                               | Test and state                   |
+======+======================================+======================================+==================================+
| S1   | A fetch read in a cycle in which a   | Already handled: a fill write masks  | ``fill_fetch_collision``: 2      |
|      | fill writes a way could hit in that  | its way from the hit of a read in    | beats meet reads of the way's    |
|      | way, whose 1RW macro never read the  | the same cycle, and with no other    | other line, with no line         |
|      | block, and pass wrong bytes.         | hit the block is replayed with no    | request. Passed.                 |
|      |                                      | line request (fill conflict).        |                                  |
+------+--------------------------------------+--------------------------------------+----------------------------------+
| S2   | After a back-end redirect an         | Already handled: the flush clears    | ``redirect_withdraw``, and an    |
|      | old-path lane held with              | the A2 valids at the edge that ends  | assertion in every run that no   |
|      | ``dec_ready`` low stays valid and    | the redirect cycle. The interface    | old lane is valid after that     |
|      | decode takes it as the first         | specification now states it.         | edge. Passed.                    |
|      | instruction of the new path.         |                                      |                                  |
+------+--------------------------------------+--------------------------------------+----------------------------------+
| S3   | No port invalidates the cache, so    | Fixed: ``be_redirect_invalidate``    | ``invalidate_cached`` and        |
|      | code rewritten in memory runs stale. | clears every valid bit before the    | ``invalidate_fill``. Passed.     |
|      |                                      | new path's first lookup, and a fill  |                                  |
|      |                                      | in flight never becomes valid.       |                                  |
+------+--------------------------------------+--------------------------------------+----------------------------------+
| S4   | A core reset during a miss lets the  | Already handled in the design, which | ``reset_outstanding_miss``, with |
|      | old line's beats arrive after the    | ignores beats in reset. The          | the bench's L2 dropping its      |
|      | reset and be written under the next  | interface specification now requires | request on ``rst_n``. Passed.    |
|      | request's tag.                       | the L2 port to reset with ``rst_n``. |                                  |
+------+--------------------------------------+--------------------------------------+----------------------------------+
| S5   | A block of five branches, only the   | Fixed after RTL freeze: F3 predicts  | ``five_branch_taken`` (5 cycles, |
|      | fifth taken, redirects fetch late,   | every branch position in parallel,   | 15 before) and                   |
|      | and blocks of three untaken branches | F4 has one target adder, and each    | ``branch_stream_rate`` (2.000    |
|      | halve the decode rate.               | queue entry carries prediction bits  | instructions a cycle, 0.857      |
|      |                                      | for every byte. The routed layout is | before). Passed.                 |
|      |                                      | of this RTL.                         |                                  |
+------+--------------------------------------+--------------------------------------+----------------------------------+
| S6   | The reset synchronizer's output      | Fixed: two plain flip-flops follow   | ``register_read_reset``, and a   |
|      | asserts between clock edges into     | each synchronizer, so both edges of  | check in every run that valids   |
|      | flops with synchronous resets, so a  | the domain reset come from a clock   | and ``reg_ack`` change only at   |
|      | register read can complete with a    | edge.                                | their clock's edge. Passed.      |
|      | mixed word.                          |                                      |                                  |
+------+--------------------------------------+--------------------------------------+----------------------------------+

=============================
4. Review of revision B0
=============================

The B0 plan as built was reviewed by reading, against the requirements:
sections 4, 8, 14 and 15 of the specification, the register table of the
interface specification, and the ECO margins measured on the routed layout of
49b31c8. Each finding was checked against the RTL. The findings are listed in
the following table, numbered B1 to B5, with the state of the run that covers
each. Planned means that the run has not been made.

+------+----------+--------------------------------------+--------------------------------------+----------------------------------+
| No.  | Severity | Failing case                         | Fix, or reason for none              | Covered by                       |
+======+==========+======================================+======================================+==================================+
| B1   | high     | Only ``ras_empty`` was kept, and the | A0 keeps the TARGET and RAS selects  | Finish-stage margin report at    |
|      |          | F4 select was merged into the select | of F4 as nets                        | the kept selects on the routed   |
|      |          | register's input, so the depth-0     | (``u_branch.sel_target``,            | A0 extraction, and B0 routed     |
|      |          | term had to enter at the D pins of   | ``u_branch.sel_ras``), so that the   | timing at SS. Planned.           |
|      |          | the select register and its F0 copy, | B0 gates stand between the R3 kind   |                                  |
|      |          | behind the flush and stall terms,    | and depth registers and the          |                                  |
|      |          | where 17.9 to 20.4 ps of setup slack | ``br_steer`` mux, ahead of the       |                                  |
|      |          | remain at SS. With no tie-high in a  | flush, and one spare gate lies on    |                                  |
|      |          | spare group, an AO22 at each pin     | the path (specification, section     |                                  |
|      |          | costs about 37 ps and a NOR2 with an | 15.3). The ECO margin of the         |                                  |
|      |          | inverter about 44 ps before any      | specification (section 13.3) is to   |                                  |
|      |          | wire, so B0 ended near -20 ps. The   | be shown there on the routed A0,     |                                  |
|      |          | gates also had to mask the flush, or | with the nearest usable spare gate   |                                  |
|      |          | a flush meeting a return at depth 0  | and its wire.                        |                                  |
|      |          | would select BE and TARGET together. |                                      |                                  |
|      |          | B0 cannot resize a cell or change    |                                      |                                  |
|      |          | its Vt, because that changes the     |                                      |                                  |
|      |          | front-end layers.                    |                                      |                                  |
+------+----------+--------------------------------------+--------------------------------------+----------------------------------+
| B2   | high     | After reset the return stack depth   | A return at depth 0 takes the ITB    | B0 bench: a return at depth 0 in |
|      |          | is 0 while the ITB is still swept,   | only on a usable hit (hit, sweep     | the first block after reset,     |
|      |          | and row 63, which the reset vector's | ended, ``static_only`` clear), which | with ``static_only`` set and     |
|      |          | block reads, is written about 64     | is carried into R3 with the block in | with an ITB miss. B0 four-state  |
|      |          | cycles after reset. A return in the  | a spare flop and held in a stall.    | reset simulation. Planned.       |
|      |          | first block would take TARGET from   | Otherwise the A0 choice stands. This |                                  |
|      |          | an unwritten row, unknown in         | costs 4 gates and one flop of the    |                                  |
|      |          | four-state simulation and a random   | return change's 21 gates and 4 flops |                                  |
|      |          | address in silicon. ``static_only``, | (specification, section 15.3).       |                                  |
|      |          | which treats the ITB as missing, had |                                      |                                  |
|      |          | the same hole.                       |                                      |                                  |
+------+----------+--------------------------------------+--------------------------------------+----------------------------------+
| B3   | medium   | With ``force_bimodal`` set every     | The chooser write enable is gated by | B0 bench: the bit set, branches  |
|      |          | record carries chooser 0 and source  | the bit (``u_bpred.write_chooser``,  | trained, the bit cleared, and    |
|      |          | bimodal, so an update where bimodal  | an inverter and a NOR2), so no       | the chooser field of later       |
|      |          | was wrong and gshare right stepped   | chooser is written while it is 1.    | records unchanged. Planned.      |
|      |          | the stored chooser from 0 to 1,      | Updates of branches predicted under  |                                  |
|      |          | overwriting a 3. After the bit was   | the bit and written after it clears  |                                  |
|      |          | cleared the branch was predicted     | still step the chooser from 0, which |                                  |
|      |          | from bimodal until two more updates. | the interface specification (section |                                  |
|      |          |                                      | 11.2) states.                        |                                  |
+------+----------+--------------------------------------+--------------------------------------+----------------------------------+
| B4   | medium   | The interface said that the bit acts | The rule is restated: the bit acts   | B0 bench at that edge with       |
|      |          | from the block after the write, but  | on blocks whose rows are registered  | ``dec_ready`` held low. Planned. |
|      |          | it gates the F1 half select while    | in F1 from the cycle after the       |                                  |
|      |          | direction is decided in F3. Blocks   | write, and blocks then in R1, R2 and |                                  |
|      |          | in R1 and R2 at the write keep their | R3 keep their chooser. The interface |                                  |
|      |          | stored chooser, and with             | specification gives the window in    |                                  |
|      |          | ``dec_ready`` low they are predicted | port terms (section 11.2).           |                                  |
|      |          | up to 100 cycles after the write.    |                                      |                                  |
+------+----------+--------------------------------------+--------------------------------------+----------------------------------+
| B5   | medium   | The margin of the chooser half       | The paths through both nets are to   | Finish-stage margin report, and  |
|      |          | selects (+386.5 ps) was reported at  | be reported to the R1 chooser bits,  | the B0 ``electrical`` check.     |
|      |          | ``u_nfa.sequential_q``, which these  | with load and slew, on the A0        | Planned.                         |
|      |          | nets do not reach. Their ends are    | extraction. The flow buffers each    |                                  |
|      |          | the R1 chooser bits. Each kept net   | net in A0, so that the spare NOR2    |                                  |
|      |          | drives 32 AND-OR inputs, so a        | drives one buffer input              |                                  |
|      |          | spliced NOR2x1 would drive about 23  | (specification, section 15.3).       |                                  |
|      |          | fF and wire and rise in about 261 ps |                                      |                                  |
|      |          | at SS against the 320 ps slew limit. |                                      |                                  |
+------+----------+--------------------------------------+--------------------------------------+----------------------------------+

=====================================
5. Review of the closing of A0 and B0
=====================================

The plan to close both revisions after release 1.0 (IR drop by the macro clock
power and the floorplan, the B0 route and slew, the M1 item of the frozen
check and the bench lock) was reviewed by reading, against the requirements,
the RTL and the run records. Every figure of the review is an estimate from
the records and the sheet model of section 12.4 of the specification. The
findings are listed in the following table, numbered C1 to C5 within this
section (the C numbers of section 2 are other findings). The last column names
the run that covers each and its state. The table is written by
``doc/tables/grid_table.py`` from ``doc/tables/review_closing.json``.

+------+----------+--------------------------------------+--------------------------------------+----------------------------------+
| No.  | Severity | Failing case                         | Fix, or reason for none              | Covered by                       |
+======+==========+======================================+======================================+==================================+
| C1   | high     | In the router's incremental mode on  | Pin-end M1 obstructions on every M1  | B0 stage with the incremental    |
|      |          | the whole database an A0 net beside  | pin before the route, the VIA12 set  | route (runs/eco_b0.rst, section  |
|      |          | a marker is taken up with its pin    | of every A0 net compared with A0's   | 14): three attempts on the gated |
|      |          | access. VIA12 lands at the end of an | after it with each lost enclosure    | A0, none converged. With every   |
|      |          | M1 pin with half its enclosure       | kept as an M1 patch, and the XOR of  | guide the router routed every    |
|      |          | outside it, so a rerouted A0 net     | the front-end layers and M1 as a     | net and passed 36 GB in its      |
|      |          | loses landings and makes new ones,   | gate of the B0 stage.                | first iteration; with the        |
|      |          | 12 M1 XOR differences in a first     |                                      | touched nets' guides it stopped  |
|      |          | stand-in. A0's detailed routes peak  |                                      | on 137, then 45 other pins of    |
|      |          | at 30.1 and 32.1 GB.                 |                                      | untouched nets without an access |
|      |          |                                      |                                      | point. No result was written, so |
|      |          |                                      |                                      | the VIA12 comparison never ran.  |
|      |          |                                      |                                      | B0 stays routed in a separate    |
|      |          |                                      |                                      | session, and routing and DRC     |
|      |          |                                      |                                      | stay under their pending rows.   |
|      |          |                                      |                                      | The XOR of 20 layers is now a    |
|      |          |                                      |                                      | gate of make b0-eco. Open.       |
+------+----------+--------------------------------------+--------------------------------------+----------------------------------+
| C2   | high     | No VDD feed lies north of die y =    | The move is sized on the IR probe in | IR probe per candidate           |
|      |          | 80.16, and moving the column pair 20 | x and y, counted only together with  | (runs/ir.rst): release           |
|      |          | um east takes about 12% off the M8   | the gating, and judged for F1 at     | arrangement 1.70%, columns down  |
|      |          | and M9 share (about 2.33%), while    | global route. The floorplan departs  | 1.48%, all macros 20 um east and |
|      |          | the data macros' shift costs the F1  | from plan section 12.1 and is kept,  | down 0.99%. The move down read   |
|      |          | paths about 25 ps, which placed      | because with the gating in the probe | -360 ps at SS and 26% more wire  |
|      |          | timing does not show.                | of the release arrangement reads     | at the first global route        |
|      |          |                                      | 1.70%, and every move tried cost     | against -106 ps kept. A0 ir in   |
|      |          |                                      | timing.                              | the sign-off run: VDD 1.857% and |
|      |          |                                      |                                      | VSS 1.506%, passing, in release  |
|      |          |                                      |                                      | 1.1 (runs/release.rst, section   |
|      |          |                                      |                                      | 13).                             |
+------+----------+--------------------------------------+--------------------------------------+----------------------------------+
| C3   | medium   | A macro clock pin costs 2.42 mW.     | Only the five wclk pins are gated,   | Locked bench, coverage and       |
|      |          | Every read and single-port enable    | by the write enable with the sweep,  | mutants pass on the gated RTL    |
|      |          | holds f0_valid, high in every cycle, | each gate beside the branch's head   | (the function checks of signoff  |
|      |          | so gating every pin saves only the   | with a BUFx12 to its pin. The        | run --only). Sign-off rtl and    |
|      |          | five write clocks (12.1 mW, 17.3     | specification states the write       | gatesim on A0: both pass in      |
|      |          | mA), and an ICGx1 alone gives the 25 | activity and the drop with all five  | release 1.1, with 29 compare     |
|      |          | fF pin about 290 ps of transition.   | write clocks running (section 12.4). | points of u_lendec.r2_length     |
|      |          |                                      |                                      | left to random cycles by rtl.    |
|      |          |                                      |                                      | Write-pin hold at FF in the      |
|      |          |                                      |                                      | finish report: met, worst 53.3   |
|      |          |                                      |                                      | ps at                            |
|      |          |                                      |                                      | u_itb.buffer.macro/wdata_in[54], |
|      |          |                                      |                                      | each wclk 23 to 25 ps ahead of   |
|      |          |                                      |                                      | its rclk, in release 1.1.        |
+------+----------+--------------------------------------+--------------------------------------+----------------------------------+
| C4   | medium   | The IR probe takes instance power    | The probe cuts named rows (IR_CUT)   | The release database was not     |
|      |          | from a power report and stops under  | and spreads unmatched cell power by  | rebuilt (its run was stopped in  |
|      |          | 98% matched, and a new placement has | area (IR_SPREAD), and the record     | global route), so the gating was |
|      |          | other buffer names. The old report   | says so.                             | judged on the gated placement of |
|      |          | also holds the ungated macro power.  |                                      | the release arrangement, with a  |
|      |          |                                      |                                      | report made from the             |
|      |          |                                      |                                      | specification's macro figures    |
|      |          |                                      |                                      | and calibrated on its ungated    |
|      |          |                                      |                                      | reading (17.7 against 18.4 mV).  |
|      |          |                                      |                                      | Release 1.1 then rebuilt and     |
|      |          |                                      |                                      | routed the gated A0, whose       |
|      |          |                                      |                                      | sign-off read VDD 1.857%         |
|      |          |                                      |                                      | (runs/release.rst, section 13).  |
+------+----------+--------------------------------------+--------------------------------------+----------------------------------+
| C5   | medium   | The frozen check keys each VIA12 by  | The probe adds a third case, a VIA12 | make b0-frozen-probe on B0 of    |
|      |          | net. A landing can stay in place     | kept at its A0 place on a new net.   | the gated A0                     |
|      |          | while its net changes, as at a       | Only if that passes are spare        | (runs/frozen_probe.rst, section  |
|      |          | released spare input or a cut load,  | outputs given landings in A0.        | 3): the third case passed (90    |
|      |          | which a probe that only keeps a via  |                                      | changes against 91 of B0 as it   |
|      |          | on its own net or moves it would not |                                      | is). So spare outputs need       |
|      |          | settle.                              |                                      | landings in A0 and the B0 route  |
|      |          |                                      |                                      | must keep A0's landings; neither |
|      |          |                                      |                                      | is built. The pending row no     |
|      |          |                                      |                                      | longer starts with tool:. Open.  |
+------+----------+--------------------------------------+--------------------------------------+----------------------------------+
