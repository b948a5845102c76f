Interface specification
=======================

rxbuf has four receive ports, numbered N = 0 to 3, and one APB slave. Each
port takes TLPs from its data link layer on its own link clock, returns flow
control credits on the same clock, and hands each good TLP to the crossbar as
a descriptor and a list of 64-byte payload blocks, which the crossbar reads
back through a fixed-latency read port. S stands for ``SLOTS`` (2 in this
release) and E for ``SLOTS`` + 1.

A cycle of a clock is the period that ends at one of its rising edges. An
input is sampled at that edge, and an output that the block drives in the
cycle is stable before it. Every output on ``core_clk`` and ``pclkN`` comes
from a register.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 16 18 11 55

   * - Clock
     - Reset
     - Period
     - Use
   * - ``core_clk``
     - ``core_rst_n``
     - 0.952 ns
     - Descriptor output, read port, payload storage, and the core side of
       each port.
   * - ``pclkN``
     - ``pclkN_rst_n``
     - 1.000 ns
     - Receive bus and credit outputs of port N. Each is asynchronous to
       ``core_clk`` and to the others.
   * - ``apb_clk``
     - ``apb_rst_n``
     - 10 ns
     - APB registers, and the shift clock of all roots when ``scan_mode``
       is 1.

Every reset is active low and belongs to the clock on its row. What each does
is given in `Resets`_.

Receive bus
-----------

Ports
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - Signal
     - Dir
     - Width
     - Meaning
   * - ``rxN_valid``
     - in
     - 1
     - A beat is present. When it is 0 the other ``rxN_`` inputs are
       ignored.
   * - ``rxN_data``
     - in
     - 512
     - Dword k in bits [32k+31:32k]. Byte 0 of a dword is its bits [31:24].
   * - ``rxN_sop``
     - in
     - S
     - Start slot i holds a TLP start.
   * - ``rxN_sop_dw``
     - in
     - 4S
     - Dword index (0 to 15) of the first header dword of start i, in
       bits [4i+3:4i]. Ignored when bit i of ``rxN_sop`` is 0.
   * - ``rxN_eop``
     - in
     - E
     - End slot j holds a TLP end.
   * - ``rxN_eop_dw``
     - in
     - 4E
     - Dword index of the last dword of end j, in bits [4j+3:4j]. Ignored
       when bit j of ``rxN_eop`` is 0.
   * - ``rxN_end_bad``
     - in
     - E
     - End j is nullified (EDB). Ignored when bit j of ``rxN_eop`` is 0.

All are sampled on ``pclkN``. A beat is accepted when ``rxN_valid`` is 1
at a rising edge of ``pclkN`` at which ``fcN_ready`` is also 1. A beat
offered while ``fcN_ready`` is 0 is dropped, and so may be a beat offered in
the two cycles before ``fcN_ready`` falls. A beat dropped in those two cycles
sets no STATUS bit.

Framing
~~~~~~~

A TLP occupies consecutive dwords from its start to its end and may span any
number of beats, including beats with ``rxN_valid`` at 0 in between. Dwords
outside a TLP are ignored. Starts fill the slots from slot 0 upward, and so
do ends. The dword indices of the valid starts rise strictly with the slot
number, and so do those of the valid ends.

The block keeps one framing state per port, open or closed, which is closed
after each reset. Taking the valid starts and ends of a beat in dword order,
a start must find the state closed and an end must find it open. A start and
an end on the same dword are never valid.

A beat that breaks any rule of this section has a framing error. It is
dropped whole, including the TLPs that start in it, and sets STATUS bit 5.
A TLP that was open before the beat is treated as if it had ended with
``end_bad`` at that point, and so also sets STATUS bit 4. The framing state is
closed after the beat.

The crossing buffer does not fill while the partner keeps within the
counters, nullified TLPs included. With ``SLOTS`` = 3 the core side pauses the
credit counters while the buffer backs up (Credit outputs), since short TLPs
at three starts a beat can outrun the aligner (rxbuf specification, section
Rates). A beat that finds the buffer full is dropped
and sets STATUS bit 6, and the TLP that was open is rolled back as if it had
ended with ``end_bad`` (STATUS bit 4). The rest of that TLP is discarded when
it arrives, and later beats that find the buffer full are treated alike.

TLP types and credit classes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The class and charge come from the first header dword (DW0): Fmt in bits
[31:29], Type in [28:24], TD in bit 15 and Length in [9:0], where a Length of
0 means 1024 dwords. Fmt bit 0 selects a 4-dword header and Fmt bit 1 says
that the TLP carries data. The block accepts exactly these combinations:

.. list-table::
   :header-rows: 1
   :widths: 16 26 34 10 14

   * - Fmt
     - Type
     - TLP
     - Class
     - Data
   * - 000, 001
     - 0 0000
     - MRd
     - NP
     - no
   * - 000, 001
     - 0 0001
     - MRdLk
     - NP
     - no
   * - 010, 011
     - 0 0000
     - MWr
     - P
     - yes
   * - 000
     - 0 0010
     - IORd
     - NP
     - no
   * - 010
     - 0 0010
     - IOWr
     - NP
     - yes
   * - 000
     - 0 0100, 0 0101
     - CfgRd0, CfgRd1
     - NP
     - no
   * - 010
     - 0 0100, 0 0101
     - CfgWr0, CfgWr1
     - NP
     - yes
   * - 010, 011
     - 0 1100, 0 1101, 0 1110
     - FetchAdd, Swap, CAS
     - NP
     - yes
   * - 001
     - 1 0rrr
     - Msg
     - P
     - no
   * - 011
     - 1 0rrr
     - MsgD
     - P
     - yes
   * - 000
     - 0 1010
     - Cpl
     - Cpl
     - no
   * - 010
     - 0 1010
     - CplD
     - Cpl
     - yes
   * - 000
     - 0 1011
     - CplLk
     - Cpl
     - no
   * - 010
     - 0 1011
     - CplDLk
     - Cpl
     - yes

Every TLP of the table is charged one header credit of its class. A TLP with
data is also charged ceil(Length / 4) data credits of 16 bytes. A TLP without
data is charged no data credit, whatever its Length field holds, because a
read's Length is the amount requested. The digest is not charged. Byte
enables, the poisoned bit (EP) and the digest are passed on unchecked.

The framed length of a TLP is the number of dwords from its start to its end.
It must equal the header length (3 or 4) plus Length for a TLP with data, plus
one when TD is 1.

TLP outcome
~~~~~~~~~~~

Each TLP is checked at its header, in the order of the TLPs on the link, and
the check records the charge that the TLP actually made. The outcome is
decided at its end.

* A TLP is **over credit** when its header or data charge exceeds what its
  class has free (allocated minus received, see `Credit outputs`_). It is not
  charged, and its recorded charge is zero.
* A TLP is **malformed** when its Fmt and Type are not in the table, when it
  carries data and its Length is above 64 dwords (256 bytes), or when its
  framed length differs from its header length. A malformed TLP of a known
  type that is not over credit is charged. A TLP of an unknown type has no
  class and is charged nothing.
* Otherwise the TLP is good and is charged.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - TLP
     - Ends with ``end_bad`` = 0
     - Ends with ``end_bad`` = 1
   * - Good
     - Descriptor and payload blocks delivered.
     - No descriptor. The recorded charge is undone from received. STATUS
       bit 4.
   * - Over credit
     - Dropped. STATUS bit 0, 1 or 2 for its class.
     - Dropped. Nothing is undone. STATUS bit 4.
   * - Malformed
     - Dropped. The recorded charge is released to allocated, which gives
       the partner its credits back. STATUS bit 3.
     - Dropped. The recorded charge is undone from received. STATUS bit 4.

A TLP that is over credit and malformed counts as over credit. An
end with ``end_bad`` releases no credits and sets neither the overflow nor the
malformed bit. A dropped TLP gets no descriptor and holds no block once its
end has been processed. A TLP that is open when its port's link side is cut
(a ``pclkN_rst_n`` or ``core_rst_n`` reset, or CTRL.enable at 0) is rolled
back like a nullified TLP but sets no STATUS bit.

A TLP that the partner sends within the credits that ``fcN_`` shows is never
over credit. A TLP beyond the allocated count when its header is checked is
always over credit. Between the two the outcome depends on releases that have
not yet reached the counters.

Payload blocks
~~~~~~~~~~~~~~

A good TLP with data holds ceil(Length / 16) blocks of 64 bytes, one to four.
Payload dword k (the dword after the header is dword 0) is stored in block
floor(k / 16), in bits [32m+31:32m] with m = k mod 16, in the byte order of
``rxN_data``. Payload byte 0 is therefore in bits [31:24] of dword 0 of the
first block. The dwords of the last block beyond the payload are not defined.
The digest is not stored in a block.

Credit outputs
--------------

.. list-table::
   :header-rows: 1
   :widths: 26 8 10 56

   * - Signal
     - Dir
     - Width
     - Meaning
   * - ``fcN_ready``
     - out
     - 1
     - The counters hold valid values and beats are accepted.
   * - ``fcN_ph``, ``fcN_nph``, ``fcN_cplh``
     - out
     - 8 each
     - Header credits allocated to P, NP and Cpl, modulo 256, Gray coded.
   * - ``fcN_pd``, ``fcN_npd``, ``fcN_cpld``
     - out
     - 12 each
     - Data allocated to P, NP and Cpl in 64-byte units, modulo 4096, Gray
       coded.

All are driven on ``pclkN``. Each class has an allocated and a received count
on the core side. Data is counted in 16-byte credits there (14 bits), and the
data output is the allocated count divided by four, rounded down, so credits
below a whole unit wait on the core side until they make one. The link layer
sends the data outputs with a data scale of 4.

A charge adds to received. A release adds to allocated. Credits are released
by these events:

* a read with free of a used block: ``rdN_req_dcred`` data credits of
  ``rdN_req_class``, and one header credit of that class when
  ``rdN_req_last`` is 1,
* the transfer of a descriptor with ``descN_nblk`` = 0: one header credit of
  its class,
* the good end of a malformed TLP: its recorded charge.

A rebase sets allocated to the class's loaded advertisement minus the credits
that TLPs still in the block hold, and sets received to zero. It happens after
each reset of the port's ``pclkN`` or core domain and when CTRL.enable goes
back to 1, and waits until each class has at least its minimum free: one
header credit, and 19 data credits for P and Cpl or 5 for NP.

Because the data outputs round down, up to three credits of a class can stay
hidden from the partner for good, once its consumed count is not a multiple
of four. The data minimums are therefore the largest TLP of the class (16
credits for P and Cpl, 2 for an NP AtomicOp) plus those three credits.

While ``fcN_ready`` is 1, each counter only moves forward and advances by at
most two codes per ``pclkN`` cycle, because the core side steps each counter
by at most one code per ``core_clk`` cycle. With ``SLOTS`` = 3 the core side
steps no counter while it sees 16 or more beats in the crossing buffer, and
its view of the write pointer lags by up to five beats. When ``fcN_ready``
rises, each counter shows the credits that its class has free, or fewer while
a recent release is still stepping through. These are the amounts for flow control
initialization, and they are never zero. While ``fcN_ready`` is 0
the counters are not defined. ``fcN_ready`` is 1 only while the port's
``pclkN`` and core domains are both out of reset, CTRL.enable is 1 and the
last rebase has completed.

Descriptor output
-----------------

.. list-table::
   :header-rows: 1
   :widths: 20 8 10 62

   * - Signal
     - Dir
     - Width
     - Meaning
   * - ``descN_valid``
     - out
     - 1
     - A descriptor is offered.
   * - ``descN_ready``
     - in
     - 3
     - The crossbar takes class c when bit c is 1: [0] P, [1] NP, [2] Cpl.
   * - ``descN_class``
     - out
     - 2
     - 0 P, 1 NP, 2 Cpl.
   * - ``descN_hdr``
     - out
     - 128
     - Header DW0 in [31:0] up to DW3 in [127:96], each as on
       ``rxN_data``. DW3 is 0 for a 3-dword header.
   * - ``descN_ecrc``
     - out
     - 32
     - The digest when TD is 1, otherwise 0.
   * - ``descN_nblk``
     - out
     - 3
     - Blocks of the TLP, 0 to 4.
   * - ``descN_blk``
     - out
     - 40
     - Block k of the TLP in [10k+9:10k], for k below ``descN_nblk``. Other
       entries are not defined. A block number holds the bank in [9:8] and
       the row in [7:0].

All are on ``core_clk``. A descriptor moves when ``descN_valid`` and
``descN_ready[descN_class]`` are both 1 at a rising edge. The crossbar must
drive ``descN_ready`` without waiting for ``descN_valid``. A descriptor that
is offered and not taken may be replaced in the next cycle by another one that
is eligible. The crossbar must therefore act only on a transfer.

The block holds up to 32 descriptors of a port in three class queues. Within a
class, descriptors leave in the order of their TLPs on the link. A posted
descriptor may pass older NP and Cpl descriptors. An NP or Cpl descriptor
never passes an older posted one. NP and Cpl descriptors may pass each other.
An offer that is not taken stays in the next cycle. It gives way to another
eligible class only once its own ready bit has been 0 at W edges running, so a
class with its ready bit held at 0 does not stop the others. W belongs to the
class and is 8 after a core reset and after each transfer of the class. A
give-way doubles W, up to 512, when the ready bit of the class has been 1 at
an edge since the class last gave way (or since the core reset). A new offer
goes by round robin among the eligible classes. It passes over a class whose
ready bit has been 0 at the last W - 1 edges and at every edge since the class
last gave way (or since the core reset), unless no other class is eligible. A
class is not offered in the cycle after one of its transfers, and a stream of
a single class moves at most two descriptors in six cycles.

A class whose ready bit is 1 at least once in every 512 consecutive edges has
each of its descriptors taken, whatever the ready bits of the other classes
do.

A descriptor is offered only after all blocks of its TLP are written (or
lost, see `Block writes`_). A read of one of its blocks in the cycle after the
transfer therefore returns the payload.

Read port
---------

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - Signal
     - Dir
     - Width
     - Meaning
   * - ``rdN_req_valid``
     - in
     - 1
     - A read request.
   * - ``rdN_req_blk``
     - in
     - 10
     - Block number.
   * - ``rdN_req_free``
     - in
     - 1
     - Free the block after reading it.
   * - ``rdN_req_last``
     - in
     - 1
     - With free, this is the last block of the TLP to be freed.
   * - ``rdN_req_class``
     - in
     - 2
     - With free, the class of the block's TLP.
   * - ``rdN_req_dcred``
     - in
     - 3
     - With free, the data credits of this block, 1 to 4.
   * - ``rdN_data_valid``
     - out
     - 1
     - Read data is present.
   * - ``rdN_data``
     - out
     - 512
     - The block, dword m in [32m+31:32m].

All are on ``core_clk``. A request is taken in each cycle in which
``rdN_req_valid`` is 1, and ``rdN_data_valid`` and ``rdN_data`` answer it
four cycles later. There is no back pressure, and a bank can be read in
consecutive cycles.

With ``rdN_req_free`` at 1, the block's bit in the free bitmap goes from used
to free, and only if it was used are credits released as given under `Credit
outputs`_. For block k of a TLP of Length L, ``rdN_req_dcred`` must be
min(4, ceil(L / 4) - 4k), so that the blocks of a TLP together release its
data charge. ``rdN_req_last`` must be 1 on one freeing request of each TLP
with data, the last of them, in whatever order the crossbar frees the blocks.

A read of a block that is free when the request is taken returns the last
data written to that block (not defined if none was written since power-on)
and sets STATUS bit 7. With free, it changes nothing and releases nothing.

Block writes
------------

The partition passes up to two blocks of a port a cycle to the top, and the
two blocks of one cycle always go to different banks. Each bank has one write
register. A block goes to a bank that holds a free block, first to one that is
neither read in its write cycle nor holding a waiting block. Among equal banks
the allocator prefers the one with the most free blocks, a preference that the
testbench does not check. A block given to a bank that is being read waits in
the bank's write register until the bank is not read, and a read of that block
meanwhile returns it from the register.

A block is lost, and STATUS bit 8 is set, when the blocks of a cycle outnumber
the banks that have a free block and room in their write register. This needs
every free block to lie in at most two banks: either in one bank with two
blocks arriving in one cycle, or in two banks while the crossbar reads one of
them in two cycles running. The descriptor of a TLP that lost a block is still
offered, but its block list is not defined.

While the partner keeps within its credits, at most 32 TLPs hold blocks (one
header credit each) and no more than 128 of the 1024 blocks are in use, so
each bank keeps at least 128 free blocks. No block then waits or is lost.

APB registers
-------------

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - Signal
     - Dir
     - Width
     - Meaning
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - APB control.
   * - ``apb_paddr``
     - in
     - 12
     - Byte address. Bits [1:0] are ignored.
   * - ``apb_pwdata``
     - in
     - 32
     - Write data.
   * - ``apb_prdata``
     - out
     - 32
     - Read data, valid in the access phase.
   * - ``apb_pready``
     - out
     - 1
     - 0 while the APB logic is in reset, which holds a transfer in its
       access phase until the reset ends. Outside reset transfers have no
       wait state.
   * - ``apb_pslverr``
     - out
     - 1
     - Error response, valid in the access phase.
   * - ``apb_irq``
     - out
     - 1
     - Interrupt, registered: OR over the ports of STATUS[8:0] AND
       IRQ_EN[8:0].

All are on ``apb_clk``. A write takes effect at the end of its access phase.
Port N's registers lie at 0x040 × N plus the offset below. Any other address
reads 0 and ignores writes, both with ``apb_pslverr`` at 1. Bits not listed
read 0 and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 9 12 12 12 55

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - CTRL
     - RW
     - 0x1
     - [0] enable. At 0 the port acts as in a link reset, and ``fcN_ready``
       falls within twelve ``pclkN`` cycles of the access phase that writes
       0. Going back to 1 starts a rebase.
   * - 0x04
     - ADV_PH
     - RW
     - 16
     - [7:0] advertised P header credits.
   * - 0x08
     - ADV_PD
     - RW
     - 480
     - [11:0] advertised P data, 64-byte units.
   * - 0x0C
     - ADV_NPH
     - RW
     - 8
     - [7:0] NP header credits.
   * - 0x10
     - ADV_NPD
     - RW
     - 40
     - [11:0] NP data units.
   * - 0x14
     - ADV_CPLH
     - RW
     - 8
     - [7:0] Cpl header credits.
   * - 0x18
     - ADV_CPLD
     - RW
     - 480
     - [11:0] Cpl data units.
   * - 0x1C
     - LOAD
     - W1S, RO
     - 0
     - [0] writing 1 sends the six ADV values to the port's core side. Reads
       1 until the core side has taken them.
   * - 0x20
     - STATUS
     - W1C
     - 0
     - Sticky: [0] overflow P, [1] overflow NP, [2] overflow Cpl,
       [3] malformed, [4] nullified, [5] framing error, [6] beat dropped,
       [7] read of a free block, [8] block write lost. Live, read only:
       [16] link up (``fcN_ready``).
   * - 0x24
     - IRQ_EN
     - RW
     - 0
     - [8:0] interrupt enable per STATUS bit.
   * - 0x100
     - ID
     - RO
     - 0x52584246
     - Fixed, at 0x100 alone and not per port. A write is ignored with
       ``apb_pslverr`` at 1.

A write of 1 to LOAD is refused with ``apb_pslverr`` at 1, and nothing is
sent, when a load is pending or when the values break any of these rules:

* each header advertisement is at least 1,
* P and Cpl data are at least 5 units and NP data at least 2,
* the header advertisements add up to 32 or less,
* the data advertisements plus ceil(3/4 × the sum of the header
  advertisements) add up to 1024 or less.

A write to an ADV register while a load is pending is ignored with
``apb_pslverr`` at 1. Loaded values take effect at the port's next rebase.
The core side returns to the default advertisement (the ADV reset values) at a
core reset, so a load must be repeated after one.

A STATUS bit is set within six ``apb_clk`` cycles of the edge at which the
beat or read request that causes it is on the pins, and ``apb_irq`` follows
one cycle later. Bits 0 to 4 are judged on the core side, so for them the
beats ahead of the causing beat in the crossing buffer add their time, at most
64 beats of two ``core_clk`` cycles each. Bit 6 is set by a beat dropped while
``fcN_ready`` is 0 and the port's ``pclkN`` and core domains are out of
reset. Beats dropped during either reset may set it or not.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Case
     - Outcome
   * - Two write slots and a read on one bank in one cycle
     - Never happens. The read is served, the two blocks go to different
       banks, and a block given to the bank being read waits in its write
       register.
   * - A read and an allocation of the same block
     - A block is handed out only while free. A read taken in the cycle in
       which its block is handed out is a read of a free block (previous
       contents, STATUS bit 7). From the next cycle on, a read returns the
       new block, whether written or still waiting. A read with free returns
       the data stored before the free, and the block is not written again
       before that read has taken its data.
   * - A read of a free block
     - Stale data, STATUS bit 7, and with free nothing is released.
   * - A release and a charge of one class in one cycle
     - Both take effect. Whether the over-credit check of a TLP in that
       cycle counts the release is free, because no exported credit can
       depend on it.
   * - Several charges, undos and releases of one class in one cycle
     - All take effect. TLPs are checked in link order, each after the
       charges and undos of the TLPs before it.
   * - A W1C of a STATUS bit and its event in one cycle
     - The bit stays set.
   * - A write of 1 to LOAD in the cycle in which the core side takes a
       pending load
     - Judged as pending: refused. LOAD then reads 0.
   * - A write of 1 to LOAD while a load is pending
     - Refused with ``apb_pslverr``, nothing sent.
   * - A load pending at a core reset
     - A load that the core side takes up to edge 2 after the
       ``core_rst_n`` pin falls is lost with the reset, though LOAD may
       still read 1 when the pin falls. LOAD then reads 0, and software
       must write the load again. A load not taken by then completes after
       the reset. Whether its values take effect at the rebase that follows
       the reset or at the next one is free.
   * - A descriptor offered while its class's ready falls
     - Stays offered or is replaced by another eligible one. Only a
       transfer counts.

Resets
------

Every reset pin is active low and may fall at any time. Each goes through a
synchronizer of two flops and then two more flops in its domain, and the
logic behind it enters and leaves reset on clock edges. Counting the rising
edges of the domain's clock after the pin changes, with the pin changed well
away from an edge:

* after the pin falls, the logic runs normally at edges 1 and 2 and is reset
  from edge 3 on, while the registered outputs still show normal operation at
  edge 3 and the reset state from edge 4 on,
* after the pin rises, the logic is still reset at edge 4 and runs normally
  from edge 5 on, so edge 5 is the first cycle after the reset ends.

A pin changed close to an edge can add one cycle. No port accepts a transfer
while the logic behind it is in reset. A reset of one domain alone never
clears a Gray pointer or counter that another domain samples. At power-on
all reset pins must be low together for at least four cycles of the slowest
clock.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Reset
     - While in reset
     - After it ends
   * - ``pclkN_rst_n``
     - ``fcN_ready`` is 0 and beats are dropped. The core side discards the
       beats still in the crossing buffer and rolls back the TLP that was
       cut. TLPs already past the buffer are delivered, and descriptors,
       reads and the other ports go on.
     - The rebase follows once each class has its minimum free, then
       ``fcN_ready`` rises. The first beat accepted is the first one
       offered while ``fcN_ready`` is 1.
   * - ``core_rst_n``
     - All queues are empty and all blocks free. ``descN_valid`` and
       ``rdN_data_valid`` are 0 and requests are ignored. Every
       ``fcN_ready`` falls within eight ``pclkN`` cycles of the
       ``core_rst_n`` pin falling, and beats are dropped. An event whose
       beat or read request is on the pins in the last six ``apb_clk``
       cycles before the pin falls, or up to edge 3 after it, may not set
       its STATUS bit, because the reset clears the core side's request to
       the APB side. For bits 0 to 4 the beats ahead in the crossing buffer
       add their time, as they do to the latency.
     - A read request at edge 5 is the first one served. Every port
       rebases with the default advertisement and raises ``fcN_ready``.
       The crossbar must drop the descriptors it took before the reset,
       because a read with free of such a block can free a block that a
       new TLP holds and release credits that were never charged.
   * - ``apb_rst_n``
     - Transfers wait with ``apb_pready`` at 0. Every register returns to
       its reset value, STATUS is cleared and ``apb_irq`` is 0.
     - A transfer waiting in its access phase, or one whose setup phase is
       at edge 4, completes at edge 5 on the registers' reset values.
       The core side keeps the advertisement it was loaded with, and
       CTRL.enable is 1 again.
       An event in the last six ``apb_clk`` cycles before the reset ends may
       still set its bit once it has ended.

Around a ``core_rst_n`` assertion, descriptor transfers and read data at
edges 1 to 3 happen normally, and a read request whose data would come at
edge 4 or later is lost. Around a ``pclkN_rst_n`` or ``core_rst_n``
assertion, a TLP that was accepted is either delivered whole or dropped
without a descriptor, and its credits are accounted in the same way. The
counters stay consistent. ``apb_rst_n`` must not be asserted while LOAD reads
1, because the core side may then take a mix of old and new values.

Scan
----

.. list-table::
   :header-rows: 1
   :widths: 18 8 10 64

   * - Signal
     - Dir
     - Width
     - Meaning
   * - ``scan_mode``
     - in
     - 1
     - 1 selects ``apb_clk`` at all clock roots and holds all reset
       synchronizer output inactive. 0 in functional use.
   * - ``scan_en``
     - in
     - 1
     - 1 shifts the chains and enables all clock gates. 0 in functional
       use and for capture.
   * - ``scan_in``
     - in
     - 112
     - Chain inputs: [31:0] the top's own chains (chain 0 on ``apb_clk``,
       1 to 4 on ``pclk0`` to ``pclk3``, 5 to 31 on ``core_clk``),
       [32+20N+19:32+20N] partition N (chains 0 and 1 on ``pclkN``, 2 to 19
       on ``core_clk``).
   * - ``scan_out``
     - out
     - 112
     - Chain outputs, numbered as ``scan_in``.

The chains are stitched in the layout flow. The RTL ties ``scan_out`` to 0
and shift tests run on netlists. In ``shift`` mode the shift clock is 100 MHz.
``scan_out`` is valid only in shift. In functional use each bit follows the
last flop of its chain on every clock cycle and must not be sampled. With
``scan_en`` low, ``scan_in`` reaches no register.

Port budgets
------------

Delays count from the mean clock arrival at the port registers. Every input is
driven by a BUFx4 cell and each output drives 5 fF.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Ports
     - Clock
     - Input delay
     - Output delay
   * - ``rxN_``
     - ``pclkN``
     - 450 ps
     -
   * - ``fcN_``
     - ``pclkN``
     -
     - 400 ps
   * - ``rdN_req_``
     - ``core_clk``
     - 430 ps
     -
   * - ``rdN_data_valid``, ``rdN_data``
     - ``core_clk``
     -
     - 520 ps
   * - ``descN_``
     - ``core_clk``
     - 475 ps
     - 475 ps
   * - ``apb_``
     - ``apb_clk``
     - 4 ns
     - 4 ns
   * - ``scan_``, and every port in ``shift``
     - shift clock
     - 4 ns
     - 4 ns
