012: the top's whole sign-off run
=================================

The routed top of run 011 (commit 92064e9, eight threads) was given to a whole sign-off run of
``rxbuf`` in both modes and every corner, with the bumps of its grid as power sources and the
partition's GDS and views. The run was started at ``-j 2`` while a CI rehearsal built both
levels beside it.

It was ended by the machine's memory limit 71 minutes in, after its gate-level simulation: the
kernel stopped the sign-off process at 29.6 GB of resident memory, and no verdict or report was
written. The checks that had ended by then:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, equiv, rtl, placement
     - pass
   * - bench (20 runs), coverage, gatesim (24 runs on the synthesized and routed netlists)
     - pass
   * - size
     - fail: 105,560 cells, buffers and ties aside, against the bar of 105,000 (70,000 planned)
   * - structure
     - fail: 22 unread APB inputs and 13 constant APB outputs, all from the register map; they
       are now listed with their reasons and the check passes on its own (``--only structure``)
   * - antenna
     - not applicable, the kit has no antenna rules

Not reached: slack, parasitics, electrical, corners, clocks, sdc, crossings, routing, drc,
lvs, grid, macros, power, ir, mutants and record. The mutants and coverage of the top pass in
CI (86.7% of 30, 100% of 20 in control logic; 99.5% of lines, 98.9% of branches).

A second whole run was started alone on the machine at ``-j 2``. It had not ended when this
record was written (45 minutes in, the sign-off process at 24 GB); the checks that had ended:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, structure, equiv, rtl, bench, coverage, grid
     - pass
   * - size
     - fail, as in the first run (listed)
   * - crossings
     - fail: 348 crossings with no ``[[crossing]]`` entry, through the APB and configuration
       synchronizers, the four reset synchronizers and the reset retiming (listed)
   * - mutants
     - error: Yosys's read of the RTL stopped, under the memory of the run beside it; the same
       check passes in CI (86.7% of 30, 100% of 20)

The top's slack, drc, lvs, ir, power, routing and the other layout checks have therefore not
been judged by sign-off in this milestone. The top's timing, DRC and IR figures in the README
are the layout's own and the own checks', not sign-off's. A top of this size needs the machine
to itself for a whole run, and the run should start before anything else that milestone.
