ECO revision trial
==================

We ran the ECO revision's script (``flow/scripts/eco_revision.tcl``) to global
route on the routed top of the closure pass's first step, the second-pass top
with the ECO stage's electrical repair, and its partition views. That base is
not the closed one: the partition and the top were rebuilt after it, so the
figures below show that the script meets its bounds and must be measured
again on the closed base. Detailed route, finishing, the ECO revision's
sign-off run and its own checks were not run.

The run took about four minutes at four threads, with the ECO's constraints
(PHY ports at 520 ps) and global-route parasitics::

  base cells without taps, fill and macros   23138
  limit, 5% added or moved                 1156
  cells added                                 1074
    stage flops                                332
    port cells                                 332
    reset gates                                  4
    repeaters                                  363
    hold cells                                  43
  cells moved                                    0
  cells resized                                  0
  ports moved to the east edge                 332
  leaves used                                   30
  global route overflow                          0

=====================================  ===============  ===============
Paths at global route                  Setup at SS      Hold at FF
=====================================  ===============  ===============
moved receive ports to the stage       +62.8 ps         +16.6 ps
receive stage to ``u_quad_b_target``   +423.7 ps        +111.8 ps
``u_quad_b_target`` to transmit stage  +611.1 ps        +19.1 ps
transmit stage to moved ports          +124.9 ps        +83.1 ps
unmoved PHY receive, worst             +174.3 ps        +31.5 ps
unmoved PHY transmit, worst            +313.6 ps        +35.2 ps
=====================================  ===============  ===============

The port-side slacks are well below the plan's estimate of 194 ps, because
the routed wires detour more than the trial placement assumed, but they are
positive. The worst setup path of the whole top read -10.5 ps
(``rst_core_n`` to ``u_axi_slave/s_axi_awready``), a base path that reads
-10.05 ps on the base at global route too and is met on its extracted wires.

Each stage flop hangs on one of 30 ungated leaves, each reached from
``clk_core`` through 13 buffers. On the base's extracted arrivals the new
flops come -13.3 to +11.1 ps from the mean (receive) and -14.2 to +26.7 ps
(transmit) at SS, inside the 50 ps window. Chain 17 grew from 804 to 839
flops and chain 18 from 804 to 1,101, and the project's scan flush passed all
20 chains on the trial netlist (41,412 flops).

Two steps are written but not run. The detailed route destroys every signal
wire and follows the guides, as the base's ECO stage does, and writes
``7_route.odb``, which the finishing stage reads only as ``7_eco.odb``. The
make rules for the revision and its scan flush report
(``reports/eco_scan.rpt``) are not in the Makefile yet.

The global router left M7 unused over ``u_quad_b_target`` when M7 was the top
layer, and sent every stage wire through the channels on M2 and M3. The
script routes globally with an empty M8 above and routes in detail up to M7.

First routed revision on the closed base
----------------------------------------

The revision ran on the closed base of the closure pass (top rebuild, 23,350
cells, so at most 1,167 added or moved) through ``make -f eco/eco.mk
eco-all`` at eight threads: global route, then a detailed route of the whole
top (2,110 s, 0 violations), then the base's finishing stage (318 s). The
first attempt stopped at the detailed route on ``-top_routing_layer``, which
this OpenROAD refuses (DRT-0510); the script now sets the routing layers
ahead of it. At global route the script added 1,093 cells (332 stage flops,
332 port cells, 4 reset gates, 364 repeaters, 61 hold cells), moved, resized
and removed none, and every stage path met::

  paths                                            setup SS      hold FF
  phy_b_target_* port to receive stage             102.8 ps       7.3 ps
  receive stage to u_quad_b_target                 451.4 ps      97.3 ps
  u_quad_b_target to transmit stage                551.8 ps      26.1 ps
  transmit stage to phy_b_target_* port             63.8 ps      86.4 ps

Its whole sign-off run, on a copy of that build in a separate checkout beside
the base's build, ended in SIGNOFF FAIL (runs/reports, ECO first route
signoff): ``frozen``, ``goals`` (7 of 7, the cell count among them), ``drc``,
``lvs``, ``bench``, ``mutants``, ``corners`` and the constraint checks passed;
``levels`` failed only because that checkout had no run of the partition
beside it, and ``record`` because the revision has no row in
runs/signoff.csv yet. The real failures, with their causes:

- ``equiv`` and ``rtl``: 182 and 252 registers' next states differ, all 164
  receive stage flops and, downstream, ``g_output[15].u_arbiter`` and
  ``u_sequencer_b``. Two causes, read from the script. The receive stage put
  its port inverter ahead of D, so each flop held the inverse of the patched
  RTL's register, which the register comparison does not allow. And the
  scan join, which cuts the link after a leaf's last flop, moved the first
  cell of the link to the new flop's output; where that cell was a placement
  repair buffer that also drove functional loads, those loads moved with it.
- ``gatesim``: output 15 carried wrong words in every test on the final
  netlist (the moved buffer above).
- ``slack``: hold at SS -7.6 ps on ``phy_b_target_rx_data[98]`` into its
  stage flop, and -5.1 ps on bit 104: the port inverter drove 22 fF over the
  long wire at 168 ps of slew into D, and the flop's hold time grows with its
  slew. Global route had both above the 10 ps margin, which was judged at
  every corner at once.
- ``electrical``: slew at SS on 10 pins, worst
  ``phy_b_target_tx_data[123]$_DFF_P_/D`` at 393 ps and
  ``eco_phy_hold_34/A`` at 365 ps, against 320 ps.

The script now builds the receive stage as the RTL has it (the port drives D,
through an AND2 with ``logic_reset_n`` for ``rx_valid``, and an inverter beside
the flop turns QN back for the partition; a moved input's long wire gets its
repeater halfway from the pin), cuts each scan link below the last net on its
path that has more than one load, and reads hold by corner with 25 ps at SS
and 10 ps at FF. At FF, 25 ps would have taken 189 endpoints, over the cell
limit. The slew misses on extracted wires have no fix in the script yet: the
repeater passes judge global route wires with a 20% margin. The fixed script
then ran on the same base (``make -f eco/eco.mk eco-all``, eight threads,
7_eco 2,019 s): 1,085 cells added (335 repeaters, 82 hold cells), none moved,
resized or removed, 0 overflow, 0 route violations. A sign-off run of
``equiv``, ``rtl``, ``slack`` and ``electrical`` only (``--only``, twelve
cores) read both equivalence checks clean. Left: hold at one receive input,
``phy_b_target_rx_data[129]``, -2.2 ps at SS and -6.1 ps at FF behind its
delay cell, and slew over 320 ps on 11 pins at SS, worst
``eco_phy_hold_28/A`` at 411 ps, where a port drives its long wire into a
delay cell. Both need a repair on the revision's extracted wires, which the
script does not have yet; gate simulation, the other checks and the whole
run were not rerun. The items stand in the pending list.

Third routed run: the round on the extracted wires
--------------------------------------------------

The script at 01fb925 adds a second stage, which runs on the routed revision
in a session of its own (``flow/scripts/eco_revision_extracted.tcl``, the
specification, Repair on extracted wires). ``make -f eco/eco.mk eco-all`` ran
both stages on the closed base at seven threads, beside the clean-checkout
build of the partition at eight. The first stage (2,170 s) gave the same
figures as the second routed run: 1,085 cells added, and on its extracted
wires hold at -7.0 ps (FF) on ``phy_b_target_rx_data[129]`` and setup at
+14.4 ps. The round (2,615 s, 38 min of it in the detailed route) found 26
ECO nets over 288 ps and that one endpoint below its 5 ps margin, added 26
repeaters and one delay cell (1,112 cells of 1,167), routed globally with no
overflow and in detail with 0 violations (runs/reports, ECO third route
round). On its own extracted wires no stage endpoint missed hold, and the
worst paths read::

  paths                                            setup SS      hold FF
  phy_b_target_* port to receive stage             100.2 ps      14.4 ps
  receive stage to u_quad_b_target                 391.3 ps      89.7 ps
  u_quad_b_target to transmit stage                540.3 ps      28.2 ps
  transmit stage to phy_b_target_* port            103.6 ps      74.3 ps
  whole design                                      21.8 ps      12.2 ps

but 13 other ECO nets were now over 320 ps. The whole sign-off run on this
build (``--record``, eight cores, 31 min; runs/reports, ECO third route
signoff) ended in SIGNOFF FAIL with 27 checks passed. ``gatesim``, ``slack``
and ``record`` failed only because their pending rows had nothing left under
them: gate simulation and every slack item passed, and the figures went to
runs/signoff.csv (setup +21.8 ps, hold +12.2 ps, 173.7 mW, 1,112 cells added
or moved, Rx-to-Tx latency 24 cycles on the bench, throughput 1.0).
``electrical`` stayed open on two items:

- Slew over 320 ps on 11 pins at SS, worst ``eco_phy_hold_23/A`` at 458 ps
  (6 pins at TT, 5 at FF). The wires of these nets, read from the routed
  database, run 80 to 120 um on M2 and M3: ``b_target_tx_data[4]`` takes
  121 um of M3 down the channel between ``u_quad_a_target`` and
  ``u_quad_b_target``, and ``phy_b_target_rx_data[81]`` 97 um of M2 and 81 um
  of M3 through the east strip and the band. The routed database keeps
  guides only for the base's nets, so the round routes the whole top
  globally anew, and wires that it did not touch land on other layers than
  in the first route. The round therefore does not converge on its own.
- ``port_buffers``: ``phy_b_target_rx_valid[2]`` meets its reset gate with no
  buffer between, since no repair split its net. The second routed run's
  partial sign-off run had already shown this item (runs/reports, ECO second
  route partial), and its record above did not list it.

A trial global route of the round, on the second routed run's database
with M2 and M3 at an adjustment of 0.9 in place of the base's 0.5 and 0.4,
cut the ECO nets with more than 60 um of M2 or M3 guides from 329 to 44, with
no overflow; 0.8 and 0.7 left 146, and global route's ``-resistance_aware``
option left 328. A fourth run with 0.9 on both layers (``make -f eco/eco.mk
eco-all ECO_BUILD=build/alavus_xbar_eco_t4``, seven threads) read its first
route worse, though: 32 pins over 320 ps on its extracted wires against 19,
worst ``phy_b_target_tx_data[13]`` at 405 ps, most of them transmit ports and
transmit stage D pins, with 267 repeaters against 335 and hold at -5.9 ps
(FF). Global route's estimates on the upper layers read lower still, so the
repeater passes split fewer nets. The adjustment was taken out of the script
again, and the fourth run's round was stopped unfinished. The round cannot
converge while it routes the whole top anew; the next step keeps the first
route's guides for every net that the round does not touch.

The project's own gate-level checks ran on the third run's final netlist
(``make -f checks/checks.mk check-scan-flush check-reset-sim`` with the ECO's
build, stitch report and constraints): the scan flush shifted its pattern
through all 20 chains, 41,412 flops, with chains 16 to 19 at 804, 836, 1,104
and 96 shifts, and the reset simulation passed in both ``clk_axi`` phases,
0 failures each. The physical checks (``make -f checks/physical/physical.mk
check-physical`` with the ECO's build and constraints) passed: flat timing
+10.5 ps of setup at SS and +3.9 ps of hold at FF in ``func``, +4.9 ps of
hold in ``shift``; ``clk_core`` skew 81.1 ps at SS and 54.9 ps at FF over
41,334 sinks; SLVT 0.8% of the chip; partition utilization 51.6%; channels
10.15 um.

A pass after hold repair now puts a repeater halfway from the pin on each
moved input whose net meets a cell other than a buffer or a delay cell. It
has not been through a routed run yet.
