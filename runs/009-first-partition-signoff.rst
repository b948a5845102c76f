009: first routed partition and its whole sign-off run
=======================================================

The partition was taken through the clock tree, global and detailed routing, fill and the GDS
merge at commit f19c9e7 with the flow of that commit (eight threads). It routed with no DRC
fault in the router's check, no antenna violation and no wiring fault. The layout tool's own
timing of the routed partition gave +37.8 ps of setup slack, +6.5 ps of hold slack and no pin at
or over its limits.

The whole sign-off run of ``rxbuf_port`` (both modes, every corner, ``-j 4``) then ended::

    SIGNOFF FAIL rxbuf_port (not signed off): 20 passed; failed: gatesim, equiv, rtl, power, ir, slack, record; open: mutants

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Cause
   * - drc, lvs, routing, grid, structure, crossings, parasitics, electrical, clocks, sdc, bench, coverage
     - pass
     -
   * - equiv, rtl
     - 16 of 1,351 outputs and the ``u_fc.fc_cpld[1:0]`` registers differ
     - the scan reorder after the clock tree rewired a chain-output path that repair had shared
       with functional loads (fixed in flow/scan.tcl, below)
   * - gatesim
     - 0 of 24 runs pass, from every random and all-ones start
     - the bench judged ``fc_ready`` and the credit counters before the power-on reset reached
       them (fixed in the bench, below)
   * - power, ir
     - not measured
     - the workload fails on the final netlist (Cpl counters 8 and 483 at ``fc_ready``), for the
       same reason as equiv
   * - slack
     - hold in shift -28.1 ps at FF, ``u_fc.fc_ready`` to ``u_fc.u_ready_sync.meta``; output hold
       in shift -0.3 ps at FF on ``fc_npd[4]``
     - the flow repairs shift hold after the tree but not after routing
   * - record
     - no row in runs/signoff.csv
     - the run was not recorded
   * - mutants
     - 25 of 30 (open, then listed in the bench's pending list)
     -

Main figures of the run: 58,786 synthesized cells, setup slack +39.0 ps, hold slack -28.1 ps,
cell area 12,379 um2 in a core of 24,734 um2, 650,920 um of wire.

Causes and fixes
----------------

Equivalence. The placed netlist was proved equal to the RTL, the netlist after the tree was not
(the equivalence checker names ``fc_cpld[0]`` in frame 12). Running the tree and repair without
the scan reorder gave an equal netlist, and the reorder alone an unequal one. Placement repair
had put inverters between the last flop of a chain and ``scan_out`` that also fed that flop's
functional loads, and the reorder moved the input of that path to the new last flop. The
reorder now gives each scan output a buffer of its own from the new last QN and removes the old
path only as far as no other load uses it. The reordered netlist was then proved equal (19 s).

Gate simulation. The bench sampled ``fc_ready`` and the counters into its 40 ns partner line from
time zero. These registers reset synchronously, after the top's reset synchronizers release, so
from a random start they hold random values for three or four link cycles, and 40 ns later the
bench compared the stale sample (``P counters 224 and 3589 at fc_ready``). RTL runs from zeros
hid it. The bench now judges the link outputs only once both resets are released. With the fix,
the RTL and the synthesized partition passed all twelve tests from three random starts, all ones
and zeros (60 runs each, outside sign-off), and a planted extra credit at rebase was still caught
in every workload run.

Not yet done here: the shift hold miss (it needs a shift-mode hold repair after routing), a
recorded run, and the IR and power figures, which wait for a netlist that passes the workload.
