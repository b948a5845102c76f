014: the top's trees, port references and routed shift repair
================================================================

Causes
------

Run 013's misses at the top traced to four causes in the flow, none in the RTL:

- **Repeaters on every clock net.** The shift clock distribution put its repeaters in with the
  layout tool's clock net repair, which takes every clock net. On the built trees it put 437
  repeaters (BUFx3, every 60 um) into 162 nets, so core_clk reached the top's registers at up to
  1,142.8 ps with 478.4 ps of skew, and the shift hold repair behind it needed 13,881 buffers.
  The trees' nets are now held untouched while it runs: 26 repeaters go into the shift net
  alone.
- **Port references picked on ideal wires.** The SDC counts port delays from the register
  nearest the mean clock arrival, picked when the SDC is read, and each stage read it before it
  had parasitics. On the routed top the chosen register came 61 ps after the mean at SS; with
  the SDC read again on sign-off's own parasitics, the old layout shows the two input hold
  misses of run 013 (-22.0 and -9.8 ps at SS, against sign-off's -26.1). The top now reads its
  SDC again once each stage has parasitics (``PORT_REFERENCE_ON_WIRES``).
- **Select inverters and bare inputs.** Each root mux's select inverter, an INVx1 up to 150 um
  from its mux, gave the A2 pins 368.6 ps of slew; ``scan_mode`` is held by case analysis, so
  repair left that net alone. They become INVx4 after the tree. Placement's timing repair had
  folded the buffers of ``desc1_ready[0]`` and ``[1]`` into the gates behind them; after the
  tree each input that meets logic gets a buffer again (eight on this netlist).
- **Shift hold after routing.** Shift hold was repaired only at the tree, on estimated wires.
  A stage after detailed routing (``flow/shift_eco.tcl``) now times the routed top in shift,
  repairs hold and routes again: it found -76.8 ps and ended at +5.0 ps in the layout's own
  extraction, with 237 hold buffers.

The bump plan now gives each bump five source points, 4 um apart along its M9 strap under a
16 um pad, in place of one point at its centre.

Figures
-------

All three layouts at eight threads from the same synthesized and placed netlist. Flow figures
are the layout's own extraction (func, SS setup, every corner hold). Commit 18949d4 differs from
2035fea only in the routed shift repair, which leaves the outputs out (50 hold buffers in place
of 237; see below).

.. list-table::
   :header-rows: 1

   * - Figure
     - 3d93c60 (run 013)
     - 2035fea
     - 18949d4
   * - Global route overflow
     - 406 tracks
     - 16 tracks, no gcell edge short
     - as 2035fea
   * - Setup WNS / TNS after global route repair
     - -91.2 / -1,182 ps
     - -15.4 / -39.6 ps
     - as 2035fea
   * - Routed setup / hold WNS (flow, func, before the shift repair)
     - +0.6 / +4.6 ps
     - +2.7 / +5.3 ps
     - as 2035fea
   * - Routed shift hold (flow), before / after the shift repair
     - not repaired
     - -76.8 / +5.0 ps, 237 buffers
     - -76.8 / +5.0 ps, 50 buffers
   * - Router violations
     - 5,924, all at the notch pins
     - 5,924
     - 5,924
   * - Hold buffers
     - 26,673, 2,117 um2, 9.00%
     - 13,895, 1,034 um2, 4.59%
     - 4.54%
   * - core_clk insertion / skew at the top
     - 1,142.8 / 478.4 ps
     - 556.9 / 114.0 ps
     - 556.9 / 114.0 ps
   * - core_clk at the partition pins
     - 448 to 543 ps
     - 266.8 to 297.4 ps
     - as 2035fea
   * - Flat setup, func SS
     - -119.8 ps
     - -72.4 ps
     - +3.1 ps
   * - Flat hold, func SS / TT / FF
     - -94.4 / -52.5 / -32.9 ps
     - +17.6 / +10.6 / +4.9 ps
     - +17.6 / +10.6 / +4.9 ps
   * - Flat hold, shift SS / TT / FF
     - -173.5 / -101.6 / -105.6 ps
     - +1.8 / -25.2 / -61.8 ps
     - +1.8 / -35.8 / -61.8 ps
   * - pclk3 skew across the levels
     - 108.7 ps
     - 12.9 ps
     - 12.9 ps
   * - Fill instances
     - about 1.0 million
     - 982,861
     - 982,861

Own checks of the rebuilt top
-----------------------------

``make targets clocks clocks-flat flat routed`` and the equivalence, scan shift and four-state
runs on the layout of commit 18949d4 (the last three gave the same verdicts on 2035fea):

.. code-block:: text

    rxbuf.hold_buffer_area_pct                 4.54       <6 PASS
    rxbuf.slvt_cell_pct                       13.73     <=35 PASS
    rxbuf.channel_max_um                      11.95     <=12 PASS
    rxbuf.core_clk.insertion_ps               556.9    <=650 PASS
    rxbuf.core_clk.skew_ps                    114.0    <=120 PASS
    rxbuf.pclk3.insertion_ps                  188.7    <=380 PASS
    rxbuf_flat.core_clk.insertion_ps          556.9    <=650 PASS
    rxbuf_flat.core_clk.skew_ps               114.0    <=120 PASS
    rxbuf_flat.pclk3.skew_ps                   12.9     <=60 PASS
    rxbuf_flat.func.SS.setup_slack_ps           3.1      >=0 PASS
    rxbuf_flat.func.SS.hold_slack_ps           17.6      >=0 PASS
    rxbuf_flat.shift.TT.hold_slack_ps         -35.8      >=0 OPEN
    rxbuf_flat.shift.FF.hold_slack_ps         -61.8      >=0 OPEN
    rxbuf_flat.unannotated_drivers                0        0 PASS
    rxbuf.routed.func.setup_slack_ps            2.7      >=0 PASS
    rxbuf.routed.func.hold_slack_ps             5.3      >=0 PASS
    rxbuf.routed.shift.hold_slack_ps            5.1      >=0 PASS
    rxbuf.routed.router_violations             5924        0 OPEN
    equivalence: rxbuf, 32 s, exit 0
    scan: PASS, 112 chains of rxbuf
    fourstate: PASS, 88512 samples, none unknown, every fc_ready up

The hold buffers of 2035fea hold 1,034 um2: 690.7 inside the top, 178.1 for scan, 96.8 at the
boundary, 45.0 at macro inputs and 23.4 at crossings. The macros are clocked 60.3 ps ahead of
the registers (60 planned) and the boundary capture registers 49.8 ps ahead (50 planned).

On 2035fea, flat setup failed on the fc credit outputs of ports 2 and 3 (``fc3_cplh[1]`` worst),
which the routed shift repair had given three hold buffers each for their shift output hold. On
18949d4 those outputs keep their route-stage delay. Flat shift hold then fails at TT on port 3's
fc outputs (their output hold in shift) and at FF on five synchronizer first stages inside port
3's partition, where the top's shift clock reaches the partition's pclk pin ahead of its
core_clk pin.

Whole sign-off run of the top
-----------------------------

``signoff run -j 12 signoff/rxbuf.toml --record`` on the layout of commit 2035fea, both modes
and every corner, alone on the machine but for short own checks (its sign-off process at up to
30 GB, 35 GB in all while it cut the DRC windows). It was stopped 3 h 18 min in, with these
results:

.. code-block:: text

    PASS  lock         2 of 2 items passed, 0 s
    OPEN  size         1 of 2 items passed, 52 s
    PASS  design       14 of 14 items passed, 64 s
    PASS  structure    7 of 7 items passed, 85 s
    PASS  bench        20 of 20 items passed, 102 s
    PASS  coverage     3 of 3 items passed, 246 s
    PASS  equiv        6 of 6 items passed, 270 s
    PASS  rtl          6 of 6 items passed, 684 s
    PASS  gatesim      24 of 24 items passed, 830 s
    PASS  placement    4 of 4 items passed, 1017 s
    PASS  mutants      2 of 2 items passed, 1076 s
    PASS  lvs          7 of 7 items passed, 1390 s
    PASS  crossings    6 of 6 items passed, 1739 s
    PASS  grid         7 of 7 items passed, 1927 s
    PASS  drc          3 of 3 items passed, 3070 s
    FAIL  electrical   13 of 16 items passed, 5584 s
            fail pending/slew/func/SS: nothing fails under the pending row rxbuf:electrical:slew/func/SS: remove the row
            fail pending/slew/shift/SS: nothing fails under the pending row rxbuf:electrical:slew/shift/SS: remove the row
            fail pending/port_buffers: nothing fails under the pending row rxbuf:electrical:port_buffers: remove the row
    PASS  parasitics   3 of 3 items passed, 5587 s
    FAIL  slack        44 of 52 items passed, 5597 s
            fail output_setup/func/SS: -0.070985 ns (at least 0), u_port3/fc_cplh[1] to fc3_cplh[1]; 65 of 3254 endpoints miss, by 1.741 ns in all
            fail pending/hold/func/SS: nothing fails under the pending row rxbuf:slack:hold/func/SS: remove the row
            (and so for hold/func/TT, FF, hold/shift/SS, TT, FF and output_hold/shift/FF)
    PASS  macros       11 of 11 items passed, 5597 s
    PASS  corners      11 of 11 items passed, 5600 s

The DRC deck ran on 938 of the die's windows and found nothing. Every hold check passes, in func
(worst +17.6 ps at SS, +10.5 ps at TT) and in shift (worst +3.0 ps at FF), and so do the slews
at the clock mux inputs (the worst pin is at 302 ps against 320) and the port buffers; the rows
of run 013's misses fail only because nothing fails under them any more, and are gone. The one
miss is func setup at the fc credit outputs of port 3 (61 endpoints) and port 2 (4), whose path
went from the partition's pin through the top's output buffer and three hold buffers that the
routed shift repair had put there for the outputs' shift hold.

The mutant run passes its bars and leaves four survivors: the aligner's end-of-packet lane
condition stuck at 1 (``rxbuf_port_align.sv:148``), the credit export counter's link reset
(``rxbuf_port_credit_export.sv:31``, as in the partition), the read side's power-on clear of the
crossing buffer stuck inactive (``rxbuf_port_cdc_read.sv:65``) and bit 0 of the drop event's
paid count stuck at 0 (``rxbuf_port_cdc_event.sv:57``). Each needs a better test.

The run did not end. Its timing audits (the port facts behind the sdc, constrained and
exceptions checks) run one mode at a time in one session each: the shift audit at SS had covered
3,943 of the top's 5,688 ports after 1 h 45 min, inputs at about 8 a minute, and the func audit
was still to come. At that rate the audits alone would have needed about 7 h more, past the end
of the session, so the run was stopped; routing, power, ir, clocks, sdc, constrained, exceptions,
levels, goals, faults and record did not report, and it wrote no record. The partition's whole
run, with a quarter of the ports and a fifth of the cells, took under an hour. A whole run of the
top has to start at the beginning of a session and have the session to itself.

The routed shift repair without the outputs (commit 18949d4)
-----------------------------------------------------------

Commit 18949d4 makes output hold false in the routed shift repair's session. The same repair
then takes 50 buffers and ends at +5.0 ps of shift hold in the layout's own extraction.

``signoff run -j 12 signoff/rxbuf.toml --only slack,electrical,ir,routing,clocks,power`` on that
layout, alone on the machine, stopped 1 h 24 min in when it too began the timing audits, which
its clocks check waits for:

.. code-block:: text

    PASS  power        8 of 8 items passed, 3118 s
    PASS  electrical   13 of 13 items passed, 4336 s
    FAIL  slack        45 of 47 items passed, 4337 s
            fail pending/output_hold/shift/TT: nothing fails under the pending row rxbuf:slack:output_hold/shift/TT: remove the row
            fail pending/output_hold/shift/FF: nothing fails under the pending row rxbuf:slack:output_hold/shift/FF: remove the row

Its VDD analysis had ended before the ir check reported: 2.62% of drop (18.4 mV worst, 1.59 mV
on average) against 1.5%, with five source points a bump (2.71% with one in run 013). The worst
nodes are those where each partition's current enters the top's grid, one node a partition; the
top's own cells see at most 10.4 mV (1.49%). How the analysis places a hardened block's current
is not yet traced. Routing, clocks and ir did not report.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS
     - Hold WNS
     - Output hold WNS
   * - func, SS / TT / FF
     - +13.1 / +149.8 / +223.6 ps
     - +17.6 / +10.5 / +5.1 ps
     - met
   * - shift, SS / TT / FF
     - met (over 2.8 ns)
     - +6.3 / +6.4 / +3.0 ps
     - +101.7 / +60.1 / +9.2 ps

Every setup and hold check is met; the two rows that listed port 3's shift output hold fail only
because nothing fails under them, and are gone. Those rows had come from the layout tool's
timing of the final layout read in sign-off's order (-45.6 ps at TT, -72.4 ps at FF on
``fc3_npd[4]``), which sign-off does not bear out (+60.1 and +9.2 ps): in the layout tool the
SDC's helper picks the port delays' reference register by its own reading of the mean arrival,
and for the shift clock it picked another register than sign-off. The same holds for flat
timing's -35.8 ps at TT on those outputs. Func setup at port 3's fc outputs is back at +121.5 ps
in the layout tool and met in sign-off.

Shift clock arrivals with both corners loaded
---------------------------------------------

Timed one corner a session on the layout of 18949d4 (its final extraction, then the shift SDC),
the partitions' pclk pins see the shift clock ahead of their core_clk pins by 2, 16, 33 and 43
ps at SS (ports 0 to 3) and by 36, 37, 52 and 70 ps at FF. A session with both corners loaded,
as the flow's tree stage and routed shift repair use, reads port 3's lead on the routed layout
before that repair as 231.4 ps at SS and 132.2 ps at FF, and port 2's as 104.2 and 64.0 ps.

A trial matched the pclk branches again after routing from that two-corner reading: it put 8
more delay cells before port 3's mux and 4 before port 2's, routed them, and the one-corner
reading then showed port 3's pclk pin 218 ps and port 2's 99 ps behind their core_clk pins,
with 1,839 shift hold buffers added by the repair that followed. It was dropped, and the layout
of 18949d4 stands. The tree stage's match of the shift branches and the routed shift repair both
need their readings from one-corner sessions; whether the -76.8 ps that the routed repair
mended is real is not known.

Measured one corner a session on the routed layout, one delay cell of the shift branches
(BUFx4) gives 48.9 ps at SS and 22.9 ps at FF, and the leads at SS and FF differ by 20 to 33
ps for every port, since the pclk branch and the core tree scale unlike between the corners. No
count of such cells brings port 3's pclk pin within 40 ps of its core_clk pin at both corners:
one more cell leaves it 6.3 ps behind at SS and 46.8 ps ahead at FF, two leave it 55.2 ps behind
and 23.9 ps ahead. The branch needs a finer delay step, or a pclk branch that scales with the
core tree.

Unannotated drivers in flat timing
----------------------------------

The 21 loaded drivers without parasitics that flat timing counted at the top were the open
carry and sum outputs (CON, SN) of adders: the netlist leaves those pins without a net, and the
check counted a pin without a net as loaded. It now counts a pin that the netlist leaves open
with the drivers that have no load, and still counts a net that it cannot find as loaded. Flat
timing of 18949d4 then annotates every loaded driver. The check is seen to fail on the routed
partition read with the parasitics of its first net alone (``make annotation-fault``: 72,834
loaded drivers unannotated).

IR drop of the layout of 18949d4
--------------------------------

``signoff run -j 12 signoff/rxbuf.toml --only ir`` on that layout:

.. code-block:: text

    FAIL  ir           0 of 2 items passed, 1916 s
            fail drop/VDD: 2.6244 % (at most 1.5), 18.4 mV at u_port1 (262.953, 83.517)
            fail drop/VSS: 2.7671 % (at most 1.5), 19.4 mV at u_port1 (262.953, 83.133)

Both misses stand in ``signoff/pending``.
