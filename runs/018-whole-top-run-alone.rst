018: the top's whole sign-off run, alone on the machine
=======================================================

Cause
-----

In run 017 the top's timing audit was timed beside two other sign-off runs, and its pace
(5,400 ports in 1 h 38 min for the first of four passes) left the whole run at about 7 to 9 h.
This run measures the pace with nothing else on the machine (15 cores, 47 GB), to see whether a
whole run of the top can end within the six hours in which a session must land.

Run
---

``signoff run -j 8 signoff/rxbuf.toml --record`` on the layout of commit ``68b9420`` (built at
eight threads; commits since then changed documents and the pending list only), started at
10:54 with no other sign-off, layout or simulation run on the machine (run ``rxbuf``, signoff
1.6d). It was stopped at 15:17, before the landing of the session, with the audit
unfinished. These checks had ended::

    PASS  lock, size, structure, design, bench (20 of 20), coverage, equiv, rtl, gatesim
          (24 of 24), mutants, grid, placement, macros, parasitics, electrical (13 of 13),
          slack (45 of 45), corners, power, lvs, crossings, drc (938 of 4,686 windows, 7567 s)
    N/A   rebuilt, frozen, antenna

Not ended when the run was stopped: ir, routing, levels, goals and faults, and the audit's four
(sdc, constrained, exceptions, clocks). Ir had written its script for the first supply at 12:19
and had not reported three hours later; in run 017 it passed within a part run of 2 h 8 min.
Record did not run, so ``runs/signoff.csv`` was not written by this run.

The timing audit
----------------

The six timing sessions (func and shift at SS, TT and FF) ran one after another from 10:58 and
ended at 12:10 (72 min), as in run 017. The audit then runs one openroad session a mode, with
one thread, and the two modes in series: the func session at SS wrote its SDC at 12:30 and had
traced the 5,639 ports of its first pass (before the exceptions) by 14:03, when its second pass
(after the exceptions) stood at 3,440. The second pass then went on at 26 to 32 ports a minute:

======  ================================
time    ports traced in the second pass
======  ================================
14:03   3,440
14:13   3,763
14:32   4,368
14:52   4,892
15:07   5,295
15:16   5,639 (the pass ended)
======  ================================

The func audit, from the start of its session at 12:24 to the start of the shift audit's
session at 15:16, took 2 h 52 min.

The shift audit's session had just begun. With the two passes of the func audit at about 3 h alone, the
shift audit's two passes over the same 5,639 ports would end about 3 h after the func audit,
near 18:10, over seven hours after the start and past the end of the session, and the record and
the last checks would come after that. Alone, the audit is not faster than beside the other
runs of run 017. The four audit checks (sdc, constrained, exceptions, clocks) keep their
``tool:`` rows in the pending list, with this run's figures.
