Design review
=============

The plan was reviewed before design work, from the requirements and the plan
alone, by working concrete cases through it. Findings are grouped as ordinary
operation (O), limits, errors and mode changes (L) and budgets (B). A second
review of the plan gave four more cases (S). Each row gives the failing case,
its severity, what changed in the plan or the specification, and the
testbench run (``+test=NAME``) or flow run that covers it. Rows that point to
a later milestone name the run that will cover them there.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - O1
     - With two starts a beat, the tail of a long write and two short reads
       can end in one beat. Two end slots could not carry three ends, and a
       second cycle for the third filled the crossing buffer on a stream of
       MWr, MRd, MRd.
     - high
     - ``SLOTS`` + 1 ends a beat, and every per-TLP path is sized for
       ``SLOTS`` + 1 TLPs a cycle. The crossing word still fits at
       ``SLOTS`` = 3 (567 of 576 bits).
     - ``+test=three_ends``
   * - O2, L4
     - One descriptor FIFO with one ready: a non-posted read whose egress
       has no credit holds back the posted writes and completions behind it,
       and the switch can deadlock.
     - high
     - Three class queues sharing 32 entries and a ready bit per class.
       Posted may pass the others, and NP and Cpl never pass an older
       posted one.
     - ``+test=class_stall``, and the ordering check of the pipeline model
   * - O3
     - The size check used Length on every TLP, so a 512-byte read was
       dropped as malformed and charged 32 data credits.
     - high
     - Size check and data charge only for TLPs whose Fmt carries data.
     - ``+test=big_reads`` (512 bytes and 4 KB)
   * - O4, L3
     - The partner charges 16-byte credits but every payload starts a
       block. 1024 one-dword writes fill every block with a quarter of the
       data credits used, and the next TLP finds no block.
     - high
     - Received counted in 16-byte credits. A data TLP's header credit
       returns with its last block. The advertisement keeps data units plus
       3/4 of the headers within 1024 blocks and headers within 32.
     - ``+test=small_writes``, and block conservation in the pipeline model
   * - O5
     - Sixteen header credits cover about 60 ns of maximum-size writes, less
       than the loop, and 506 Gb/s is above what a x16 Gen5 link carries.
     - medium
     - Queues of 32 entries (P 16, NP 8, Cpl 8). The partner sees credit
       updates 40 ns late, the figure is defined at the 512 Gb/s interface
       rate, and the plan states the rate for other payload sizes.
     - ``+test=workload`` (``bench_rx_gbps``)
   * - L1
     - A link reset cleared the write pointer, so the core could decode a
       stale pointer and deliver beats twice. A core reset replayed entries
       the same way and made the counters jump.
     - high
     - No reset of one domain clears a Gray pointer or counter that another
       domain samples. The core side moves its read pointer to the
       synchronized write pointer and rebases.
     - ``+test=resets``
   * - L2
     - A rebase with six posted TLPs queued set the posted header allocation
       to 0, which initialization reads as infinite. A load with the link up
       could lower a class below its occupancy.
     - high
     - ``fcN_ready``. The rebase waits until every class has its minimum
       free, and loads take effect only at a rebase.
     - ``+test=resets`` (link reset with TLPs queued and descriptors held),
       ``+test=apb`` (refused loads)
   * - L5
     - A read with free of a block already free, for example the first access
       after a core reset, released its credits a second time.
     - medium
     - Credits are released only when a bitmap bit goes from used to free.
       Otherwise a sticky error is set, and the data returned is specified.
     - ``+test=free_reads``
   * - L6
     - A malformed TLP dropped uncharged kept the partner's credits for good.
     - medium
     - A malformed TLP is charged and released at its good end.
     - ``+test=malformed``
   * - L7
     - The plan took crossings as free of hold padding in shift mode, but the
       scan flop keeps its hold arc and the skew budget does not cover
       synchronizer inputs.
     - medium
     - Crossings are timed for hold in shift mode, and the matched shift
       roots keep the padding small.
     - Later milestone: hold-buffer record by mode and corner
   * - B1
     - Under the notch a column left a 13 um strip, against about 26 um
       needed for the queues, bitmap and output registers.
     - high
     - A 40 um strip above each column's banks, in a bounding box of about
       700 x 660 um.
     - Top placement and the floorplan check in this milestone. Channel
       width script in a later milestone.
   * - B2
     - The plan's units gave about 50,000 top cells before the allocator,
       trees and buffers, against an estimate of 35,000.
     - medium
     - Top estimate about 60,000 cells. Trial synthesis then gave about
       215,000, so the descriptor queues moved into the partitions. The
       top, at about 105,000, is still above its limit and open.
     - First synthesis count in ``runs/``
   * - B3
     - The nine crossing macros did not fit one row with their pin edges
       toward the logic.
     - medium
     - Facing pairs (R0 and MY) with 12 um pin channels in one row of about
       130 um.
     - Partition floorplan and the floorplan check (macro orientation)
   * - B4
     - About 4,800 boundary bits with 120 ps of skew across levels gave
       about -37 ps of hold each, beyond the top's hold allowance.
     - high
     - Top capture registers clocked about 50 ps ahead of the partition's
       output registers. The hold allowance is split by source in the plan.
     - Later milestone: flat timing run and hold-buffer record
   * - B5
     - The partitions filled the south edge, so top ports drove partition
       pins directly and the ``pclkN`` muxes had no site.
     - medium
     - An 8 um strip along the south edge for port buffers, ``pclkN`` muxes
       and the shift clock feed.
     - Top placement in this milestone. Electrical check in the later
       sign-off run.
   * - S1
     - A TLP holds its header credit until its last block is freed, so 32
       header credits use at most 128 of 1024 blocks. Sustained 128-byte
       posted writes need more than 16 headers to cover the 40 ns of the
       link plus the block's own loop, so the partner stalls.
     - medium
     - Still open. The plan states the rate that the header credits sustain
       for 128-byte and 256-byte TLPs. More queue entries cost about 6,700
       flops a port per 32.
     - Not covered. ``+test=workload`` uses maximum-size payloads only.
   * - S2
     - A nullified TLP that was also malformed was released at its header
       and uncharged at its end, so the partner gained credits without
       storage. One dropped for overflow was uncharged without a charge.
     - high
     - Each TLP's actual charge is recorded. The malformed release and the
       overflow report happen only at a good end, and ``end_bad`` undoes
       exactly the recorded charge and releases nothing.
     - ``+test=nullify`` (nullified TLPs that are also malformed or over
       credit), ``+test=malformed``, ``+test=overflow``
   * - S3
     - A reset asserted asynchronously drives synchronous enables, so a
       pointer that must survive the reset can be left half updated.
     - high
     - Two plain flops follow every reset synchronizer, so assertion is
       synchronous too.
     - ``+test=resets``. The crossing check of the later sign-off run.
   * - S4
     - One valid with a ready per class has conflicting readings, and each
       reading can deadlock the block or the crossbar.
     - high
     - A transfer needs valid and the class's ready at one edge, ready must
       not wait for valid, and an untaken descriptor may be replaced by
       another eligible one.
     - ``+test=class_stall``

The first synthesis put the top at about 215,000 cells, three times its
planned size, most of it in the descriptor queues. The queues therefore
moved into the partitions, and the top kept a descriptor output stage of two
places per class. That change was reviewed in the same way, from the
requirements and the plan alone, and gave the rows C1 to C4.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The plan's partition of 175 x 75 um cannot hold the queues: about
       59,000 cells would place at 64% before hold buffers. Moving the
       queues between the levels also leaves the design's total above the
       requirements' 275,000 instances.
     - high
     - The partition outline is derived from its cells at 60% utilization
       (169.94 x 140.94 um) and the south arm of the L grew to 380 um. The
       total stays above the requirements' estimate, which the plan lists as
       open.
     - Run 007 and ``make targets`` (utilization 60.1%). The total is open.
   * - C2
     - For ports 0 and 1 the offer choice uses ready bits registered at the
       notch's west edge, over 340 um from the output stage in the port's
       strip, so the loop from the ready register through the choice to the
       output register needs about 690 um of wire in one cycle.
     - medium
     - Not yet fixed. The output stage of ports 0 and 1 is to be placed
       beside their descriptor pins, which leaves only the push and taken
       paths long, each a whole cycle from flop to flop.
     - The top's placement with a clock tree, and flat timing, in the next
       milestone. The placed top has +43 ps without it (run 007).
   * - C3
     - The ordering across the two levels was not written down. A design
       that counted posted descriptors pushed instead of transferred would
       let an NP descriptor pass an older posted one held at the crossbar.
     - medium
     - The plan now states the rule: NP and Cpl are pushed only after every
       older posted descriptor was transferred, learned from the taken
       pulse, which also returns the push credit and releases the header
       credit of a TLP without data. The pipeline model still models the
       single-level queues.
     - ``+test=class_stall`` and the ordering check of the bench. The
       two-level pipeline model is open.
   * - C4
     - The boundary budgets gave the partition 372 ps and the top 550 ps on
       a path out of the partition, 922 ps in all, but the top's capture
       register is clocked 50 ps early, which leaves 872 ps.
     - low
     - The partition's core-side outputs get 600 ps outside, so the
       partition keeps 322 ps and the two shares fit.
     - Early sign-off of the partition, and flat timing in the next
       milestone.

Two points were left to the specification rather than counted as findings.
The read rate that 68-byte writes need is stated in the plan, and the bump
pitch that the partitions need for the top's share of the IR drop is set in
the power grid.

The aligner's carry, the descriptor output's hold, the credit export and the
return-to-zero handshakes of the APB and configuration crossings changed
after that. These changes were reviewed against the RTL by working concrete
cases through it, with a cycle model of the descriptor output for its give-way
rule, and gave the rows F1 to F5. No fault was found in the credit export
(every rebase ends, the count only moves forward between rebases and one Gray
bit changes a step), in block conservation for nullified TLPs, in block order
with carry, in two writes a cycle, in the ``apb_pready`` timing, or in two
events of one STATUS bit with a W1C between them, which meet the six cycles.
The workload run gave 506.9 Gb/s on seeds 1 to 7.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - The plan held a beat only when its own and carried blocks exceed
       four. The aligner also holds when the carried blocks and a block that
       reaches into the previous beat exceed two, because all three must be
       written in that cycle. With 3-dword write headers: X of 68 bytes at
       dwords 0 to 19, A0 and B0 of one dword at 20 to 27, idle to 31, C1 of
       one dword at 32 to 35, D1 of 68 bytes at 36 to 55, E2 of one dword at
       56 to 59, and F2 of 100 bytes at 60 to 87, ending with ``end_bad``.
       F2's first block spans the beats of dwords 48 to 79 and meets two
       carried blocks, so six good TLPs cost one hold.
     - medium
     - The plan's Rates now states both hold conditions and rates the
       pattern.
     - None.
   * - F2
     - The crossing buffer fills while the partner keeps within its credits.
       F1's pattern repeated about every 14 ns with nullified filler between
       gives 0.071 holds per ns at the 0.43 TLPs per ns that 32 header
       credits allow, against the 0.05 that the core clock's margin covers.
       The 62 entries fill in about 3 us, and then beats are dropped and
       STATUS bit 6 is set. P and Cpl alone still give 0.053 holds per ns.
     - high
     - Mended after this review: the aligner keeps a window of four beats,
       carries up to four blocks, spanning ones too, and carries them once
       more when they find no slot. The plan's Rates gives the bound that
       the credit loop then sets (rows G1 to G3).
     - ``+test=nullify`` (the pattern at line rate for 10 us on every
       port, with a partner that uses the counters at once)
   * - F3
     - The descriptor output can livelock. With P and Cpl each holding a
       descriptor, a crossbar that raises ``ready`` for P only at edges 10k
       and for Cpl only at 10k + 5 sees each class give way just before its
       pulse, and a cycle model gave no transfer in 400 cycles. Pulse periods
       of 9 to 15 edges at most phase offsets do the same, and one class
       whose ready pulses once in 10 or more edges starves while the others
       flow.
     - high
     - A give-way length per class that doubles after each give-way without
       a transfer. The interface specification states the bound (Descriptor
       output).
     - ``+test=class_stall`` (periodic ready pulses)
   * - F4
     - A read of a free block on the pins at the edge before the
       ``core_rst_n`` pin falls raises its request to the APB side at edge
       2, and the reset clears it at edge 3. The request is then high for
       one ``core_clk`` cycle, and the APB side sees it about one time in
       ten. Any event whose request rises less than one ``apb_clk`` cycle
       before edge 3 can be lost.
     - low
     - No RTL change. The interface specification states which events a
       core reset may lose (Resets).
     - None.
   * - F5
     - A load taken by the core side at edge 1 or 2 after the ``core_rst_n``
       pin falls is overwritten with the defaults at edge 3. Its acknowledge
       has no reset, so LOAD reads 0 and the values take effect at neither
       rebase, against the specification's row for a load pending at a core
       reset.
     - low
     - No RTL change. The interface specification's row now says that such a
       load is lost and must be written again (Requests that meet).
     - None.

The four-block carry, its four-beat window and the late stages of the
descriptor queues that mend F2 were reviewed in the same way, against the RTL,
with an aligner-only simulation of stage B and a search over dense streams.
No fault was found in block order and data through carries, re-carries,
holds, cut beats and resets, in the lateness that the aligner gives a
record, in the order of the records through the late stages, or in the
abort of nullified, malformed and over-credit TLPs. The staging tags keep one
cycle of margin at ``SLOTS`` = 2 and at ``SLOTS`` = 3, where two blocks are
carried for that reason.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - Apart from the nullify run's line-rate phase, no bench run reached
       the new paths: none carried more than two blocks, re-carried one,
       read the two oldest beats or marked a record two cycles late.
       Rotating a twice-carried block out of the wrong beats, linking such a
       record a cycle early, or holding only above eight blocks passed
       every other run, and no run took a reset while blocks were carried.
     - medium
     - Bench phases of dense bursts that take every header credit, alone
       and under a core reset and link resets. Each of the three changes
       fails them with wrong read data or missing descriptors.
     - ``+test=small_writes`` and ``+test=resets`` (dense bursts);
       ``+test=nullify`` catches the three changes too
   * - G2
     - The plan's Rates took the densest run as the cheapest hold and left
       out nullified TLPs. A run opened by the 68-byte write and closed by a
       nullified one-dword write whose digest lies in the next beat holds
       after 14 good TLPs, since that write's block counts, and a search
       found three holds in 30 good TLPs at most.
     - low
     - Rates now counts nullified blocks, gives those figures, and bounds
       the backlog by the credit loop, which every backlog lengthens.
     - ``+test=nullify`` (dense groups at line rate)
   * - G3
     - Rates said that records without a carried block are linked without
       the extra wait, but the records behind a late one also wait until a
       cycle without records. The Staging tags row gave three beats of tag
       margin, which is two at ``SLOTS`` = 3.
     - low
     - Both sentences corrected.
     - None.
