# rxbuf

rxbuf is the ingress buffer manager for four x16 PCIe Gen5 switch ports, in ASAP7 at a 1.05 GHz
core clock. Each port's data link layer delivers TLPs as 512-bit beats on its own 1.0 GHz link
clock. A port partition (`rxbuf_port`, placed four times) crosses the beats into `core_clk`
through a 64-beat buffer of nine two-clock register files, realigns each payload to 64-byte
blocks, charges the TLP against its credit class (P, NP, Cpl) and queues its descriptor. The top
(`rxbuf`) stores the blocks in four banks of two 256x256 macros per port (64 KB), keeps the free
bitmap and the allocator, offers descriptors on a valid/ready output with a ready per class,
serves a read port of fixed latency 4, and holds the APB registers. Released credits return to
the link as Gray-coded counters. `SLOTS` (TLP starts per beat) is 2.

![Routed top level: the L outline, four partitions on the south edge, 32 payload banks above them](doc/rxbuf_routed.png)

![Routed partition: nine crossing macros in one row, link inputs along the south edge](doc/rxbuf_port_routed.png)

The pictures are the routed layouts of commit `68b9420`, both levels
(`make doc/rxbuf_routed.png doc/rxbuf_port_routed.png` draws them).

**Status: the partition is signed off, the top is not.** Both levels are routed to GDS at full
size. The partition's whole sign-off run in both modes and every corner ends in `SIGNOFF PASS`
(run 017). At the top, on the layout of commit `68b9420`, every check but the four of the timing
audit but goals passes in three partial sign-off runs (run 017), drc, lvs, slack, electrical,
ir and size among them, with func setup +14.3 ps at SS and hold +4.1 ps at FF. A whole run of the top
cannot end within a session here: its timing audit traces the 5,688 ports one at a time, and in
run 018, a whole run alone on the machine, the func audit's two passes took about 2 h 50 min
after 72 minutes of timing, with the shift audit's two still to come when the run was stopped.
Those four checks (sdc, constrained, exceptions, clocks) stand as `tool:` rows in
`signoff/pending`.

**RTL freeze.** The RTL is frozen at commit `e5435a7`, the last commit that changed `rtl/`. The
runs of this milestone called for no RTL change. From now on an RTL change needs a reason from
a report, a review or a failing test, given in its commit message.

## Targets and results

The partition's figures come from its layout of commit `68b9420` (the same as that of `29135c4`)
and its whole run (run 017). The top's come from its layout of commit `68b9420`, built at eight
threads, and from the sign-off runs of run 017 on it. Timing is at the slow corner (SS) for setup and at every corner for hold, with
5% OCV and extracted wires; at the top the partition is its timing views, and flat timing
(`make flat`) takes its netlist and parasitics instead. Figures of paths through the payload
macros and register files rest on their typical-only views and are estimates.

| Target | Limit | rxbuf_port | rxbuf | Source |
|---|---|---|---|---|
| Setup slack, func | >= 0 | +48.1 ps (SS) | +14.3 ps (SS); +2.2 ps flat; -40.5 ps in the layout tool (open) | sign-off slack; `make flat`; `make routed` |
| Hold slack, every corner, both modes | >= 0 | +4.8 ps (FF) | met in both modes (+4.1 ps, shift at FF); flat: func met, shift -35.6 / -33.6 / -62.6 ps at SS / TT / FF at fc outputs (open) | sign-off slack; `make flat` |
| DRC | 0 | 0 (deck on 51 of 255 windows) | 0 (deck on 938 of the die's 4,686 windows) | sign-off drc |
| LVS | clean | pass | pass | sign-off lvs |
| Router violations | 0 | 0 | 6,178 in the router's own count, all between the notch pins and the notch (open); sign-off routing finds none | `make routed` |
| Slew at every pin | 320 ps at SS | met | met | sign-off electrical |
| Hold buffers per level | < 6% of cell area | 1.97% | 5.84% | `make targets` |
| core_clk insertion, own level | 300 ps partition (budget) | 236.5 ps | 566.2 ps at the top's registers, 289.5 to 301.8 ps at the partition pins | `make clocks` |
| core_clk insertion across levels | <= 650 ps | | 566.2 ps | `make clocks-flat` |
| core_clk skew | 60 ps in a partition, 120 ps across levels | 23.7 ps | 109.6 ps | `make clocks`, `make clocks-flat` |
| pclk insertion and skew | 380 ps, 60 ps | 133.6 ps, 6.1 ps | at most 232.3 ps; at most 22.0 ps across levels | `make clocks`, `make clocks-flat` |
| SLVT share | <= 35% of cells | 10.6% | 13.1% | `make targets` |
| Partition utilization | 60% (58 to 62) | 58.4% | | `make targets` |
| Top channels | <= 12 um | | 11.95 um | `make targets` |
| Static IR drop | 0.5% partition, 1.5% top | met | VDD 1.33% (9.3 mV), VSS 1.43%; 633.2 mW in all | sign-off ir |
| Routing layers | M6 partition, M7 top | M2 to M6 | M2 to M7; sign-off routing passes | sign-off routing; `make check` |
| Throughput `bench_rx_gbps` | >= 506 | 507.4 | 507.4 | bench `+test=workload` |
| Mutants caught | 85% of 30, 70% of 20 in control | pass | pass | sign-off mutants |
| Line and branch coverage | 90% | pass | pass | sign-off coverage |
| Cells, buffers and ties aside | 105,000 at the top | 58,786 | 100,821 | sign-off size, synthesized netlist |

## What is closed and what is open

Closed, each by a run that passes:

- Both levels synthesized (the top at high effort), placed, clock-tree built, routed (partition
  to M6, top to M7), filled and merged to GDS at full size; the partition's LEF and one Liberty
  view a corner (SS, TT, FF), each written in a session of its own from an SDC without driving
  cells.
- The partition's whole sign-off run, both modes and every corner (run 017): `SIGNOFF PASS`, 28
  checks passed.
- At the top, on the final layout of `68b9420` (run 017, three partial runs): lock, size,
  design, bench, structure, coverage, placement, equiv, crossings, rtl, gatesim, grid, mutants,
  drc (938 windows), lvs, parasitics, corners, slack, electrical, routing, macros, power, ir
  and levels pass; frozen, rebuilt, antenna and faults have nothing to judge. Goals could not
  judge its one figure, bench_rx_gbps, in the part run without the bench, and so failed there
  (it passed in run 016 on the same RTL and bench). Func setup is
  +14.3 ps at SS, hold +4.1 ps at FF in shift, and every slew within 320 ps.
- The top's clock trees: core_clk insertion 566.2 ps and skew 109.6 ps across the levels, pclk
  trees within 232.3 ps and 22.0 ps (`make clocks clocks-flat`).
- The top's hold buffers (5.84% of cell area), SLVT share and channels (`make targets`).
- Flat func setup (+2.2 ps) and hold at SS, TT and FF (`make flat`); the partition's
  synchronizer first stages, which missed shift hold in flat timing by 57.7 ps at FF in run 015,
  now meet it.
- Equivalence of each level's routed netlist with its RTL (`make equiv`).
- Scan: 20 partition chains and 32 top chains of at most 1,000 flops, each within one clock root
  and level (`make check`), none ending on a synchronizer's first stage (sign-off crossings at
  both levels), and the scan shift simulation through every chain of both levels (`make
  scan-shift`, in CI).
- Scan capture isolation at both levels (`make scan-capture`, in CI): with `scan_en` low,
  random `scan_in` changes no flop and no output against a copy with `scan_in` held low, with
  the clock gates on their own enables and held open. The functional constraints' multicycle
  paths from `scan_in` rest on it.
- Four-state simulation after reset on RTL and the routed netlists (`make fourstate`, in CI).
- Early sign-off on both placed DEFs (sdc, constrained and exceptions of the top among them), the
  floorplan and scan check, the bump plan check.

Open (the misses of checks stand in `signoff/pending` with their figures):

- The top's whole sign-off run (`tool:` rows): its timing audit traces each of the 5,688 ports
  alone, before and after the exceptions, in each mode, in one single-threaded session a mode
  and the modes in series. In run 018, a whole run with nothing else on the machine, the six
  timing sessions took 72 minutes and the func audit's two passes about 2 h 50 min; the shift
  audit's two passes were left when the run was stopped before the session's landing, so a
  whole run needs about 7 to 8 h. Every other check that ended in run 018 passed; ir, routing,
  levels, goals and faults had not reported when it was stopped (all but goals passed in run
  017, and goals in run 016). The sdc, constrained, exceptions and clocks checks have not
  judged the routed top; the early sign-off of the placed top (in CI) judges the same SDC for
  the first three, and `make clocks clocks-flat` measures insertion and skew. Record did not
  run at the top, since it needs a whole run.
- The routed stage's port hold edits come from lists of sign-off's shift hold misses
  (`flow/hold_ends.py`, from the timing of `f4dea09` and of `9693f34`). A list holds only for the
  layout that it was made from, so a change before the routed stage needs new lists.
- The layout tool's own func setup of the routed top reads -40.5 ps at descriptor ready inputs,
  where sign-off gives +14.3 ps or more: it times an input against one reference register for
  both corners, sign-off against the nearest to the mean at each corner.
- Flat shift hold: -35.6, -33.6 and -62.6 ps at SS, TT and FF, at fc outputs only, which
  sign-off meets: the layout tool counts an output's hold budget from its reference register's
  late arrival with the hold uncertainty, sign-off from the early arrival without it.
- The router's 6,178 violations between the notch pins and the notch (sign-off routing and drc
  pass).
- Surviving mutants. At the top: an aligner end-of-packet lane condition stuck at 1
  (`rxbuf_port_align.sv:148`), which changes only lane 0's end dword where nothing reads it; the
  credit export counter's link reset (`rxbuf_port_credit_export.sv:31`), which only lengthens the
  climb to `fcN_ready`, for which the interface specification gives no time limit; and the read
  side's power-on clear stuck inactive (`rxbuf_port_cdc_read.sv:65`), which acts only while both
  domains are in reset, when no read can start. In the partition: an nblk bit that no legal
  stream reaches, a clock gate inverted on one entry (invisible without delays), the tail
  beats of a dropped TLP, which change nothing at the core (the last needs the interface
  specification to say whether a discarded tail beat sets STATUS bit 6), the reset of the NP
  list's tail pointer (`rxbuf_desc_queue.sv:180`), which is written by the first push after a
  reset before anything reads it, and the reset of `abort_valid` (`rxbuf_desc_abort.sv:117`),
  which without it can rise only in the first cycle of a core reset, while the top's register
  that takes it is held by the same reset, which lasts at least two cycles.
- A directed simulation outside the bench found short overlapping resets setting STATUS bits 5
  and 6 on every port with no beat offered: link resets held low while core_rst_n pulses low
  for 0.2 or 3 ns, or core_rst_n falling one core cycle before the link resets rise. The core
  side's event count reload appears to end before the link side's count clear crosses. The
  interface specification lets any reset fall at any time and sets a minimum width only at
  power-on; either it gains a minimum reset width, or the RTL changes. No bench run checks this
  yet.
- The framing interrupt check of the malformed run has a margin of one APB cycle.
- The sign-off DRC deck ran on 51 of the partition's 255 windows and on 938 of the
  top's 4,686 (run 017); a fault elsewhere would not be seen.
- Power and IR drop of the register files and payload macros rest on typical-only views and are
  estimates.
- The header credits limit the rate of small TLPs (design review S1).
- The functional constraints' multicycle paths to `scan_out` rest on the integration rule that
  the chip never samples `scan_out` in functional use (integration notes, Scan); no testbench
  assertion can cover it, since in functional use `scan_out` follows a chain's last flop on
  every cycle.

## Building and testing

The test command, which CI runs, is:

    make ci THREADS=8

It builds both levels from RTL through synthesis, placement, clock trees, global and detailed
routing, fill and GDS (the partition's LEF and one Liberty view a corner in between), runs
`signoff run --only lock,design,bench,mutants,coverage` at each level, the early sign-off on
each placed DEF, the floorplan check, the equivalence check of each level's routed netlist, the
four-state, scan shift and scan capture simulations, the own target checks, the check of each level's routed
slack and router violations (`make routed`), and the planted faults that each own check must
catch. `make` alone rebuilds every result from committed files into `build/`.
`make signoff` runs the whole sign-off of each level (recorded in `runs/signoff.csv`) and then
the own checks: targets, clocks at each level and across them, flat timing in both modes at SS,
TT and FF, the routed slack and router check, and the scan shift and capture simulations. `make model` runs the protocol models.

The own checks print one line a figure. A miss whose key stands in `signoff/pending` prints
OPEN and does not fail the run; a listed key whose figure passes fails until its row goes.

Required tools: the `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off),
the synthesis, layout, simulation and equivalence tools listed with their versions in
`tools/README.rst`, OpenROAD for pictures, Verilator (the sign-off bench) and rumur for the models.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `models/` | simulation models of the two macros |
| `tb/` | testbench and reference model |
| `model/` | Murphi models of the credit protocol and the allocator pipeline |
| `doc/` | plan, interface specification, design review table, integration notes, layout pictures |
| `constraints/` | SDC per level and mode |
| `flow/` | layout scripts and settings per stage and level |
| `checks/` | own target checks |
| `tools/` | everything that names the tool set |
| `signoff/` | sign-off configurations, locked limits, bump plan and the pending list |
| `runs/` | the table of runs, a record of each run that decided something, and `signoff.csv` |
| `tests/cases/` | bad inputs that each own check must reject |
