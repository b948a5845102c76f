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

The pictures are the routed layouts of runs 010 and 011 (`make doc/rxbuf_routed.png doc/rxbuf_port_routed.png`
draws them).

**Status: not signed off.** Both levels are routed to GDS at full size. The partition's whole
sign-off run in both modes and every corner is OPEN with only its mutants left. The top's
routing is congested between the bank pairs and still has routing faults, and its whole run
was ended by the machine's memory limit before its timing and layout checks. Closing the top is
the next milestone's main work.

**RTL freeze.** The RTL is frozen at commit `e5435a7`, the last commit that changed `rtl/`. The
runs of this milestone called for no RTL change. From now on an RTL change needs a reason from
a report, a review or a failing test, given in its commit message.

## Targets and results

Figures come from the layouts built at commit `92064e9` at eight threads (runs 010 and 011).
Later commits rebuild them unchanged: CI's DEFs have the same checksums. Timing is at the slow
corner (SS) for setup and at every corner for hold, with 5% OCV and extracted wires. The top's
figures are the layout tool's own extraction and the own checks (run 011), since its whole
sign-off run ended before its timing and layout checks (run 012).

| Target | Limit | rxbuf_port | rxbuf | Source |
|---|---|---|---|---|
| Setup slack, func | >= 0 | +35.0 ps (SS) | -112.6 ps (layout), -182.5 ps flat | partition: sign-off (run 010); top: layout, `make flat` (run 011) |
| Hold slack, every corner, both modes | >= 0 | +4.5 ps (func, FF) | -101.6 ps (layout), -197.9 ps flat (shift, SS) | as above |
| Routing faults (DRC) | 0 | 0 | 47,579 router violations, 70 wiring faults | partition: sign-off drc; top: the router's check |
| Hold buffers per level | < 6% of cell area | 1.71% | 9.51% (open) | `make targets` |
| core_clk insertion, own level | 300 ps partition (budget) | 237.0 ps | 1,037.8 ps at the top's registers (open) | `make clocks` |
| core_clk insertion across levels | <= 650 ps | | 1,037.8 ps (open) | `make clocks-flat` |
| core_clk skew | 60 ps in a partition, 120 ps across levels | 23.8 ps | 380.3 ps (open) | `make clocks`, `make clocks-flat` |
| pclk insertion and skew | 380 ps, 60 ps | 133.1 ps, 5.6 ps | 272.2 ps, 58.0 ps flat | `make clocks` |
| SLVT share | <= 35% of cells | 10.1% | 22.1% | `make targets` |
| Partition utilization | 60% (58 to 62) | 58.3% | | `make targets` |
| Top channels | <= 12 um | | 11.95 um | `make targets` |
| Static IR drop | 0.5% partition, 1.5% top | 0.42% (run 010) | not measured (run 012) | sign-off ir |
| Routing layers | M6 partition, M7 top | M2 to M6 | M2 to M7 | the flow's settings, sign-off routing |
| Throughput `bench_rx_gbps` | >= 506 | 507.4 | 507.4 | bench `+test=workload` |
| Mutants caught | 85% of 30, 70% of 20 in control | 83.3%, 85% (open) | 86.7%, 100% | sign-off mutants |
| Line and branch coverage | 90% | 99.7%, 99.5% | 99.5%, 98.9% | sign-off coverage, in CI |

## What is closed and what is open

Closed, each by a run that passes:

- Both levels synthesized, placed, clock-tree built, routed (partition to M6, top to M7), filled
  and merged to GDS at full size; the partition's LEF and one Liberty view a corner (SS, TT, FF),
  each written in a session of its own from an SDC without driving cells.
- The partition's whole sign-off run, both modes and every corner (run 010): `SIGNOFF OPEN`, with
  26 checks passed (drc, lvs, equiv, rtl, gatesim, slack, ir, power, crossings, clocks and the
  rest) and only its mutants open.
- Equivalence of each level's routed netlist with its RTL (`make equiv`, 22 s and 21 s).
- `signoff run --only lock,design,bench,mutants,coverage` at both levels, in CI: coverage 99.7%
  of lines and 99.5% of branches in the partition, 99.5% and 98.9% at the top; the top's mutants
  86.7% of 30 and 100% of 20 in control logic.
- Scan: 20 partition chains of at most 955 flops and 32 top chains of at most 964, each within
  one clock root and level (`make check`), none ending on a synchronizer's first stage in the
  partition (its sign-off crossings check; the top's was not reached), and the scan shift
  simulation through every chain of both levels (`make scan-shift`, in CI).
- Four-state simulation after reset on RTL and the routed netlists (`make fourstate`, in CI).
- Early sign-off on both placed DEFs, the floorplan and scan check, the bump plan check.
- The partition's own targets: hold buffers, clock insertion and skew, SLVT share and
  utilization; the top's SLVT share and channels.

Open (the misses of checks stand in `signoff/pending` with their figures):

- The top's routing does not converge (47,579 violations after four iterations a start, 70
  wiring faults), because global routing overflows where the partitions' 1,392 north pins meet
  the bank rows (run 011). Its setup (-112.6 ps) and hold (-101.6 ps), its hold buffers (9.51%),
  its core_clk insertion (1,037.8 ps) and skew (380.3 ps) and flat timing in both modes at SS,
  TT and FF follow from that and are listed in `signoff/pending` with their figures.
- The top's whole sign-off run (run 012) was ended by the machine's memory limit (29.6 GB) after
  its gate-level simulation. Until then lock, design, equiv, rtl, placement, bench, coverage and
  gatesim passed; size failed (105,560 cells against 105,000, listed); structure failed on APB
  bits that are now listed with reasons. A second run, alone on the machine, had not ended when
  these figures were written; it added grid (pass), crossings (348 unlisted crossings through
  the top's synchronizers, listed) and an error of the mutants check under memory pressure (the
  same check passes in CI). The top's slack, drc, lvs, ir and power are not judged by sign-off
  yet.
- The partition's mutants: 25 of 30 caught (83.3%, bar 85%), listed in `signoff/pending` with the
  cause of each survivor. The top's four survivors pass the bar but have no better test yet.
- The bench does not notice a credit export counter that loses its reset (`rxbuf_port_credit_export`),
  because the counter walks to its target before the rebase is acknowledged. It needs a test
  that reads the counters before that.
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
