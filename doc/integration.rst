ALAVUS-XBAR integration notes
=============================

ALAVUS-XBAR is delivered to the chip as one hard block, ``alavus_xbar``, of
410.832 x 274.32 um in ASAP7, clocked at 1.0 GHz. The block contains four
placements of the partition ``lane_quad``, one per SerDes quad:
``u_quad_a_host`` and ``u_quad_b_host`` stand in the south row in R0, and
``u_quad_a_target`` and ``u_quad_b_target`` in the north row in MX. The top
between the rows holds the crossbar, the arbiters, the two injection
sequencers, the AXI4-Lite slave and the global registers. There are 18 SRAM
macros, four ``fakeram7_256x34`` in each partition and two ``fakeram_256x64``
in the top.

The block comes in two revisions. The base keeps the pins and budgets of the
first chip floorplan. The ECO revision follows the chip floorplan revision that
moves link B's target-side quad east. The 332 ``phy_b_target_*`` ports move to
the east edge, the PHY ports get a larger budget, and the top gains a register
stage on ``b_target``'s receive and transmit paths. The partitions, the clock
tree and the other pins are those of the base. The ports and registers are
described in the ALAVUS-XBAR interface, and the function, floorplan and
budgets in the ALAVUS-XBAR specification.

Each figure below names the run that made it. The figures of the ECO revision
come from the Release 1.0 build (run records), on which both revisions pass
their whole sign-off runs.

Clocks
------

============  ========  ========================================================
Port          Period    Source and use
============  ========  ========================================================
``clk_core``  1.000 ns  the chip's core clock, for the datapath, the partition
                        registers, the register bus and the sequencers
``clk_axi``   2.000 ns  ``clk_core`` divided by 2 outside the block, rising with
                        alternate rising edges of ``clk_core``, for the
                        AXI4-Lite slave and the status outputs
============  ========  ========================================================

The block has no synchronizer, and its constraints time the two clocks as one
domain. ``clk_axi`` must therefore be made by a divider on ``clk_core``, and
the two must reach their pins in phase. The constraints create ``clk_axi`` on
its port with its edges at 0 and 1,000 ps of a 2,000 ps period, and
sign-off declares the two clocks related. Both carry 30 ps of setup and 8 ps of
hold uncertainty, and any skew that the chip leaves between the two clock pins
comes out of that uncertainty on the paths between the domains. The divider may
start in either phase, and the reset behaviour below holds in both.

Both clock pins are taken as driven by a ``BUFx4_ASAP7_75t_L``. They enter at
the middle of the west edge. Inside the block the top balances ``clk_axi`` to
the mean ``clk_core`` arrival at the top's registers (within 2.3 ps in the
tree's slow view, run records, Second full pass).

In the shift mode the tester feeds both clock ports at 10 ns in phase, with the
divider bypassed (Scan).

Resets
------

Both resets are synchronous and active low, and each is registered at the west
edge in its own clock. Because the kit's scan flops have no asynchronous
reset, nothing in the block is reset without clock edges, and both clocks must
run while a reset is low.

We number the ``clk_core`` edges from edge 0, the first edge that samples
``rst_core_n`` low. The table gives the edge from which each outcome holds:

==========================================  ====  ==========================
While ``rst_core_n`` is low                 Base  ECO revision
==========================================  ====  ==========================
AXI4-Lite ready outputs low, at the latest  2     2
core logic in reset, in the lanes and the   4     4
top
``tx_valid`` low and ``tx_elec_idle``       4     4, and 5 on
high on the transmit lanes                        ``phy_b_target_*``
==========================================  ====  ==========================

The same counts apply on release, from the first edge that samples the pin
high. The logic leaves reset at edge 4, and the ready outputs stay low at every
``clk_axi`` edge up to and including edge 4, whatever the phase of
``clk_axi``. While the core is in reset the transmit lanes are in electrical
idle, the slave accepts no transfer, and a transfer that it accepted before is
answered with SLVERR unless its target had already acted when the pin was
sampled low. The configuration registers return to their reset values. The
sequence memories keep their entries, and the staging registers clear to 0.
The first transfer after a core reset can be accepted from edge 8 of the
release when edge 4 is a ``clk_axi`` edge, and from edge 9 when it is not.

``rst_axi_n`` resets the AXI4-Lite slave alone. It is registered twice in
``clk_axi``, and the slave is in reset from the second ``clk_axi`` edge after
the pin is sampled low. ``bvalid`` and ``rvalid`` are low from the first edge
that samples the pin low through the first edge that samples it high. In reset the
slave accepts nothing, while the core domain goes on with its configuration and
traffic. A register transfer that was in flight completes in the core domain (a
write takes effect), and its response is discarded. After release the ready
outputs stay low until that response has returned.

Scan
----

The block has 20 scan chains, each from ``scan_in[n]`` to ``scan_out[n]``,
with one ``scan_en`` for all of them. No chain mixes the two clocks.

========  ======================================  ============  ===============
Chains    Level                                   Clock         Flops per chain
========  ======================================  ============  ===============
0 to 15   partition, chain ``4q + c`` is lane     ``clk_core``  2,410 or 2,411
          column ``c`` of quad ``q``
16 to 18  top                                     ``clk_core``  804
19        top                                     ``clk_axi``   96
========  ======================================  ============  ===============

The quads are numbered ``a_host`` (0), ``b_host`` (1), ``a_target`` (2) and
``b_target`` (3).

The chains are stitched by location after global placement and keep their
flops and their ends through the final database. The first placement gives the
partition's chains as 2,411 flops and the top's as 804, 804, 804 and 96 (run
records, First placement). The scan flush of the first full pass counted 41,080
flops over the 20 chains (run records, First full pass), which puts one of each
partition's four chains at 2,410.

In the shift mode ``scan_en`` is held at 1, which also holds all clock gates
open through its test enable, and both clock ports run at 10 ns (100 MHz) in
phase. Capture runs at speed under the function constraints, with ``scan_en``
at 0 and ``clk_axi`` divided from ``clk_core``. The block has no test-mode
port. In function ``scan_en`` must be held at 0. The constraints hold it
constant in each mode and do not time it. It must therefore be settled before
the first clock edge of a shift or a capture.

On the final netlists of the second full pass the flush shifted a pattern
through all 20 chains, and the flat shift timing read +8,702.9 ps of setup and
+5.9 ps of hold (run records, Second full pass).

The ECO revision stitches each of its 332 stage flops into the top's
``clk_core`` chain of its clock leaf, after that leaf's last flop. The
partitions' chains, the scan ports and their budgets stay as in the base. The
ECO script's report gives the top's chains as below, and the scan flush of the
release build's final netlist shifted its pattern through each of them in as
many cycles (run records, Release 1.0 build):

========  ============  ==========  ===============
Chain     Clock         Base        ECO revision
========  ============  ==========  ===============
16        ``clk_core``  804         804
17        ``clk_core``  804         836
18        ``clk_core``  804         1,104
19        ``clk_axi``   96          96
========  ============  ==========  ===============

Port budgets
------------

A budget is the delay outside the block, set as the port's input or output
delay. It counts from the mean clock arrival at the block's registers. The
reference is the register whose arrival is nearest the mean at each corner,
and sign-off holds each register at a port within 50 ps of the mean at each
corner. The mean arrivals themselves are given in the run records. The
minimum delay is 0 on all ports, and the block keeps the rest of the cycle
less the clock uncertainty. The budgets apply in both modes.

==========================================  ============  ======  ============
Ports                                       Clock         Base    ECO revision
==========================================  ============  ======  ============
``phy_*_rx_data``, ``phy_*_rx_valid``       ``clk_core``  420 ps  520 ps
``phy_*_tx_data``, ``phy_*_tx_valid``,      ``clk_core``  420 ps  520 ps
``phy_*_tx_elec_idle``
``s_axi_*``, ``status_*``                   ``clk_axi``   800 ps  800 ps
``rst_core_n``                              ``clk_core``  600 ps  600 ps
``rst_axi_n``                               ``clk_axi``   800 ps  800 ps
``scan_in[18:0]``, ``scan_out[18:0]``       ``clk_core``  400 ps  400 ps
``scan_in[19]``, ``scan_out[19]``           ``clk_axi``   400 ps  400 ps
==========================================  ============  ======  ============

Each input is taken as driven by a ``BUFx4_ASAP7_75t_L``, and each output as
loaded with 5 fF. In the ECO revision the moved ``phy_b_target_*`` ports go to
and come from the new stage registers in the top, and the unmoved PHY ports
keep their paths of the base.

Design rule limits
------------------

The constraints of both levels, in ``func`` and ``shift`` and in both
revisions, set the slew and fanout limits over the whole design, and the
hand-off constraints carry them (``environment.sdc``, DESIGN RULES). Sign-off
holds every pin to them (specification, Design rules):

=================  ===========================  ==========================================
Rule               Limit                        At the partition boundary
=================  ===========================  ==========================================
max transition     320 ps, every pin            each partition input pin; the partition's
                                                timing views give every input pin and bus
                                                ``max_transition : 320`` (time unit 1 ps),
                                                so a chip run that reads the views judges
                                                them without the block's constraints
max capacitance    each ASAP7 cell's own        the top's net into a partition input sees
                   Liberty limit; none in the   the pin capacitance of the partition's
                   constraints                  views; a partition output drives the
                                                top's net from its own cells, whose limit
                                                the views' output tables reach (46.08 fF)
max fanout         80, every driver             each partition input pin and each output
                                                port counts as one load
input transition   the output of the driving    at the top a ``BUFx4_ASAP7_75t_L`` drives
                   cell into the port's load    every input, clocks included; at the
                                                partition a ``BUFx2_ASAP7_75t_L`` drives
                                                every input but ``clk_core``, which a
                                                ``BUFx4_ASAP7_75t_L`` drives
=================  ===========================  ==========================================

The port budgets assume those input transitions: a chip driver that is slower
into the block's port than the named cell uses up budget that the table under
Port budgets does not give. The timing views are written without driving
cells, so that a chip run times its own drivers up to the pins.

Pins
----

Base
~~~~

Each pin is 0.24 um long at the die edge, centred on a track of its layer.

=============================================  =====  =====  ================================
Ports                                          Edge   Layer  Place
=============================================  =====  =====  ================================
``phy_a_host_*``, ``phy_b_host_*``             south  M5     over the partition pin that each
                                                             one feeds or is driven by
``phy_a_target_*``, ``phy_b_target_*``         north  M5     likewise
``clk_core``, ``clk_axi``, ``rst_core_n``,     west   M4     at the middle of the edge
``rst_axi_n``
``scan_en``, chains 0 to 7 and 16 to 19,       west   M4     south of the clocks
``s_axi_aw*``, ``s_axi_w*``, ``s_axi_b*``
``s_axi_ar*``, ``s_axi_r*``, ``status_*``,     west   M4     north of the clocks
chains 8 to 15
=============================================  =====  =====  ================================

The south and north edges hold 664 pins each and the west edge 163. Along the
south and north edges a quad's ports run from west to east by lane, and within
a lane in the order ``rx_data``, ``rx_valid``, ``tx_data``, ``tx_valid`` and
``tx_elec_idle``, with data bits rising.

ECO revision
~~~~~~~~~~~~

The 332 ``phy_b_target_*`` ports leave the north edge for the east edge, south
of the keep-out, on M4. Each pin is 0.024 um wide and 0.24 um long at the die
edge (x 410.592 to 410.832 um). Pin ``i``, counted from the south, is centred
at y = 185.628 + 0.192 ``i`` um, on one M4 track in four. The pins run from
185.628 to 249.180 um. The east edge keeps, from south to north, the order that
the north edge had from west to east. In lane ``l``:

============================  ===============
Port                          Pin ``i``
============================  ===============
``rx_data[40l + b]``          ``83l + b``
``rx_valid[l]``               ``83l + 40``
``tx_data[40l + b]``          ``83l + 41 + b``
``tx_valid[l]``               ``83l + 81``
``tx_elec_idle[l]``           ``83l + 82``
============================  ===============

Lane 0 takes the south end. All other pins keep their places of the base.

Pin order file
~~~~~~~~~~~~~~

The pin order file is written by ``make handoff`` into the level's hand-off
folder (``alavus_xbar.pins``, ``lane_quad.pins``), read from the level's final
database. Each line gives the edge, the layer, the centre of the pin in um and
the port name. Supply pins are left out. The edges come in the order south,
east, north and west, and each edge is listed counterclockwise from the die's
lower-left corner. The south edge therefore runs from west to east, the east
edge from south to north, the north edge from east to west and the west edge
from north to south.

The ECO revision's file is written in the same way from its final database.
Its east section lists the moved ports from pin 0 at the south end, while the
base's north section lists them from the east end. The file therefore shows
them in the reverse sequence, although they keep their physical order.

Power grid
----------

Supply pins and straps
~~~~~~~~~~~~~~~~~~~~~~

===============  ======  ==========  ========  ========  ============================
Level            Layer   Direction   Width     Pitch     Use
===============  ======  ==========  ========  ========  ============================
both             M1, M2  horizontal  0.018 um  0.54 um   rails on the rows
both             M5      vertical    0.12 um   2.7 um    straps
``lane_quad``    M6      horizontal  0.288 um  5.4 um    straps, and the partition's
                                                         supply pins
``alavus_xbar``  M6      horizontal  0.288 um  5.4 um    straps in the band and the
                                                         channels
``alavus_xbar``  M7      vertical    0.544 um  5.376 um  straps over the whole block,
                                                         and the block's supply pins
===============  ======  ==========  ========  ========  ============================

The pitch is that of one net. In each pair the VDD strap stands 0.384 um from
its VSS strap on M6 and 0.64 um from it on M7. The M7 straps lie on the M7
track grid (84 tracks apart) and join the partitions' M6 pins and the top's
M6 straps through vias. The partitions' M6 pins are reached from the top's M7
alone.

The chip grid meets the block on its M7 straps. The VSS straps are centred at
x = 3.136 + 5.376 ``k`` um and each VDD strap 0.64 um east of its VSS strap.
They run over the height of the core, and those that would cross the keep-out
end south of it. The block draws nothing above M7, and the chip's straps reach
the pins from M8. The block routes its signals on M1 to M7 (the partitions on
M1 to M6), and the chip must route nothing on M7 or below over it.

The ECO revision adds cells only and keeps the base's grid and supply pins.

Static drop
~~~~~~~~~~~

The static drop limit is 3% per rail. It is split equally between the levels,
because the drops of the partition's grid and of the top's grid add. The 3%
covers the block's grids from its M7 supply pins down, and the drop of the
chip's grid above those pins comes on top of it.

===============  =======  ========  ========  ==============================
Level            Share    VDD       VSS       Run
===============  =======  ========  ========  ==============================
``lane_quad``    1.5%     0.28%     0.25%     Second full pass
``alavus_xbar``  1.5%     0.85%     0.82%     Second full pass, sign-off
===============  =======  ========  ========  ==============================

In the ECO revision the top's drop read 0.85% on VDD and 0.82% on VSS, on its
release sign-off run (run records, Release 1.0 build).

Keep-out
--------

A 25 x 25 um area at the north-east corner of the block (x 385.832 to 410.832
um and y 249.32 to 274.32 um in the block's coordinates) is kept for the chip's
process monitor. It holds no cell, wire or supply shape on any layer. Rows stop
short of it, and the database carries a placement blockage and an obstruction
on each routing layer over it. The obstructions are not streamed, and the GDS
has no shape there. In the ECO revision the highest east pin stays at least 0.1
um clear of it.

A monitor placed in the keep-out overlaps the block's outline, and in the
abstract it also overlaps the block's obstructions (Hand-off views).

Hand-off views
--------------

``make handoff`` collects a finished level in ``build/handoff/alavus_xbar/``
or ``build/handoff/lane_quad/``, and ``make signoff`` runs it for both levels.
Both folders hold the same set of files, named after their level. The
constraints are copied as they stand, and the other files are written from the
level's final database:

===================  ======================================================
View                 File
===================  ======================================================
layout               ``<level>.gds``
abstract             ``<level>.lef``
timing at SS, TT     ``<level>_slow.lib``, ``<level>_typical.lib``,
and FF               ``<level>_fast.lib``, in the ``func`` mode, on the
                     extracted parasitics
netlist              ``<level>.v``
parasitics           ``<level>.spef``
constraints          ``constraints/``, with ``func.sdc`` and ``shift.sdc``
                     and the files that they read
pin order            ``<level>.pins``
final database       ``<level>.odb``, a copy of ``build/<level>/8_final.odb``
===================  ======================================================

The top's GDS already holds the partition's layout in its four placements. The
top's netlist and SPEF stop at the partition's pins. A timing run below the
top's timing views therefore reads the partition's netlist and SPEF, or its
timing views, from the partition's folder.

Notes on the views:

- The GDS carries each SRAM as an empty cell of its master's name, because the
  kit's fakeram macros have no layout.
- The abstract obstructs each layer that holds a shape or an obstruction over
  the whole outline. The partition's abstract obstructs M1 to M6. The top's
  abstract obstructs M1 to M9 and Pad, keep-out included, because the
  keep-out's obstructions reach all routing layers, although the block draws
  nothing above M7. The chip's M8 straps over the block therefore cross an
  obstruction in the abstract.
- Each timing view is written in a session for its corner. The kit has one set
  of extraction rules, and one SPEF serves all corners.
- The netlist leaves out taps and fill. The partitions and the SRAMs are
  instances in it.
- ``func.sdc`` and ``shift.sdc`` read the procedures of the installed
  sign-off tool (``at_mean_arrival``), which pick the reference register of
  each budget. A chip timing run that reads these files needs them as well.

The ECO revision delivers the same set of files for the top, made from its
final database (``build/alavus_xbar_eco/8_final.odb``, with its GDS beside it)
and with the ECO revision's constraints, which differ from the base's in the
PHY budgets alone. The partition is not rebuilt. Its abstract, timing views and
GDS are the base's, and before the ECO runs each is checked against the hash
of the file that the base top was built with. ``make -f eco/eco.mk
eco-handoff``, which ``make signoff`` runs, collects the files in
``build/handoff/alavus_xbar_eco/`` under the top's name (``alavus_xbar.gds``,
``alavus_xbar.lef``, the three timing views, ``alavus_xbar.v``,
``alavus_xbar.spef``, ``alavus_xbar.pins``, ``alavus_xbar.odb`` and
``constraints/``). A chip run of the ECO revision takes the partition's files
from ``build/handoff/lane_quad/``, the same as for the base. On the release
build the ECO revision's pin order file lists 332 pins on the east edge, 332
on the north, 664 on the south and 163 on the west.

SRAM models
-----------

The fakeram macros have one Liberty view each, a typical one, which all
corners read. The constraints give the SRAMs twice the cell derate of the
other cells (0.90 early and 1.10 late) to cover this. The following rest on the
typical SRAM views and are estimates at SS and FF:

- the setup and hold of the paths into and out of the SRAMs (the skew buffers
  in the partition and the sequence memories in the top), in all run records
- the hold repair at the SRAM inputs, which uses the typical hold times
- any arc of the SS and FF timing views whose path passes through an SRAM

SRAM power is taken as a fixed 2.5 mW per ``fakeram7_256x34`` and 4 mW per
``fakeram_256x64``. The SRAMs' share of the power on the workload and of the
static drop, and the drop near the SRAMs, are estimates for the same reason.
