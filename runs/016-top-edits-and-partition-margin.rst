016: high-effort top, shift crossing margin, and sign-off edits of the routed top
==================================================================================

Causes
------

Run 015 left at the top: the cell count (105,560 against 105,000), core_clk skew (126.2 ps
against 120), the slew at the core clock mux's select (342.5 ps against 320), shift hold at FF
(-5.0 ps at port 0's fc outputs, -1.0 ps at one input), and in flat timing -57.7 ps of shift
hold at FF at the Gray pointers' first stages inside ports 2 and 3.

- Flat timing of 73ab065 showed why the last: at the top the shift clock reaches each
  partition copy's pclk pin 20 to 42 ps (SS) and 43 to 70 ps (FF) before its core_clk pin. The
  top's shift branches are matched on one corner, and the delay cells and the tree scale apart
  between corners. The partition's own timing, with one clock at both pins, does not see this.
  The partition's synchronizer first stages now get 120 ps more hold uncertainty in shift in
  place of 40 (``SHIFT_CROSSING_MARGIN``); the 800 ps bound of the crossings leaves room.
- Synthesis of the top at high effort built 101,175 cells in place of 104,034, for the same
  area and clock.
- The routed shift stage timed shift alone. With its margin at 12 ps its buffers cost the
  descriptor ready inputs 68.6 ps of func setup (flat timing): it now times func at both
  corners beside shift, so that the hold repair keeps func setup, and writes both modes' final
  reports.
- Sign-off's slack and electrical checks of the resulting layout (commit ``f4dea09``) found:
  the core mux select at 547.3 ps of slew (an INVx1 driving 190 um; the layout tool leaves a
  case-analysis net without slews, so the edit at global route that was to catch it read
  132.6 ps); two inputs (desc0_ready[0], desc1_ready[2]) meeting logic without a buffer; and
  shift hold misses at 208 port ends, inputs down to -15.7 ps and outputs of ports 2 and 3 down
  to -18.1 ps at FF, while the layout tool's repair had met them at +8 ps. The layout tool times
  a port against one reference register chosen for both corners; sign-off, one corner a
  session, against the register nearest the mean arrival at each corner (``u_store1`` bitmap at
  SS, a ``u_store3`` slot register at FF for ``desc3_ready[0]``).
- The routed shift stage now edits the layout for these: far select drivers sized to x4 with a
  buffer halfway to the mux (four roots), port buffers again beside their loads, and delay
  cells at the 188 port ends that ``flow/hold_ends.py`` lists from sign-off's timing of
  ``f4dea09`` (``flow/rxbuf/shift_hold_ends.txt``), sized by sign-off's figures to keep 40 ps of
  func setup at SS. Three ends had less func setup than that and are left alone; eight get less
  delay than they need.

Figures
-------

Layout tool and own checks (``make targets clocks clocks-flat routed flat``) on the final layout
of commit ``29135c4``, built at eight threads:

.. list-table::
   :header-rows: 1

   * - Figure
     - 73ab065 (run 015)
     - f4dea09
     - 29135c4
   * - Top cells, buffers and ties aside (sign-off size)
     - 105,560
     - 100,821
     - same netlist
   * - core_clk insertion / skew
     - 588.2 / 126.2 ps
     - 566.2 / 109.6 ps
     - 566.2 / 109.6 ps
   * - Routed func setup / hold (layout tool)
     - +3.0 / +4.8 ps
     - +0.5 / +8.0 ps
     - -40.5 / +8.0 ps
   * - Routed shift hold (layout tool)
     - +5.2 ps
     - +8.0 ps
     - +8.0 ps
   * - Flat func setup SS
     - +6.6 ps
     - +15.8 ps
     - +2.2 ps
   * - Hold buffers, top
     - 4.12%
     - 5.84%
     - 5.84%
   * - Partition hold buffers
     - 1.71%
     - 1.97%
     - 1.97%

The partition's whole sign-off run in both modes and every corner on its new layout passes:
``SIGNOFF PASS rxbuf_port: 27 passed``, setup +48.1 ps (SS), hold +4.8 ps (FF), power
81.43 mW (recorded in ``runs/signoff.csv``).

Sign-off of the top at f4dea09 (``--only slack,electrical,size``)::

    FAIL  size         pending/cells: nothing fails under the pending row (row removed)
    FAIL  electrical   slew/func/SS: u_core_clock_mux.u_mux/B2 0.5473 ns (at most 0.32)
                       port_buffers: desc0_ready[0], desc1_ready[2]
    FAIL  slack        output_hold/shift/FF: -0.018073 ns, fc3_cpld[11]; 72 of 3254 endpoints miss
                       hold/shift/FF: -0.015712 ns, desc3_ready[0]; 50 of 64232 endpoints miss
                       hold/shift/SS: -0.014475 ns, rd2_req_blk[7]
    setup_slack_ns=0.051513

Sign-off of the top on the final layout of 29135c4 (``--only`` every check but the four of the
timing audit, frozen and record, at 14 cores, 2 h 17 min)::

    PASS  lock, size, structure, design, bench, coverage, equiv, rtl, gatesim, mutants, lvs,
          drc, grid, placement, macros, crossings, parasitics, corners, power, ir, routing,
          levels, goals
    OPEN  electrical   slew/func/SS and slew/shift/SS: rebuffer8754/A 0.4989 ns (at most 0.32)
    FAIL  slack        hold/shift/FF: -0.001682 ns, desc2_ready[2] to u_desc2.ready_seen[2];
                         2 of 64232 endpoints miss
                       pending/output_hold/shift/FF: nothing fails under the row (row removed)
    figures: setup_slack_ns=0.014623 hold_slack_ns=-0.001682 power_mw=633.2
    SIGNOFF FAIL rxbuf (not signed off): 23 passed; failed: slack; open: electrical

The output hold in shift now passes at every corner. The two hold misses are ends that the
edits left alone or gave less delay, for lack of func setup. The slew miss moved from the mux pin
to the input of the repeater before the resized select driver: the whole scan_mode select net
needs buffering by distance, from its port on.
