017: scan_mode select tree, the last shift hold ends, and the timing audit's pace
=================================================================================

Causes
------

Run 016 left two sign-off misses at the top, on the layout of commit ``29135c4``:

- 498.9 ps of slew at SS, against 320, at the inputs of ``rebuffer8754`` and ``rebuffer105293``
  on the scan_mode select tree. Both are driven by ``rebuffer8753``, an INVxp33 whose net spans
  47 um. The layout tool leaves this net without slews, because case analysis holds it in both
  modes, so no repair ever sized it. A probe session with the case analysis removed listed every
  repeater of the tree: three were under x2 on more than 20 um (the INVxp33, and two INVx1 on
  63 um each).
- Shift hold at FF of -1.7 ps at ``u_desc2.ready_seen[2]`` (from ``desc2_ready[2]``) and -0.9 ps
  at ``u_desc3.ready_seen[1]``. The first list of delay cells had left the first end alone and
  given the second less delay than it needed, since it kept 40 ps of func setup at SS.

Fixes (commit ``68b9420``):

- The routed stage's sign-off edits walk the scan_mode tree from its port and size each buffer
  or inverter under x2 whose net spans over 20 um to x4 (``SELECT_TREE_WIRE``,
  ``SELECT_TREE_MIN_SIZE``).
- ``flow/hold_ends.py --misses`` lists only the ends that still miss, from sign-off's timing of
  the layout that already carries the first list, and keeps 20 ps of func setup. The first list's
  HB1xp67 cells in front of register pins cost a median 27.5 ps of func setup at SS (128 ends
  compared between the timing of ``f4dea09`` and of ``9693f34``), so 20 ps is left after one more
  such cell. The two ends get an HB1xp67 each (``flow/rxbuf/shift_hold_ends_2.txt``).

The machine had been replaced, so both levels were built again from ``9693f34`` at eight threads.
The partition's DEF came out byte for byte equal to the earlier build's, and the top's routed
figures equalled run 016's.

Figures
-------

Sign-off of the top's timing (``--only slack,electrical``) before and after the fixes:

.. list-table::
   :header-rows: 1

   * - Figure
     - 9693f34 (layout of 29135c4)
     - 68b9420
   * - Func setup, SS
     - +14.6 ps
     - +14.3 ps
   * - Shift hold, FF
     - -1.7 ps (2 ends)
     - +4.1 ps
   * - ``desc2_ready[2]`` / ``desc3_ready[1]`` shift hold at SS
     - +14.9 / +38.9 ps
     - +44.3 / +64.3 ps
   * - Slew on the scan_mode tree, SS
     - 498.9 ps
     - within 320 ps
   * - Top hold buffers (``make targets``)
     - 5.84%
     - 5.84%

On ``68b9420`` the electrical check passed every item and the slack check every item but the
pending rows of the two fixed misses, which it asked to remove (run ``rxbuf-017se``)::

    FAIL  electrical   13 of 15 items passed
            fail pending/slew/func/SS: nothing fails under the pending row rxbuf:electrical:slew/func/SS: remove the row
            fail pending/slew/shift/SS: nothing fails under the pending row rxbuf:electrical:slew/shift/SS: remove the row
    FAIL  slack        45 of 46 items passed
            fail pending/hold/shift/FF: nothing fails under the pending row rxbuf:slack:hold/shift/FF: remove the row
    figures: period_ns=0.952 setup_slack_ns=0.014289 hold_slack_ns=0.004117

The own checks (``make targets clocks clocks-flat routed flat``) gave the same figures as run 016:
core_clk insertion 566.2 ps and skew 109.6 ps across the levels, flat func setup +2.2 ps at SS,
flat shift hold -35.6, -33.6 and -62.6 ps at SS, TT and FF at fc outputs, and the layout tool's
own routed func setup -40.5 ps.

The partition's whole run on the rebuilt layout passed again::

    SIGNOFF PASS rxbuf_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

The scan capture simulation (``make scan-capture``) passed at both levels on the routed
netlists, and failed, as it must, on a partition netlist with one chain's first scan enable tied
high.

Sign-off of the top in parts
----------------------------

A run of every check but the audit's four, at twelve cores beside a timing run and the audit
run, was stopped by the machine 34 minutes in, out of memory (its own process had reached
31.7 GB), after these had passed on ``68b9420`` (run ``rxbuf-017``)::

    PASS  lock, size, design, bench, structure, coverage, placement, equiv, crossings, rtl,
          gatesim, grid, mutants (3 survivors, the same as in run 016)
    N/A   frozen, rebuilt, antenna

Slack and electrical were judged again with the pending list brought up to date (run
``rxbuf-017te``)::

    PASS  electrical   13 of 13 items passed, 3942 s
    PASS  slack        45 of 45 items passed, 3944 s
    figures: period_ns=0.952 setup_slack_ns=0.014289 hold_slack_ns=0.004117

The remaining checks ran at ten cores, for their first hour beside the timing run (run
``rxbuf-017b``, 2 h 8 min)::

    PASS  drc (938 of 4,686 windows), lvs, parasitics, corners, power, macros, ir, routing, levels
    ERROR goals        bench_rx_gbps: this run measured no figure bench_rx_gbps
    N/A   faults
    figures: wire_length_um=5.2649e+06 power_mw=633.2

IR drop was 1.33% on VDD (9.3 mV) and 1.43% on VSS. Goals failed only because its figure comes
from the bench, which ran in the first run; it passed in run 016 on the same RTL and bench.

The timing audit
----------------

A run of the top's four audit checks alone (``--only sdc,constrained,exceptions,clocks``, on the
layout of ``9693f34``, beside the other runs) took 70 minutes for the six timing sessions and
then began the func audit at SS. Its first pass, before the exceptions, had traced 5,400 ports
1 h 38 min after the audit wrote its SDC. The pass after the exceptions and both passes
of the shift audit were still to come, about 5 h more at that pace, so the run was stopped: it
could not end within the six hours in which a session must land. The four checks stay as
``tool:`` rows.
