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

The pictures are the routed layouts of runs 010 and 013 (`make doc/rxbuf_routed.png doc/rxbuf_port_routed.png`
draws them).

**Status: the partition is signed off, the top is not.** Both levels are routed to GDS at full
size. The partition's whole sign-off run in both modes and every corner ends in `SIGNOFF PASS`
(run 013). The top now routes with no router violation but the 5,924 at its notch pins. Its
whole run in both modes and every corner had passed 16 checks and failed two (slack on hold,
electrical), with its size listed, and was in its DRC windows when these figures were written,
so it has no verdict yet (run 013). The top's hold at two read request inputs and in shift, two
clock mux input slews, two port buffers, its IR drop, its hold buffers, its core_clk tree and
flat timing across the levels are open, and are the next milestone's main work.

**RTL freeze.** The RTL is frozen at commit `e5435a7`, the last commit that changed `rtl/`. The
runs of this milestone called for no RTL change. From now on an RTL change needs a reason from
a report, a review or a failing test, given in its commit message.

## Targets and results

Figures come from the layouts built at commit `3d93c60` at eight threads (run 013); the
partition's layout is the same as in run 010. Later commits leave the layouts unchanged. Timing
is at the slow corner (SS) for setup and at every corner for hold, with 5% OCV and extracted
wires. The levels' own slacks are sign-off's, with the partition as its timing views at the top;
the top's come from its run's slack check, and its IR drop from that run's VDD analysis, before
its ir check reported.

| Target | Limit | rxbuf_port | rxbuf | Source |
|---|---|---|---|---|
| Setup slack, func | >= 0 | +35.0 ps (SS) | +1.1 ps (SS); -119.8 ps flat (open) | sign-off slack; `make flat` |
| Hold slack, every corner, both modes | >= 0 | +4.5 ps (func, FF) | -26.1 ps (func, SS, two read request inputs) and -103.6 ps (shift, SS, 81 endpoints), open; -173.5 ps flat (shift, SS, open) | sign-off slack; `make flat` |
| DRC | 0 | 0 (deck on 51 of 255 windows) | not yet judged (run 013 was in its windows) | sign-off drc |
| LVS | clean | pass | pass | sign-off lvs |
| Router violations | 0 | 0 | 5,924, all between the notch pins and the notch | the router's check |
| Hold buffers per level | < 6% of cell area | 1.71% | 9.00% (open) | `make targets` |
| core_clk insertion, own level | 300 ps partition (budget) | 236.6 ps | 1,142.8 ps at the top's registers (open) | `make clocks` |
| core_clk insertion across levels | <= 650 ps | | 1,142.8 ps (open) | `make clocks-flat` |
| core_clk skew | 60 ps in a partition, 120 ps across levels | 23.6 ps | 478.4 ps at the top, 489.4 ps across levels (open) | `make clocks`, `make clocks-flat` |
| pclk insertion and skew | 380 ps, 60 ps | 134.1 ps, 6.1 ps | 304.4 ps; 108.7 ps across levels for pclk3 (open) | `make clocks`, `make clocks-flat` |
| SLVT share | <= 35% of cells | 10.1% | 15.3% | `make targets` |
| Partition utilization | 60% (58 to 62) | 58.3% | | `make targets` |
| Top channels | <= 12 um | | 11.95 um | `make targets` |
| Static IR drop | 0.5% partition, 1.5% top | 0.42% | 2.71% on VDD (open) | sign-off ir |
| Routing layers | M6 partition, M7 top | M2 to M6 | M2 to M7 | sign-off routing |
| Throughput `bench_rx_gbps` | >= 506 | 507.4 | 507.4 | bench `+test=workload` |
| Mutants caught | 85% of 30, 70% of 20 in control | 90%, 90% | 86.7%, 100% (before the bench change; not yet judged since) | sign-off mutants |
| Line and branch coverage | 90% | 99.7%, 99.5% | pass (run 013) | sign-off coverage |
| Cells, buffers and ties aside | 105,000 at the top | 58,679 | 105,560 (open) | sign-off size, synthesized netlist |

## What is closed and what is open

Closed, each by a run that passes:

- Both levels synthesized, placed, clock-tree built, routed (partition to M6, top to M7), filled
  and merged to GDS at full size; the partition's LEF and one Liberty view a corner (SS, TT, FF),
  each written in a session of its own from an SDC without driving cells.
- The partition's whole sign-off run, both modes and every corner (run 013): `SIGNOFF PASS`, 27
  checks passed, mutants 27 of 30 (90%) and 18 of 20 in control logic.
- The top's routing: no router violation besides the notch pins, no wiring fault, LVS clean in
  its sign-off run (run 013).
- In the top's whole run so far: lock, design, structure, equiv, rtl, crossings (with the top's
  synchronizers, handshakes and resets listed), bench, coverage, lvs, placement, grid, power,
  gatesim, macros, parasitics and corners pass.
- Equivalence of each level's routed netlist with its RTL (`make equiv`, 18 s and 22 s).
- Scan: 20 partition chains and 32 top chains of at most 1,000 flops (112 through the whole
  top), each within one clock root and level (`make check`), none ending on a synchronizer's first stage (sign-off
  crossings at both levels), and the scan shift simulation through every chain of both levels
  (`make scan-shift`, in CI).
- Four-state simulation after reset on RTL and the routed netlists (`make fourstate`, in CI).
- Early sign-off on both placed DEFs, the floorplan and scan check, the bump plan check.
- The partition's own targets (hold buffers, clock insertion and skew, SLVT share, utilization)
  and the top's SLVT share, channels and pclk trees at its own level.

Open (the misses of checks stand in `signoff/pending` with their figures):

- The top's whole sign-off run had not ended when these figures were written: drc, ir, routing,
  mutants, clocks and the rest had no verdict yet. Its slack check fails on hold only: -26.1 ps
  at SS (`rd1_req_blk[3]` and `rd0_req_free` into the read request registers, two endpoints at
  each corner) and -103.6 ps in shift at SS (81 endpoints), with setup met (+1.1 ps). Its
  electrical check fails on the slew at two clock root mux inputs (368.6 ps against 320) and on
  two inputs without a port buffer (`desc1_ready`). All are listed in `signoff/pending`.
- The top's IR drop on VDD is 2.71% against 1.5% at the top. The bump plan gives each bump one
  source point; spreading each bump's points over the straps under its pad is the next step.
- The top's hold buffers (9.00%), core_clk insertion (1,142.8 ps) and skew (478.4 ps), pclk3's
  skew across the levels (108.7 ps), and flat timing across the levels in both modes at SS, TT
  and FF (setup -119.8 ps at the outputs of ports 0 and 1, hold -94.4 ps in func and -173.5 ps
  in shift). Flat timing's worst paths are at the ports of ports 0 and 1, where the top's own
  timing gives at least +1.1 ps of setup and -26.1 ps of hold; the difference is not yet traced.
- The top's synthesized netlist has 105,560 cells, buffers and ties aside, against the bar of
  105,000.
- The partition's three surviving mutants: an nblk bit that no legal stream reaches, a clock
  gate inverted on one entry (invisible without delays), and the tail beats of a dropped TLP,
  which change nothing at the core. The last needs the interface specification to say whether
  a discarded tail beat sets STATUS bit 6.
- The bench cannot notice a credit export counter that loses its reset
  (`rxbuf_port_credit_export`): the reset acts only at power-on, and only lengthens the climb to
  `fcN_ready`, for which the specification gives no time limit.
- The framing interrupt check of the malformed run has a margin of one APB cycle.
- The router counts 5,924 violations between the pins on the notch's edges and the notch, which
  it takes as an obstruction and cannot mend.
- The sign-off DRC deck ran on 51 of the partition's 255 windows; a fault elsewhere would not be
  seen.
- Power and IR drop of the register files and payload macros rest on typical-only views and are
  estimates.
- The header credits limit the rate of small TLPs (design review S1).
- The scan ports' multicycle paths in functional mode rest on case analysis of `scan_en`; no
  testbench assertion covers them yet.

## Building and testing

The test command, which CI runs, is:

    make ci THREADS=8

It builds both levels from RTL through synthesis, placement, clock trees, global and detailed
routing, fill and GDS (the partition's LEF and one Liberty view a corner in between), runs
`signoff run --only lock,design,bench,mutants,coverage` at each level, the early sign-off on
each placed DEF, the floorplan check, the equivalence check of each level's routed netlist, the
four-state and scan shift simulations, the own target checks and the planted faults that each
own check must catch. `make` alone rebuilds every result from committed files into `build/`.
`make signoff` runs the whole sign-off of each level (recorded in `runs/signoff.csv`) and then
the own checks: targets, clocks at each level and across them, flat timing in both modes at SS,
TT and FF, and the scan shift simulation. `make model` runs the protocol models.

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
