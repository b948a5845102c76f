rxbuf specification
===================

rxbuf is the ingress buffer manager for four x16 PCIe Gen5 switch ports in
ASAP7. Each port's data link layer delivers TLPs as 512-bit beats on the
port's own link clock. A port partition crosses the beats into ``core_clk``,
realigns each payload to 64-byte blocks, classifies and charges the TLP
against its flow control credits, and queues a descriptor per good TLP. The
top stores the blocks in the port's 64 KB of payload banks, keeps the free
bitmap, offers the descriptors to the crossbar and serves a read port of fixed
latency. Released credits go back to the link as Gray-coded
counters.

What is seen at the ports and registers is given in the interface
specification. This document gives the structure, the sizes and the margins,
and how they were derived.

Levels and size
---------------

.. list-table::
   :header-rows: 1
   :widths: 16 16 22 30 16

   * - Level
     - Module
     - Placed as
     - Clocks
     - Cell limit
   * - top
     - ``rxbuf``
     - once
     - ``core_clk``, ``pclk0`` .. ``pclk3``, ``apb_clk``
     - 70,000
   * - port partition
     - ``rxbuf_port``
     - ``u_port0`` .. ``u_port3``, all R0
     - ``core_clk``, ``pclk``
     - 120,000

The partition is one hardened block placed four times in the same
orientation, and its pins face the south edge in each copy. The sizing
parameter ``SLOTS`` is the number of TLP starts a beat (1 to 3). We plan 2,
and the first synthesis sets it to come nearest 60,000 instances a partition
and 275,000 in all.

The descriptor queues (32 entries of header, digest and block list, about
27,000 cells a port) were first placed at the top. Unit trial syntheses put
the top at about 215,000 cells with them, far above its 70,000-cell limit and
the 110,000 cells that one sign-off level holds. The queues were therefore
moved into the partition, next to the aligner that fills them, and the top
keeps a small output stage of two descriptors per class and port.

.. list-table::
   :header-rows: 1
   :widths: 28 18 27 27

   * - Count
     - Estimate
     - Trial synthesis
     - First synthesis
   * - Partition, ``SLOTS`` = 2
     - 60,000
     - 58,676
     - 58,676 (run 001)
   * - Top, partitions as black boxes
     - 60,000
     - 104,996
     - 103,887 (run 001)
   * - All, as placed
     - 300,000 (275,000 required)
     - about 340,000
     - about 396,000 (run 001)

The trial syntheses ran at the slow corner without layout, to check logic
depth, and are estimates. The partition now lies close to its target. The top
is still 50% above its limit, because the storage of a port (bitmaps with
their free-row search, write registers and read bypass) takes about 21,000
cells, and this is open. The count of each level from the first synthesis is
recorded in ``runs/`` and copied into this table.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 16 30 12 42

   * - Clock
     - Source
     - Period
     - Reaches
   * - ``core_clk``
     - top pin at the inner corner of the L
     - 0.952 ns
     - top logic, payload banks, the core side of each partition
   * - ``pclkN``
     - top pin in port N's quarter of the south edge
     - 1.000 ns
     - partition N's link side
   * - ``apb_clk``
     - top pin on the west edge
     - 10 ns
     - APB registers and their synchronizers

The clocks are asynchronous to each other in ``func``. In ``shift``,
``scan_mode`` at 1 selects ``apb_clk`` through a clock mux wrapper at each of
the six roots, and the whole design runs on one 100 MHz shift clock. The shift
clock reaches the ``pclkN`` and ``apb_clk`` muxes through branches whose delay
matches the insertion of the core tree, and each register sees it within the
skew budget. Only the shift net from the ``apb_clk`` pin to the six muxes gets
repeaters; the functional trees keep their own buffering. Shift hold is
repaired at the clock tree and once more on the routed top. Scan flops keep their hold arc on D, which is why paths that
are crossings in ``func`` are timed for hold in ``shift``. Scan chains never
cross a root or a level, never end on the first stage of a synchronizer, and
hold at most 1,000 flops each, so one load takes at most 10 us of shift. The
partition has 20 chains (2 on ``pclk`` and 18 on ``core_clk``) and the top 32
of its own. Full scan and clock gating are used throughout, and ``scan_en``
drives the test enable of each clock gate.

Resets
------

Each domain has its own active-low reset: ``core_rst_n``, ``pclkN_rst_n``
and ``apb_rst_n`` at the top, and ``core_rst_n`` and ``pclk_rst_n`` at the
partition. Every top reset pin goes through a reset synchronizer wrapper (two
flops with asynchronous clear, the only non-scan flops, forced inactive by
``scan_mode``) and then two plain flops. Assertion therefore reaches the
logic on a clock edge, and a pointer that must survive a reset is never left
half updated. The retimed reset drives the domain's synchronous resets and the
partition's reset pins, which are synchronous on arrival.

No reset of one domain alone clears a Gray pointer or counter that another
domain samples. Such a register is cleared only while its own reset and the
other domain's reset, seen through a synchronizer, are both asserted, which
happens at power-on. What each reset of one domain alone does at the ports is
given in the interface specification, section Resets.

Data flow and pipeline
----------------------

Per port, in data order, with the stages of the RTL.

.. list-table::
   :header-rows: 1
   :widths: 22 14 9 55

   * - Unit
     - Level, clock
     - Stages
     - Work per stage
   * - Link input
     - partition, ``pclk``
     - 4
     - input registers, framing verdict for both states and dword parity,
       write decision and macro write, Gray write pointer published one
       cycle after the write
   * - Crossing buffer
     - partition, core
     - 6
     - two-flop synchronizer, Gray to binary, read request, macro output
       held, parity check and beat registers
   * - Aligner
     - partition, core
     - 4
     - beat register and framing (A1), open TLP, block plan and charge
       (A2), tags, block slots and records (B), records packed toward lane
       0 (C). Up to four blocks without a slot are carried to the next
       cycles (two at ``SLOTS`` = 3), and a beat is held one more cycle
       only when its own and the carried blocks exceed six (four).
   * - Classifier and credits
     - partition, core
     - 2
     - check against the free count for every choice of the earlier starts
       of the beat, then the counter update. Releases arrive two cycles
       late. The exported counters step one code a cycle.
   * - Write stage and allocator
     - top, core
     - 2
     - input registers and bank choice (j+1), allocation result and macro
       write unless the bank is read (j+2)
   * - Descriptor queues
     - partition, core
     - 5
     - intake into an entry (j+1), wait (j+2) for the last block number,
       link into the class list or abort with that cycle's block numbers
       (j+3), push choice by credit and order (j+4), push to the top (j+5).
       A record whose beat carried a block, and the records behind it until
       a cycle without records, wait one or two cycles more.
   * - Descriptor output
     - top, core
     - 2
     - two places per class, offer choice (j+6), descriptor on the pins
       (j+7)
   * - Read port
     - top, core
     - 4
     - request registers and bitmap check (t+1), macro access and release
       (t+2), macro output, bypass and bank select (t+3), output register
       (t+4)
   * - Credit export
     - partition, ``pclk``
     - 3
     - two-flop synchronizer of the Gray counters and the ``fc_`` register

Cycle j is the one in which a block or record leaves the aligner, and t the
one in which a read request is on the ``rdN_`` pins. The bank choice for both
write slots and the read, and each class's charge and occupancy update, are
decided in one cycle.

Cycle budgets
~~~~~~~~~~~~~

With 30 ps of setup uncertainty a ``core_clk`` path has 922 ps and a ``pclk``
path 970 ps. Both macros have a typical view only. Their timing carries a 10%
derate (clock to output 240 ps, setup 55 ps), and any figure that rests on
them is an estimate.

.. list-table::
   :header-rows: 1
   :widths: 46 14 40

   * - Path
     - Time
     - Derivation
   * - Register to register, ``core_clk``
     - 922 ps
     - 952 - 30
   * - Register into a payload macro
     - 807 ps
     - 922 - 60 (macro clocked early) - 55, less the launching clock to
       output
   * - Payload macro to register
     - 742 ps
     - 922 + 60 - 240
   * - Crossing macro to register
     - 682 ps
     - 922 - 240
   * - Partition register to top capture register
     - 872 ps
     - 922 - 50 (capture clocked early)
   * - ``rxN_`` pin to first register
     - 520 ps
     - 1000 - 450 - 30
   * - Last register to ``fcN_`` pin
     - 570 ps
     - 1000 - 400 - 30
   * - ``rdN_req_`` pin to register
     - 492 ps
     - 952 - 430 - 30
   * - Register to ``rdN_data`` pin
     - 402 ps
     - 952 - 520 - 30
   * - ``descN_`` both ways
     - 447 ps
     - 952 - 475 - 30

The read path of ports 0 and 1 runs about 400 um from the banks to the notch's
west edge. The register after the macro output in the bank channel and the
output register at the pins split it into two stages, which is why the
latency is four cycles. The bank access comes one stage after the request
register. The allocator then already knows which bank the read will use when it
places the blocks of that cycle.

Rates
~~~~~

The link delivers one beat of 16 dwords per ns, and the core side has 1.05
cycles for each. With ``SLOTS`` = 2 a beat holds at most two starts. Two TLPs
of a 3-dword header and up to 5 payload dwords take one block each, and a
stream of one larger TLP gives fewer (1.6 for 68-byte payloads, 1.33 for 132
bytes). Mixes can give more for a few beats (a 68-byte write and three
one-dword writes complete five blocks in two beats), but over longer runs the
read port limits good TLPs to 1.05 blocks per ns. Two block slots a cycle,
2.1 blocks per ns, cover two blocks a beat with 5% to spare. With ``SLOTS`` = 3
short TLPs would need three blocks a beat.

The aligner takes one beat a cycle and has two block slots a cycle. Blocks
that find no slot in the last cycle of their beat are carried into the next
cycle, where they take the first slots, and carried blocks that again find no
slot are carried once more. Up to four blocks are carried. The window keeps
the three beats before the aligner's beat, so a carried block may also reach
into the beat before its own. A TLP that ends with ``end_bad`` gets no block
from its last beat, because its blocks go back to the bitmap anyway. A record
whose beat carried a block waits one or two cycles longer in the descriptor
queues, until its last block number is there, and so do the records behind
it until a cycle without records. A stream without carried blocks never
waits.

The aligner holds a beat for a second cycle only when its own blocks and
those carried into it exceed six. That needs more than two blocks a beat over
a run of beats, by more than the four that can be carried, and after that one
hold for every two blocks of further excess. The crossing buffer absorbs the
extra cycle, and at line rate the 5% margin allows 0.05 holds per ns.

Nullified TLPs cost one cycle a beat and no credit, can fill every other
link cycle, and count with their blocks until their last beat: a nullified
one-dword write whose digest lies in the next beat still writes its block.
The densest run that two starts a beat allow is a 68-byte write and three
one-dword TLPs in two beats, five blocks against four slots. Such runs give
their first hold after 14 good TLPs (a run opened by the write and closed by
a nullified one-dword write whose digest lies in the next beat), and a search
over streams of this kind found no more than three holds in 30 good TLPs.
More would need a longer dense run than the 32 header credits allow at once.

With ``SLOTS`` of 1 and 2 the holds cannot fill the crossing buffer. Every
header credit returns only after its TLP has left the buffer, so a backlog of
B beats adds B ns to the credit loop L, and the 32 header credits allow
32 / (L + B) good TLPs per ns.
At three holds in 30 good TLPs the holds stay within the 0.05 per ns that
the margin covers once L + B reaches 64 ns. With a partner that sees the
counters at once, L is about 45 ns for short TLPs (run 021), so the backlog settles
below about 20 beats, against the buffer's 62 entries. The stream of Design
review row F2, six good TLPs and a nullified one in six beats, no longer
holds the aligner, and the nullify run sends it and runs of the dense groups
at line rate for 10 us on every port.

With ``SLOTS`` = 3 two blocks are carried and a beat is held when its own
and the carried blocks exceed four, since three starts a beat bring a tag
back one cycle sooner. Two good one-dword TLPs and a nullified one-dword
write whose digest lies in the next beat fill such a beat, and a run of 16
of them holds the aligner about seven times. One run fits into every return
of the header credits, about one per 107 ns with a full buffer, which is 0.065
holds per ns, so the credit loop alone does not bound the backlog there.

At ``SLOTS`` = 3 the core side therefore stops stepping the ``fcN_`` counters
while it sees 16 or more beats in the crossing buffer. Its copy of the write
pointer lags by up to five beats, so the counters stop by about 22 beats. The
holds that follow are bounded by the good TLPs still to come:

* Only the TLP left open after a beat can complete blocks in it without
  ending good in it, at most two. A beat's blocks beyond two therefore never
  exceed the good TLPs that end in it.
* Each hold takes two blocks of that excess and up to two are carried, so N
  good TLPs cost at most 1 + N / 2 holds.
* Once the counters stop, the good TLPs not yet through the aligner are
  within the header credits that the partner was given, at most the 32 that
  the advertisements add up to, which gives at most 17 holds.

The backlog thus stays below about 40 beats. The link side drops ordinary
beats from 62 entries in its own view, which leads the real fill by up to
five, so the margin is about 17 beats. At ``SLOTS`` of 1 and 2 the counters
never stop, and the credit loop bounds the backlog as above, since every
stream of ``SLOTS`` = 1 is also one of ``SLOTS`` = 2. The dense_starts run
uses every start slot at each ``SLOTS`` for 10 us on every port.

The read port returns one block per cycle, 1.05 blocks per ns. A stream of
256-byte writes needs 0.94 blocks per ns and is carried. Payloads just above a
multiple of 64 bytes need more: 68-byte writes with a 4-dword header need
1.52 blocks a beat, and a crossbar that reads each block once limits them to
0.69 beats per ns (353 Gb/s at the interface).

The partition pushes one descriptor a cycle to the top's output stage, and
holds two push credits per class, which come back six cycles after use. A
single class therefore gets at most two descriptors in six cycles (0.35 per
ns), and two classes about twice that. Both are above the 0.21 TLPs per ns
that the header credits allow a class.

Order between the classes is kept in the partition. A posted descriptor is
always eligible for a push. A non-posted descriptor or completion is pushed
only once every older posted descriptor has been transferred at the
``descN_`` pins, which the partition learns from a pulse per class that the
top's output stage sends back at each transfer. The same pulse returns the
push credit, and for a TLP without data it releases the header credit. The
output stage therefore only ever holds descriptors that may leave in any
order, and its choice among classes needs no order information.

Credit and buffer accounting
----------------------------

The rules of charge, release, overflow, malformed and nullified TLPs are
given in the interface specification, section TLP outcome. They rest on four
design rules:

* received and allocated data are counted in 16-byte credits, as the partner
  charges them,
* a TLP with data holds its header credit until its last block is freed, so
  at most as many TLPs hold blocks as there are header credits,
* each TLP records the charge it made, so that ``end_bad`` undoes exactly
  that charge and the malformed release and overflow report wait for a good
  end,
* a release happens only when a bitmap bit goes from used to free.

Defaults
~~~~~~~~

A TLP of d data credits holds ceil(d / 4) blocks, at most d / 4 + 3/4. The
advertisement must therefore keep the data units plus 3/4 of the header
credits at or below 1024 blocks, and the header credits at or below 32 queue
entries. A queued descriptor always holds a header credit, which keeps the 32
entries from overflowing.

* Headers: P 16, NP 8 and Cpl 8, which fills the 32 entries.
* Blocks left for data: 1024 - 3/4 x 32 = 1000 units.
* NP gets 40 units, five per header. NP TLPs with data are AtomicOps of at
  most 32 bytes and one-dword I/O and configuration writes, and eight of
  them need at most 4 units. The rest is margin.
* P and Cpl share the other 960 units, 480 each.

The load rules in the APB register LOAD hold any other advertisement to the
same bounds. They also set a floor, and the rebase waits for the same floor
to be free, so that no advertisement reaches zero (which initialization reads
as infinite) and the largest TLP of each class can always be sent. The data
outputs count 64-byte units while the partner consumes 16-byte credits, so
once its consumed count is not a multiple of four, up to three credits stay
hidden from it. The floor is therefore the largest TLP plus three credits: 19
credits (5 units) for P and Cpl, whose largest payload is 256 bytes, and 5
credits (2 units) for NP, whose largest payload is a 32-byte AtomicOp. One
header credit is the floor for each class, since header counters are not
scaled.

Credit loop
~~~~~~~~~~~

A header credit returns to the partner only after the TLP has arrived, passed
the block, been taken and read by the crossbar, and the release has walked
back to the ``fcN_`` pins. The partner then sees it 40 ns later (the update
DLLP and both PHYs). We take the block's own part from the pipeline above,
with a crossbar that takes each descriptor at once and reads its blocks at
once.

.. list-table::
   :header-rows: 1
   :widths: 64 18

   * - Step
     - Time
   * - Link input and crossing buffer, from the last beat to the beat at
       the aligner (measured in the partition's unit simulation)
     - about 9 ns
   * - Aligner, to the record at the descriptor queues
     - 4 cycles
   * - Descriptor queues and output, to the ``descN_`` pins
     - 7 cycles
   * - Reads of the blocks and the release from the top
     - 5 cycles
   * - Release capture, counter update and Gray step
     - 4 cycles
   * - Synchronizer and ``fcN_`` register, with up to a cycle of phase
     - 4 ns
   * - Block's own latency after the TLP's last beat
     - about 33 ns
   * - Credit loop, with the TLP's own length D
     - 40 + 33 + D ns

A class with H header credits and loop L sustains at most H / L TLPs per ns.
The table gives P alone (16 headers, 4-dword headers, no digest).

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 20 20 18

   * - Payload
     - Beats per TLP
     - Loop
     - Header credit limit
     - Read port limit
     - Sustained
   * - 64 bytes
     - 1.25
     - 74 ns
     - 0.27 beats/ns
     - 1.31 beats/ns
     - 138 Gb/s
   * - 68 bytes
     - 1.31
     - 74 ns
     - 0.28 beats/ns
     - 0.69 beats/ns
     - 145 Gb/s
   * - 128 bytes
     - 2.25
     - 75 ns
     - 0.48 beats/ns
     - 1.18 beats/ns
     - 245 Gb/s
   * - 256 bytes
     - 4.25
     - 77 ns
     - 0.88 beats/ns
     - 1.12 beats/ns
     - 451 Gb/s

A 256-byte stream in one class stays under the 506 Gb/s target, and each
nanosecond of the block's own latency costs about 1.3% of it. Cpl alone (8
headers) sustains 222 Gb/s. The workload reaches the target only with traffic
spread over P and Cpl, for example two posted writes to one completion, where
P needs about 12 of its 16 headers and Cpl about 6 of its 8. Header credits
also cap the usable buffer at 128 of 1024 blocks. This is an open finding of
the design review: a fix needs more queue entries, at about 6,700 flops a port
for each 32, or headers stored in idle payload blocks.

Queues and buffers
------------------

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - Queue
     - Depth
     - Why
   * - Crossing buffer
     - 64 beats
     - Covers the pointer round trip of about eight cycles and the cycles
       the aligner holds. Room is judged from one-cycle-old pointers. An
       ordinary beat is written only up to 62 entries, and the last two are
       kept for a beat that closes a TLP that was cut. Parity per dword is
       checked on the core side, and a mismatch nullifies the TLPs of the
       beat and is reported as a framing error.
   * - Descriptor entries
     - 32 a port
     - In the partition, one per header credit, shared by three class
       lists.
   * - Descriptor output
     - 2 per class
     - At the top. The partition pushes only with a push credit, so it
       never overflows.
   * - Staging tags
     - 8
     - TLPs between their first block and the linking of their record. Tags
       are 3 bits and given in TLP order. The next TLP with the same tag
       starts at least three beats after the previous one ends (two at
       ``SLOTS`` = 3, where only two blocks are carried for that reason).
   * - Bank write registers
     - 1 a bank
     - A block given to a bank that is being read waits here.
   * - Abort queue
     - 8 block lists
     - Lists of aborted TLPs on their way back to the bitmap. Two lists
       leave together when they hold four blocks or fewer, which keeps the
       queue ahead of two short nullified TLPs a cycle.

Writes starved by reads
~~~~~~~~~~~~~~~~~~~~~~~

The allocator gives each write slot a bank with a free block, first one that
is neither read in the write cycle nor holding a waiting block, then the bank
with the most free blocks (from counts three cycles old). A block waits only
in the write register of a bank that is being read, and is lost only when the
blocks of a cycle outnumber the banks with a free block and an empty write
register. Since only the bank just read can have a full register, a loss needs
every free block to lie in at most two banks.

With at most 32 header credits and four blocks a TLP, at most 128 blocks are
in use, and each bank keeps at least 128 free blocks. One read leaves three
banks that can take a block, and the two slots always find two of them.
Writes are therefore never starved while the advertisement obeys the load
rules. They could be starved only if 512 or more blocks were in use, so that
the free blocks could lie in two banks, and the crossbar read one of those
in consecutive cycles. The lost block sets a sticky error, and its TLP's
block list is not defined. Any fix of the open header credit finding that lets
512 or more blocks be used must revisit this.

Protocol model check
--------------------

Two Murphi models in ``model/`` check the credit protocol and the top's
allocator and descriptor pipeline, and ``make model`` runs them outside CI.
Both pass at the sizes below, and a variant that must fail (a rebase without
the minimum) stops the target with an error.

.. list-table::
   :header-rows: 1
   :widths: 18 44 14 12

   * - Model
     - Size
     - States
     - Time
   * - ``credit_protocol``
     - one port, P (2 headers, 6 credits) and NP (1 header, no data), 4
       blocks of 2 credits, one TLP on the link
     - 2,034,351
     - 149 s
   * - ``alloc_pipeline``
     - 4 banks of 1 block, P and Cpl with 1 header and 2 blocks, NP with 1
       header, 3 entries, a write queue of 1, 4 records
     - 141,840
     - 195 s

The message model holds the link partner, the partition and the top as
messages, and a message that a state does not expect is an error. It checks
that received plus free equals allocated in each class, that the partner's
limit never passes the allocated count, that the partner's consumed count
equals the received count once the link drains (after nullified, malformed,
over-credit and cut TLPs too), that the credit the partner sees never needs
more blocks than are free, that each block is free or held by one TLP, that
no rebase advertises zero, and that the port can always drain and come back
up. It passes only with the rules of the interface specification, section TLP
outcome, and its counterexamples show why each is needed:

* a malformed TLP released at its header and then nullified gains its
  credits twice,
* an end with ``end_bad`` that undoes the charge computed from the header
  lowers received for a TLP that was never charged (over credit),
* a rebase without the minimum advertises zero headers after a link reset
  with both P headers held,
* a crossbar that keeps a descriptor across a core reset can later free a
  block that another TLP holds and release credits that were never charged.
  The integration notes therefore require the crossbar to drop its state at a
  core reset.

The pipeline model runs the top of one port cycle by cycle, with the bitmap,
two write slots, one read, the staging table, the records, three class queues
over one pool of entries and the registered descriptor output. It checks that
each used block has one holder and is never freed twice, that no NP or Cpl
descriptor passes an older posted one, and that any class drains while
another's ready is held low. Its findings, and how the design settles them at
full size:

* Writes starve when every free block lies in the bank that the crossbar
  reads in every cycle, and no write queue is deep enough against it. At full
  size the 32 header credits keep at least 128 free blocks in each bank, so
  this cannot happen (section Writes starved by reads). The model drops the
  block's whole TLP and releases its charge, while the RTL offers the
  descriptor with an undefined block list. Both are outside the load rules.
* The blocks of a nullified TLP stay used until its abort is processed, while
  the partner may spend the same credits at once. In the model, whose credits
  cover the whole bitmap, a TLP within its credits then finds no block. At
  full size the header credits leave more than 800 blocks unused, and the
  abort queue frees up to four blocks a cycle, faster than blocks arrive.
* Records processed in order can pile up behind a block that waits. In the
  RTL a block never waits under the load rules and allocation takes a fixed
  two cycles, so records never wait for their blocks.

Both models leave out the Cpl class of the message model, data on NP, credit
loads, the APB path, the Gray walk of the exported counters and descriptor
order in the message model, and in the pipeline model TLPs that span cycles,
several TLPs or records in one cycle, order within a class, rows within a
bank, the read latency and the late header release of a data TLP. Their
advertisements exceed the largest TLP by more than the credits that rounding
hides, so neither shows the rounding limit that sets the data floors (section
Defaults). The liveness checks let the crossbar cooperate, so they show that
progress is possible, not that an arbiter is fair. Larger sizes (two rows a
bank, or a write queue of 2) ran past five minutes and were cut down.

The counterexamples are cases for the testbench: a malformed and nullified
TLP and an over-credit and nullified TLP (``+test=nullify``), a link reset
with every P header held (``+test=resets``), a read with free after a core
reset of a block taken before it (``+test=free_reads``), and nullified TLPs
spent again at the credit limit while one bank is read in every cycle
(``+test=bank_conflict``).

Floorplan
---------

The outline is an L of 700 x 659.88 um. The crossbar arbiter's notch lies east
of x = 350.03 um and north of y = 388.80 um. The plan's first floorplan had
the notch at y = 330 um. The partition grew to 149.58 um once it held the
descriptor queues at 60% utilization and twenty scan chains of about 1,000
flops, and the south arm grew with it. Each port is one column 175 um wide on
the south arm, port 0 on the west. From south to north a column holds (as
placed in run 010):

.. list-table::
   :header-rows: 1
   :widths: 18 14 68

   * - y (um)
     - Height
     - Content
   * - 0 to 8.6
     - 8.6
     - port buffers of all top ports, the ``pclkN`` clock mux and the
       shift clock feed
   * - 8.6 to 158.2
     - 149.6
     - the partition, 169.94 um wide
   * - 158.2 to 168.5
     - 10.3
     - channel
   * - 168.5 to 347.5
     - 179.0
     - four banks as two rows of two facing pairs, 11 um apart. In each pair
       the left macro (33.25 x 84 um) is mirrored, and both pin edges face a
       12 um channel with the bank's write register, address and read mux.
       A row is 2 x 78.5 + 12 = 169 um wide.
   * - 347.5 to 388.8
     - 41.3
     - bitmap, allocator, descriptor output stage and output registers

Outlines
~~~~~~~~

The partition's core is 167.78 x 147.42 um (24,734 um2) inside a die of
169.94 x 149.58 um. Its width is set by the nine crossing macros and their
12 um pin channels in one row, and its height by the 60% target: the
synthesized cells and macros (13,355 um2) are placed at 54% of the core,
because port buffers, taps, the clock trees and repair add about 11% by the
end of routing. Routed (run 010), the cells, taps and macros cover
14,425 um2, 58.3% of the core. Exactly 60% of that area is a core of
24,042 um2, 167.78 x 143.30 um at the same width (169.94 x 145.46 um with its
margins). We keep the 147.42 um core, which lies inside the 58% to 62% band
of the floorplan check and leaves room for the hold repair of later runs.

The top's outline is the L above: 700 x 659.88 um less the notch of
349.97 x 271.08 um, 367,046 um2. Its size is set by the 32 payload macros and
four partitions on the south arm, not by utilization.

Channels between partitions, macros and rows are at most 12 um. Ports 2 and 3
lie under the notch, and their descriptor and read pins sit on its south edge
right above their strips. Ports 0 and 1 put their output registers along the
notch's west edge, and their read and descriptor paths run north through the
west arm. The rest of the west arm holds the APB registers, the shift clock
source and decap.

Each slot bit feeds the write registers of all four banks, so it crosses the
gap between a column's two pairs, and over the banks only M6 runs east to
west. We keep that gap, which has no macro pins, free of cells with a soft
placement blockage, and hold each bank's write register in its pair's channel
by a placement region. Without them the placer spread the write registers over
the whole column and filled the gap with them and their repair buffers, and
global routing overflowed along the gap (run 013).

Inside the partition the link input registers lie along the south edge under
their pins. The nine crossing macros (8.36 x 28 um, pins on one long edge)
stand as four facing pairs (R0 and MY) and one single macro, with 12 um pin
channels, in one row of about 135 um between the link input and the aligner.
Block slots and descriptors leave by the north edge toward the banks.

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 30 12 28

   * - Edge
     - Pins
     - Count
     - Length and pitch
   * - South, each quarter
     - ``rxN_``, ``fcN_``, ``pclkN``, ``pclkN_rst_n``
     - 604
     - 175 um, 0.29 um on M5
   * - Notch south edge
     - ``descN_``, ``rdN_`` of ports 2 and 3
     - 740 a port
     - 175 um a port, 0.24 um on M5 and M7
   * - Notch west edge
     - ``descN_``, ``rdN_`` of ports 0 and 1, port 1 lower
     - 740 a port
     - 165 um a port, 0.22 um on M4 and M6
   * - Inner corner
     - ``core_clk``, ``core_rst_n``
     - 2
     -
   * - West edge, west arm
     - ``apb_``, ``apb_clk``, ``apb_rst_n``, ``scan_``
     - 310
     - 330 um
   * - Partition south edge
     - ``rx_``, ``fc_``, ``pclk``, ``pclk_rst_n``
     - 604
     - 175 um, in the top's bit order
   * - Partition north edge
     - ``blk_``, ``desc_``, ``alloc_``, ``abort_``, ``rel_``, ``cfg_``,
       ``stat_``, ``core_clk``, ``core_rst_n``
     - 1,392
     - 175 um, about 0.25 um each on M3 and M5
   * - Partition west edge
     - ``scan_``
     - 42
     - 140 um

The pins of a port are in that port's bit order, and the partition pins line
up with the top pins of their quarter.

Clock trees
-----------

.. list-table::
   :header-rows: 1
   :widths: 22 34 22 22

   * - Clock
     - Part
     - Insertion
     - Skew
   * - ``core_clk``
     - top, pin to the partition pins and top registers
     - 350 ps
     -
   * - ``core_clk``
     - partition, pin to registers
     - 300 ps
     - 60 ps
   * - ``core_clk``
     - total, across levels
     - 650 ps
     - 120 ps
   * - ``pclkN``
     - top, pin and mux to the partition pin
     - 80 ps
     -
   * - ``pclkN``
     - partition, pin to registers
     - 300 ps
     - 60 ps
   * - ``pclkN``
     - total
     - 380 ps
     - 60 ps

Each partition's core subtree is balanced so that the top sees one insertion
figure in its Liberty view. The top tree is balanced to the four partition
pins and its own registers, which leaves it 60 ps of the 120 ps across levels.

Two planned offsets are reported beside the skew figures, which count
registers only:

* the payload macros are clocked about 60 ps ahead of the top registers that
  feed them, so their 50 ps hold needs no buffers and the read path gains the
  same,
* the top registers that capture the partition's block slots and descriptors
  are clocked about 50 ps ahead of the partition's output registers, so the
  boundary's hold needs no buffers across the two trees.

Partition port budgets
~~~~~~~~~~~~~~~~~~~~~~

The partition is signed off alone with budgets at its own pins. Each is the
top's budget plus what the top spends between its pin and the partition pin.

.. list-table::
   :header-rows: 1
   :widths: 20 16 34 14 16

   * - Ports
     - Top budget
     - Top's share
     - Partition
     - Partition keeps
   * - ``rx_`` in, ``pclk``
     - 450 ps
     - 150 ps: port buffer, wire across the strip, hold buffers
     - 600 ps
     - 370 ps
   * - ``fc_`` out, ``pclk``
     - 400 ps
     - 100 ps: wire across the strip, port buffer
     - 500 ps
     - 470 ps
   * - core side in
     - none
     - the top's flop, the channel, wire from the banks or strip
     - 550 ps
     - 372 ps
   * - core side out
     - none
     - the channel, wire to the banks or strip, and the 50 ps by which the
       top's capture registers are clocked early
     - 600 ps
     - 322 ps

The core-side ports go straight from and into flops at the partition pins,
which need about 100 ps of what the partition keeps. On a path out of the
partition the top's capture register is clocked about 50 ps ahead of the
partition's output register, so those 50 ps are counted in the top's share
and the two shares add up to the 922 ps that the period leaves after
uncertainty.

Hold-buffer allowance
---------------------

Hold buffers must stay under 6% of standard-cell area at each level, and are
recorded by the mode and corner that needed them. We split the allowance by
source. At about 0.12 um² a cell, 1% of a partition is about 72 um², or about
1,200 of the smallest hold buffers.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 56

   * - Source
     - Partition
     - Top
     - Reason
   * - Boundary
     - 1.0%
     - 1.0%
     - Inputs with a minimum delay of 0 ps at the partition. The capture
       offset covers the partition-to-top bits at the top.
   * - Macros
     - 1.5%
     - 1.0%
     - About 700 data, address and enable pins of the crossing macros with
       50 ps hold and no offset. The payload macros have their 60 ps
       offset.
   * - Scan
     - 2.0%
     - 2.0%
     - Shift paths between clock leaves, with one shift clock through all
       roots.
   * - Crossings
     - 0.5%
     - 0.5%
     - Synchronizer inputs timed for hold in ``shift``.
   * - Reserve
     - 1.0%
     - 1.5%
     - Corners and repair.
   * - Total
     - 6.0%
     - 6.0%
     -

The write mask of the crossing macros is tied to all ones, which removes its
576 pins from the macro share.

Power grid and IR drop
----------------------

The static drop limit of 2% per rail is shared between the levels, because a
partition cell sees the drop of the top grid and of its own grid in series.
Each level's supply wires stay within its top layer, M6 in the partition and
M7 at the top.

.. list-table::
   :header-rows: 1
   :widths: 16 12 16 56

   * - Level
     - Share
     - At 0.7 V
     - Grid
   * - Partition
     - 0.5%
     - 3.5 mV
     - M1 and M2 rails, straps on M5 and M6, supply pins on M6
   * - Top
     - 1.5%
     - 10.5 mV
     - M1 and M2 rails, M5 and M6 straps as in the partition, M7 straps
       0.544 um wide at 10.8 um over the whole top, fed at bump points on M7
       32.4 um apart on each rail
   * - Total
     - 2.0%
     - 14 mV
     -

The top carries 632 mW, 0.90 A a rail: four partitions of 81.4 mW, 32
payload macros of 5 mW and about 146 mW of its own cells. The partitions draw
the densest current, 116 mA over 25,400 um2 (4.6 uA/um2), against 2.6 uA/um2
over a bank and about 1.2 uA/um2 in the top's rows. Over a partition the top
has only M7, so a partition's current runs along its own M6 straps
(0.288 um at 5.4 um, 7.1 ohm a square as a sheet) to the nearest M7 strap,
and along that to a bump. The kit's sheet resistance is about 0.4 ohm a
square on M6 and M7.

We sized the grid with a periodic cell of this mesh at the partitions'
current, one bump a cell, fed over three M6 crossings under its 16 um pad.
Its drops are estimates of the top's share:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Bump pitch
     - M7 0.544 um at 5.4 um
     - M7 0.544 um at 10.8 um
   * - 43.2 um
     - 2.06%
     - 2.30%
   * - 32.4 um
     - 1.03%
     - 1.08%
   * - 21.6 um
     - 0.41%
     - 0.43%

The spread along the partitions' M6 straps sets the drop, and the M7 pitch
hardly moves it. We therefore keep M7 at 10.8 um, which leaves about 88% of
the M7 tracks to the top's signals and clock trees, and put the bumps 32.4 um
apart (three M7 pitches). Each rail's bumps stand on a square lattice, the
VSS lattice offset from the VDD one by half a pitch in both directions, and
each bump lands on the nearest M7 strap of its net. The bump points are given
to sign-off as the power sources: each bump's pad, 16 um long, lies on its
strap, so each bump is given as five points 4 um apart along the strap.

Signals route to M6 in the partition and to M7 at the top. M7 is vertical, so
no top wire crosses a partition from east to west, and top nets run in the
channels and strips.

Where the design departs from the requirements
----------------------------------------------

The requirements estimate 35,000 instances at the top and 275,000 in all, as
placed. Trial synthesis gives about 105,000 at the top even with the
descriptor queues in the partitions, and about 340,000 in all, so both
estimates are missed. The requirements win, and this stays open until the
first synthesis and a smaller storage design settle it.
