Integration notes
=================

rxbuf is placed once in the chip, as an L-shaped hard block around the
crossbar arbiter, which fills the notch in its north-east quarter. The four
receive ports face the PHYs on the south edge, and the descriptor and read
ports face the arbiter across the notch. Signals, registers and
timing at the pins are specified in the interface specification. This note
lists what the chip must provide and what it gets.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 18 16 20 46

   * - Pin
     - Frequency
     - Edge
     - Source
   * - ``core_clk``
     - 1.05 GHz
     - inner corner
     - the chip's core clock, shared with the crossbar
   * - ``pclk0`` .. ``pclk3``
     - 1.0 GHz
     - south, port's quarter
     - each port's PHY, asynchronous to the others
   * - ``apb_clk``
     - 100 MHz
     - west
     - the register bus clock, and the shift clock in test

The block's insertion is up to 650 ps on ``core_clk`` and 380 ps on
``pclkN``, and its Liberty view gives the figure per corner. The crossbar's
``core_clk`` registers on the descriptor and read ports must be balanced
against that insertion, because the port budgets count from the mean clock
arrival at the block's port registers.

Resets
------

Provide five active-low resets, one per clock: ``core_rst_n``,
``pclk0_rst_n`` .. ``pclk3_rst_n`` and ``apb_rst_n``. Each may be asserted at
any time and without a clock edge, and each is synchronized inside the block.

* At power-on, hold all five low together for at least 40 ns with all clocks
  running. The registers that two domains share are cleared only then.
* Each reset can later be used alone. A ``pclkN_rst_n`` reset follows the
  port's link reset or a PHY that stops, and it does not disturb the other
  ports, the descriptors already queued or the read port.
* A ``core_rst_n`` reset alone empties all queues and frees all blocks. The
  crossbar must drop its state for rxbuf at the same time.
* Do not assert ``apb_rst_n`` while the LOAD register reads 1.

Link layer
----------

The data link layer of port N must:

* format beats as the interface specification describes, with at most
  ``SLOTS`` starts and ``SLOTS`` + 1 ends a beat,
* start flow control initialization only after ``fcN_ready`` rises, taking
  the six ``fcN_`` counters as the initial credits (header scale 1, data
  scale 4),
* send TLPs only within the credits that the counters advertise, and treat a
  fall of ``fcN_ready`` as the end of the link session,
* synchronize the Gray-coded counters itself if it samples them on another
  clock.

Crossbar
--------

The crossbar must:

* take a descriptor only at a rising edge where ``descN_valid`` and
  ``descN_ready[descN_class]`` are both 1, and act only on such transfers,
  because an untaken descriptor can be replaced by another class,
* drive ``descN_ready`` from its own state, never waiting for
  ``descN_valid``. Holding one class's bit low stops only that class.
* read each block of a taken descriptor with free exactly once, giving the
  TLP's class, the block's data credits (min(4, ceil(L / 4) - 4k) for block k
  of a TLP of Length L) and ``rdN_req_last`` on the last freeing request of
  the TLP,
* expect read data exactly four cycles after each request, with no back
  pressure, and never read a block after it has freed it.

A TLP's header credit returns to the link only when its last block is freed,
and a TLP without data returns it when its descriptor is taken. A crossbar
that holds descriptors or blocks for long therefore throttles the link.

Registers and credits
---------------------

After power-on each port is enabled with the default advertisement (P 16
headers and 480 data units, NP 8 and 40, Cpl 8 and 480) and raises
``fcN_ready`` once its counters show it. To change the advertisement of a
port:

#. write the six ADV registers,
#. write 1 to LOAD and check that ``apb_pslverr`` is 0 (the values break a
   load rule otherwise),
#. poll LOAD until it reads 0,
#. write 0 and then 1 to CTRL.enable. The port rebases with the new values,
   and its link restarts initialization when ``fcN_ready`` rises again.

The new values also take effect at the next link reset of the port. A
``core_rst_n`` reset returns the block to the defaults, so software repeats
the load after one. ``apb_irq`` is level sensitive and stays high until the
enabled STATUS bits are cleared.

Scan
----

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Mode
     - ``scan_mode``
     - ``scan_en``
     - Clock at each root
   * - Functional
     - 0
     - 0
     - its own
   * - Shift
     - 1
     - 1
     - ``apb_clk``, 100 MHz
   * - Capture
     - 1
     - 0
     - ``apb_clk``

``scan_in`` and ``scan_out`` are 112 bits wide, one bit a chain. Bits [31:0]
are the top's own chains and bits [32+20N+19:32+20N] are the chains of port
N's partition, as listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 22 26 22

   * - Bits
     - Level
     - Root
     - Chains
   * - [0]
     - top
     - ``apb_clk``
     - 1
   * - [4:1]
     - top
     - ``pclk0`` to ``pclk3``
     - 4
   * - [31:5]
     - top
     - ``core_clk``
     - 27
   * - [32+20N+1:32+20N]
     - partition N
     - ``pclkN``
     - 2
   * - [32+20N+19:32+20N+2]
     - partition N
     - ``core_clk``
     - 18

Every chain stays within one root and one level, and no chain ends on the
first stage of a synchronizer. The partition's core_clk chains hold 1,022
flops each, over the 1,000 that the plan allows (10.2 us a load). The
reset synchronizer flops are not scanned, and ``scan_mode`` holds their
outputs inactive. Every scan port is timed with a 4 ns budget on the shift
clock.

The chip must not sample ``scan_out`` in functional use, where each bit
follows the last flop of its chain on every cycle. The functional constraints
give the scan ports' paths ten cycles of the root clock (the shift period) on
that basis. For ``scan_in`` the scan capture simulation (``make
scan-capture``) shows that with ``scan_en`` low it reaches no flop and no
output at either level.

Supplies
--------

rxbuf has one supply, VDD and VSS at 0.7 V, and its grid ends on M7, so M8
and above are free for the chip. The chip feeds each rail at the bump points
that the block's sign-off uses (signoff/rxbuf.power.toml): one bump every
32.4 um on each rail, on the M7 straps of its net, each with a 16 um pad
along the strap. The block draws about 632 mW, and its grid is sized for a
static drop of 1.5% with every bump point fed.

Hand-off views
--------------

``make handoff`` builds the views from the routed databases of both levels
and gathers them in ``build/handoff``. ``make signoff`` builds them too.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - File
     - Content
   * - ``rxbuf.gds``
     - the merged layout of the top with the four partitions. The SRAM
       macros are black boxes and are merged by the chip.
   * - ``rxbuf.lef``
     - abstract of ``rxbuf`` with its signal pins and the M7 supply straps as
       supply pins. Every layer
       up to the highest routed metal is obstructed over the L-shaped
       outline, and the notch is left free. ``SIZE`` is the bounding box.
   * - ``rxbuf_SS_func.lib`` .. ``rxbuf_FF_shift.lib``
     - timing model of ``rxbuf`` at SS, TT and FF in ``func`` and
       ``shift``, six files, with the partitions and macros by their views
       at the same corner
   * - ``rxbuf.v``, ``rxbuf_port.v``
     - netlists of both levels with the macros as instances and the scan
       chains stitched
   * - ``rxbuf_SS.spef`` .. ``rxbuf_port_FF.spef``
     - parasitics of each level at SS, TT and FF
   * - ``rxbuf.func.sdc`` .. ``rxbuf_port.shift.sdc``
     - constraints of each level in ``func`` and ``shift``
   * - ``rxbuf.pins.csv``
     - pin order of ``rxbuf``, generated from the routed DEF by
       ``flow/pin_order.py``

Each timing view is written in a session that holds its corner alone, from
the mode's constraints without their driving cells, so that the arcs leave
out the port driver. Each corner's parasitics are extracted in a session of
their own with that corner's rules. The kit has one set of extraction rules,
which sign-off also uses at every corner, so the three files of a level hold
the same wires. The constraints source sign-off's helper for the port
budgets (``at_mean_arrival``).

The pin order lists every signal pin by edge, in order along the edge, with
its direction, layer and position in microns. Edges are named by the way they
face: ``west``, ``north``, ``south``, and ``notch east`` and ``notch north``
for the two edges of the notch. Pins run west to east on horizontal edges and
south to north on vertical ones.

``make handoff-check`` reads each timing view back, requires the cell
``rxbuf`` with every signal pin of the abstract and its timing arcs, and
requires the abstract to obstruct every layer up to M7 and none above.
Figures that rest on the macros' typical timing views are estimates. The
README gives the sign-off state of the release, and the Makefile builds the
views from the databases of that release.
