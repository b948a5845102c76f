022: the credit counters pause at SLOTS = 3 while the crossing buffer is behind
===============================================================================

Cause
-----

Simulation at the ports of ``rxbuf`` built with ``SLOTS`` = 3, on commit ``655fcc0``, found good
TLPs sent within the credits lost when the crossing buffer filled. The partner used the counters
in the cycle it sampled them and sent a beat in every link cycle: dense beats of two good
one-dword TLPs and a nullified one-dword write whose digest lay in the next beat, while two
header credits were free, and nullified fillers otherwise. At ``SLOTS`` = 3 the aligner carries
two blocks and holds a beat when its own and the carried blocks exceed four, so a run of 16 dense
beats held it about seven times. One run fits into every return of the 32 header credits, about
one per 107 ns once the buffer is full, which is 0.065 holds per ns against the 0.05 that the
core clock's 5% margin covers. The backlog grew until the link side dropped beats, and credits
that came back meanwhile let good TLPs into the dropped beats.

Fix
---

``15778ca``: at ``SLOTS`` = 3 the read side of the crossing buffer sets a flag while it sees 16
or more beats waiting, and the credit export steps no counter while the flag is set. The good
TLPs that the aligner has still to take are then within the header credits already given, at
most 32. Only the TLP left open after a beat can complete blocks in it without ending good in
it, and at most two, so N good TLPs cost at most 1 + N / 2 holds, and the backlog stays below
about 40 beats. The plan's Rates gives the bound, and the interface specification's Link layer
and Credit outputs state the pause.

At ``SLOTS`` of 1 and 2 the flag is not built. Both levels synthesized from the new RTL to the
same netlists as from that of ``38a57e7``, byte for byte (``cmp`` of each ``synth.v``), so no
later stage of the layout flow ran again, and the equivalence check proved each routed netlist
of run 021 equal to the new RTL::

    rxbuf_port  Verdict: EQUIVALENT (exit 0) ... boxes, compared at their pins alone: 9    22 s
    rxbuf       Verdict: EQUIVALENT (exit 0) ... boxes, compared at their pins alone: 36   30 s

The layouts of run 021 and their sign-off figures therefore stand for this RTL.

Bench
-----

The dense_starts run (``+test=dense_starts``, in ``make bench-slots1``, ``bench-slots2`` and
``bench-slots3``) sends two forms of the stream for 10 us a port, with a partner that uses the
counters at once. Ports 0 and 2 wait for every header credit and then send dense beats while two
headers are free. Ports 1 and 3 start a run of up to 16 dense beats at 24 free headers and, for
up to 100 beats after it, put a good one-dword TLP into half of the fillers and make half of the
boundary writes good, each if a header is free. A dense beat uses every start slot: two good
TLPs and the boundary write at ``SLOTS`` = 3, one and the boundary write at 2, one good TLP at 1.

On ``655fcc0`` at ``SLOTS`` = 3 the run fails on ports 0 and 2, at every seed from 1 to 6::

    ERROR 4941.3 ns: port 0: STATUS bit 6 set by runs of dense beats from every header credit
    free, sent within the counters, between 3244 and 4354 ns into the stream, 624 groups in

Ports 1 and 3 passed there at seeds 1 to 6, and no good TLP was lost on ports 0 and 2, so the
run has not shown a lost good TLP (README, open items). At ``SLOTS`` = 1 and 2 the run passes on
``655fcc0`` as well. On ``f8ed620`` (the RTL and bench of ``1b7c127``):

.. list-table::
   :header-rows: 1

   * - ``SLOTS``
     - Result
     - Good TLPs per ns, ports 0 to 3
   * - 3
     - pass
     - 0.262, 0.609, 0.253, 0.609
   * - 2
     - pass
     - 0.452, 0.601, 0.456, 0.598
   * - 1
     - pass
     - 0.452, 0.433, 0.456, 0.432

A scratch copy of the ``SLOTS`` = 3 RTL with a probe of the core side's view of the backlog (not
in the tree) gave at most 19 beats in the dense_starts run, 17 in the nullify run and 4 in the
small_writes run, which never stopped the counters, so the posted rates at ``SLOTS`` = 3 are
unchanged.

Sign-off
--------

The bench, mutants and coverage ran again at both levels on ``1b7c127``
(``signoff run -j 4 signoff/LEVEL.toml --only lock,design,bench,mutants,coverage``)::

    rxbuf_port  PASS lock, design, bench 16 of 16, coverage, mutants (26 of 30, 19 of 20)
    rxbuf       PASS lock, design, bench 20 of 20, coverage, mutants (26 of 30, 19 of 20)
    figures: bench_rx_gbps=507.4 bench_rate_64=142.3 bench_rate_68=147.8 bench_rate_128=249.4
    bench_rate_256=448

The survivors are those of run 021 at both levels, the top's read-side clear now at
``rxbuf_port_cdc_read.sv:66``, one line lower than before.

The partition's whole run on ``3281632`` (``signoff run -j 4 signoff/rxbuf_port.toml --record``,
52 min) judged the layout of run 021 against the new RTL, and its figures in ``runs/signoff.csv``
did not move::

    SIGNOFF PASS rxbuf_port: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals,
    faults, record
    figures: ... setup_slack_ns=0.030326 hold_slack_ns=0.0102 ... ir_drop_pct 0.445

At the top, the checks that read the RTL ran on ``3281632`` (``--only
equiv,rtl,gatesim,structure``): structure, equiv and gatesim (24 of 24) pass, and rtl stays
open as in run 021, on the same 36 wait counter registers and the 856 that read them::

    fail registers: 856 of 26643 registers' next states differ from the RTL: u_desc0.ready_back[0], ...
    note: 36 registers of the RTL have no partner: u_desc3.give_way_step[7], ...

Not run again at the top: the checks that judge only the layout (slack, electrical, drc, lvs,
ir, routing, power and the rest), since its netlist is that of run 021, and the whole run.

The four checks of the top's ``tool:`` rows were tried again with signoff 1.6d (``--only
sdc,constrained,exceptions,clocks``, from 00:35, beside the runs above). The six timing sessions
ended after about 55 min and the func audit's two passes after about 2 h 25 min more. The shift
audit's first pass reached 3,720 of the 5,688 ports in 1 h 13 min, at about ten ports a minute
on ``rx0_data`` when it was stopped for the landing, so the four rows stand.
