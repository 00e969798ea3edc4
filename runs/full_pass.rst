First full pass
===============

We took ``lane_quad`` from synthesis to GDS at eight threads and ran the whole
sign-off on it, then built the top from the partition's final views. The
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

Not run
-------

Flat timing with the final netlists of both levels and the top's own
sign-off run are recorded in the run table once they have run.
