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

The design is not signed off yet. The RTL is frozen at commit 1348e2a with
both outlines. Both levels are routed to GDS. The partition's whole sign-off
run ends in SIGNOFF PASS. The top's run is OPEN on one listed item, three
pins of the crossbar's arbiters at up to 327 ps against the slew limit of
320 ps. The project's own checks leave two targets open: the finished
partition fills 53.6% of its core against 53%, and the skew across the
hierarchy is 120.5 ps at SS once the SRAM clock pins, which run two tree
levels early by design, are counted (the registers alone spread over
69.9 ps).

## Targets

Figures come from the flow at commit 2747492 and the whole `signoff` runs on
its build (run records, Second full pass), unless another run is named.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C | 1.0 GHz | lane_quad +28.3 ps; alavus_xbar +28.1 ps; flat +17.7 ps | Second full pass, `check-flat-timing` |
| Hold, FF | no violation | lane_quad +1.27 ps; alavus_xbar +8.9 ps; flat +1.3 ps | Second full pass, `check-flat-timing` |
| Stream throughput, every output | 1.0 dword per cycle | 1.0 at skew 0, 1 and 255 | bench `test=workload` |
| Rx to Tx latency | at most 24 cycles | 22 (6 Gb/s, worst slot phase) | bench `test=latency` |
| Partition utilization | 53% | 53.6% finished, of the core less its SRAMs (open) | Second full pass, `check-utilization` |
| Channels between partitions | at most 12 um | 10.15 um | Second full pass, `check-utilization` |
| SLVT share | at most 25% | 0.7% (lane_quad), 0.4% (alavus_xbar), 0.7% of the chip | Second full pass, `check-vt-mix` |
| Static IR drop | 1.5% per level | 0.28% (lane_quad), 0.85% (alavus_xbar) | Second full pass |
| Skew across the hierarchy | at most 100 ps | 120.5 ps at SS and 91.3 ps at FF with the SRAM clock pins (open); registers alone 69.9 and 63.9 ps | Second full pass, `check-skew` |
| Slew | 320 ps | lane_quad met; alavus_xbar 327.3 ps on 3 pins (open) | Second full pass |
| Routing layers | M6 partition, M7 top | 0 router violations at both levels | Second full pass |
| DRC, LVS | no class beyond a stock block's | pass at both levels; the deck ran on the windows that sign-off drew (38 of 190 in lane_quad, 236 of 1,176 in alavus_xbar) | Second full pass |
| Cell count | about 116,000 | about 169,700 synthesized (4 x 38,484 + 15,747) | Second full pass |
| Mutants | 85% and 70% | lane_quad 29/30 and 20/20, top 30/30 and 20/20 | Second full pass |
| Coverage | 90% lines and branches | lane_quad 100% and 99.5%, top 100% and 99.4% | Second full pass |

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

Each stage runs on its own. The `eco` stage repairs hold on the routed
database with extracted wires, or passes it on when hold is within its
margin. `make signoff` builds both levels to GDS from a clean checkout, runs
the whole sign-off on each, and then runs the project's own scan, reset and
physical checks on the final netlists:

    make synth|floorplan|pdn|gpl|place|cts|route|eco|final DESIGN=lane_quad|alavus_xbar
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

Open items stand in `signoff/pending` with their reasons: the top's three
slew misses. The finished partition's utilization of 53.6% and the skew of
120.5 ps with the SRAM clock pins are open in the project's own checks, as
is the cell count above the plan. Sign-off is the installed `signoff`
command; the project's own scripts cover only the scan flush, the reset
simulation and the targets that it does not measure.
