019: overlapping resets, the last edges before a link reset, and both levels laid out again
===========================================================================================

Causes
------

Two directed checks, added to the bench's resets run, failed on the RTL of ``e5435a7``:

- Overlapping short resets (commit ``3e20db8``). 23 cases of link and core resets that overlap
  briefly or end a cycle or two apart, each after a framing error and a refused beat that were
  seen in STATUS and cleared, with no beat offered around the resets. Twelve cases set STATUS
  bits 5 and 6 on some or all ports (42 errors). The core side of each event counter took the
  count as paid only while its own reset met the link reset, and the link side's clear of the
  count could cross back after that window had closed.
- Events at the last normal edges before a link reset (commit ``5bdc003``). A beat dropped with
  fc_ready at 0 at edge 2 after a port's link reset pin falls did not set STATUS bit 6 on any
  port. The link side judges a beat one edge after it samples it, and that stage was reset from
  edge 3. While this run failed, sign-off could judge neither coverage nor mutants (both report
  that the unmutated bench does not pass).

Fixes
-----

- ``2d05b2c``: the link side holds an event count clear for three cycles after both resets have
  met and sends a clear flag through its own two-flop synchronizer. The core side takes the
  synchronized count as paid while it sees the flag and for two cycles after, and while both
  sides are in reset. The two flags join the partition's synchroniser crossings.
- ``cbf82a7``: the link's check stage has no reset. The input stage is reset, so the check
  stage is empty one edge later, and a beat accepted before fc_ready fell is discarded there
  uncounted, as before.

A unit simulation of the event counter outside the bench, with 4,000 random overlaps of the two
resets, gave 1,342 trials with invented pulses before ``2d05b2c`` and none after. The second
check fails, as it must, on copies of the RTL with the core reset flag inverted or the link
side's view of the core reset stuck at 1, two mutants that had survived in the partition.

Both levels were laid out again from RTL at eight threads after each change (18 min 41 s and
14 min 36 s). The partition's outline grew with its cells (die 25,419 to 25,603 um2).

The top's shift hold lists
--------------------------

The top's routed stage places delay cells from lists of sign-off's shift hold misses, and a
list holds only for the layout that it was made from. On the layout of ``2d05b2c`` sign-off's
timing (run ``rxbuf-019te``) found:

- func setup -4.9 ps at SS from ``rd1_req_dcred[2]``, whose HB3xp67 from the first list was no
  longer needed in full,
- shift hold misses at read request and descriptor ready inputs, down to -20.6 ps at SS
  (``rd3_req_blk[8]``), 5 ends at SS and TT and 16 at FF,
- slew of 338.1 ps at SS, against 320, at each partition's ``desc_hdr[83]`` pin.

``flow/hold_ends.py --misses`` now also takes the lists that a layout carries and gives back
cells where a listed end misses func setup (commit ``ec9ddfa``). Its third list gave 17 ends a
cell and traded the HB3xp67 of ``request_dcred_q[2]`` in store 1 for an HB2xp67. On that layout,
the sessions of sign-off's timing that ended before the next rebuild (run ``rxbuf-019t2``; shift
at FF and electrical were stopped) gave:

=====================  ===============  ===============
Figure                 rxbuf-019te      rxbuf-019t2
=====================  ===============  ===============
Func setup, SS         -4.9 ps          +12.5 ps
Shift hold, SS         -20.6 ps         +2.9 ps
Shift hold, TT         -11.1 ps         +3.4 ps
=====================  ===============  ===============

The change of ``cbf82a7`` laid out both levels again, so the lists were made for a layout that
no longer stands. Figures of that layout follow.

Sign-off of ``cbf82a7``
-----------------------

The partition's whole run (``signoff run -j 5 signoff/rxbuf_port.toml --record``, run
``rxbuf_port``, 39 min)::

    PASS  lock, size, placement, structure, grid, design, lvs, equiv, macros, crossings,
          parasitics, electrical, corners, bench (16 of 16), power, coverage, ir, routing, rtl,
          exceptions, constrained, clocks, sdc, drc (55 of 272 windows), gatesim, mutants
    FAIL  slack        33 of 36 items passed
            fail hold/shift/SS: -0.030803 ns, u_cdc.u_write.write_gray[2] to u_cdc.u_read.u_write_sync.meta[2]; 3 of 37863 endpoints miss
            fail hold/shift/TT: -0.041798 ns, the same path; 4 of 37863 endpoints miss
            fail hold/shift/FF: -0.050372 ns, u_fc.link_reset_flag to u_fc.u_link_reset_sync.meta; 4 of 37863 endpoints miss
    figures: setup_slack_ns=0.034821 hold_slack_ns=-0.050372 power_mw=81.684 synth_cells=58776

The missing ends are synchronizer first stages in shift. The tree stage's shift hold repair gave
them 130 ps of hold uncertainty and ended at +5.9 ps, yet the routed path from
``link_reset_flag`` holds a lone INVxp33 and no delay cell. The partition's layout of
``2d05b2c`` met shift hold in its whole run (28 min), where only mutants failed (24 of 30 caught,
80%, before the second check of the resets run was written). With that check, the survivors
went from six to four in the draw of 30: the two mutants that make a link reset alone act as a
joint reset are now caught.

The top's timing (``--only slack,electrical``, run ``rxbuf-019t3``, 63 min)::

    PASS  electrical   13 of 13 items passed
    FAIL  slack        41 of 45 items passed
            fail setup/func/SS: -0.019696 ns, rd2_req_blk[5] to u_store2.request_blk_q[5]; 1 of 64238 endpoints miss
            fail hold/shift/SS: -0.031883 ns, rd0_req_blk[2] to u_store0.request_blk_q[2]; 10 of 64232 endpoints miss
            fail hold/shift/TT: -0.019113 ns, the same path; 14 of 64232 endpoints miss
            fail hold/shift/FF: -0.019548 ns, rd2_req_blk[0] to u_store2.request_blk_q[0]; 16 of 64232 endpoints miss

The misses are at read request, descriptor ready and APB write data inputs, as before each
earlier list. The slew at the partitions' ``desc_hdr[83]`` pins, over the limit on the layout of
``2d05b2c`` (the partition's view gave 290 ps at its smallest load there), is met on this one.

The top's functional and structural checks (run ``rxbuf-019a``, 27 min) all passed::

    PASS  lock, size, design, structure, bench (20 of 20), coverage, placement, equiv, rtl,
          crossings, grid, gatesim (24 of 24), mutants, goals (bench_rx_gbps 507.4)
    N/A   frozen, rebuilt, antenna

The top's three surviving mutants are those of runs 016 and 017.

The top's physical checks (``--only lvs,parasitics,corners,power,macros,routing,faults,ir,drc``
at twelve cores, run ``rxbuf-019c3``; a first such run beside the others was stopped by the
machine, out of memory, 19 minutes in)::

    PASS  drc          3 of 3 items passed, 3342 s
            note: the deck ran on 938 of the die's 4686 windows

The own checks on this layout (``make own-checks``)::

    rxbuf.hold_buffer_area_pct              4.98   <6 PASS
    rxbuf.core_clk.skew_ps                 100.6  <=120 PASS
    rxbuf_flat.func.SS.setup_slack_ps      -20.9   >=0 FAIL
    rxbuf_flat.shift.FF.hold_slack_ps     -183.5   >=0 OPEN
    rxbuf.routed.func.setup_slack_ps        -3.7   >=0 OPEN
    rxbuf.routed.router_violations          6181     0 OPEN

Flat func setup failed there because it had no pending row yet; its row now stands in the
pending list. The scan shift and scan capture simulations, the equivalence checks of both
routed netlists and the four-state simulations passed at both levels.

Flat timing and the partitions' shift clock pins
------------------------------------------------

Flat shift hold (``make flat``, layout of ``ec9ddfa``) fell from -62.6 ps at FF at fc outputs to
-123.3 ps, now at the partitions' synchronizer first stages (``u_port3/u_fc.u_ready_sync.meta``
from ``fc_ready``). The shift clock reaches each partition's pclk pin 45 to 88 ps before its
core_clk pin at FF (probe of the flat session, early arrivals 636.6 and 724.9 ps on port 3),
where the shift clock's matching, done at the slow corner, holds them within half a delay step.
The partition's own timing takes both pins as one clock, so it neither sees that skew nor the 5%
OCV on the two branches ahead of the pins, which flat timing does not give back as common path.
The partition's 120 ps of extra hold margin on those first stages at the tree no longer covers
both.

Not run or not ended
--------------------

- At the top, lvs, ir, routing, parasitics, corners, power, macros and faults had not ended
  when run ``rxbuf-019c3`` was stopped for the session's landing, so no check of these judged the
  layout of ``cbf82a7``. Levels did not run, since the partition's whole run fails, and the audit's
  four checks did not run (the ``tool:`` rows).
- No fourth shift hold list was made for the top: a list and the timing run that judges it take
  about 80 minutes, which the session did not have left.
- The partition's missing delay cells on its synchronizer paths were not traced to a stage.
- The router's violations on this layout were counted, not placed.
