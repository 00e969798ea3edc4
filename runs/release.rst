Release 1.0 build
=================

Release 1.0 is the build that ``make signoff THREADS=8`` makes from a clean
checkout, on a machine whose build folder starts empty, with the release
sign-off runs on it. This record holds what has run of it so far.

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

Both levels' release figures below equal those of the build that the closure
pass signed off (run records, Closure pass), to the last digit that sign-off
prints.

Release sign-off runs
---------------------

``signoff run signoff/NAME.toml --release -j 6`` on this build, each in its
own output folder (runs/reports, lane_quad release signoff and alavus_xbar
release signoff):

================================  ==================  ====================
Figure                            ``lane_quad``       ``alavus_xbar``
================================  ==================  ====================
verdict                           SIGNOFF PASS, 29    SIGNOFF PASS, 30
not applicable                    frozen, antenna,    frozen, antenna,
                                  rebuilt, levels,    rebuilt, faults
                                  faults
setup at SS                       +52.6 ps            +17.9 ps
hold at FF                        +1.06 ps            +9.6 ps
power                             36.97 mW            171.37 mW
wire length                       279,908 um          375,411 um
run time                          16.5 min            33.5 min
================================  ==================  ====================

The base is released at both levels. The deck's windows were those that
sign-off drew (38 of 190 in ``lane_quad``, 236 of 1,176 in ``alavus_xbar``).

Own checks on this build
------------------------

``make -f checks/checks.mk check-scan-flush check-reset-sim DESIGN=lane_quad
NETLIST_STAGE=final`` passed: all 9,643 scan flops on the four chains, each
chain flushed after 2,410 or 2,411 shifts, and the reset simulation with 0
failures. The same command with ``DESIGN=alavus_xbar`` passed: all 20
chains flushed (chains 16 to 19 after 804, 804, 804 and 96 shifts) with 0
failures, and the reset simulation with 0 failures. ``check-physical`` was
running when this record was written, and is not reported here.

Not run yet
-----------

The ECO revision's stages ran on this build up to its second round on the
extracted wires. The first route (2,214 s) added 1,086 cells of 1,167, one
of them the port buffer of ``phy_b_target_rx_valid[2]``, and its extracted
wires read hold at -7.0 ps (FF) and 25 ECO nets over 288 ps. Round 1
(1,583 s) added 25 repeaters and 2 delay cells and routed only the 54 nets on
them again. On its own extracted wires no ECO net was over 320 ps and no
stage endpoint below 0 ps of hold, with setup +14.1 ps at SS and hold +4.4 ps
at FF over the whole design; its timing report still counted 4 electrical
violators, which were not read. Round 2 found one endpoint below its 5 ps
margin and added one delay cell (1,114 cells); its route had not finished
(runs/reports, ECO release build rounds). Not run yet: the ECO revision's
finishing, its whole sign-off run with
``--release``, its own checks and its hand-off. The ECO revision is not
released.
