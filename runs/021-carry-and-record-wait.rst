021: the aligner's carry widened, records wait only for carried blocks, both levels laid out again
==================================================================================================

Causes
------

Simulation at the ports of ``rxbuf`` on commit ``30f01fe`` found two defects.

- Good TLPs sent within the credits were dropped. A stream of six good TLPs (a 68-byte write,
  two one-dword TLPs, a one-dword TLP, a 68-byte write and a one-dword TLP) ahead of a
  nullified 100-byte write, repeated whenever the partner's view of the counters had room, with
  nullified fillers in every other link cycle and a partner that uses the counters in the cycle
  it samples them, set STATUS bit 6 after 4.7 to 8 us at ``SLOTS`` = 2 and 3. The aligner held
  a beat whenever a block that reached into the beat before met two carried blocks, since only
  blocks that lay wholly in their beat could be carried, and at more than 0.05 holds per ns the
  core clock's 5% margin is used up.
- Posted writes of one size at the header-credit limit fell to 140.8, 145.6, 246.8 and 441.1
  Gb/s at 64, 68, 128 and 256 bytes, against about 142, 148, 250 and 446 before run 020.
  Run 020's late stage in the descriptor queues, which waits for a carried block, lay on the
  path of every record and lengthened every credit loop by a core cycle.

Fixes
-----

- ``38a57e7``: the aligner's window holds four beats. A carried block keeps its start and counts
  the beats that entered since, and its rotator takes the two beats that many places back. Up to
  four blocks are carried (two at ``SLOTS`` = 3, where a staging tag comes back a cycle sooner),
  and carried blocks that find no slot are carried once more. A beat is held only when its own
  and the carried blocks exceed six.
- Same commit: the aligner gives each beat's records the cycles by which a carried block of
  theirs is late (``tlp_late``), and the descriptor queues pass such records, and the records
  behind them, through one or two late stages that drop out at a cycle without records. Other
  records are linked three cycles after they leave the aligner, as before run 020.
- The plan's Rates, Credit loop and Staging tags, the interface specification's crossing buffer
  paragraph and the design review (F2 mended, rows G1 to G3) were brought in line.

Before choosing four carried blocks, a scratch copy of the bench with a probe of the aligner's
hold counted the holds of runs of g groups of a 68-byte write and three one-dword TLPs (two P,
one NP configuration write, one Cpl), each run waiting for credit for all its TLPs, with a
partner that uses the counters at once and leaves beats idle when it has nothing to send. With
two carried blocks and a three-beat window (an intermediate form that never landed) the runs gave
up to 0.073 holds per ns at 0.65 good TLPs per ns; with four carried blocks::

    groups a run        1      2      3      4      5      6      7      8
    good TLPs per ns    0.701  0.653  0.556  0.539  0.418  0.406  0.397  0.391
    holds per ns        0      0      0      0.017  0.017  0.032  0.025  0.032

A single group a run reached 0.70 good TLPs per ns, a credit loop of about 46 ns for such TLPs.
At line rate the backlog in the crossing buffer lengthens the loop, so the hold rate settles
lower (plan, Rates).

Bench
-----

The bench gained a test for each defect, seen to fail on ``30f01fe`` and to pass now:

- nullify run: the six-beat stream above and runs of the dense groups, each for 10 us on every
  port at line rate with a zero-lag partner; on ``30f01fe`` STATUS bit 6 is set on ports 0, 1
  and 2 within 3.3 to 7.5 us, at ``SLOTS`` = 2 and 3. The dense groups alone pass on
  ``30f01fe`` (the backlog that they build lengthens the credit loop until their holds fit the
  margin) and fail with the aligner of ``4dbe6b7``.
- small_writes run: posted writes of 64, 68, 128 and 256 bytes at the header-credit limit, each
  port one size, measured over 20 us after 3 us; the run fails below the rates met before the
  late stage was added (142.3, 147.7, 249.3 and 447.9 Gb/s, from the RTL of ``4dbe6b7``). On
  ``30f01fe``: 140.8, 145.7, 246.4 and 443.4 Gb/s, failing; now 142.3, 147.8, 249.4 and 448.0
  (142.4 at 64 bytes before the dense bursts joined the run).
- small_writes and resets runs: bursts of eight dense groups that take every default header
  credit, alone and under a core reset and link resets, which carry four blocks, carry some
  twice, read the two oldest beats and send records through both late stages. Three RTL
  changes (the two-back beat pair one beat too new, the second late stage never used, the
  entry hold threshold raised by two) each fail both runs, and the nullify run.

``make bench-slots3`` runs the nullify and small_writes runs at ``SLOTS`` = 3 as well.

Layout and sign-off
-------------------

Both levels were laid out from RTL at eight threads (15 minutes for both). The partition grew to
64,915 synthesized cells (59,436 before) and 58.4% utilization.

First layout, of ``38a57e7``:

- The partition's whole run (``signoff run -j 4 signoff/rxbuf_port.toml --record``, on
  ``6fd8e03``, 53 min)::

      SIGNOFF PASS rxbuf_port: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals,
      faults, record
      figures: bench_rx_gbps=507.4 bench_rate_64=142.4 bench_rate_68=147.8 bench_rate_128=249.4
      bench_rate_256=448 synth_cells=64915 ... setup_slack_ns=0.030326 hold_slack_ns=0.0102

- The top's timing (``021t``, slack and electrical, 54 min): func met at every corner (setup
  +1.4 ps at SS, ``desc1_ready[1]``, hold +2.6 ps at FF), where run 020 missed func setup by
  27.7 ps; shift hold -26.2, -26.0 and -30.8 ps at SS, TT and FF at descriptor ready inputs (30,
  52 and 98 endpoints), and output hold in shift at FF -14.3 ps at nine ``fc3_*`` outputs;
  electrical met (worst slew 294 ps).
- The top's bench, coverage and goals (``021a``, 20 of 20), mutants (``021m``) and structure,
  equiv, placement, crossings, grid and macros (``021b``) passed; rtl stayed open on the
  descriptor output's wait counters, as in run 020.
- ``make check`` then failed: the partition's 18 core_clk chains held 1,022 flops each, over
  the plan's 1,000, since the window and the carry added about 600 flops.

Second layout, of ``ef98771`` (21 chains a partition, 19 on core_clk, and 116 scan ports at
the top): the partition's whole run gave SIGNOFF PASS again (on ``18650e4``, 49 min, setup
+33.3 ps, hold +8.6 ps), but the top came out worse in every figure that its netlist and tree
set. Its synthesis gave 105,380 cells (sign-off's size fails above 105,000; 101,750 with 112
scan ports), the tree's func repair at FF placed 21,051 hold cells (12,907 on the first
layout), mostly in front of the bank write registers, and the layout tool's routed timing fell
to -68.6 ps of setup at the read request inputs and -98.9 ps of hold::

    rxbuf.hold_buffer_area_pct                 7.10       <6 FAIL
    NOTE hold record: func FF             21051     1396.2    6.034
    rxbuf.core_clk (routed, SS):  registers from 464.0 to 610.3 ps (467.6 to 589.0 before)

Four more scan ports changed the top's synthesis and placement enough to move its tree, and no
cause in the project's own settings was found. ``bbb2f61`` took the 21st chain back,
and the floorplan check lists the chain length in ``signoff/pending`` like the other own
checks' misses (``af8f9da``; the planted faults are judged without the list and still fail).
Both levels were built again from the RTL of ``38a57e7`` and came out as the first layout (the
router's figures: partition setup +31.4 ps and hold +6.2 ps, top setup -1.8 ps and hold -3.5 ps, each
the same as before).

Sign-off of the layout of ``38a57e7``
-------------------------------------

The partition's whole run on ``af8f9da`` (``signoff run -j 4 signoff/rxbuf_port.toml --record``,
51 min)::

    SIGNOFF PASS rxbuf_port: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals,
    faults, record
    slack  setup/func/SS 0.030326 ns, core_rst_n to u_core.u_credit.free_data[0][9]
           hold/func/FF 0.0102 ns; hold/shift/FF 0.010311 ns
    ir     drop/VDD 0.44486 %, drop/VSS 0.40357 % (at most 0.5)
    drc    the deck ran on 55 of the die's 272 windows
    mutants 26 of 30 (86.7 %), control 19 of 20 (95 %)

The top, in parts. ``021t`` (slack and electrical) and ``021b`` ran on the first build of this
layout and the others on the second::

    021t  slack        func setup +1.4 ps at SS (desc1_ready[1]), func hold +2.6 ps at FF
          fail hold/shift/SS: -0.026156 ns, desc3_ready[1] to u_desc3.held_low[1]; 30 endpoints
          fail hold/shift/TT: -0.026041 ns, desc3_ready[2] to u_desc3.held_low[2]; 52 endpoints
          fail hold/shift/FF: -0.030758 ns, desc3_ready[2] to u_desc3.held_low[2]; 98 endpoints
          fail output_hold/shift/FF: -0.014299 ns, u_port3/fc_npd[3] to fc3_npd[3]; 9 endpoints
          electrical   pass, worst slew 0.294 ns
    021a  lock, size (101,750 cells), design, bench 20 of 20, coverage (98.7 % lines,
          97.7 % branches), goals (bench_rx_gbps 507.4): pass
    021m  mutants 26 of 30 (86.7 %), control 19 of 20 (95 %): pass
    021b  structure, equiv, placement, crossings, grid, macros: pass; rtl open (36 wait counter
          registers of the descriptor output unpaired, as in run 020)
    021c  gatesim 24 of 24, lvs 7 of 7, power 8 of 8 (each partition at its own 83.34 mW),
          parasitics 3 of 3 and corners 11 of 11: pass; routing and ir had not ended at the
          landing

Own checks on this layout: ``make targets`` (hold buffers 1.84% and 4.46%, SLVT 9.0% and 15.6%,
utilization 58.4%, channels 11.95 um), ``make clocks clocks-flat`` (core_clk 589.0 ps, skew
121.4 ps over the top's registers, open), ``make routed`` (top func setup -27.8 ps and shift hold
-11.0 ps in the layout tool, 6,100 router violations), ``make flat`` (func setup -11.5 ps at SS,
func hold -5.0 ps at TT at ``rd0_data`` outputs, shift hold -55.4, -95.2 and -109.1 ps),
``make check`` (chain length open) and the CI simulations and early sign-off, which pass.

==========================  ===============  ===============
Figure                      run 020          run 021
==========================  ===============  ===============
Top func setup, SS          -27.7 ps         +1.4 ps
Top shift hold, SS          -19.7 ps         -26.2 ps
Top shift hold, FF          not timed        -30.8 ps
Partition setup, SS         +39.7 ps         +30.3 ps
Partition hold, FF          +10.5 ps         +10.2 ps
bench_rx_gbps               506.6 Gb/s       507.4 Gb/s
Posted rate, 256 bytes      about 441 Gb/s   448.0 Gb/s
Partition cells             59,436           64,915
Top hold buffers            4.75%            4.46%
Top core_clk skew           110.6 ps         121.4 ps
==========================  ===============  ===============

What was not run
----------------

- The top's whole run (its timing audit alone needs longer than a session, run 018), its drc on
  this layout, and a fifth shift hold list from this layout's timing.
- The hand-off views were not rebuilt on this layout.
- The hold rates of the plan's Rates come from a scratch copy of the bench with a probe of the
  aligner's hold and from an aligner-only cycle model with a search over dense streams; neither
  is in the project, since the bench judges the design at its ports only.
