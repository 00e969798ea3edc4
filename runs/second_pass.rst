Second full pass
================

The first full pass left hold misses at both levels, the partition's
``scan_out`` ports without buffers, an RTL comparison that paired few
registers by name, the mirrored partitions streamed at the wrong origin, a
top drop of 1.64% and a finished partition at 54.1%. We fixed each cause in
the flow, judged the fixes at the clock tree and global route, and built both
levels again from synthesis at eight threads.

Causes and fixes
----------------

Partition area. The first pass spent 2.6% of the placed area on one net: the
resizer built the scan enable's tree of 718 buffers, 518 of them BUFx16f.
With BUFx8 and stronger barred while that repair runs, it used 676 buffers
and 1.2%. Hold repair then took 5,325 BUFx2 (388 um2), 2,540 of whose chains
end on scan inputs. We tried three hold buffers on one placement, each at an
8 ps margin:

===========================  =======  ============  ==========================
Hold buffer                  Cells    Area added    Worst hold after (ps)
===========================  =======  ============  ==========================
BUFx2, as in the first pass  7,195    +6.0%         +7.6
HB1xp67 to HB4xp67           4,694    +5.5%         +7.5 (all HB4xp67)
HB1xp67 only                 6,987    +4.7%         +7.4
===========================  =======  ============  ==========================

The resizer takes the cell with the most delay per area, which is HB4xp67
(38 ps at FF), where most scan paths lack only a few ps. The flow now frees
HB1xp67 alone for hold repair.

Register names. Synthesis now renames every flop after its register bit
(``splitnets`` and ``rename -wire`` ahead of ``dfflibmap``), so that the
final netlist names ``g_lane[0].u_rx/u_skew/word_out[5]$_DFF_P_`` rather than
``_483_``.

Scan outputs. Each partition chain now reaches its ``scan_out`` port through
a BUFx2 of its own, placed by the stitch script beside the chain's last flop.

Mirrored partitions. The stream passed the partition's LEF by a relative
path, which KLayout reads from the DEF's folder. It found no file, placed
each MX partition without its size and so flipped it about its DEF origin, a
partition's height below its place. The same DEF streamed with absolute paths
places all four where the database has them (``m0 20736,1044360`` in GDS
units for ``u_quad_a_target``). ``stream.py`` now stops on a relative or
missing LEF path, and did so on a relative one.

Top drop. The M7 straps, which feed the partitions' M6 pins through vias,
went from a 10.752 um to a 5.376 um pitch. The early top (on the partition's
clock tree views) still routed globally with no overflow.

Top hold. The ``clk_axi`` to ``clk_core`` paths read +4.8 ps at global route
and -12.5 ps at sign-off, so the top's hold margin went from 5 to 20 ps. On
the early top this took 3,538 hold buffers at the tree (+0.3% area) and left
+20.0 ps at global route.

Skew across the hierarchy. Flat timing read the partitions' registers 36 ps
after the top's on average (552.3 against 516.3 ps), where the tree's own
estimate had them 11.5 ps apart. The top's balance now adds 24 ps to the gap
(``balance_offset``), so the top's registers end about that much later. On
the early top this took one more delay buffer and left setup at +27.6 ps at
global route.

ECO stage. ``7_eco`` reads the routed database with extracted wires at both
corners. When the worst hold is within ``eco_hold_margin`` it passes the
database on; otherwise it repairs hold with the routed cells locked,
legalizes the new buffers and routes again. Keeping the wires of unchanged
nets made the detailed router count 679,764 violations halfway through its
first pass on the top, so every signal wire is removed and the router follows
the incremental guides.

Partition
---------

The partition was built at commit 2747492's flow (synthesis to CTS and
global route at eight threads, detailed route at eight, finishing at four),
and then ``signoff run signoff/lane_quad.toml --record`` ran on it.

========================================  ====================================
Figure                                    Value
========================================  ====================================
placed area, OpenROAD's count             8,337 um2 with SRAMs, 53% of the core
setup / hold after CTS (flow estimate)    +41.0 ps / +7.35 ps, 6,987 HB1xp67
setup / hold after global route           +13.3 ps / +8.0 ps, overflow 0
detailed-route violations by pass         16,456, 2,706, 1,938, 39, 7, 7, 0
setup / hold extracted (ECO stage)        +24.1 ps / +1.27 ps, no repair
setup / hold at sign-off, SS / FF         +28.3 ps / +1.27 ps
cells (no taps, fill, SRAMs)              49,170, of which 1,906 clock buffers
Vt mix                                    83.8% LVT, 15.4% RVT, 0.7% SLVT
port skew at SS / clock slew at TT        35.6 ps (limit 50) / 29.4 ps
power on the workload / static drop       36.9 mW / 0.28% VDD, 0.25% VSS
utilization (``check-utilization``)       53.6% of the core less its SRAMs
run time                                  synthesis to CTS 7 min, global route
                                          311 s, detailed route 4,777 s
========================================  ====================================

``signoff`` ends with::

    SIGNOFF PASS lane_quad: 27 passed; not applicable: frozen, antenna,
    rebuilt, levels, goals, faults, record

``rtl`` now pairs every register by name and passes, ``electrical`` finds
each ``scan_out`` behind its buffer, and hold is met at FF in both modes. The
mutant survivor is the same as before (``event_counter`` bit 23 saturation).
The first whole run of this build failed on the three pending rows, under
which nothing failed any longer. The rows were removed and the run repeated.

The first finishing of this build wrote ``7_eco.odb`` after extraction, and
sign-off's ``lvs`` found 15 M2 wires of the database missing from the GDS.
With the routed database copied instead, ``lvs`` passed, and the partition's
four views came out byte for byte the same as before, so the top, which had
started from them, went on.

The finished partition stands at 53.6% of its core less the SRAMs, down from
54.1% but over 53%. That item stays open.

Top
---

The top was built from the partition's final views at eight threads and
routed, and its ECO stage found hold at +1.25 ps on the extracted wires, under
its 3 ps margin. It inserted 75 HB1xp67 cells in one pass and routed the
whole top again from the incremental guides, with no violation left. Then
``signoff run signoff/alavus_xbar.toml --record`` ran on the finished top.

========================================  ====================================
Figure                                    Value
========================================  ====================================
tree balance (slow view)                  partition latency 215.5 ps; top
                                          registers 474.0 ps against the
                                          partitions' 459.6 ps, 9.6 ps with
                                          the offset; clk_axi within 2.3 ps
setup / hold after CTS (flow estimate)    +3.4 ps / +19.9 ps, 2,588 hold cells
setup / hold after global route           +3.5 ps / +20.0 ps, overflow 0
detailed-route violations by pass         9,590, 1,949, 1,626, 35, 0
setup / hold extracted, before the ECO    +28.1 ps / +1.25 ps
ECO                                       75 cells on 150 nets; violations by
                                          pass 9,576, 1,918, 1,648, 47, 2, 1,
                                          1, 0; after it +27.3 ps / +2.49 ps
setup / hold at sign-off, SS / FF         +28.1 ps / +8.9 ps
cells (no taps, fill, macros)             23,138, of which 518 clock buffers
Vt mix                                    85.9% LVT, 13.7% RVT, 0.4% SLVT
static drop (sign-off)                    0.85% VDD, 0.82% VSS
power on the workload (sign-off, TT)      171.3 mW
run time                                  CTS 186 s, global route 268 s,
                                          detailed route 1,710 s, ECO 1,694 s,
                                          finishing 349 s
========================================  ====================================

The first whole run of the top failed only on pending rows under which
nothing failed any longer (structure, crossings, lvs, slack, ir, drc and
levels) and on three slew misses. The ``[[allow]]`` entries and the static
crossing entry cleared structure and crossings, the absolute LEF paths
cleared lvs and DRC, and the hold margin with the ECO cleared slack. The
rows were removed and the run repeated with the slew row alone::

    fail slew/func/SS: 3 pins over; worst g_output[14].u_arbiter/_182_/Y
    0.3273 ns (at most 0.32), g_output[6].u_arbiter/_193_/Y 0.3236 ns

The deck ran on 236 of the die's 1,176 windows, as sign-off draws them, and
on 38 of 190 in the partition.

Own checks
----------

``check-physical`` ran on both final netlists and their SPEFs, one corner a
session (reports in ``runs/reports/physical_*.txt``):

===============================  ===============================================
Check                            Result
===============================  ===============================================
flat setup, func, SS             +17.7 ps; across a partition edge +124.1 ps
flat hold, func, FF              +1.3 ps; across a partition edge +8.7 ps
flat setup / hold, shift         +8,702.9 ps / +5.9 ps
skew, clk_core, SS               120.5 ps over 41,002 sinks (FAIL), registers
                                 alone 69.9 ps
skew, clk_core, FF               91.3 ps (PASS), registers alone 63.9 ps
skew, clk_axi                    4.4 ps
SLVT share                       0.7% of the chip
utilization, partition           53.6% (FAIL against 53%)
channels                         10.15 um between both pairs
===============================  ===============================================

The skew at SS runs from the sequencer SRAM's clock pin (414.2 ps) to the
latest partition flop (534.7 ps). Every SRAM clock pin hangs two levels up
the register tree, so that its 218 ps clock-to-output and its inputs' hold
both gain, which costs this target. The registers alone now spread over
69.9 ps, against 103.4 ps before the balance offset.

The repeated whole run of the top ends with::

    SIGNOFF OPEN alavus_xbar (not signed off): 28 passed; open: electrical

The scan flush of the top, with the partition's final netlist in its four
instances, shifted a pattern through all 20 chains, and the four-state reset
simulation passed at both levels on the final netlists. The partition's
flush passed on its four chains.

``check-physical-bad-input`` refused each broken input. Its SLVT case first
came out at 24.7% of the chip, under the limit, because the hold cells that
it swapped are now HB1xp67 rather than BUFx2. The swap now takes HB1xp67 too,
and the case fails as it should.

Flow faults found on the way
----------------------------

- ``eco.tcl`` first ended its pass-on branch with ``return``, which OpenROAD
  refuses outside a procedure (``invoked "return" outside of a proc``). It
  exits now.
- ``insert_buffer`` takes one library cell, and the hold cell is found in
  both corners' libraries, so the first is taken. Paths found before an
  insertion crashed OpenROAD when read after it (signal 11 in
  ``Properties::getProperty``), so the endpoints are listed first.
- The copied ``7_eco.odb`` kept the routed database's date, and make ran the
  partition's ECO stage again on every later call (a copy each time, with the
  same content). The copy now takes the present date. This last change came
  after the runs above.

Not run
-------

The ECO stage's repair path ran once, on this top. A trial of it on the first
pass's top (delay cells, then the route) was stopped in the router's second
pass to free the machine, after the same trial with ``repair_timing`` had
routed clean but left hold at -12.6 ps.
