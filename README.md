# ALAVUS-XBAR

ALAVUS-XBAR is the impairment crossbar of a storage link exerciser. It sits
inline on two x4 SAS-3 or SATA links and carries all 16 lane streams: it
decodes and descrambles each one, delays it by up to 255 dwords, routes it
through a 16 x 16 crossbar, edits it or injects sequences into it, and sends
it again with the scrambler and running disparity in step. It is built in
ASAP7 at 1.0 GHz as one partition, `lane_quad`, placed four times, and a top,
`alavus_xbar`, with an AXI4-Lite register interface.

![lane_quad after finishing](doc/images/lane_quad_final.png)

![alavus_xbar after finishing](doc/images/alavus_xbar_final.png)

The design is not signed off. The RTL is frozen at commit 1348e2a with both
outlines. Both levels are routed to GDS, and each has had a whole sign-off
run. The partition's run is OPEN on three listed items: one hold miss of
0.81 ps, four unbuffered `scan_out` ports and the RTL comparison, which pairs
too few registers by name. The top's run has more open items, listed in
`signoff/pending`: hold misses of up to 12.5 ps from `clk_axi` into the
register bus, a static drop of 1.64%, the mirrored partitions streamed at the
wrong origin, slew, and entries still missing for constant and unread AXI
bits.

## Targets

Figures of both levels come from commit 362565f and the whole `signoff` runs
on it (run records, First full pass); the earlier ones from the runs named.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C | 1.0 GHz | lane_quad +40.1 ps; alavus_xbar -1.2 ps on one `scan_out` budget; flat +34.3 ps | First full pass, `check-flat-timing` |
| Hold, FF | no violation | lane_quad -0.81 ps on one scan path; alavus_xbar -12.5 ps, 212 endpoints; flat -12.5 ps, 12 endpoints | First full pass, `check-flat-timing` |
| Stream throughput, every output | 1.0 dword per cycle | 1.0 at skew 0, 1 and 255 | bench `test=workload` |
| Rx to Tx latency | at most 24 cycles | 22 (6 Gb/s, worst slot phase) | bench `test=latency` |
| Partition utilization | 53% | 53.8% placed, 54.1% finished (open) | First full pass, `check-utilization` |
| Channels between partitions | at most 12 um | 10.15 um | First placement |
| SLVT share | at most 25% | 0.7% (lane_quad), 0.5% (alavus_xbar), final | First full pass |
| Static IR drop | 1.5% per level | 0.30% (lane_quad), 1.64% (alavus_xbar), sign-off | First full pass |
| Skew across the hierarchy | at most 100 ps | 150 ps flat at SS, 105 ps at FF, SRAM clock pins included; registers alone 103 and 81 ps (open) | `check-skew` on the final netlists |
| Routing layers | M6 partition, M7 top | 0 router violations at both levels | First full pass |
| DRC, LVS | no class beyond a stock block's | lane_quad pass; alavus_xbar LVS open (mirrored partitions) | First full pass |
| Cell count | about 116,000 | about 169,600 synthesized (4 x 38,480 + 15,708) | Trial synthesis |
| Mutants | 85% and 70% | lane_quad 29/30 and 20/20, top 30/30 and 20/20 | `signoff --only mutants` |
| Coverage | 90% lines and branches | 100% and 99.5% (lane_quad) | `signoff --only coverage` |

## Layout

| Path | Contents |
|---|---|
| `doc/` | specification, interface, design review |
| `rtl/` | SystemVerilog, one module per file, `xbar_pkg.sv` first |
| `tb/`, `model/` | self-checking testbench and the reference model |
| `constraints/` | SDC by level, mode, clock and interface |
| `flow/`, `Makefile` | Yosys and OpenROAD scripts, one per stage |
| `checks/` | floorplan and scan check, scan flush and reset simulations, flat timing, skew, Vt mix and utilization |
| `signoff/` | sign-off configurations, locked limits, open items |
| `runs/` | run table and run records |

## Tools

The flow needs Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog,
Python 3 and the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME`.
Sign-off is the installed `signoff` command; only its SIGNOFF PASS counts as
signed off.

## Use

The test command, which CI runs, is

    make ci

It takes the partition through global placement and its views, the top
through synthesis, runs the floorplan and scan check, and runs `signoff` on
the lock, the sources, the bench and the early checks of both levels.

Each stage runs on its own, and `make signoff` builds both levels to GDS from
a clean checkout and runs the whole sign-off on each:

    make synth|floorplan|pdn|gpl|place|cts|route|final DESIGN=lane_quad|alavus_xbar
    make views|handoff DESIGN=lane_quad|alavus_xbar
    make signoff

`make handoff` collects a finished level's GDS, abstract, timing views,
netlist, parasitics, constraints and pin order in `build/handoff/`. The
project's own gate-level checks run from `checks/checks.mk`:

    make -f checks/checks.mk check-scan-flush check-reset-sim DESIGN=lane_quad NETLIST_STAGE=final
    make -f checks/checks.mk check-scan-flush-bad-input check-reset-sim-bad-input DESIGN=lane_quad

The project's own physical checks (flat timing and skew across the
hierarchy, Vt mix, utilization and channels) run from
`checks/physical/physical.mk` on the final databases, and
`check-physical-bad-input` feeds each a broken input that must fail:

    make -f checks/physical/physical.mk check-physical
    make -f checks/physical/physical.mk check-physical-bad-input

`build/` holds every output and can be a link to a scratch disk. A detailed
route of the partition peaks at 20 GB, so two routers do not run together on
a 48 GB machine.

## Open

Open items stand in `signoff/pending` with their reasons. The main ones are
the hold misses at both levels and the partition's `scan_out` buffers, for
which an ECO stage on the routed database does not yet route clean, the RTL
comparison, the top's drop and mirrored stream, the flat skew of 150 ps,
the finished partition's 54.1% utilization, and the cell count above the plan. Sign-off is the installed `signoff` command; the
project's own scripts cover only the scan flush, the reset simulation and the
floorplan targets that it does not measure.
