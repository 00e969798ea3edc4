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

Release 1.0 covers both revisions. On the build that
`make signoff THREADS=8` made from a clean checkout, `signoff run --release`
ends in SIGNOFF PASS for `lane_quad` (29 passed), `alavus_xbar` (30 passed)
and the ECO revision `alavus_xbar_eco` (31 passed) (run records, Release 1.0
build). The base stages ran from commit 337376f, whose base inputs are
unchanged to the current commit. The ECO revision's stages up to its first
route ran in the same clone before its move to ddbe627, and its rounds and
later stages from ddbe627; the stamps show that the ECO scripts and sources
that they read are those of ddbe627. The base levels' figures equal those of the signed-off build below.
Every one of the project's own checks passed on the signed-off build's final
netlists: flat timing and skew across the hierarchy, Vt mix, utilization,
channels, the scan flush of all 20 chains and the reset simulations. On the
release build every step of `make signoff` passed: both revisions' scan
flush, reset simulation and physical checks, and the frozen partition check's
failure on a changed hash. The figures in this file are Release 1.0's, on
the RTL of commit 1348e2a. The current commit changes the RTL of both levels
(the injection and reset mends of commit cd7ae0c and the one after it) and
adds design rule limits to the constraints. Its partition is laid out, its
top and ECO revision are not, and it is not signed off (Open).

![alavus_xbar_eco after finishing, release build](doc/images/alavus_xbar_eco_final.png)

## Targets

Figures come from the partition built by the flow at commit 2b40aa8, the
top rebuilt from its clock tree at commit ac26dfa, and the whole `signoff`
runs on that build (run records, Closure pass), unless another run is named.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C | 1.0 GHz | lane_quad +52.6 ps; alavus_xbar +17.9 ps; flat +4.0 ps (`rst_core_n` into `clk_axi`), +48.0 ps in `clk_core` | Closure pass, top rebuild, `check-flat-timing` |
| Hold, FF | no violation | lane_quad +1.06 ps; alavus_xbar +9.6 ps; flat +3.9 ps in `func`, +4.9 ps in `shift` | Closure pass, top rebuild, `check-flat-timing` |
| Stream throughput, every output | 1.0 dword per cycle | 1.0 at skew 0, 1 and 255 | bench `test=workload` |
| Rx to Tx latency | at most 24 cycles | 22 (6 Gb/s, worst slot phase) | bench `test=latency` |
| Partition utilization | 53% | 51.6% finished, of the core less its SRAMs | Closure pass, `check-utilization` |
| Channels between partitions | at most 12 um | 10.15 um | Closure pass, `check-utilization` |
| SLVT share | at most 25% | 0.8% (lane_quad), 0.4% (alavus_xbar), 0.8% of the chip | Closure pass, `check-vt-mix` |
| Static IR drop | 1.5% per level | 0.23% (lane_quad), 0.85% (alavus_xbar) | Closure pass |
| Skew across the hierarchy | at most 100 ps | 77.1 ps at SS and 56.8 ps at FF over all 41,002 sinks, SRAM clock pins included | Closure pass, top rebuild, `check-skew` |
| Slew | 320 ps | met at both levels | Closure pass |
| Routing layers | M6 partition, M7 top | 0 router violations at both levels | Closure pass |
| DRC, LVS | no class beyond a stock block's | pass at both levels; the deck ran on the windows that sign-off drew (38 of 190 in lane_quad, 236 of 1,176 in alavus_xbar) | Closure pass |
| Cell count | about 116,000 placed (hand-off estimate) | corrected plan 179,641 placed from synthesis at `ELASTIC_DEPTH` 18 (169,683 synthesized); 200,586 finished with clock trees and delay cells | Trial synthesis, Closure pass |
| Mutants | 85% and 70% | lane_quad 29/30 and 20/20, top 30/30 and 20/20 | Closure pass |
| Coverage | 90% lines and branches | lane_quad 100% and 99.5%, top 100% and 99.4% | Closure pass |

The one surviving partition mutant inverts bit 23 of a 32-bit event
counter's saturation test. No test within the bench's budget reaches it: the
counter can only be cleared, and it needs 4,286,578,688 events at most one a
cycle (about 79 hours of simulation) before the mutant shows.

The ECO revision's targets, on the release build (run records, Release 1.0
build), with its whole sign-off run and `check-physical` with its arguments
from `make signoff`:

| Target | Limit | Measured | Run |
|---|---|---|---|
| Moved pins | 332 `phy_b_target_*` on the east edge, south of the keep-out, in the base's order | east edge M4, y 185.628 to 249.180 um; `frozen` passes with 332 changes allowed to pins and pin order | ECO release sign-off |
| Core clock, PHY ports at 520 ps | 1.0 GHz | +16.3 ps; flat +5.2 ps | ECO release sign-off, `check-flat-timing` |
| Hold, FF | no violation | +5.8 ps; flat +3.9 ps in `func`, +4.9 ps in `shift` | ECO release sign-off, `check-flat-timing` |
| Top cells added or moved | at most 5% of 23,350, 1,167 | 1,114 added, 0 moved | ECO release sign-off, goal |
| Clock tree | no clock cell added, moved or resized | `frozen` `clock_tree` passes; the only changes are the 332 stage flops on existing leaves | ECO release sign-off |
| Rx to Tx latency | at most 24 cycles | 24 (patched RTL) | ECO release sign-off, bench |
| Skew across the hierarchy | at most 100 ps | 80.0 ps at SS, 61.1 ps at FF over 41,334 sinks | `check-skew` |
| Static IR drop, top | 1.5% | 0.85% VDD, 0.82% VSS | ECO release sign-off |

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
The layout pictures that `make place` and `make final` draw need
`xvfb-run` (Debian's package `xvfb`): without it those targets fail after
their databases are written. `make signoff` looks for every tool that its
steps call before its first stage (`make signoff-tools`), and stops at once
if one is missing.
Sign-off is the installed `signoff` command; only its SIGNOFF PASS counts as
signed off.

## Use

The test command, which CI runs, is

    make ci

It takes the partition through global placement and its views, the top
through synthesis, runs the floorplan and scan check, and runs `signoff` on
the lock, the sources, the bench and the early checks of both levels, and on
the sources and bench of the ECO revision's patched copy. Last, it feeds the
whole-run verdict rule a run that ends with SIGNOFF OPEN
(`tests/cases/signoff_open.log`), which the rule must refuse.

Each stage runs on its own. The `eco` stage repairs slew and capacitance
by resizing drivers, and hold by delay cells, on the routed database with
the wires extracted in a session of their own, and then routes every
signal wire again on its global route guides. A level's settings can have it
route only the nets of its new, resized or moved cells and their neighbours
among the kept wires instead (`eco_keep_wires`); neither level does (Open,
Kept wires). Then a route that stops at a pin without access (DRT-1231) ends
its session, and make runs the stage again in a new one, which also routes
the nets near the pins listed in `7_eco_access_pins`; after two such stops,
or violations left among the kept wires, a last session routes every wire.
Each session has its own log (`7_eco`, `7_eco_session2`, ...). The stage
passes the database on when nothing is over its limits, and stops on a net
over the fanout limit, which resizing does not mend. Every level's constraints set the design rules
(a slew limit of 320 ps and a fanout limit of 80) over the whole design
(specification, Design rules).
`make signoff` builds both levels and the ECO revision to GDS from a clean
checkout, with their hand-off files, runs the whole sign-off on each, and
then runs the project's own scan, reset and physical checks on the final
netlists and the floorplan and scan check on each final database
(`make check-final`). It prints each level's verdict and fails unless all
three end with SIGNOFF PASS. `make signoff SIGNOFF_FLAGS=--release` makes
the sign-off runs release runs:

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
`check-physical-bad-input` feeds each a broken input that must fail. Flat
timing runs one session for each mode and corner, and each session judges
both setup and hold there, so hold is judged at SS as well as at FF. Its
verdict lines name the check, mode and corner (`hold/func/slow`):

    make -f checks/physical/physical.mk check-physical
    make -f checks/physical/physical.mk check-physical-bad-input

The ECO revision is built by `eco/eco.mk` from `eco/` (the RTL and bench
patches), its constraints in `constraints/alavus_xbar_eco/` and the script
`flow/scripts/eco_revision.tcl`, which edits the closed base's final
database, and `flow/scripts/eco_revision_extracted.tcl`, which repairs what
is left on the routed revision's extracted wires and routes it again. The
rules build the base first, then the patched sources and their synthesis,
check the partition's abstract, timing views and GDS against the hashes of
the files that the base top was built with, and then run the physical ECO
with its first route, up to three rounds on the extracted wires (each routes
only the nets on its own new cells and keeps every other wire, unless the
router finds a pin without access, when the round routes every signal wire
again in a new session), the finishing
stage, the views and the hand-off in `build/handoff/alavus_xbar_eco/`.
`make -f eco/eco.mk eco-frozen-bad-input` shows the partition check failing
on a changed hash. Its sign-off configuration is
`signoff/alavus_xbar_eco.toml`:

    make -f eco/eco.mk eco-sources|eco-synth|eco-route|eco-final|eco-views|eco-handoff

`make signoff` runs the ECO's hand-off after the base's, its whole sign-off
run after the two levels', and the scan flush, reset simulation and physical
checks on its final netlist too. The floorplan check judges the revision's
final database with `CHECK_REVISION=eco`, which holds the 332 moved
`phy_b_target_*` pins to the east edge, south of the keep-out, in the order of
their partition pins, and lets the revision's own cells (`eco_phy_*`) stand
in the ECO channel. On a routed or finished database the check prints the
utilization without a verdict, since its band is a placement target and
`check-utilization` judges the finished partition. `make check-bad-input`
feeds it a partition and a top floorplan that break its rules.

`build/` holds every output and can be a link to a scratch disk. A detailed
route of the partition peaks at 20 GB, so two routers do not run together on
a 48 GB machine.

## Open

`signoff/pending` holds no row. Both revisions pass `signoff run --release`
at every level on the clean-checkout build of Release 1.0 (run records,
Release 1.0 build). The current commit is not signed off, and none of the
figures above is its own. Open:

- A layout of the current RTL, of both levels and both revisions, and its
  sign-off. The RTL now closes every insert run at the end of a sequence,
  cancels the link's queued entries on an abort (also when the sequencer is
  idle), sends a frame that insert runs open whole while the stream waits,
  holds `bvalid` and `rvalid` low from the first `clk_axi` edge of a slave
  reset, and stops sequence memory writes as the core enters reset
  (specification, Injection, and Clocks, resets and modes; interface,
  Collisions). Every case of these passes in the bench, in both revisions,
  and fails on the RTL before the mends (run records, Injection and reset
  mends). The partition of the current RTL is laid out again with the outline
held fixed at RTL freeze (180.36 x 90.18 um), routed clean, and finished
with its views: the flow read setup +41.01 ps and hold +3.29 ps on its
extracted wires (run records, Injection and reset mends, Partition with the
fixed outline). Its whole sign-off run ended in SIGNOFF PASS, 29 passed:
setup +41.007 ps at SS, hold +3.291 ps at FF, 37.05 mW, 0.23% static drop,
clock skew 38.1 ps, 22 cycles of latency, coverage 100% and 99.5%, mutants
29 of 30 and 20 of 20 (runs/reports, lane_quad a005f64 fixed signoff). That
run was not made with `--record` or `--release`.
The top was built from those views up to global route (setup +36.65 ps,
hold +19.58 ps, 0 overflow, 24,076 cells); its detailed route, ECO stage
and finishing, the ECO revision and the sign-off of both follow. `make
signoff` then runs the whole sign-off with `--record`, and again with
`--release` on the same build.
- The design rule limits (a slew limit of 320 ps and a fanout limit of 80 in
  every level's constraints) also wait for that build. Two candidate builds
  of the earlier RTL closed them at the top (sign-off's `clocks`, `slack` and
  `electrical` passed, hold +10.5 ps), and `lane_quad` passed its whole
  sign-off with `--record` (run records, Release 1.1 work). The ECO
  revision's rounds now route every wire again in a new session when the
  router finds a pin without access (DRT-1231); that path has not run yet.
- Kept wires. Neither level's ECO stage routes among kept wires: both route
  every signal wire again on their guides, which on the partition takes about
  as long as its detailed route. Among kept wires the router stopped at pins
  without access (DRT-1231), and routed again in the same session it left
  violations (run records, Release 1.1 work). The stage can now run again in
  a new session after such a stop (Use). On the partition of the current RTL
  the new session passed the pin where the first stopped, but its route among
  kept wires read 1,533 violations after iteration 0 and 1,177 after
  iteration 1, 461 of them M1 spacing both times, and M1 carries no routed
  wire there; it was stopped there (run records, Injection and reset mends).
  Why the kept wires read so is not known. A later probe on a routed
  partition showed that a route among kept wires takes no less time in this
  router: its iteration 0 walked the whole die, slower than a route of
  every wire, and stopped at a scan enable pin without access (run records,
  Injection and reset mends, Kept wires, a probe).
- On the earlier RTL's partition 11 pins of one 63-load net stayed between
  the ECO stage's 288 ps and the constraints' 320 ps after its driver was
  resized to BUFx24.
- Flat hold at SS and flat setup at FF. The flat timing check now judges
  both in every mode and in both revisions, but no finished build has run
  it yet, so the flat hold figures in the targets above are FF figures only.

Done toward Release 1.1: under the new limits sign-off's `electrical` check
passes on the release 1.0 `lane_quad` and `alavus_xbar` (19 of 19 items each;
the top's worst slew 307.8 ps at a partition input pin, worst fanouts 68 and
65) and fails on the release 1.0 `alavus_xbar_eco` at the four
`u_quad_b_target` input pins below (runs/reports, release 1.0 design rules
electrical of each level). The rounds of 6888b23, run as a test on the
release 1.0 base, repair them: sign-off's `electrical` and `slack` checks
pass on the result (runs/reports, alavus_xbar_eco rounds on release 1.0
signoff electrical). The ECO revision's size goal is now a fraction of the base that make
builds, at most 0.05, in place of Release 1.0's fixed 1,167 cells; on the
first candidate it read 0.0475 (1,100 of 23,158 cells) and passed.

Listed weaknesses of Release 1.0:

- In the ECO revision four partition input pins of `u_quad_b_target`
  (`xbar_tx_cmd[64]`, `xbar_tx_word[114]`, `xbar_tx_word[99]`,
  `xbar_tx_cmd[45]`) read 323.8 to 333.4 ps of slew at SS in the ECO
  script's own report, over the cells' 320 ps. They are base nets that the
  first ECO route routes again, and the rounds on the extracted wires repair
  only the ECO's own nets. Release 1.0's sign-off did not judge partition
  inputs at the top, because neither the partition's timing view nor the
  constraints gave them a limit; the flat timing check times the paths
  through them and passes. The current commit sets the limit in the
  constraints and the views, and its ECO rounds also repair base nets over
  it. On a copy of the release 1.0 first route the rounds of 6888b23 take
  all 24 base nets over 288 ps into round 1 (run records, Release 1.1 work);
  no finished build shows the result yet.
- The fakeram macros have typical views only, so SRAM paths at SS and FF,
  SRAM power and the static drop near the SRAMs are estimates (integration
  notes, SRAM models).
- The one surviving partition mutant above.

The cell count is above the hand-off sheet's estimate of 116,000 placed
cells, for the reasons in the specification, Sizing. Sign-off is the installed
`signoff` command; the project's own scripts cover only the scan flush, the
reset simulation and the targets that it does not measure.
