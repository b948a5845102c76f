011: the top routed for the first time, far from closed
=========================================================

The top was taken through its clock trees, the shift clock distribution, global and detailed
routing, fill and the GDS merge twice this milestone, both at eight threads: first with the
flow of commit f19c9e7, then with that of commit 92064e9, whose routed top is the one that
runs 010 and later judge.

Clock trees
-----------

The first tree went 20 levels deep with the library's own buffers, and the trunk from the
``core_clk`` pin to the root mux took 130 ps through BUFx3 repeaters. A call of
``repair_clock_nets`` after the tree added about 150 ps more, because the layout tool buffers
every long clock net with it, the trunks included. Trees of SLVT buffers, tried on the same
placement, took the top's registers from 772 to 646 ps; LVT buffers gave 682 ps and a coarser
clustering 806 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - First route
     - Second route
   * - core_clk latency after the tree (range at the tree's sinks)
     - 421 to 736 ps, 20 levels
     - 306 to 539 ps, 17 levels
   * - Hold buffers after global routing
     - 43,162
     - 27,564
   * - Setup repair buffers after global routing
     - 36,979
     - 35,363
   * - Global route overflow at the end
     - 24,660 tracks
     - 19,146 tracks
   * - Detailed route
     - 35,894 violations, extraction refused (10,879 faults)
     - 47,579 violations after four iterations a start, 70 wiring faults
   * - Setup WNS, func, SS (layout's extraction)
     - not extracted
     - -112.6 ps (TNS -29,521 ps)
   * - Hold WNS (layout's extraction)
     - not extracted
     - -101.6 ps

Shift clock. The shift net from ``apb_clk`` to the six root muxes was one unbuffered wire of
up to 1,060 um. One delay cell at a far mux then added hundreds of ps, the roots ended 78 to
607 ps past their targets and shift hold took 33,298 buffers. With repeaters every 60 um, and
the core root delayed until each partition's ``pclk`` pin leads its ``core_clk`` pin, every
root came within 13 ps of its target and shift hold took 12,267 buffers.

Routing
-------

Global routing overflows in two bands of every column: the 10.3 um channel between the
partition's north edge and the first bank row (its 1,392 pins, all on M3, turn there), and the
11 um channel between the two bank rows, both where the gap between the two bank pairs meets
them. These channels hold most of the repair cells (hold and setup buffers together are over
a third of the top's 176,530 cells). Detailed routing did not converge: after 30 minutes it
stalled near 25,000 violations and restarted on more tracks, so it is now cut at four
iterations a start. The router also counts 5,924 violations between the pins on the notch's
edges and the notch, which it takes as an obstruction and cannot mend. Those pins abut the
outline on its inner edges.

Own checks on the routed top (``make targets clocks clocks-flat flat``)::

    rxbuf.hold_buffer_area_pct                 9.51       <6 FAIL
    rxbuf.slvt_cell_pct                       22.05     <=35 PASS
    rxbuf.channel_max_um                      11.95     <=12 PASS
    rxbuf.core_clk.insertion_ps              1037.8    <=650 FAIL
    rxbuf.core_clk.skew_ps                    380.3    <=120 FAIL
    rxbuf_flat.func.SS.setup_slack_ps        -182.5      >=0 FAIL
    rxbuf_flat.func.FF.hold_slack_ps          -36.5      >=0 FAIL
    rxbuf_flat.shift.SS.hold_slack_ps        -197.9      >=0 FAIL

Worst paths of flat timing (``make flat``, both netlists with each partition copy's
parasitics, build/checks/flat/MODE_CORNER.*.rpt):

.. list-table::
   :header-rows: 1

   * - Mode, corner, check
     - Slack
     - Path
   * - func, SS, setup
     - -182.5 ps
     - ``u_store1.rd_data[298]`` to output ``rd1_data[298]``: two HB4xp67 hold cells on the
       output take 281 ps of the 952 ps, against 520 ps of output budget
   * - func, SS / TT / FF, hold
     - -55.1 / -58.4 / -36.5 ps
     - input ``rd1_req_free`` to ``u_store1.request_free_q``, then ``desc1_ready`` to
       ``u_desc1.ready_seen``
   * - shift, SS / TT / FF, hold
     - -197.9 / -127.6 / -98.7 ps
     - input ``rd1_req_free`` to ``u_store1.request_free_q`` (port 1's inputs reach registers
       whose shift clock comes late)

Here is an excerpt of the worst setup path::

     754.6  754.6   clock network delay (propagated)
      75.8  830.4 ^ u_store1.rd_data[298]$_DFF_P_/QN (SDFHx2_ASAP7_75t_SL)
     126.9  957.3 ^ rebuffer92729/Y (BUFx2_ASAP7_75t_R)
      46.2 1003.5 v rebuffer35665/Y (INVx4_ASAP7_75t_SL)
     121.9 1125.4 v hold124328/Y (HB4xp67_ASAP7_75t_R)
     159.1 1284.5 v hold124329/Y (HB4xp67_ASAP7_75t_R)
    -520.0 1102.6   output external delay
    -182.5   slack (VIOLATED)

The hold cells on the read data outputs come from the output hold budget, which counts from the
tree's mean arrival. A register clocked 755 ps late at the routed top leaves the output too
little setup time once they are in.

The partition pins see ``core_clk`` at 454 to 534 ps (about 350 planned), the macros 19 ps ahead
of the top's registers (60 planned) and the boundary registers 78 ps ahead (50 planned). The
routed netlist is proved equal to the RTL (21 s). The layout's clock tree was 539 ps at its
latest after the tree, so most of the 1,038 ps comes with the routing detours.

Next
----

The top's floorplan needs routing room where the partitions' north pins meet the bank rows:
pins on two layers and spread over the edge, wider channels at the pair gaps within the 12 um
target, fewer repair cells there (hold repair that the offsets do not move to the next stage),
and the notch pins set back from the outline. Not run here: a hold repair of the routed top, an
ECO, and the top's shift hold after routing.
