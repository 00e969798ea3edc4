First full pass
===============

We took ``lane_quad`` from synthesis to GDS at eight threads and ran the whole
sign-off on it, then built the top from the partition's final views and ran
its whole sign-off too. The
partition's figures come from the flow at commit cd9742a and from
``signoff run signoff/lane_quad.toml``.

Partition
---------

========================================  ====================================
Figure                                    Value
========================================  ====================================
setup / hold after CTS (flow estimate)    +11.0 ps / +4.6 ps
setup / hold after global route           +6.7 ps / +3.3 ps, overflow 0
detailed-route violations by pass         15,746, 2,463, 1,896, 83, 7, 6, 6, 0
setup / hold at sign-off, SS / FF         +40.1 ps / -0.81 ps (one endpoint)
cells (no taps, fill, SRAMs)              47,313, of which 1,879 clock buffers
Vt mix                                    85.7% LVT, 13.6% RVT, 0.7% SLVT
clock latency / skew (sign-off, SS)       247 ps / 58 ps
power on the workload / static drop       37.1 mW / 0.30%
DRC, LVS, antenna, grid, placement        pass
run time                                  synthesis to CTS 7 min, global route
                                          331 s, detailed route 4,363 s,
                                          finishing 163 s
========================================  ====================================

The sign-off run leaves three items open. The hold miss is a scan path in
the TX lane of lane 3::

    hold/func/FF: -0.00081 ns (at least 0), g_lane[3].u_tx/u_scrambler/_383_/QN
    to g_lane[3].u_tx/u_fifo/_2782_/SI; 1 of 19626 endpoints miss

Global route kept 5 ps of hold margin on estimated wires, and the extracted
wires read about 6 ps worse, so one path ends below zero. The flow's own
report after extraction gave the same -0.81 ps. ``electrical`` finds the four
``scan_out`` ports driven by the chains' last flops, which also drive logic,
since the chains are stitched after the ports were placed. ``rtl`` pairs only
a few registers with the RTL by name, because synthesis names flops by their
cell index, and the random runs then differ on 686 of 6,670. ``equiv``
proves the final netlist equal to the synthesized one, and the bench passes
on both netlists (``gatesim``).

Three faults in the finishing stage surfaced on its first run. Fill offered
only LVT fillers, and the placer stopped at the first gap between RVT cells
(``DPL-0050 No fillers found for RVTN``). ``report_power`` needed a scene with
both corners loaded. ``xvfb-run`` was missing for the layout picture.

Memory
------

The first detailed route was killed by the kernel 28 minutes in, while the
early top's detailed route (15 GB) and a Verilator build of the gate netlist
(19 GB) ran beside it. The partition's router peaks at 20 GB at eight
threads, so no two routers run together on this machine.

ECO on the routed database
--------------------------

An ECO stage was tried for the hold miss and the port buffers: extraction,
``repair_timing -hold`` at a 6 ps margin with the routed cells locked (452
buffers, worst hold +6.0 ps), a buffer per ``scan_out`` port, and routing of
the changed nets. The detailed router's first pass counted 538,286
violations on the routed database, both with incremental and with fresh
guides, so the stage was stopped and is not part of the flow. It is the next
step for the three open items.

Top
---

The top's tree script ran end to end for the first time on views of the
partition's clock tree database (``PARTITION_SOURCE=6_cts``). It balanced
the top's registers to within 8 ps of the partitions' (486.9 ps against
495.2 ps) and ``clk_axi`` to within 1 ps of ``clk_core``, with 19 delay
buffers. Its global route had no overflow, with setup +8.1 ps and hold
+4.9 ps. Its detailed route was stopped in the second pass to free memory for
the partition.

The top was then built again from the partition's final views and routed at
eight threads (commit 362565f with the flow as committed, then
``signoff run signoff/alavus_xbar.toml``).

========================================  ====================================
Figure                                    Value
========================================  ====================================
tree balance (slow view)                  partition latency 216.4 ps; top
                                          registers 472.1 ps against the
                                          partitions' 483.6 ps; clk_axi within
                                          0.6 ps of clk_core
setup / hold after CTS (flow estimate)    +36.6 ps / +5.0 ps
setup / hold after global route           +8.1 ps / +4.8 ps, overflow 0
detailed-route violations by pass         9,522, 2,228, 1,836, 85, 4, 4, 0
setup / hold at sign-off, SS / FF         -1.2 ps on one scan_out budget /
                                          -12.5 ps, 212 endpoints
cells (no taps, fill, macros)             21,538, of which 516 clock buffers
Vt mix                                    91.4% LVT, 8.1% RVT, 0.5% SLVT
static drop (sign-off)                    1.64% VDD, 1.61% VSS
run time                                  CTS 191 s, global route 300 s,
                                          detailed route 1,888 s, finishing
                                          337 s
========================================  ====================================

The top's hold misses sit on the ``clk_axi`` to ``clk_core`` paths into the
register bus::

    hold/func/FF: -0.012456 ns (at least 0), u_axi_slave/_669_/QN to
    u_register_bus/_732_/D; 212 of 6920 endpoints miss

The flow repaired hold with 5 ps of margin on estimated wires only, and no
ECO ran on the extracted top. The other open items of the top's run stand in
the pending list with their figures: two constant and four unread AXI bits
without an ``[[allow]]`` entry, 96 crossings read from the constant top bits
of ``xbar_inject_fill``, which the partition's view leaves without an arc,
the two mirrored partitions streamed at the wrong origin (``lvs``
``gds/cells``), 14 pins over the slew limit and a static drop of 1.64%
against 1.5%.

The deck found 49 rules broken in the top's GDS (14,153 ``ACTIVE.S.2A``
markers near x = 170 um), where the mirrored partitions overlap the top's
cells. The verdict lines are in ``runs/reports/alavus_xbar_signoff.txt``.

The project's own gate-level checks passed on the final netlists: the reset
simulation of the top (16 control outputs in both ``clk_axi`` phases) and of
the partition, and the scan flush of the top with the partition's netlist in
its four instances (20 of 20 chains, 41,080 flops).

Flat timing (``check-flat-timing`` and ``check-skew``, both final netlists
with their extracted parasitics, one corner a session) gave setup +34.3 ps
in ``func`` at SS and hold -12.5 ps on 12 endpoints at FF, the worst across a
partition boundary -2.9 ps (``scan_in[8]`` into ``u_quad_a_target``). The
clock skew across the hierarchy is 150.1 ps at SS and 105.4 ps at FF, from
the sequencer SRAMs' clock pins (445.7 ps) to the latest partition flops
(595.8 ps); the registers alone spread over 103.4 ps. Both are over the
100 ps limit and open. ``check-utilization`` reads the finished partition at
54.1% against 53%. The SLVT share is 0.7% of the whole chip. The reports are
in ``runs/reports/physical_*.txt``.

Not run
-------

An ECO stage for the hold misses and the partition's port buffers does not
exist yet.
