# rxbuf

rxbuf is the ingress buffer manager for four x16 PCIe Gen5 switch ports, in ASAP7 at a 1.05 GHz
core clock. Each port's data link layer delivers TLPs as 512-bit beats on its own 1.0 GHz link
clock. A port partition (`rxbuf_port`, placed four times) crosses the beats into `core_clk`
through a 64-beat buffer of nine two-clock register files, realigns each payload to 64-byte
blocks, charges the TLP against its credit class (P, NP, Cpl) and queues its descriptor. The top
(`rxbuf`) stores the blocks in four banks of two 256x256 macros per port (64 KB), keeps the free
bitmap and the allocator, offers descriptors on a valid/ready output with a ready per class,
serves a read port of fixed latency 4, and holds the APB registers. Released credits return to
the link as Gray-coded counters. `SLOTS` (TLP starts per beat) is 2, set for both levels by
`BEAT_SLOTS` in the package.

![Routed top level: the L outline, four partitions on the south edge, 32 payload banks above them](doc/rxbuf_routed.png)

![Routed partition: nine crossing macros in one row, link inputs along the south edge](doc/rxbuf_port_routed.png)

The pictures are the routed layouts of commit `38a57e7`, both levels; the top's M7 supply straps
cover most of its picture (`make doc/rxbuf_routed.png doc/rxbuf_port_routed.png` draws them).

**Status: the partition is signed off, the top is not.** Two defects seen at the ports led to one
RTL commit (`38a57e7`): good TLPs sent within the credits were dropped when the crossing buffer
filled, and every descriptor, so every credit loop, took one core cycle more than it needed.
Both levels were laid out again at full size (run 021). The partition's whole sign-off run gives
SIGNOFF PASS on that layout. At the top, func timing is met at every corner, but shift hold
misses at descriptor ready inputs, sign-off's rtl check cannot pair the descriptor output's wait
counters, IR drop is open, and a whole run of the top cannot end within a session here: its
timing audit traces the 5,688 ports one at a time (run 018), so four checks (sdc, constrained,
exceptions, clocks) stand as `tool:` rows in `signoff/pending`.

At `SLOTS` = 3 good TLPs within the credits could still be lost when the crossing buffer
filled. `15778ca` stops the credit counters at `SLOTS` = 3 while 16 or more beats wait in the
buffer. At `SLOTS` = 2 it adds nothing: both levels synthesize to the same netlists as the RTL
of `38a57e7`, byte for byte, the equivalence check proves each routed netlist of run 021 equal
to the new RTL, and the layouts and their sign-off figures stand (run 022).

**RTL freeze.** The RTL was frozen at commit `e5435a7` and changed since only for a reason from a
report, a review or a failing test, each in its commit message: `2d05b2c` and `cbf82a7` (run
019); `a58810e`, `fb1a68e`, `4dbe6b7`, `8e15555`, `16a9299`, `87b3b55`, `95c3e3c`, `d27202b` and
`6b85fb3` (run 020); and `38a57e7` (run 021: a four-beat window and up to four carried blocks
in the aligner, and records that wait for a carried block only when their beat carried one).
`ef98771` widened the scan ports for a 21st partition chain and `bbb2f61` took that back (run
021). `15778ca` (run 022) pauses the credit counters at `SLOTS` = 3 and builds no logic at
`SLOTS` = 2, so the RTL laid out is that of `38a57e7`.

## Targets and results

All figures come from the layouts of the RTL of `38a57e7`, both levels built at eight threads,
and from the sign-off runs of run 021 on them: the partition's whole run (`rxbuf_port`, on
`af8f9da`) and the top in parts (`021t` timing, `021a` and `021m` bench and mutants, `021b`
structure and layout, `021c` lvs, ir, routing and power). The bench, mutants and coverage ran
again at both levels on `1b7c127` (run 022), which holds `15778ca` and the dense_starts run,
with the figures below. The layout was built twice from the
same inputs (before and after the scan chain change and its revert) and the router's figures
came out the same, so `021t` and `021b`, which ran on the first build, stand for it. Timing is
at the slow corner (SS) for setup and at every corner for hold, with 5% OCV and each corner's
extraction (the kit has one set of rules, so the three are the same wires); at the top the
partition is its timing views, and flat timing (`make flat`) takes its netlist and parasitics
instead. Figures of paths through the payload macros and register files rest on their
typical-only views and are estimates.

| Target | Limit | rxbuf_port | rxbuf | Source |
|---|---|---|---|---|
| Setup slack, func | >= 0 | +30.3 ps (SS) | +1.4 ps (SS, `desc1_ready[1]`); flat -11.5 ps (open); -27.8 ps in the layout tool (open) | sign-off slack; `make flat`; `make routed` |
| Hold slack, every corner, both modes | >= 0 | met (+10.2 ps) | func met (+2.6 ps at FF); shift -26.2 / -26.0 / -30.8 ps at SS / TT / FF at descriptor ready inputs (30, 52 and 98 endpoints, open) and -14.3 ps at nine `fc3_*` outputs at FF (open); flat: func -5.0 ps at TT at `rd0_data` outputs (open), shift -55.4 / -95.2 / -109.1 ps (open) | sign-off slack; `make flat` |
| DRC | 0 | 0 (deck on 55 of 272 windows) | not run on this layout (0 on 938 of 4,686 windows on `cbf82a7`, run 019) | sign-off drc |
| LVS | clean | pass | pass (run `021c`) | sign-off lvs |
| Router violations | 0 | 0 | 6,100 in the router's own count (open) | `make routed` |
| Slew at every pin | 320 ps at SS | met | met in both modes at every corner (worst 294 ps) | sign-off electrical |
| Hold buffers per level | < 6% of cell area | 1.84% (func FF 1.36%, shift FF 0.47%) | 4.46% (func SS 0.01%, func FF 3.76%, shift SS 0.25%, shift FF 0.44%) | `make targets` |
| core_clk insertion, own level | 300 ps partition (budget) | 233.5 ps | 589.0 ps at the top's registers | `make clocks` |
| core_clk insertion across levels | <= 650 ps | | 589.0 ps | `make clocks-flat` |
| core_clk skew | 60 ps in a partition, 120 ps across levels | 24.2 ps | 121.4 ps (open) | `make clocks`, `make clocks-flat` |
| pclk insertion and skew | 380 ps, 60 ps | 132.3 ps, 7.2 ps | at most 238.3 ps; at most 24.8 ps across levels | `make clocks`, `make clocks-flat` |
| SLVT share | <= 35% of cells | 9.0% | 15.6% | `make targets` |
| Partition utilization | 60% (58 to 62) | 58.4% | | `make targets` |
| Top channels | <= 12 um | | 11.95 um | `make targets` |
| Scan chain length | 1,000 flops (plan) | 1,022 in each core_clk chain (open) | 1,000 or fewer in the top's own chains | `make check` |
| Static IR drop | 0.5% partition, 1.5% top | VDD 0.44%, VSS 0.40% | not ended on this layout (open); on a trial layout of the same grid and bump points with the RTL of `e7eae3d`, VDD 3.17% with the partitions' power counted (estimate), and 0.94% without it | sign-off ir |
| Routing layers | M6 partition, M7 top, supplies included | M2 to M6 | M2 to M7, grid and feed points within M7 | sign-off routing; `make check` |
| Throughput `bench_rx_gbps`: the lowest port's accepted beats times 512 bits per `pclkN` cycle (Gb/s at 1 ns), over 2 us after 600 ns of warm-up. Every port sends 60% 256-byte writes (4-dword header), 30% 256-byte completions and 10% reads of 64 bytes to 4 KB, with a digest on one write or completion in eight. The partner sees the counters 40 ns late and starts any of its next eight TLPs that has credit. The crossbar model holds every `descN_ready` bit at 1 and reads each block once with free, one request a cycle in descriptor order, from the cycle after the transfer | >= 506 | 507.4 | 507.4 | bench `+test=workload` |
| Posted writes of one size at the header-credit limit, 64, 68, 128 and 256 bytes (4-dword headers), partner 40 ns late, over 20 us after 3 us | the rates met before run 020: 142.3, 147.7, 249.3, 447.9 Gb/s | 142.3, 147.8, 249.4, 448.0 | the same | bench `+test=small_writes` |
| No beat dropped within the credits: the plan's six-beat stream and dense bursts at line rate with nullified filler, partner with no lag, 10 us a port | STATUS bit 6 stays 0 | pass | pass | bench `+test=nullify` |
| No beat dropped and every good TLP delivered at `SLOTS` = 1, 2 and 3: runs of 16 beats that use every start slot with one-dword TLPs and a nullified write across each beat boundary, partner with no lag, 10 us a port | STATUS bit 6 stays 0, no TLP missing | | pass at 1, 2 and 3 (run 022) | `make bench-slots1 bench-slots2 bench-slots3`, `+test=dense_starts` |
| Mutants caught | 85% of 30, 70% of 20 in control | 86.7% and 95% (26 of 30, 19 of 20) | 86.7% and 95% (26 of 30, 19 of 20, run 022) | sign-off mutants |
| Line and branch coverage | 90% | pass | pass | sign-off coverage |
| Size | requirements about 35,000 instances at the top and 275,000 in all, as placed; plan 70,000 synthesized cells at the top and 120,000 a partition (sign-off's bar 1.5 times, 105,000 at the top) | 64,924 synthesized (run 021); 64,765 placed (run 001) | 101,750 synthesized (run 021, open against the plan); 136,700 placed and about 396,000 in all (run 001, open) | sign-off size (buffers and ties aside); run 001 |

## What is closed and what is open

Closed, each by a run that passes:

- Both levels synthesized (the top at high effort), placed, clock-tree built, routed (partition
  to M6, top to M7 with its grid and feed points within M7), filled and merged to GDS at full
  size; the partition's LEF and one Liberty view a corner (SS, TT, FF), each written in a
  session of its own from that corner's extraction and an SDC without driving cells.
- The partition: SIGNOFF PASS in one whole run on the layout of `38a57e7` (run 021), every
  check including slack in both modes at every corner, electrical, bench (with the new phases),
  mutants, coverage, crossings, drc (55 of 272 windows), lvs and ir (run 021, on `af8f9da`),
  and again with the same figures on `3281632`, which holds the RTL of `15778ca` and the
  dense_starts run (run 022).
- At the top (run 021, in parts): lock, design, bench (20 of 20), coverage, goals, structure,
  placement, equiv, crossings, grid, macros, electrical and func slack at every corner pass,
  and gatesim, lvs, power, corners and parasitics (run `021c`). Routing and ir did not end on this
  layout before the landing, and its drc was not run.
- The crossing buffer within the credits: the plan's six-beat stream, which dropped beats after
  3.3 to 7.5 us on `30f01fe` at `SLOTS` = 2 and 3, and bursts of dense groups now run 10 us at
  line rate on every port without a dropped beat (nullify run; `make bench-slots3` at
  `SLOTS` = 3). The plan's Rates gives the one hold left and why the backlog it builds stays
  below about 20 of the buffer's 62 entries.
- The crossing buffer within the credits at `SLOTS` = 3: the dense_starts run's runs of 16
  beats of three starts, which set STATUS bit 6 after 3.2 to 4.4 us on `655fcc0`, run 10 us on
  every port without a dropped beat or a missing TLP, at `SLOTS` = 1, 2 and 3 (run 022). With
  the counters stopped from 16 beats on, the plan's Rates bounds the backlog at `SLOTS` = 3 below
  about 40 beats.
- The posted rates at the header-credit limit are back at the figures met before run 020
  (small_writes run, which fails below them and failed on `30f01fe`), and `bench_rx_gbps` is
  507.4 Gb/s again.
- The earlier port defects, each with its bench test (run 020): a credit rebase at half a
  counter's range, descriptors under toggling and pulsed ready bits, three starts a beat at
  `SLOTS` = 3, nullified TLPs at line rate, apb and core resets that meet, and APB transfers
  during the APB reset.
- Hold buffers (1.84% and 4.46% of cell area), recorded for every inserted cell by the mode and
  corner whose repair placed it, SLVT share, utilization and channels (`make targets`).
- Scan: 20 partition chains and 112 top chains, each within one clock root and level (`make
  check`), none ending on a synchronizer's first stage (sign-off crossings at both levels), and
  the scan shift simulation through every chain of both levels and the scan capture isolation
  (`make scan-shift scan-capture`, in CI).
- Equivalence of each level's routed netlist with its RTL (`make equiv`) and the four-state
  simulation after reset on RTL and the routed netlists (`make fourstate`), both in CI.
- Early sign-off on both placed DEFs (sdc, constrained and exceptions of the top among them), the
  floorplan, supply layer and scan check, the bump plan check (in CI).

Open (the misses of checks stand in `signoff/pending` with their figures):

- The top's shift hold at descriptor ready inputs: -26.2, -26.0 and -30.8 ps at SS, TT and FF
  (`desc3_ready[1]` and `[2]` to `u_desc3.held_low`). The descriptor output decides in the same
  cycle whether an untaken offer stays, so `descN_ready` reaches its offer, valid, class, wait and
  give-way registers within the 475 ps input budget, where func setup is +1.4 ps at SS and leaves
  no room for delay cells. The shift hold at nine `fc3_*` outputs at FF (-14.3 ps) has no hold
  list made from this layout's timing.
- Sign-off's rtl check of the top: 36 registers of the descriptor output's per-class wait
  counters are named differently in the RTL and the final netlist and go unpaired, so 856
  registers that read them, and `apb_pslverr`, are not proved (run `021b`). The equivalence
  checker proves the routed netlist equal to the RTL (`make equiv`).
- The top's IR drop with its grid within M7: sign-off's ir did not end on this layout. On a
  trial layout of this grid, with a bump on every third M7 strap of a rail at 32.4 um and the
  partitions' 81.7 mW each counted, it gave 3.17% on VDD against 1.5%, since a partition has
  only the M7 straps above it (estimate).
- The top's core_clk skew, 121.4 ps over its registers against 120: the earliest are port 3's
  descriptor output entries (467.6 ps), which the tree offsets early as capture registers of the
  partitions' outputs while the check counts only registers fed through buffers as such; the
  latest are bank write registers (589.0 ps). It was 110.6 ps on the layout of run 020.
- The partition's scan chains: its 18 core_clk chains hold 1,022 flops each, over the plan's
  1,000 (10.2 us a load), since the aligner's window and carry added about 600 flops. A 21st
  chain widens the top's scan ports to 116 bits, and the top laid out from that RTL (`ef98771`)
  synthesized to 105,380 cells, over sign-off's size bar of 105,000, and its tree needed hold
  cells on 7.10% of the cell area against 6%, so that change was taken back.
- Flat timing: func setup -11.5 ps at SS (`desc2_ready[0]`), func hold -5.0 ps at TT at five
  `rd0_data` outputs, whose reference register flat timing takes from the flat wires (sign-off
  gives them +65.7 ps at TT), and shift hold -55.4, -95.2 and -109.1 ps at SS, TT and FF at
  port 3's fc outputs, whose partition registers the shift clock reaches up to 270 ps before the
  top's mean arrival at its port registers.
- The layout tool's own timing of the routed top: func setup -27.8 ps and shift hold -11.0 ps at
  descriptor ready inputs. The router's 6,100 violations at the top; on earlier layouts all lay
  between the notch pins and the notch, and their places on this layout were not read again.
- The top's whole sign-off run (`tool:` rows): its timing audit traces each of the 5,688 ports
  alone, before and after the exceptions, in each mode, in one single-threaded session a mode
  and the modes in series. In run 018, a whole run with nothing else on the machine, the six
  timing sessions took 72 minutes and the func audit's two passes about 2 h 50 min; the shift
  audit's two passes were left when the run was stopped, so a whole run needs about 7 to 8 h.
  The sdc, constrained, exceptions and clocks checks have not judged the routed top; the early
  sign-off of the placed top (in CI) judges the same SDC for the first three, and `make clocks
  clocks-flat` measures insertion and skew. Levels and record, which need whole runs, did not
  run at the top, nor did its drc on this layout. Tried again with signoff 1.6d in run 022 (the
  four checks alone, beside other runs), the timing sessions and the func audit's two passes
  ended after about 3 h 20 min, and the run was stopped at the landing with the shift audit's
  first pass at 3,720 of the 5,688 ports.
- The hand-off views (`make handoff`, `make handoff-check`) were last built and checked on the
  layout of run 020 and were not rebuilt on this one.
- Surviving mutants. At the top (run 022, as in run `021m`): an aligner end-of-packet lane
  condition stuck at 1 (`rxbuf_port_align.sv:155`), which changes only lane 0's end dword where
  nothing reads it; the credit export counter's joint reset (`rxbuf_port_credit_export.sv:29`),
  which only lengthens the climb to `fcN_ready`, for which the interface specification gives no
  time limit; the link's write decision with no room in the crossing buffer
  (`rxbuf_port_link.sv:209`), which no stream within the credits reaches at `SLOTS` = 2 any more;
  the read side's power-on clear stuck inactive (`rxbuf_port_cdc_read.sv:66`), which acts only
  while both domains are in reset; and the aligner's tag counter stuck one bit high
  (`rxbuf_port_align.sv:608`), which shortens the time before a tag is reused and shows nothing at
  the ports. In the partition (run 022, as in run 021): an nblk bit that no legal stream reaches
  (`rxbuf_desc_queue.sv:261`), a clock gate inverted on one entry (invisible without delays), the
  tail beats of a dropped TLP (`rxbuf_port_link.sv:214`), which the core ignores as dwords outside
  a TLP, the core side's reload of an event count while both sides are in reset
  (`rxbuf_port_cdc_event.sv:84`), which matters only when a power-on reset is shorter than the
  specified four cycles of the slowest clock, and the reset of the NP list's tail pointer
  (`rxbuf_desc_queue.sv:180`), which is written by the first push after a reset before anything
  reads it.
- Weaknesses of the bench: the 64-byte posted rate is exactly at its floor (142.3 Gb/s), so a
  change worth 0.1 Gb/s fails the small_writes run; the malformed run's check of one-block
  aborts behind a write's tail arms its case on only 28 of 69 aborts of port 1; the class_stall
  run's case of a class pulsed once per 20 edges passes on the RTL before the descriptor
  output's second mend too (the pulse periods of 9 to 15 edges show that defect); the bench
  prints only its first 40 errors; the framing interrupt check of the malformed run has a
  margin of one APB cycle; and in the dense_starts run only the ports that wait for every header
  credit failed on `655fcc0` (with dropped beats that held no good TLP), while the form that
  puts good TLPs into the fillers and across the beat boundaries passed there at seeds 1 to 6, so
  no run has shown a good TLP lost to a full buffer at `SLOTS` = 3.
- The sign-off DRC deck ran on 55 of the partition's 272 windows and on 938 of the top's 4,686
  on the layout of run 019; a fault elsewhere would not be seen.
- Power and IR drop of the register files and payload macros rest on typical-only views and are
  estimates.
- The header credits limit the rate of small TLPs (design review S1).
- A core reset can lose a STATUS event on the pins in the last six apb_clk cycles before its pin
  falls, and a load that the core side takes up to edge 2 after it. The interface specification
  states both (Resets, and Requests that meet) and no bench run covers them (design review F4
  and F5).
- The size. The top's synthesized netlist holds 101,750 cells (run 021, buffers and ties aside), within sign-off's bar
  of 105,000 but above the plan's 70,000. As placed, the design held about 396,000 instances
  (run 001), 136,700 of them at the top, against the requirements' 275,000 and 35,000. The
  top's storage sets the total (plan, Levels and size), and a smaller storage design is open.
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
four-state, scan shift and scan capture simulations, the bench at `SLOTS` = 1, 2 and 3 (`make
bench-slots1 bench-slots2 bench-slots3`, each from a copy of the RTL whose package sets
`BEAT_SLOTS`), the own target
checks, the check of each level's routed slack and router violations (`make routed`), and the
planted faults that each own check must catch. `make` alone rebuilds every result from
committed files into `build/`. `make handoff` writes the hand-off views of the top into
`build/handoff` (integration notes, Hand-off views). `make signoff` runs the whole sign-off of each
level (recorded in `runs/signoff.csv`), builds the hand-off views and then runs the own checks:
targets, clocks at each level and across them, flat timing in both modes at SS, TT and FF with
each corner's extraction, the routed slack and router check, the scan shift and capture
simulations and the hand-off check. `make model` runs the protocol models.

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
