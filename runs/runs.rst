Runs
====

Placed timing is at the slow corner (SS, 0.63 V, 100 C) with 5% OCV on cells and nets, 10% on
the typical-only macros, 30 ps setup and 10 ps hold uncertainty, scan flops and clock gates in,
and ideal clocks before the tree. Slacks are in ps, areas in um2 (cells and macros). Overflow and
DRC count come with routing. From run 009 on, routed slacks are those of the whole sign-off run
(partition) or of the layout's own extraction (top), with propagated clocks, and the overflow
is in tracks at the end of global routing. Run 013's top slacks come from the timing reports of
its sign-off run, and its DRC is the router's count. Run 014's first top row is its sign-off
run's (the deck's DRC and the router's count); its second from the sign-off run of that
layout's slack, electrical and power checks (the router's count). Run 015's top row is its
sign-off run in parts on commits 4ee2b3f and 73ab065 (the deck's DRC on 73ab065 and the router's
count). Run 016's rows are the partition's whole run and the top's sign-off run of every check
but the timing audit's four, on commit 29135c4; the top's overflow is that of the routed edits.
Run 017's rows are the partition's whole run and the top's sign-off in three partial runs of
every check but the timing audit's four, on commit 68b9420. Run 018 is the top's whole run on the same layout,
alone on the machine, stopped in its timing audit before it wrote its report: its checks that
ended passed, and it gives no figures. Run 019's rows are the partition's whole run and the top's
sign-off in parts on commit cbf82a7, after two RTL changes laid out both levels again; the top's
DRC is the router's count. Run 020's rows are the partition's first whole run and the top's
timing sessions that ended (its shift session at FF was stopped out of memory) on the layout of
commit a25f1f9, after nine RTL commits; the top's TNS is not summed from those reports, and its
DRC is the router's count. Run 021's rows are the partition's whole run and the top's timing in
parts on the layout of the RTL of 38a57e7; the top's TNS is not summed, and its DRC is the
router's count. Run 022 changed the RTL only at ``SLOTS`` = 3, so both netlists stayed
the same and nothing was laid out; it has no rows.

.. list-table::
   :header-rows: 1

   * - Record
     - Level
     - Stage
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Area
   * - 001
     - rxbuf_port
     - synthesis
     - see record
     - see record
     - not timed
     - not routed
     - not routed
     - 7,118
   * - 001
     - rxbuf
     - synthesis
     - see record
     - see record
     - not timed
     - not routed
     - not routed
     - 153,781
   * - 002
     - rxbuf_port
     - placed
     - 23.9
     - 0
     - -8.7
     - not routed
     - not routed
     - 8,084
   * - 002
     - rxbuf
     - placed
     - -443.6
     - -13,174.4
     - -8.7
     - not routed
     - not routed
     - 187,500
   * - 003
     - rxbuf
     - placed
     - -35.8
     - -211.4
     - -8.5
     - not routed
     - not routed
     - 185,886
   * - 004
     - rxbuf_port
     - placed
     - 27.0
     - 0
     - 15.5
     - not routed
     - not routed
     - 13,969
   * - 004
     - rxbuf
     - placed
     - 28.9
     - 0
     - -8.6
     - not routed
     - not routed
     - 202,213
   * - 007
     - rxbuf_port
     - placed
     - 31.0
     - 0
     - 17.8
     - not routed
     - not routed
     - 13,992
   * - 007
     - rxbuf
     - placed
     - 43.1
     - 0
     - -8.5
     - not routed
     - not routed
     - 206,246
   * - 008
     - rxbuf_port
     - synthesis, ``SLOTS`` = 1, 2, 3
     - see record
     - see record
     - not timed
     - not routed
     - not routed
     - 10,819 / 11,960 / 13,593
   * - 009
     - rxbuf_port
     - routed, sign-off run
     - 39.0
     - 0
     - -28.1
     - 0
     - 0
     - 14,486
   * - 010
     - rxbuf_port
     - routed, sign-off run
     - 35.0
     - 0
     - 4.5
     - 0
     - 0
     - 14,321
   * - 011
     - rxbuf
     - routed, first flow
     - not extracted
     - not extracted
     - not extracted
     - 24,660
     - 35,894
     - 216,768
   * - 011
     - rxbuf
     - routed, flow of run 010
     - -112.6
     - -29,521.0
     - -101.6
     - 19,146
     - 47,579
     - 215,530
   * - 013
     - rxbuf_port
     - routed, sign-off run (PASS)
     - 35.0
     - 0
     - 4.5
     - 0
     - 0
     - 14,321
   * - 013
     - rxbuf
     - routed, pair gaps free (commit 3d93c60)
     - 1.1
     - 0
     - -26.1
     - 406
     - 5,924
     - 215,690
   * - 014
     - rxbuf
     - routed, trees and port references (commit 2035fea), sign-off run
     - -71.0
     - -1,741.0
     - 3.0
     - 16
     - 0 (deck), 5,924 (router)
     - 214,669
   * - 014
     - rxbuf
     - routed, shift repair without outputs (commit 18949d4), sign-off slack
     - 13.1
     - 0
     - 3.0
     - 16
     - 5,924 (router)
     - 214,673
   * - 015
     - rxbuf_port
     - routed, sign-off run (PASS), GDS without dates
     - 35.0
     - 0
     - 4.5
     - 0
     - 0
     - 14,321
   * - 015
     - rxbuf
     - routed, grid over the partitions (commit 73ab065), sign-off in parts
     - 15.5
     - 0
     - -5.0
     - 19
     - 0 (deck), 6,176 (router)
     - 214,796
   * - 016
     - rxbuf_port
     - routed, synchronizer first stages with 120 ps of shift hold margin, whole sign-off run
     - 48.1
     - 0
     - 4.8
     - 0
     - 0
     - 14,453
   * - 016
     - rxbuf
     - high-effort top, shift crossing margin, routed sign-off edits (commit 29135c4), sign-off in one partial run
     - 14.6
     - 0
     - -1.7
     - 2
     - 0 (deck), 6,178 (router)
     - 214,948
   * - 017
     - rxbuf_port
     - rebuilt on a new machine, same layout as 29135c4, whole sign-off run
     - 48.1
     - 0
     - 4.8
     - 0
     - 0
     - 14,453
   * - 017
     - rxbuf
     - scan_mode tree repeaters sized, two more shift hold delay cells (commit 68b9420), sign-off in three partial runs
     - 14.3
     - 0
     - 4.1
     - 2
     - 0 (deck), 6,178 (router)
     - 214,948
   * - 018
     - rxbuf
     - whole sign-off run alone on the layout of commit 68b9420, stopped in the shift audit
     - pass
     -
     - pass
     -
     - 0 (deck)
     -
   * - 019
     - rxbuf_port
     - two RTL changes for the bench's resets run (commits 2d05b2c, cbf82a7), laid out again, whole sign-off run
     - 34.8
     - 0
     - -50.4 (shift, FF)
     - 0
     - 0
     - 14,363
   * - 019
     - rxbuf
     - laid out again on the new partition, third shift hold list made for the layout before, sign-off in parts
     - -19.7
     - -19.7
     - -31.9 (shift, SS)
     - 0
     - 6,181 (router)
     - 213,728
   * - 020
     - rxbuf_port
     - six port defects mended, review of the changed units, partition's routed shift hold repair, laid out again, whole sign-off run
     - 39.7
     - 0
     - +10.5 (FF)
     - 0
     - 0 (deck)
     - 14,503
   * - 020
     - rxbuf
     - laid out again with the grid within M7 and a fourth shift hold list, sign-off in parts
     - -27.7
     - not summed
     - -19.7 (shift, SS)
     - 56 (tracks, routed edits)
     - 5,925 (router)
     - 214,935
   * - 021
     - rxbuf_port
     - the aligner's carry widened and records wait only for carried blocks, laid out again, whole sign-off run (SIGNOFF PASS)
     - 30.3
     - 0
     - +10.2 (FF)
     - 0
     - 0 (deck)
     - 15,345
   * - 021
     - rxbuf
     - laid out again on the new partition, sign-off in parts; a layout with 116 scan ports was built and dropped
     - 1.4
     - not summed
     - -30.8 (shift, FF)
     - 38 (tracks, global route)
     - 6,100 (router)
     - 220,464
