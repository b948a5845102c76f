013: the top routes clean, and the whole runs of both levels
=============================================================

Congestion
----------

The top's global routing overflowed along one line in each column: the gap between the two bank
pairs, from the partition's north edge to the queue strip (run 011). That gap has no macro pins,
yet the placer had put about 1,000 bank register flops, 3,000 other gates, 1,750 setup buffers
and 500 hold buffers in column 0's gap alone, and it spread each bank's 512-bit write register
over the whole column. Every slot bit feeds the write registers of all four banks, so it must
cross the gap, and over the banks only M6 runs east to west. With the write registers spread
out, their data crossed the column a second time on its way to the macro pins.

Two changes to the floorplan, on the same netlist:

- a soft placement blockage over each column's pair gap, so that its M2 and M4 tracks stay for
  the crossings (the taps under it keep it from being a hard one);
- a placement region for each bank's write register in its pair's channel, beside the macro
  pins that it drives, as the plan places it.

All runs below are at eight threads from the placed netlist of the same synthesis. The layout's
own extraction gives the routed timing.

.. list-table::
   :header-rows: 1

   * - Figure
     - Flow of run 011
     - Pair gaps free
     - And write registers by their banks (commit 3d93c60)
   * - Global route overflow at the end
     - 19,146 tracks
     - 1,593 tracks
     - 406 tracks, no gcell edge short of tracks
   * - Setup WNS / TNS after global route repair (func, SS)
     - -305.5 / -67,414 ps
     - -90.4 / -12,070 ps
     - -91.2 / -1,182 ps
   * - Hold buffers
     - 27,564
     - 25,063
     - 26,673
   * - Detailed route violations
     - 47,579
     - 6,745, of which 5,924 at the notch pins
     - 5,924, all at the notch pins
   * - Wiring faults (the router's wiring check)
     - 70
     - 16
     - 0
   * - Routed setup / hold WNS (layout)
     - -112.6 / -101.6 ps
     - not repaired (the route was far from closing)
     - +0.6 / +4.6 ps

The 5,924 violations that remain are the router's own, between the pins on the notch's two inner
edges and the notch, which it takes as an obstruction; no wire can mend them. Detailed routing
now ends in about five minutes instead of stalling.

A capture offset of 0 in place of 50 ps was also tried on the placement with free gaps. It moved
the boundary's hold buffers from the next stage to the slot registers (25,163 in all against
25,063) and cost 49 ps of setup, so the planned 50 ps stays.

The empty west arm was filled with 4.8 million one-site fillers. The whole sign-off run of the
old layout grew to 43 GB and was stopped by the machine's memory limit after its gate-level
simulation (lock, design, structure, equiv, rtl, bench, coverage, placement, grid, macros and
gatesim passed; size is listed; crossings passed its entries). Decap cells now fill first, and
the top holds 1.0 million fill instances.

Own checks of the rebuilt top
-----------------------------

``make own-checks equiv fourstate check`` on the layouts of commit 3d93c60:

.. code-block:: text

    rxbuf.hold_buffer_area_pct                 9.00       <6 OPEN
    rxbuf.slvt_cell_pct                       15.33     <=35 PASS
    rxbuf.channel_max_um                      11.95     <=12 PASS
    rxbuf.core_clk.insertion_ps              1142.8    <=650 OPEN
    rxbuf.core_clk.skew_ps                    478.4    <=120 OPEN
    rxbuf_flat.pclk3.skew_ps                  108.7     <=60 OPEN
    rxbuf_flat.func.SS.setup_slack_ps        -119.8      >=0 OPEN
    rxbuf_flat.func.SS.hold_slack_ps          -94.4      >=0 OPEN
    rxbuf_flat.shift.SS.hold_slack_ps        -173.5      >=0 OPEN
    equivalence: rxbuf, 22 s, exit 0
    fourstate: PASS, 88512 samples, none unknown, every fc_ready up
    scan: PASS, 112 chains of rxbuf

The hold buffers hold 2,117 um2: 1,321 on paths inside the top, 427 at macro inputs, 217 for
scan and 132 at the boundary. The largest group, about 520 um2, sits on the paths from the slot
registers to the banks' write registers. The core clock reaches the top's registers at 864.8 ps
on average and the partition pins at 448 to 543 ps. The macros are clocked 79 ps ahead of the
registers (60 planned) and the boundary capture registers 68 ps ahead (50 planned). Flat timing
fails at the I/O of ports 0 and 1 (``desc1_hdr``, ``rd0_data`` out, ``rd1_req_blk`` in).

Whole sign-off runs
-------------------

The partition's whole run (both modes, every corner, its layout of run 010 with the bench of
commit 9443660) ends in ``SIGNOFF PASS``:

.. code-block:: text

    PASS  slack        36 of 36 items passed, 987 s
    PASS  ir           2 of 2 items passed, 1597 s
    PASS  drc          3 of 3 items passed, 2214 s
            note: the deck ran on 51 of the die's 255 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 2585 s
    SIGNOFF PASS rxbuf_port: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Its figures: setup +35.0 ps (func, SS), hold +4.5 ps (func, FF), IR drop 0.42%, 81.4 mW at TT,
coverage 99.7% of lines and 99.5% of branches, mutants 90% of 30 and 90% of 20.

The bench change behind the mutants: the malformed run now sends each malformed kind alone and
checks the status bit for each, charges three Length-0 TLPs in one beat in the NP and Cpl
classes too, and checks the framing interrupt for each of three framing errors in turn. The
three survivors and the credit export counter's reset are listed in the README.

The top's whole run on the layout of commit 3d93c60, alone on the machine at ``-j 2``, had these
results when this record was written, 2 h 20 min in (its sign-off process at 19 to 30 GB):

.. code-block:: text

    OPEN  size         1 of 2 items passed, 62 s
    PASS  structure    7 of 7 items passed, 104 s
    PASS  design       14 of 14 items passed, 107 s
    PASS  equiv        6 of 6 items passed, 799 s
    PASS  rtl          6 of 6 items passed, 1173 s
    PASS  crossings    6 of 6 items passed, 1252 s
    PASS  coverage     3 of 3 items passed, 1810 s
    PASS  bench        20 of 20 items passed, 2076 s
    PASS  lvs          7 of 7 items passed, 2380 s
    PASS  placement    4 of 4 items passed, 4404 s
    PASS  grid         7 of 7 items passed, 4619 s
    PASS  power        8 of 8 items passed, 6084 s
    PASS  gatesim      24 of 24 items passed, 6102 s
    PASS  macros       11 of 11 items passed, 7875 s

Later, before this record was committed:

.. code-block:: text

    FAIL  electrical   10 of 13 items passed, 8550 s
            fail slew/func/SS: 4 pins over; worst u_core_clock_mux.u_mux/A2 0.3686 ns (at most 0.32)
            fail port_buffers: 2 ports meet logic with no buffer or pad between: desc1_ready[0], desc1_ready[1]
    PASS  parasitics   3 of 3 items passed, 8559 s
    FAIL  slack        38 of 45 items passed, 8566 s
            fail hold/func/SS: -0.02613 ns (at least 0), rd1_req_blk[3] to u_store1.request_blk_q[3]$_DFF_P_/D; 2 of 64142 endpoints miss
            fail hold/shift/SS: -0.10362 ns (at least 0), u_port1/stat_link_up to u_cfg1.u_link_up_sync.meta$_DFF_P_/D; 81 of 64232 endpoints miss
            fail output_hold/shift/FF: -0.012299 ns (at least 0), u_port1/fc_cpld[7] to fc1_cpld[7]; 44 of 3254 endpoints miss
    PASS  corners      11 of 11 items passed, 8569 s

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS
     - Hold WNS
     - Hold endpoints below 0
   * - func, SS
     - +1.1 ps
     - -26.1 ps (``rd1_req_blk[3]`` to ``u_store1.request_blk_q[3]``)
     - 2
   * - func, TT / FF
     - +170.2 / +244.2 ps
     - -15.1 / -9.7 ps
     - 2 / 2
   * - shift, SS / TT / FF
     - met
     - -103.6 / -63.2 / -42.1 ps
     - 81 / 78 / 102

Each miss has a row in ``signoff/pending``. Its DRC had cut the die into 938 windows and
finished about one a minute. Drc, ir, routing, mutants, clocks and the rest had not reported
when this record was committed.

The VDD analysis gives 2.71% of drop (19.0 mV worst, 1.8 mV on average) against 1.5% at the
top; the VSS analysis had not run. The bump plan gives each bump a single source point, which on
this grid reads near 2.7%; source points spread over the straps under each pad are the next
step.

Not run or not judged here: the top's drc, ir, routing, mutants, clocks and record checks; a
hold repair of the two read request inputs and of the shift paths after routing; an ECO.
