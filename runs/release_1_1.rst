Release 1.1 work
================

Release 1.1 adds the design rule limits to every level's constraints and
repairs what they find. This record gives what has been run toward it. The
release build itself, one ``make signoff SIGNOFF_FLAGS=--release`` from a
clean checkout of one commit, has not been made yet, and no figure below is a
sign-off figure of Release 1.1.

Design rules in the constraints
-------------------------------

From commit 3ec76ab every level's ``environment.sdc``, which ``func.sdc`` and
``shift.sdc`` both read, in both revisions, sets ``set_max_transition 320``
and ``set_max_fanout 80`` on the whole design, and each sign-off
configuration sets ``max_slew_ns = 0.32`` and ``max_fanout = 80`` under
``[timing]``, so that sign-off's ``sdc`` check holds the constraints to them.
The values and their reasons are in the specification, Design rules. The
partition's timing views get ``max_transition : 320`` on every input pin and
bus from ``flow/scripts/timing_model.tcl``, which reads the value from the
level's constraints and stops unless they set exactly one (seen to stop on
the release 1.0 constraints, which set none).

An early sign-off run of ``lane_quad`` on its placed database with the new
constraints passed its ``sdc`` check, 22 of 22 items.

Release 1.0 databases under the new limits
------------------------------------------

Commit 797cd19, the release 1.0 commit, was built again from a clean clone at
eight threads (``make final`` of both levels, and ``make -f eco/eco.mk
eco-final``) beside the candidate below. Its partition reproduced the release
1.0 figures: the ECO stage read hold -0.10 ps before its delay cell and setup
+52.57 ps and hold +1.06 ps after, as the closure pass did. Sign-off's
``electrical`` check then ran on it with the new ``environment.sdc`` and
sign-off configuration copied into a second clone of 797cd19, whose ``build``
is the first clone's, in an output folder of its own (runs/reports,
lane_quad release 1.0 design rules electrical):

- ``lane_quad``: PASS, 19 of 19 items, in both modes at all three corners.
  Worst slew 260.9 ps at SS, worst load 7.97 fF against 23.04 fF, and worst
  fanout 68 (``place2652/Y``, a BUFx6f) against 80. The partition has no pin
  over either new limit, so the check does not fail there.
- ``alavus_xbar``: PASS, 19 of 19 items (runs/reports, alavus_xbar release
  1.0 design rules electrical). The partitions' input pins are now judged:
  the worst slew of the top is at one, ``u_quad_a_target/xbar_tx_cmd[57]``,
  307.8 ps at SS against 320 ps. Worst load 6.64 fF, worst fanout 65
  (``u_global_registers/place4911/Y``) against 80. The base top has no pin
  over either new limit, since its ECO stage already held the whole top,
  partition pins included, to 288 ps on its extracted wires.
- ``alavus_xbar_eco``: FAIL, 17 of 19 items (runs/reports, alavus_xbar_eco
  release 1.0 design rules electrical). The rebuilt ECO revision wrote
  release 1.0's round report to the digit (25 repeaters and 2 delay cells in
  round 1, one delay cell in round 2, 1,114 cells). Slew fails at SS in both
  modes on the four partition input pins that the release 1.0 record lists:
  ``u_quad_b_target/xbar_tx_cmd[64]`` 333.4 ps, ``xbar_tx_word[114]`` 330.2
  ps, ``xbar_tx_word[99]`` 325.2 ps and ``xbar_tx_cmd[45]`` 323.8 ps against
  320 ps. Capacitance and fanout pass (worst fanout 65). This is the run that
  the new limits were to be seen failing on.

Base levels rebuilt with the limits
-----------------------------------

A clean clone of commit a115463 ran ``make signoff THREADS=8
SIGNOFF_FLAGS=--release SIGNOFF_CORES=6`` up to the partition's ECO stage,
where it was stopped (see below). Its partition stages against release 1.0's
(the rebuild of 797cd19 above, whose reports equal release 1.0's), setup at
SS on the stage's own estimates:

=======================  ==================  ==================
Stage                    Release 1.0         Candidate
=======================  ==================  ==================
global placement         +70.2 ps            +87.6 ps
placement                +64.3 ps,           +87.4 ps,
                         39,986 cells        39,737 cells
clock tree               +28.6 ps,           +53.4 ps,
                         hold +7.96 ps       hold +7.95 ps
global route             +27.3 ps,           +31.4 ps,
                         44,378 cells,       44,109 cells,
                         0 overflow          0 overflow
detailed route           0 violations,       0 violations,
                         5,262 s             6,231 s
ECO stage, before        +52.69 ps,          +55.66 ps,
(extracted)              hold -0.10 ps,      hold +1.05 ps,
                         0 pins over 288 ps  15 pins over 288 ps
=======================  ==================  ==================

Both detailed routes ran beside another build at eight threads, so their run
times are longer than release 1.0's 4,738 s.

Cause of the difference: the floorplan and power grid are the same to the
byte, and the first stage that differs is global placement, whose
timing-driven mode runs the resizer's repair on its estimates, and that
repair reads both new limits. Scratch runs of ``global_place.tcl`` on the same
power grid database gave +97.3 ps with the fanout limit alone and +53.0 ps
with the slew limit alone. Placement's own repair then builds other buffer
trees: 249 cells fewer, and nets of up to 71 loads where release 1.0 had 68
(runs/reports, lane_quad fanout). The fanout limit binds no net at any
stage.

At the ECO stage the candidate's hold needs no delay cell, but 15 pins are
over the stage's 288 ps and none over the constraints' 320 ps. Resizing took
``place2710`` to BUFx24 and one scan flop to SDFHx2, and left 11 pins of the
63-load net of ``place2710`` over 288 ps (runs/reports, lane_quad eco kept
wires trials).

Base ECO stage with kept wires
------------------------------

From 3ec76ab the ECO stage extracts the routed wires in a session of its own
(``flow/scripts/extract.tcl``) and routes again only the nets whose pins
changed and the nets of new, resized or moved cells, keeping every other
wire; from ce3303c also the nets of the cells beside those cells. On the
candidate's partition it has not yet routed clean:

- In the clean clone (a115463) the router stopped 7 minutes into its first
  pass with DRT-1231 at ``g_lane[2].u_tx/u_impairment/out_word[31]``'s scan
  enable pin, a net that the resized flop shares. The stage then destroyed
  every wire and routed the whole partition again; the build was stopped
  during that route.
- Test runs of the changed script on a copy of the candidate's routed
  partition, at eight threads: routing again the nets of the cells within 5
  um of the failing pin (71 nets) got past that pin, and the router then
  stopped at another scan enable pin,
  ``g_lane[2].u_tx/u_queue/g_entry[10].value[53]``. Routing again, before
  the first pass, the nets of every cell beside each pin of every net routed
  again (loads of 8 at most, clock nets kept) did not get past the first pin.
  Both runs were stopped before the full reroute that follows.

On the top the kept wires routed clean. A test run of the stage (commit
ce3303c) on a copy of the release 1.0 top's routed database, with the current
constraints and the partition's release 1.0 views, found 52 pins over 288 ps
and no hold endpoint below its margin, resized 17 drivers, routed 218 nets
again (the resized cells' and those of the 183 cells beside them) among the
kept wires, with no stop at a pin and 0 violations after four passes, and
read setup +14.05 ps before and +13.60 ps after, hold +9.22 ps and +9.20 ps
at FF on the extracted wires (runs/reports, alavus_xbar eco stage kept wires
trial). It took 1,806 s beside another build. The release 1.0 stage on the
same database, in the rebuild of 797cd19 at the same time, found the same 52
pins, resized the same 17 drivers, routed all 25,488 nets again in 2,679 s
(2,140 s at Release 1.0, alone) and read setup +10.59 ps and hold +9.64 ps
after. The kept wires save a third of the stage at the top, not more,
because the router's first pass still walks the whole top.

The router's message comes from its worker set-up: a worker keeps only those
access points of a pin that lie inside its own routing box, and stops with
DRT-1231 when a pin that it must connect is left with none (read in the
OpenROAD source, ``FlexDRWorker::initNet_term_helper``; the installed build's
source was not read). Which pins a worker takes on differs between a full
route and a route among kept wires, which is why the full reroute of the same
database does not stop. No setting of the stage was found that spares the
partition this stop.

The stage therefore tries the kept wires, answers each such stop by routing
the nets near the pin again (twice at most), and then routes the whole level
again as release 1.0 did, which is known to pass. On the partition this
costs the tries on top of release 1.0's 5,100 s. The issue's aim, a partition
ECO stage that routes only what it changes, stays open.

ECO revision rounds on the release 1.0 first route
--------------------------------------------------

The rounds' repair of base nets (a115463) had not run on any build. A test
run of the rounds of commit 12965c8, on a copy of the release 1.0 ECO
revision's first route (rebuilt from 797cd19 at eight threads, with its
state file), with the current constraints and the partition's release 1.0
views, found in round 1:

- 49 nets over the ECO stage's 288 ps, 24 of them base nets; no base net
  between 288 and 320 ps was left for the cell limit;
- no clock net over 288 ps and no driver over the fanout limit of 80;
- 2 stage endpoints below the extracted hold margin.

It then stopped at its first base net with a Tcl error: a bracket was missing
where ``split_net`` takes a partition pin's place as a load's. Commit 6888b23
mends it, and a base net driven by a partition output pin now starts its
repeater's half-way point from that pin, not from the partition's centre. A
second test run of round 1 with the fix, at four threads, placed 49 repeaters
and 2 delay cells (1,137 ECO cells against the limit of 1,167) and routed
102 nets again globally with 0 overflow.

The rounds of 6888b23 then ran in full on the same copy at eight threads
(runs/reports, alavus_xbar_eco rounds on the release 1.0 first route):

=======  ===========================  ====================  =======  ==========
Round    Found                        Added, routed again   Cells    Run time
=======  ===========================  ====================  =======  ==========
1        49 nets over 288 ps (24      49 repeaters, 2       1,137    1,694 s
         base), 2 stage endpoints     delay cells; 102
         below the hold margin        nets
2        1 base net over 288 ps       1 repeater; 2 nets    1,138    1,725 s
3        nothing                      none; round 2's       1,138    54 s
                                      database stands
=======  ===========================  ====================  =======  ==========

Each round's route had 0 overflow and 0 detailed route violations, and on its
own extracted wires no net was over 320 ps and no stage endpoint below 0 ps of
hold. After round 2 the round's own timing report read setup +15.5 ps at SS
and hold +5.7 ps at FF over the whole design, with 0 electrical violators
under the constraints' limits. Release 1.0's rounds, on the same first route,
ended at 1,114 cells and sign-off read +16.3 / +5.8 ps. These figures are of
a test on release 1.0's base, not of the release build.

Round 2's database was then finished by ``flow/scripts/final.tcl`` and
sign-off ran ``--only electrical,slack`` on it, in its own output folder
(runs/reports, alavus_xbar_eco rounds on release 1.0 signoff electrical):
electrical PASS, 19 of 19 items, worst slew 287.4 ps at SS at
``u_quad_b_target/xbar_tx_word[127]``, worst fanout 65; slack PASS, 36 of 36
items, setup +15.4 ps at SS and hold +6.3 ps at FF in ``func``. The four pins
that fail on the release 1.0 ECO revision are no longer over the limit.

Release build
-------------

In the release build below, the partition's ECO stage found what the
candidate's did (+55.66 ps setup and +1.05 ps hold before, 15 pins over 288
ps, ``place2710`` resized to BUFx24 and one scan flop to SDFHx2, 11 pins left
between 288 and 320 ps). Among the kept wires the router stopped at
``out_word[31]``'s and then ``g_entry[10].value[53]``'s scan enable pins
(DRT-1231), each time in its first iteration; after 71 and 115 nets near them
lost their wires too, the third try ran all 64 iterations and left 1,403
violations (1,147 metal spacing, 117 end-of-line keep-out, 116 shorts), the
same count from its fifth iteration on. The stage then destroyed every
signal wire and routed the whole partition again, some 80 minutes after the
stage began. On the partition the kept wires therefore cost time rather than
saving it.

The release build of commit 12965c8 was stopped during the partition's
detailed route, when the test run above showed that its ECO revision would
stop in round 1. A new clean clone of commit 6888b23 started ``make signoff
THREADS=8 SIGNOFF_FLAGS=--release SIGNOFF_CORES=6`` at 23:09 UTC on
2026-12-24.

At 03:21 UTC on 2026-12-25 the partition's full reroute in the ECO stage was
in its second iteration (4,140 violations after the first), and the session's
stop ended it before the stage wrote its database. The build resumes in the
same clone, at the same commit, from the partition's ECO stage.

The kept-wire route's report of 1,403 violations
(``build/lane_quad/reports/7_eco_kept_wires_drc.rpt`` of that run, read by
a short script that sorted each violation by its two nets) does not sit at
the stage's edits. Its violations lie all over the partition (x 3.9 to 164.0
um, y 5.4 to 88.6 um). 968 have a supply net as one side, 963 of them metal
spacing on M1 and M2, and 710 of those pair VDD or VSS with a clock net, mostly
the root nets of the register-file entries' gated clocks
(``clknet_0_..._entry_clk``), which carry the clock tree's non-default rule
and keep their wires in the stage. 310 pair two signal nets, 258 a signal
net and a supply, 108 a signal and a clock net. The route that made those
wires reported none of them. Every partition try so far followed a route
that had stopped with DRT-1231 in the same session, while the top's kept-wire
routes, clean, ran without a stop; whether the stop leaves the router's
state behind for the next call in the session was not tested.

The partition's ECO stage now goes straight to the full route on the guides
(``eco_keep_wires`` 0 in the partition's settings; the top keeps its wires,
where they saved a third of the stage). The stage's edits come before its
route and are the same; only the 80 minutes of tries among the kept wires go.

Only the ECO stage's inputs change, so the content stamps kept every earlier
stage when the clone of 6888b23 moved to commit faead45 and restarted at the
partition's ECO stage at 03:37 UTC on 2026-12-25. A release build is made by
one ``make signoff`` in a clone that stays at one commit, so that clone's
build is a candidate only: it shows the later stages' figures first. The
release build was first a new clean clone of commit 476e33f (whose build
inputs are those of faead45), started at 04:34 UTC on 2026-12-25 and stopped
in the partition's detailed route at 05:11 UTC, when the hold finding below
changed the partition's ECO settings. The release build is now a clean clone
of commit 333271d, which started ``make signoff THREADS=8
SIGNOFF_FLAGS=--release SIGNOFF_CORES=6`` from synthesis at 05:12 UTC on
2026-12-25. The candidate and the release build run side by side at eight
threads each.

In the clone of faead45 the partition's ECO stage found what the 6888b23
build's had found before its route (+55.66 ps setup and +1.05 ps hold, 15
pins over 288 ps, the same two resizes, 11 pins left between 288 and 320
ps), routed all 43,877 signal nets again with 0 violations, and read setup
+54.81 ps and hold +0.09 ps after, on its own extracted wires, in 5,436 s
at eight threads (release 1.0: 5,100 s). The hold
endpoint is ``g_lane[2].u_tx/u_queue/g_entry[0].value[50]``, a flop fed by
a flop through one inverter of fanout 12, which read +1.05 ps before the
route: with the margin at 1 ps the stage added no delay cell, and the full
route took about a picosecond from it. A read of the same routed database
before the stage (``worst_slack`` and ``find_timing_paths`` at FF, scan
enable free, as the stage reads it) found 1 endpoint below 3 ps, 7 below 4
ps and 11 below 5 ps. The partition's hold margin in the ECO stage is
therefore 3 ps, as the top's, from the next commit on.

The candidate's partition then went through the finishing stage (193 s) and
its views, and a whole ``signoff run signoff/lane_quad.toml -j 4`` in an
output folder of its own (not a release run, since the clone moved) ended in
SIGNOFF PASS, 29 passed, in 1,666 s beside the two builds: setup +53.99 ps,
hold +0.093 ps, 36.976 mW, electrical 19 of 19 items with the new limits,
the same surviving mutant as at release 1.0.

Candidate top and ECO revision
------------------------------

The candidate (faead45) went on through the top and the ECO revision at
eight threads beside the release build:

========================  ======================  ======================
Figure                    Release 1.0 (797cd19)   Candidate (faead45)
========================  ======================  ======================
top, after clock tree     +10.50 / +19.48 ps      +47.11 / +20.01 ps
top, after route          +0.99 / +20.05 ps       +22.94 / +20.01 ps
top ECO stage, before     +14.05 / +9.22 ps       +59.21 / +4.65 ps
top ECO stage, after      +10.59 / +9.64 ps       +59.37 / +4.36 ps
top ECO stage             all nets, 2,140 s       44 nets, kept wires,
                                                  1,224 s
ECO revision cells        1,114 of 1,167          1,100 of 1,157
========================  ======================  ======================

Setup and hold are the flow's own figures (SS and FF, extracted wires from
the ECO stage on). The top's worst setup path is in both builds the
``rst_core_n`` input into ``u_axi_slave``'s ready flops in ``clk_axi``,
through hold delay cells; the candidate's has shorter ones on it. The top
ECO stage found 25 pins over 288 ps, resized 5 drivers, left 3 pins between
288 and 307 ps, and routed 44 nets among the kept wires with 0 violations.
The ECO revision's first route took 2,481 s; round 1 found 20 nets over 288
ps (2 of them base nets) and 4 stage hold endpoints (1,425 s), and round 2
found nothing (44 s). The base count falls from 23,350 to 23,158 cells, so
the 5% bound is 1,157; the ECO sign-off configuration's goal still holds
release 1.0's 1,167.

Sign-off on the candidate (``make signoff``'s own runs with ``--release``,
and an ECO ``--only slack`` run in a folder of its own):

- ``lane_quad``: SIGNOFF PASS, 29 passed.
- ``alavus_xbar``: SIGNOFF FAIL, 28 passed. ``clocks`` fails at TT: the
  clock pin of ``u_sequencer_b/entry_offered[7]`` reads 71.2 ps of slew,
  over ASAP7's 60 ps. Its leaf, ``clknet_leaf_68_clk_core_regs``, a BUFx12
  with 9 flops and a dummy load, also drives the clock pin of
  ``u_sequencer_b/u_memory/u_ram``, which the clock tree stage hung on the
  leaf whose buffer stands nearest the pin; the SRAM's origin lies 42 um
  south of the buffer. At release 1.0 the same SRAM hung on ``clknet_leaf_83`` and passed.
  ``record`` fails too: setup +62.4 ps against the recorded +17.9 ps (a
  margin of 20 ps) and wire length 386,740 um against 375,411 um (2%). The
  records must be renewed from a build of the release inputs before the
  release run. Setup +62.4 ps, hold +0.29 ps.
- ``alavus_xbar_eco``: SIGNOFF FAIL, 29 passed, failing ``clocks`` (the
  same clock pin, 80.4 ps at TT) and ``record`` (setup +60.6 ps against
  the recorded +21.8 ps). ``electrical`` passes: no pin is over 320 ps,
  the four ``u_quad_b_target`` pins of release 1.0 among them, and
  ``frozen`` passes. In the earlier ``--only slack`` run: setup +60.6 ps,
  hold +1.5 ps. The
  worst hold path is ``scan_in[18]`` into ``u_register_bus/response_rdata[9]``,
  the first flop of top chain 18, in ``shift``. The base read it at +4.4 ps
  in its finishing report. The stage flops move the mean clock arrival from
  which the port budgets count. Read on the rounds' final database as the
  rounds read it, the path has +1.01 ps, under their 5 ps margin, but the
  rounds repaired only the stage's own paths. The
  project's flat timing check (``check-flat-timing`` with the ECO arguments
  of ``make signoff``, own output folder) fails on it: hold -0.0 ps in
  ``shift`` at FF, 1 endpoint; the other three mode and corner runs pass
  (setup +55.2 ps, hold +1.4 ps in ``func``).

From commit 3de2953 the rounds give a delay cell to every endpoint below
the margin, the base's too, and the report lists the base's apart. A test
run of round 2 of that script on a copy of the candidate's round 1 found the
one base endpoint and added one delay cell (1,101 cells); the kernel's
out-of-memory killer then stopped its detailed route, beside the release
build's top route and the candidate's sign-off, so the test did not finish.

The release build of 333271d runs the clock tree stage and the rounds as
the candidate does, and its records are release 1.0's, so its top cannot
pass ``record``. It goes on as a second candidate: its partition (the hold
margin of 3 ps) read +56.18 ps and +2.73 ps after its ECO stage, with one
delay cell and 43,837 nets routed again. The release build is made again
from a commit that hangs the SRAMs' clock pins so that no register's clock
slew suffers, carries the rounds' base hold repair, and holds records
renewed from a build of the same inputs.

From the next commit the top's clock tree script gives each SRAM a leaf
buffer of its own (the nearest leaf's BUFx12, beside the SRAM's clock pin,
fed from that leaf's parent net), and the clock tree stage then hangs no
memory on a register leaf. The partition's scripts are unchanged. A test run
of the top's clock tree stage with it, on a copy of the candidate's placed
top at four threads, put ``u_sequencer_a``'s SRAM on ``clknet_memory_0``
(fed from ``clknet_4_5_0_clk_core_regs``) and ``u_sequencer_b``'s on
``clknet_memory_1`` (fed from ``clknet_4_15_0_clk_core_regs``), and read on
placement estimates at SS (a short script, clock wires at the tree's layer):

==========================================  ==================  ==================
Clock pin, slew and arrival at SS           Candidate           Own leaf buffers
==========================================  ==================  ==================
``u_sequencer_b/entry_offered[7]``          84.9 / 504.3 ps     27.9 / 485.3 ps
``u_sequencer_b/u_memory/u_ram``            71.0 / 508.9 ps     28.5 / 484.0 ps
``u_sequencer_a/u_memory/u_ram``            45.3 / 488.9 ps     28.4 / 479.1 ps
==========================================  ==================  ==================

The stage's own figures stayed: setup +47.00 ps (candidate +47.11 ps), hold
+20.01 ps, and the same clock balance report. The stage was not taken
further; the routed result and sign-off's TT figure come with the next build.

The clone of 333271d stopped in the top's detailed route, moved to commit
30bd8d9 (whose partition inputs are those of 333271d, so its partition
stages stand) and restarted at the top's clock tree stage at 08:46 UTC on
2026-12-25, with ``make signoff THREADS=8 SIGNOFF_FLAGS=--record
SIGNOFF_CORES=6``, to renew the records from these inputs.

Second candidate and the release clone
--------------------------------------

The clone of 30bd8d9 restarted in the top's detailed route at 09:23 UTC on
2026-12-25, with ``make signoff THREADS=8 SIGNOFF_FLAGS=--record
SIGNOFF_CORES=6``. The top's detailed route took 1,947 s and left no
violation; its stage report, on placement estimates, read setup +12.35 ps and
hold +20.00 ps. Its clock tree stage hung ``u_sequencer_a``'s SRAM on
``clknet_memory_0`` (fed from ``clknet_4_4_0_clk_core_regs``) and
``u_sequencer_b``'s on ``clknet_memory_1`` (fed from
``clknet_4_15_0_clk_core_regs``) (``reports/6_cts_memory_buffers.rpt``).

At the same time a release clone of 2a72e19 started from an empty build
folder with ``make signoff THREADS=8 SIGNOFF_FLAGS=--release
SIGNOFF_CORES=6``. It moved with the commits below, each time before the
stages that they change had run, except where said. Its partition's detailed
route took 5,884 s.

Top hold margin. On the candidate the top's worst hold at sign-off was
+0.29 ps at FF, on ``scan_in[18]`` into ``u_register_bus/response_rdata[9]``,
where the ECO stage's extracted timing read +4.4 ps. Both reports give the
capture clock at 311.2 ps; the input's budget counts from the reference pin
that ``at_mean_arrival`` picks, at 257.3 ps in sign-off
(``g_output[15].u_arbiter/tx_word[11]``) and at 261.3 ps in the flow. No
other top endpoint was under 13.9 ps at sign-off. From 0a8c6e2 the top's ECO
hold margin is 8 ps (was 3).

ECO goal. From b39f806 the ECO revision's size goal is a fraction of the
base that make builds, ``(cells_added + cells_moved) / (placed_cells -
cells_added + cells_removed)``, at most 0.05, in place of release 1.0's fixed
1,167 cells. ``signoff run --only goals,frozen,placement`` on the candidate's
ECO revision read 0.0475 (1,100 of 23,158) and passed; with the bound set to
0.045 in a scratch copy the goal failed, as it must.

Kept wires at the top. With the new hold margin, the candidate's top ECO
stage (extracted: setup +41.87 ps, hold +3.47 ps) resized one buffer and
added one delay cell, and routed among the kept wires:

========  ======================================  ==========================================
Try       Router                                  Stop
========  ======================================  ==========================================
1         939, then 196 violations                DRT-1231 at ``u_global_registers/g_output[9].u_overflow/count[2]/SI`` in the 2nd iteration; 86 nets near it added
2         1,195, then 408                         DRT-1231 at ``u_axi_slave/request_wdata[16]/SE``; 54 nets added
3         1,416, then 382 from the 8th iteration  none; 382 violations at the 64th iteration, among them 313 metal spacing on M1 and M2, 29 eolKeepOut and 18 shorts
========  ======================================  ==========================================

The third try's iterations after the 8th took no CPU time. Commit 1c9d3ef
destroyed the wires of every net of the route before a retry, on the guess
that the stopped route had left its violating wires on them. Run again from
the route, the stage repeated try 1 exactly and its try 2 gave the same
1,195 and 408 violations. A second ``detailed_route`` in one session starts
at pin access without reading the design again, so the router keeps its own
copy of the design between routes: a retry in the same session is not a
fresh route, whatever the database holds. The partition's third try in the
release build of 6888b23 (1,403 violations after two such stops) fits the
same cause; it was not run again. From 3829848, which reverts 1c9d3ef, the
top routes every signal wire again on its guides at once, as the partition
does. The release clone's partition ECO stage, which had started at 11:35
under 1c9d3ef, was stopped and started again at 11:40 under 3829848.

In the candidate clone the partition's ECO database of 333271d was kept
twice by touching ``build/lane_quad/7_eco.odb`` after its stamp: the
partition takes ``eco_keep_wires 0``, which skips every line that 1c9d3ef
and 3829848 change, and 3829848's ``eco.tcl`` differs from 333271d's only
in comments. The release clone runs the stage.

The candidate's top ECO stage of 3829848 took 2,154 s: setup +41.87 ps, hold
+11.14 ps after it, 25,631 nets routed again, no violation.

``signoff run signoff/alavus_xbar.toml --only clocks,slack,electrical -j 2``
on that top, with its own output folder, ended in SIGNOFF PARTIAL with all
three checks passed: ``clocks`` 16 of 16 (worst clock-pin slew at TT
33.6 ps, at ``g_output[1].u_arbiter/tx_word[24]``, against 71.2 ps on the
first candidate), ``slack`` 36 of 36 (setup +53.2 ps at SS, from
``rst_core_n`` into ``u_axi_slave/s_axi_awready``; hold +10.5 ps at FF, from
``scan_in[18]`` into ``u_register_bus/response_rdata[15]``, against +0.29 ps
on the first candidate) and ``electrical`` 19 of 19.

ECO revision repeaters. The candidate's ECO revision of 3829848 (base of
23,523 cells, bound 1,176) stopped before its detailed route: after four
repeater passes one new net, ``eco_phy_split_net12061``, read 322.2 ps of
slew at SS on global route wires, over 320 ps. A BUFx4 repeater drove it,
with 64 scan enable pins of stage flops (89 fF, 22 fF of it wire). Each pass
put another repeater halfway along that took every load, so the last one saw
the same load; with six passes (2c1430e) the stage stopped on the same net.
From a5212fb a repeater on a new net of over 16 loads takes the half of the
loads farthest from the driver, at their centre. Run again with it, the
stage needed three passes, left no net over the limit and added 1,066 cells
(302 repeaters), and went on to its detailed route.

Partition records. The release clone's partition ECO stage of 3829848 gave
+56.18 ps and +2.73 ps, one delay cell and 43,837 nets routed again, as the
candidate's; the two clones' ``7_eco.odb`` and ``8_final.odb`` and the
partition's views and abstract are equal byte for byte (the GDS files differ
in their time stamps), and so are the top's databases through global route.
``signoff run signoff/lane_quad.toml --record -j 4`` on the release clone's
partition, with its own output folder, ended in SIGNOFF PASS, 28 passed:
setup +55.2 ps, hold +2.73 ps, power 36.976 mW, wire 281,637 um, cell area
7,206.6 um2. Its figures replace release 1.0's ``lane_quad`` rows of
``runs/signoff.csv`` (which they would also have met). The top's
``--record`` run on the candidate, started beside both routers, was stopped
when free memory fell to 3 GB.

The release clone's top detailed route (1,940 s) wrote a ``7_route.odb``
equal byte for byte to the candidate's. The candidate's ECO revision of
a5212fb routed its first route with no violation, and its round 1 on the
extracted wires found 11 new nets over 288 ps, no stage or base endpoint
below its hold margin, and added 11 repeaters (1,077 cells in all). Its
detailed route of 22 nets among the kept wires stopped at a pin without
access (DRT-1231), and the round routed every wire again on its guides, as
it is written to.

Round 1 of the candidate's ECO revision stopped at
``u_axi_slave/request_wdata[16]/SE`` (the pin of the top's second stop
above), and its route of every wire, in the same session, reached 155
violations in its 4th iteration and kept 154 to its 64th (M1 and M2 metal
spacing 148, V5 cut spacing 6), so the round stopped with an error. From
bdd388f a round that stops so leaves a marker and ends, and ``eco/eco.mk``
runs it once again in a new session with ``ECO_FULL_ROUTE=1``, which
destroys every signal wire before the route. That path has not run yet; the
recipe's shell passed ``bash -n`` and the script's braces close.

The release clone's top ECO stage and finishing wrote ``7_eco.odb`` and
``8_final.odb`` equal byte for byte to the candidate's (setup +41.87 ps,
hold +11.14 ps in the stage's report), so the candidate's ``clocks``,
``slack`` and ``electrical`` runs above were made on the same top database.
At this record's last entry the release clone was in the ECO revision's
first stages, with bdd388f.

Excerpts: ``runs/reports/alavus_xbar_release_1_1_candidate.txt``,
``runs/reports/lane_quad_release_1_1_record.txt`` and
``runs/reports/alavus_xbar_eco_release_1_1_candidate_round1.txt``.

The release clone's finished top, as ``make final`` draws it
(``reports/8_final.png``; not yet signed off):

.. image:: images/alavus_xbar_release_1_1_clone_final.png
