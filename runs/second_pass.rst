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
BUFx2 (the first pass)       7,195    +6.0%         +7.6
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
