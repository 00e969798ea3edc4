Release 1.0 build
=================

Release 1.0 is the build that ``make signoff THREADS=8`` makes from a clean
checkout, on a machine whose build folder starts empty, with the release
sign-off runs on it, for both revisions: the base (``lane_quad`` and
``alavus_xbar``) and the ECO revision (``alavus_xbar_eco``).

Build
-----

``make signoff THREADS=8`` ran from a clean clone of commit 337376f in a
folder of its own. The first attempt stopped after the partition's finishing
stage, because the machine had no ``xvfb-run`` for the layout picture that
``make final`` draws; with Debian's ``xvfb`` installed, the same command went
on from the stamps, which left every finished stage alone. Before the top's
build ended, the clone was brought to commit a3bf08b, which changes only the
ECO revision's scripts, the README, the specification and run records; no
base stage's inputs changed. Run times at eight threads:

===============  =============================================  ===========
Level            Stage                                          Run time
===============  =============================================  ===========
``lane_quad``    synthesis to global route                      738 s
``lane_quad``    detailed route                                 4,738 s
``lane_quad``    ECO stage                                      5,100 s
``lane_quad``    finishing                                      198 s
``alavus_xbar``  synthesis to global route                      845 s
``alavus_xbar``  detailed route                                 1,867 s
``alavus_xbar``  ECO stage                                      2,140 s
``alavus_xbar``  finishing                                      413 s
===============  =============================================  ===========

The build went on in a second session with the same clone, brought to commit
ddbe627 (run records and the README changed since a3bf08b), and then to
6ac164e, which takes the ECO revision's electrical row out of
``signoff/pending``, before its sign-off run started. The command was
``make signoff THREADS=8 SIGNOFF_FLAGS=--release SIGNOFF_CORES=6``. Its stamps
left every finished base stage alone, and the ECO revision's first route too,
whose inputs had not changed. The rounds on the extracted wires run again from
the first route each time, and round 1 wrote the same report as in the first
session, to the digit. Run times of the ECO revision at eight threads:

====================================================  ===========
ECO revision stage                                    Run time
====================================================  ===========
first route (pins, stage, repeaters, hold, route)     2,214 s
round 1 on the extracted wires                        1,465 s
round 2 on the extracted wires                        1,682 s
round 3 on the extracted wires                        55 s
finishing                                             387 s
views, four sessions                                  116 s
====================================================  ===========

Both base levels' release figures below equal those of the build that the
closure pass signed off (run records, Closure pass), to the last digit that
sign-off prints.

ECO revision on this build
--------------------------

The first route added 1,086 cells of the 1,167 allowed, with 0 cells moved,
resized or removed, and one port buffer (``phy_b_target_rx_valid[2]``). On its
extracted wires the hold read -7.0 ps at FF (port to receive stage) and 25
ECO nets were over 288 ps. The rounds then ran as below (runs/reports, ECO
release build rounds):

=======  ============================  =====================  ===========
Round    Found                         Added, routed again    Cells
=======  ============================  =====================  ===========
1        25 ECO nets over 288 ps,      25 repeaters,          1,113
         2 stage endpoints below       2 delay cells;
         5 ps of hold                  54 nets
2        1 stage endpoint below 5 ps   1 delay cell; 2 nets   1,114
3        nothing                       none; round 2's        1,114
                                       database stands
=======  ============================  =====================  ===========

Each round's route had 0 overflow and 0 detailed route violations, and on its
own extracted wires no ECO net was over 320 ps and no stage endpoint below
0 ps. Round 2's report reads setup +15.1 ps at SS and hold +5.8 ps at FF over
the whole design, and +145.1 ps and +13.1 ps from the moved ports to the
receive stage.

Its report also counts 4 electrical violators, all partition input pins of
``u_quad_b_target`` at SS: ``xbar_tx_cmd[64]`` (333.4 ps),
``xbar_tx_word[114]`` (330.2 ps), ``xbar_tx_word[99]`` (325.2 ps) and
``xbar_tx_cmd[45]`` (323.8 ps), against the cells' 320 ps. These are base
nets from the crossbar, which the first route routes again with every other
net, and the rounds repair only the ECO's own nets. Sign-off does not judge
them at the top, since the partition's timing view gives its input pins no
limit, and the flat timing check below times the paths through them. They
are listed as a weakness of the ECO revision.

Release sign-off runs
---------------------

``make signoff`` ran ``signoff run signoff/NAME.toml -j 6 --release --out
build/signoff/NAME`` for each level in turn (``make -f flow/signoff.mk
signoff-whole``). The base levels had passed the same release runs in the
first session (runs/reports, lane_quad release signoff and alavus_xbar
release signoff), and passed again with the same figures. The ECO revision's
run is in runs/reports, alavus_xbar_eco release signoff:

=====================  ===================  ===================  ===================
Figure                 ``lane_quad``        ``alavus_xbar``      ``alavus_xbar_eco``
=====================  ===================  ===================  ===================
verdict                SIGNOFF PASS, 29     SIGNOFF PASS, 30     SIGNOFF PASS, 31
not applicable         frozen, antenna,     frozen, antenna,     antenna, rebuilt,
                       rebuilt, levels,     rebuilt, faults      faults
                       faults
setup at SS            +52.6 ps             +17.9 ps             +16.3 ps
hold at FF             +1.06 ps             +9.6 ps              +5.8 ps
power                  36.97 mW             171.37 mW            173.65 mW
wire length            279,908 um           375,411 um           496,680 um
cells added or moved                                             1,114 of 1,167
static drop, VDD/VSS                        0.85% / 0.82%        0.85% / 0.82%
run time, first        16.5 min             33.5 min
session
run time, in           17.5 min             40.2 min             45.1 min
``make signoff``
=====================  ===================  ===================  ===================

Both revisions are released at every level. The deck's windows were those
that sign-off drew (38 of 190 in ``lane_quad``, 236 of 1,176 in both tops).
The ECO revision's configuration reads its own limits file, the locked top
limits with the PHY ports at 520 ps, so sign-off notes that it includes no
locked limits file. Its ``frozen`` check passed against the closed base top
with 332 changes allowed each to the clock tree, the pins and the pin order
(the moved ports and the stage flops on their leaves), and its ``levels``
check found the partition's own passing run in ``build/signoff/lane_quad``.

A run of the ECO configuration in a folder of its own, started by hand while
``make signoff`` was running the partition's release run, failed ``levels`` and
``record``: the partition's output folder was being written again, so the run
found no passing partition run and counted the top's power without the four
partitions (25.755 mW). It also failed ``electrical`` on the stale pending
row alone, with its 13 other items passing. It is not a release run, and it
led to the pending row's removal.

Own checks on this build
------------------------

In the first session, ``make -f checks/checks.mk check-scan-flush
check-reset-sim DESIGN=lane_quad NETLIST_STAGE=final`` passed: all 9,643 scan
flops on the four chains, each chain flushed after 2,410 or 2,411 shifts,
and the reset simulation with 0 failures. The same command with
``DESIGN=alavus_xbar`` passed: all 20 chains flushed (chains 16 to 19 after
804, 804, 804 and 96 shifts) with 0 failures, and the reset simulation with 0
failures.

In the second session ``make signoff`` ran the checks again after the
sign-off runs, then ``check-physical`` on both revisions and
``eco-frozen-bad-input``, and ended with "sign-off steps failed: 0" (runs/reports,
release build own checks):

- partition scan flush and reset simulation: passed again with the same
  counts;
- top scan flush and reset simulation: passed again with the same counts;
- ``check-physical`` on the base: flat setup +4.0 ps at SS and hold +3.9 ps at
  FF in ``func``, +8,691.7 ps and +4.9 ps in ``shift``; ``clk_core`` skew
  77.1 ps at SS and 56.8 ps at FF over 41,002 sinks; SLVT 0.4% of the top's
  23,350 cells and 0.8% of the chip; partition utilization 51.6%; both
  channels 10.15 um. These equal the closure pass's figures;
- ``make -f checks/checks.mk check-scan-flush check-reset-sim`` with
  ``DESIGN_BUILD=build/alavus_xbar_eco``, the ECO's stitch report and
  constraints: all 2,840 top scan flops (the base's 2,508 and the 332 stage
  flops) and all 9,643 partition flops on the chains, every partition chain
  on a chain of the top, all 20 chains flushed (chains 16 to 19 after 804,
  836, 1,104 and 96 shifts) with 0 failures, and the reset simulation with 0
  failures;
- ``make -f checks/physical/physical.mk check-physical`` with
  ``TOP_BUILD=build/alavus_xbar_eco`` and the ECO's constraints: flat setup
  +5.2 ps at SS and hold +3.9 ps at FF in ``func``, +8,692.1 ps and +4.9 ps in
  ``shift``; worst setup slack across a partition boundary +156.6 ps
  (``phy_a_target_rx_data[128]`` into ``u_quad_a_target``); ``clk_core`` skew
  80.0 ps at SS and 61.1 ps at FF over 41,334 sinks, ``clk_axi`` 3.0 ps and
  2.7 ps; SLVT 0.4% of the top's 24,464 cells and 0.8% of the chip;
  partition utilization 51.6% and both channels 10.15 um;
- ``eco-frozen-bad-input``: the frozen partition check failed on the changed
  hash of ``build/lane_quad/final.gds``, as it must.

The ECO revision's scan flush, reset simulation and physical checks had also
been run by hand on this build while ``make signoff`` ran its sign-off runs,
with the same arguments and output folders of their own, and gave the same
figures.

Hand-off
--------

``make signoff`` wrote ``build/handoff/lane_quad/``, ``build/handoff/alavus_xbar/``
and ``build/handoff/alavus_xbar_eco/`` on this build: each holds the GDS, LEF
abstract, the timing views at SS, TT and FF, netlist, SPEF, constraints, pin
order and final database. The ECO revision's pin order lists 332 pins on the
east edge, 332 on the north, 664 on the south and 163 on the west; the
base's, 664 on the north and south and 163 on the west.
