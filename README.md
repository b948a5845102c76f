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

The pictures are the routed layouts of run 010 (partition) and of commit `18949d4` (top)
(`make doc/rxbuf_routed.png doc/rxbuf_port_routed.png` draws them).

**Status: the partition is signed off, the top is not.** Both levels are routed to GDS at full
size. The partition's whole sign-off run in both modes and every corner ends in `SIGNOFF PASS`
(run 013). No whole run of the top has ended: run 014's, on the layout of commit `2035fea`,
passed 17 checks, listed its size and failed two (slack, electrical) before it was stopped 3 h
18 min in, because its timing audits, which take the top's 5,688 ports one at a time, would have
needed about 7 h more. On the layout of commit `18949d4`, which differs from it only in the
routed shift repair, sign-off's slack, electrical and power checks then ran (run 014): every
setup and hold check is met in both modes at every corner (setup +13.1 ps at SS, hold +3.0 ps at
the least), the slews and port buffers pass, and slack failed only on two pending rows under
which nothing fails, which are gone. Its VDD analysis reads 2.62% of drop against 1.5% at the
nodes where the partitions' current enters. The top's clock trees, hold buffers, input hold,
clock mux slews and port buffers, which run 013 left open, now pass.

**RTL freeze.** The RTL is frozen at commit `e5435a7`, the last commit that changed `rtl/`. The
runs of this milestone called for no RTL change. From now on an RTL change needs a reason from
a report, a review or a failing test, given in its commit message.

## Targets and results

The partition's figures come from its layout of run 010 and its whole run of run 013. The top's
come from its layout of commit `18949d4` (run 014), built at eight threads: sign-off's slack,
electrical and power checks, the own checks, and the layout tool's own figures; DRC,
LVS, coverage and mutants come from the stopped whole run on the layout of `2035fea`, which
differs from it only in the routed shift repair (237 hold buffers in place of 50). Timing is at
the slow corner (SS) for setup and at every corner for hold, with 5% OCV and extracted wires; at
the top the partition is its timing views, and flat timing (`make flat`) takes its netlist and
parasitics instead.

| Target | Limit | rxbuf_port | rxbuf | Source |
|---|---|---|---|---|
| Setup slack, func | >= 0 | +35.0 ps (SS) | +13.1 ps (SS); +3.1 ps flat | sign-off slack; `make flat` |
| Hold slack, every corner, both modes | >= 0 | +4.5 ps (func, FF) | +3.0 ps (shift, FF); flat: func met, shift -35.8 ps (TT) and -61.8 ps (FF) (open) | sign-off slack; `make flat` |
| DRC | 0 | 0 (deck on 51 of 255 windows) | 0 (deck on 938 of the die's windows, `2035fea`) | sign-off drc |
| LVS | clean | pass | pass (`2035fea`) | sign-off lvs |
| Router violations | 0 | 0 | 5,924, all between the notch pins and the notch (open) | `make routed` |
| Slew at every pin | 320 ps at SS | met | met (368.6 ps at two clock mux inputs in run 013) | sign-off electrical |
| Hold buffers per level | < 6% of cell area | 1.71% | 4.54% | `make targets` |
| core_clk insertion, own level | 300 ps partition (budget) | 236.6 ps | 556.9 ps at the top's registers, 266.8 to 297.4 ps at the partition pins | `make clocks` |
| core_clk insertion across levels | <= 650 ps | | 556.9 ps | `make clocks-flat` |
| core_clk skew | 60 ps in a partition, 120 ps across levels | 23.6 ps | 114.0 ps at the top and across levels | `make clocks`, `make clocks-flat` |
| pclk insertion and skew | 380 ps, 60 ps | 134.1 ps, 6.1 ps | at most 209.7 ps; at most 13.9 ps across levels | `make clocks`, `make clocks-flat` |
| SLVT share | <= 35% of cells | 10.1% | 13.7% | `make targets` |
| Partition utilization | 60% (58 to 62) | 58.3% | | `make targets` |
| Top channels | <= 12 um | | 11.95 um | `make targets` |
| Static IR drop | 0.5% partition, 1.5% top | 0.42% | 2.62% on VDD (18.4 mV) at the partitions' nodes, at most 1.49% at the top's own cells, in sign-off's ir check; VSS 2.77% (open) | sign-off ir |
| Routing layers | M6 partition, M7 top | M2 to M6 | M2 to M7 (sign-off routing has not judged the top) | sign-off routing; `make check` |
| Throughput `bench_rx_gbps` | >= 506 | 507.4 | 507.4 | bench `+test=workload` |
| Mutants caught | 85% of 30, 70% of 20 in control | 90%, 90% | pass (`2035fea`; survivors listed below) | sign-off mutants |
| Line and branch coverage | 90% | 99.7%, 99.5% | pass (`2035fea`) | sign-off coverage |
| Cells, buffers and ties aside | 105,000 at the top | 58,679 | 105,560 (open) | sign-off size, synthesized netlist |

## What is closed and what is open

Closed, each by a run that passes:

- Both levels synthesized, placed, clock-tree built, routed (partition to M6, top to M7), filled
  and merged to GDS at full size; the partition's LEF and one Liberty view a corner (SS, TT, FF),
  each written in a session of its own from an SDC without driving cells.
- The partition's whole sign-off run, both modes and every corner (run 013): `SIGNOFF PASS`, 27
  checks passed, mutants 27 of 30 (90%) and 18 of 20 in control logic.
- The top's timing in sign-off, both modes at SS, TT and FF, on the layout of `18949d4` (run
  014): setup +13.1 ps (func, SS), hold +3.0 ps at the least (shift, FF), shift output hold
  +9.2 ps at FF; electrical (slews, loads, port buffers) and power pass. The two rows that had
  listed its shift output hold are gone, since sign-off finds it met.
- In the top's whole sign-off run, both modes and every corner (run 014, layout of `2035fea`,
  stopped before its end): lock, design, structure, bench, coverage, equiv, rtl, gatesim,
  placement, mutants, lvs, crossings (the top's synchronizers, handshakes and resets listed),
  grid, drc (938 windows), parasitics, macros and corners pass.
- The top's clock trees: core_clk insertion 556.9 ps and skew 114.0 ps at the top and across the
  levels, the macros 60.3 ps and the boundary capture registers 49.8 ps ahead of the registers as
  planned, pclk trees within 209.7 ps and 13.9 ps (`make clocks clocks-flat`).
- The top's hold buffers (4.54% of cell area), SLVT share and channels (`make targets`).
- Flat hold in func at SS, TT and FF and in shift at SS, and flat func setup (+3.1 ps), on the
  layout of `18949d4` (`make flat`), with every loaded driver annotated: the 21 drivers that the
  check had counted as unannotated were adders' open carry and sum outputs, which have no net.
- Each level's routed slack in its own flow and its router violations, held in CI by
  `make routed` (the top's 5,924 notch violations listed).
- Equivalence of each level's routed netlist with its RTL (`make equiv`; the top in 32 s).
- Scan: 20 partition chains and 32 top chains of at most 1,000 flops (112 through the whole
  top), each within one clock root and level (`make check`), none ending on a synchronizer's
  first stage (sign-off crossings at both levels), and the scan shift simulation through every
  chain of both levels (`make scan-shift`, in CI).
- Four-state simulation after reset on RTL and the routed netlists (`make fourstate`, in CI).
- Early sign-off on both placed DEFs, the floorplan and scan check, the bump plan check.

Open (the misses of checks stand in `signoff/pending` with their figures):

- No whole run of the top has ended. Run 014's was stopped after 3 h 18 min: its timing audits
  covered inputs at about 8 ports a minute, and the top has 5,688 ports in each of two modes, so
  at that rate a whole run needs longer than a session. Its sdc, constrained, exceptions,
  routing, ir, clocks, levels, goals, faults and record checks have not judged the top. Its
  slack check failed func setup at 65 fc credit outputs of ports 2 and 3 (-71.0 ps at SS), which
  the routed shift repair's output hold buffers had caused and which `18949d4` removes.
- The top's IR drop: sign-off's VDD analysis of the layout of `18949d4`, with five source points
  a bump, reads 2.62% (18.4 mV) against 1.5%, at the node where each partition's current enters
  (2.71% with one point a bump in run 013); the top's own cells see at most 1.49%. Its ir check
  (`--only ir`, run 014) fails both rails: VDD 2.62%, VSS 2.77% (19.4 mV), both at u_port1's
  node. How the analysis places a hardened block's current is not yet traced.
- The top's mutant run passes its bars but leaves four survivors that need better tests: an
  aligner end-of-packet lane condition stuck at 1 (`rxbuf_port_align.sv:148`), the credit export
  counter's link reset (as in the partition), the read side's power-on clear of the crossing
  buffer stuck inactive (`rxbuf_port_cdc_read.sv:65`), and bit 0 of the drop event's paid count
  stuck at 0 (`rxbuf_port_cdc_event.sv:57`).
- Flat shift hold on the layout of `18949d4`: -35.8 ps at TT on port 3's fc outputs, which
  sign-off's timing of the top gives +60.1 ps, so flat timing's port budgets (whose reference
  register the layout tool picks) are not yet held to sign-off's; and -61.8 ps at FF on five
  synchronizer first stages inside port 3's partition, where the top's shift clock reaches the
  partition's pclk pin up to 70 ps ahead of its core_clk pin. The shift branches need matching
  on the routed layout, timed one corner a session: with both corners loaded, as the flow's
  tree stage and routed shift repair time it, port 3's pclk pin reads 231 ps ahead at SS,
  against 43 ps with one corner, and one delay cell (48.9 ps at SS, 22.9 ps at FF) is too
  coarse to bring it within 40 ps at both corners (run 014).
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
- The sign-off DRC deck ran on 51 of the partition's 255 windows and on 938 of the top's; a
  fault elsewhere would not be seen.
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
four-state and scan shift simulations, the own target checks, the check of each level's routed
slack and router violations (`make routed`), and the planted faults that each own check must
catch. `make` alone rebuilds every result from committed files into `build/`.
`make signoff` runs the whole sign-off of each level (recorded in `runs/signoff.csv`) and then
the own checks: targets, clocks at each level and across them, flat timing in both modes at SS,
TT and FF, the routed slack and router check, and the scan shift simulation. `make model` runs the protocol models.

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
