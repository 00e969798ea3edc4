Closure pass
============

The second full pass left the top open on three slew pins, and two targets
failing in our own checks: the skew across the hierarchy (120.5 ps at SS with
the SRAM clock pins) and the finished partition's utilization (53.6%). We
fixed each at its cause on the frozen RTL and outlines, judged the changes at
the clock tree and global route, and rebuilt the partition from its clock tree
stage and the top from its floorplan on the partition's new views, at eight
threads.

Top slew
--------

Sign-off read three grant bits over the cells' 320 ps limit at SS::

  g_output[14].u_arbiter/_182_/Y          0.320000    0.327350   -0.007350 (VIOLATED)
  g_output[6].u_arbiter/_193_/Y           0.320000    0.323575   -0.003575 (VIOLATED)
  g_output[6].u_arbiter/_192_/Y           0.320000    0.323446   -0.003446 (VIOLATED)

Each is the INVx1 that follows an arbiter's output flop, because SDFHx1 has
only QN, and drives one wire to its partition pin. Arbiter 14 stands at
x 233 um in the band and its pin ``u_quad_b_target/xbar_tx_word[101]`` at
x 325 um, so the wire is 92 um long with one load. The arbiter is placed
between the 16 streams that it selects from and its one output, and the
resizer judged the INVx1 on the placement estimate within the top's 20% slew
margin. On the extracted wires the same reading, held to 288 ps (10% under the
cells' limit), listed 123 pins. Most were partition inputs
(``u_quad_a_target/xbar_tx_cmd[57]`` at 391.8 ps), which sign-off does not
judge at the top because the partition's timing view gives its input pins no
limit, but whose loads inside the partition do have one.

The ECO stage now also repairs the electrical classes on the extracted wires.
The driver of each net over the 288 ps slew limit, or over a capacitance or
fanout limit, takes the next larger cell of its function and flavour, for up
to four passes, before the hold cells go in. On the routed top of the second
pass (run in a separate checkout on that build, so that the old partition
stayed in place):

====================================  ==============  ==================
Figure                                Before          After ECO
====================================  ==============  ==================
pins over 288 ps (extracted)          123             6, worst 314.2 ps
cells resized                                         48 in 4 passes
delay cells inserted                                  75
setup at SS, flow (ps)                +28.05          +27.30
hold at FF, flow (ps)                 +1.25           +2.82
sign-off electrical                   3 pins          pass
sign-off setup / hold (ps)            +28.1 / +8.9    +26.1 / +9.1
====================================  ==============  ==================

The ECO took 1,677 s at eight threads, most of it the detailed route of every
signal net. Sign-off then passed 29 checks and failed one, ``electrical``,
only because the pending row for these pins had nothing left under it. The
row is removed.

Partition hold cells and utilization
------------------------------------

The finished partition filled 53.6% of its core less the SRAMs, 0.6 points
over the target. Its 7,269 HB1xp67 cells took 423.9 um2 (2.99% of that
area). Following each delay cell to the pin that it feeds gave the endpoints
that needed them, at the tree stage of the second pass:

=====================================  ===============  ===============
Endpoint of the delay cells            Second pass      Closure pass
=====================================  ===============  ===============
scan input (SDFH SI)                   4,709            226
register data (SDFH D)                 2,084            1,662
SRAM input                             31               149
other gates (INVx1, AND2 and more)     163              378
all, at the tree stage                 6,987            2,415
=====================================  ===============  ===============

The chains were stitched by location at global placement, before any tree
existed, so neighbours in a chain sat on different leaves 1,808 to 2,005
times per chain, and every such link crossed the skew between two leaves with
almost no logic. The clock tree stage now stitches each chain again once the
tree is built. The chain keeps its flops and its first and last flop and
takes its leaves one after another, in the order in which the placement
stitching reached them (``reports/6_cts_scan_leaves.rpt``)::

  chain  0    254 leaves  leaf changes  1991 as stitched,   253 reordered
  chain  1    287 leaves  leaf changes  1808 as stitched,   286 reordered
  chain  2    280 leaves  leaf changes  1833 as stitched,   279 reordered
  chain  3    241 leaves  leaf changes  2005 as stitched,   240 reordered

We read the remaining functional endpoints with their launch and capture
clock arrivals at the tree stage (placement parasitics). Of the 639 register
pins that a delay cell feeds directly, 432 take their data from a partition
input port, whose budget has a minimum delay of 0 against the mean clock
arrival, so that a register on a late leaf needs delay cells for its own
leaf's lateness. Of the 207 scan inputs that still need cells, 4 follow the
``scan_in`` ports and 203 cross between leaves at -30 to +30 ps of skew. Raising the minimum input delays would
remove most of the 432, but it changes the partition's budgets, and we left
them as the specification gives them.

Area recovery with ``repair_timing -recover_power`` was tried at the tree
stage, with 25 ps of extra uncertainty so that it kept the margin that routing
takes. It resized 4,551 cells, all between flavours of the same footprint,
left the area unchanged (8,810 against 8,818 um2) and cost setup slack, so
the flow does not use it.

=====================================  ===============  ===============
Partition, finished                    Second pass      Closure pass
=====================================  ===============  ===============
cells without taps, fill and macros    49,170           44,379
delay cells                            7,269 (423.9)    2,478 (144.5)
clock buffers and inverters (um2)      279.0            279.0
flops and clock gates (um2)            3,557.9          3,557.9
logic and inverters (um2)              3,087.7          3,087.7
other buffers (um2)                    177.4            177.4
utilization, core less SRAMs           53.6%            51.6%
=====================================  ===============  ===============

Skew across the hierarchy
-------------------------

Flat timing of the second pass read 120.5 ps of skew at SS, from
``u_sequencer_a/u_memory/u_ram/clk`` at 414.2 ps to
``u_quad_b_host/g_lane[3].u_tx`` flops at 534.7 ps, with the registers alone
spread over 69.9 ps. Every SRAM clock pin hung two levels up its register
tree, by choice, to give its reads time. Those SRAMs were the earliest sinks
at both levels. Each now hangs on the leaf net whose buffer stands nearest it
(``reports/6_cts_memories.rpt``), and its paths are closed by placement and
delay cells: the partition's SRAM inputs took 149 delay cells, and setup at
the tree stage was +28.6 ps.

The b-column partitions reached their clock pins about 12 ps after the
a-column ones. On the routed top of the second pass the east branch buffer's
input slew was 90.4 ps against 78.8 ps at the west one, on the same net: the
one middle buffer drove both branches and the register trees' root, and the
router shared that net's wire unevenly. Three buffers at the band's middle now
drive one branch or the register trees each, so that each branch is a net of
its own.

Top on the new partition
------------------------

The top was built again from its floorplan on the partition's final views. At
the tree the partition's slow view gave 231.6 ps of internal latency (215.5 ps
at the second pass), since its earliest sinks are now registers rather than
SRAMs, and three delay buffers brought the top's registers to the partitions'
latency plus the 24 ps offset. The chains were stitched by leaf as in the
partition (135 to 159 leaf changes per ``clk_core`` chain before, 41 to 45
after), but the top still took 2,535 delay cells at the tree (2,588 at the
second pass), most of them on the ``clk_axi`` to ``clk_core`` paths. Global
route had no overflow, +30.6 ps of setup and +20.0 ps of hold. The partitions'
clock pins read (``reports/8_final_clock_pins.rpt``, extracted)::

  u_quad_a_host/clk_core                     232.9 ps
  u_quad_a_target/clk_core                   235.0 ps
  u_quad_b_host/clk_core                     232.0 ps
  u_quad_b_target/clk_core                   231.5 ps

so the east column no longer comes late. The ECO stage found 93 pins over
288 ps on the extracted wires, the worst ``g_output[15].u_arbiter/_207_/Y`` at
378.2 ps, resized 33 drivers in four passes, needed no delay cell and routed
every signal net again without a violation (+46.2 ps setup, +13.1 ps hold in
the flow).

Results
-------

Both whole ``signoff`` runs end in SIGNOFF PASS (``lane_quad`` 28 passed,
``alavus_xbar`` 29 passed, both with ``--record``). Our own checks ran on the
final netlists and databases:

=====================================  ==================  ==================
Figure                                 Second pass         Closure pass
=====================================  ==================  ==================
lane_quad setup / hold, sign-off       +28.3 / +1.27 ps    +52.6 / +1.06 ps
alavus_xbar setup / hold, sign-off     +28.1 / +8.9 ps     +54.3 / +13.1 ps
flat setup at SS, func                 +17.7 ps            +52.6 ps
flat hold at FF, func                  +1.3 ps             -4.6 ps (5 ends)
flat hold at FF, shift                 pass                -4.2 ps (1 end)
skew, all 41,002 sinks, SS             120.5 ps            94.3 ps
skew, all 41,002 sinks, FF             91.3 ps             71.6 ps
registers alone, SS / FF               69.9 / 63.9 ps      79.0 / 58.6 ps
partition utilization                  53.6%               51.6%
SLVT share of the chip                 0.7%                0.8%
channels                               10.15 um            10.15 um
static drop lane_quad / alavus_xbar    0.28% / 0.85%       0.23% / 0.85%
cells finished, block                  219,818             200,586
=====================================  ==================  ==================

Clock insertion at SS, before and after (flat figures from ``check-skew``,
the view latency from the top's ``reports/6_cts_balance.rpt``):

=============================================  ============  ============
Figure                                         Second pass   Closure pass
=============================================  ============  ============
partition latency in its slow view             215.5 ps      231.6 ps
partition registers, mean of the four          490.8 ps      470.5 ps
top registers, mean                            489.6 ps      510.1 ps
earliest sink                                  414.2 ps      452.0 ps
latest sink                                    534.7 ps      546.4 ps
window over all sinks                          120.5 ps      94.3 ps
=============================================  ============  ============

The skew window at SS runs from ``u_quad_b_target`` flops at 452.0 ps to the
SRAM clock pin ``u_sequencer_b/u_memory/u_ram/clk`` at 546.4 ps. The
partitions' registers now arrive 469.1 to 472.6 ps on average and the top's
510.1 ps, 40 ps later. The top balances to the partition view's latency, which
rose by 16 ps when the SRAMs left the early branch, and adds the 24 ps offset
that the second pass measured, which now overshoots.

That lateness is what flat timing sees at FF. Five paths from a partition's
skew buffer output to a top select register miss hold by up to 4.6 ps::

  u_quad_a_target/g_lane[3].u_rx/u_skew/word_out[29]$_DFF_P_/CLK   258.4 ps
  g_output[10].u_select/word[29]$_DFF_P_/CLK                        335.2 ps
                                                    slack -4.6 (VIOLATED)

and in shift one path from ``scan_in[18]`` to the first flop of top chain 18,
whose budget counts from the chip's mean arrival, misses by 4.2 ps. Sign-off
at each level, with the partition's timing views, reads +1.06 ps and +13.1 ps.
These two paths stand in the pending list. The next run should take the offset
from this pass (the partitions now lead), which moves the top's registers
back toward the partitions and gives these paths the time.

The top's scan flush (``check-scan-flush`` on its final netlist with the
partition's) passed 17 of its 20 chains and failed chains 16 to 18::

  FAIL alavus_xbar chain 16 trace: 804 flops traced, 402 stitched
  FAIL alavus_xbar chain 16 flush: expected 402 shifts; shifts that match: 804 true

Each of the three chains is whole and shifts its pattern through in 804
cycles, but the stitch report that the reorder wrote lists 402, 290 and 402
flops and an earlier last flop. At the top, placement repair put buffers on
some chain links (``g_output[7].u_arbiter/tx_word[8]`` drives
``wire8057``, a BUFx4f, ahead of its successor's SI). The reorder walks from
flop to flop through SI pins and stopped at the first such buffer, so it
reordered and reported only the part of each chain before it. The partition's
chains have no such buffer and passed. The walk must follow buffers, as it
already does from ``scan_in``, and the top be rebuilt from its tree; this
stands in the pending list.

The figures in the table rest on typical-only SRAM views where paths or power
touch an SRAM. The flat checks, the skew, the Vt mix, the utilization and the
channels were run by ``make -f checks/physical/physical.mk check-physical``.
The scan flush and four-state reset simulation of the partition passed on its
final netlist (4 chains, 2,410 and 2,411 flops), and the top's reset
simulation, with the partition's netlist in its four instances, passed in
both ``clk_axi`` phases.

The partition's ECO stage found hold at -0.10 ps on the extracted wires,
inserted one delay cell and routed all 44,231 signal nets again, which took
4,942 s. Rerouting every net for one cell is the cost of the approach that
routed clean; a reroute of the changed nets alone was not tried here.

Top rebuild from its clock tree
-------------------------------

Both open items were fixed at their cause and the top rebuilt from its clock
tree stage on the same partition views (flow at the commit that follows
18048d9, eight threads; the partition's clock tree database came out
byte-identical, a3a934ab, so nothing below it ran again).

- The reorder's walk from one flop to the next now follows buffers on the
  link, up to four deep, and a buffer that carried only a link of the old
  order is removed. On the rebuilt top tree chains 16 to 18 list 804 flops
  each, and seven link buffers (``wire8042`` to ``wire8057``) were removed::

    chain 16     83 leaves  leaf changes   317 as stitched,    82 reordered
    chain 17    103 leaves  leaf changes   383 as stitched,   102 reordered
    chain 18     81 leaves  leaf changes   300 as stitched,    80 reordered
    buffers removed from links: 7

- The balance offset is taken from this pass's flat arrivals. Routed, the
  top's registers came 18 ps later than the tree's estimate (492.0 to
  510.1 ps) and the partitions' 2.5 ps later (468.0 to 470.5 ps), so the
  offset is now -15 ps in place of +24 ps. The tree put one delay buffer
  ahead of the top's registers in place of three::

    step  0  partition registers  468.0 ps  top registers  424.5 ps  gap with offset   28.5 ps
    step  1  partition registers  468.0 ps  top registers  446.9 ps  gap with offset    6.1 ps

The ECO stage read setup +14.1 ps and hold +9.2 ps on the extracted wires,
found 52 electrical violators (one grant inverter at 325.9 ps, the others over
the 288 ps ECO limit) and resized 17 drivers in one pass, with no pin left
over the limit. Run times: tree 212 s, global route 332 s, detailed route
1,541 s, ECO 1,906 s, finishing 366 s.

====================================  ==============  ==================
Figure                                before          after rebuild
====================================  ==============  ==================
sign-off, ``alavus_xbar``             PASS, 29        PASS, 29
setup at SS (sign-off)                +54.3 ps        +17.9 ps
hold at FF (sign-off)                 +13.1 ps        +9.6 ps
flat setup at SS, ``func``            +52.6 ps        +4.0 ps
flat hold at FF, ``func``             -4.6 ps         +3.9 ps
flat hold at FF, ``shift``            -4.2 ps         +4.9 ps
skew over 41,002 sinks, SS / FF       94.3 / 71.6 ps  77.1 / 56.8 ps
top scan flush                        17 of 20        20 of 20
top cells (hold cells)                23,070 (2,758)  23,350 (2,969)
power                                 171.3 mW        171.4 mW
top static drop                       0.85%           0.85%
====================================  ==============  ==================

Sign-off ran with ``--record`` (``make -f flow/signoff.mk
signoff-whole-alavus_xbar``, four cores), and the flat checks, skew, Vt mix,
utilization and channels by ``make -f checks/physical/physical.mk
check-physical``. The scan flush and reset simulation ran on the final
netlists with the partition's (``check-scan-flush check-reset-sim``); the
reset simulation passed in both ``clk_axi`` phases.

The setup margin went down where the top's registers and ``clk_axi`` moved
earlier. The worst path of the whole chip flat, and of the top's sign-off, is
``rst_core_n`` into ``u_axi_slave/s_axi_awready`` (a ``clk_core`` input budget
captured in ``clk_axi``) at +4.0 ps flat and +17.9 ps in sign-off: its input
carries the five delay cells that hold repair put on ``rst_core_n`` for the
0 ps minimum budget into ``u_core_reset``. The worst ``clk_core`` path flat is
+48.0 ps. Both are met; the thin one is listed here as a weakness, since a
later change to the ``clk_axi`` balance moves it.

Other items
-----------

- The surviving partition mutant inverts bit 23 of an event counter's
  saturation test (``rtl/event_counter.sv``). The counter is 32 bits, can only
  be cleared to 0, and counts at most one event a cycle, so the mutant shows
  only after 4,286,578,688 events, about 79 hours of simulation at the bench's
  15,000 cycles per second. The bench has twelve runs under 40 s in all, so no
  test can reach it, and it stays a survivor (29 of 30 caught).
- The cell count per level against the hand-off sheet's estimate is in the
  specification, Sizing.

Clean-checkout build of the base
--------------------------------

The first part of ``make signoff`` (both levels to their final databases,
views and hand-off) ran at eight threads from a clean clone of commit d520d62
in its own folder, alone at first and later beside the ECO revision's runs.
The partition's floorplan to global route had come out byte for byte the same
on an earlier attempt, which the OOM killer stopped. The partition's detailed
route took 4,160 s and its ECO stage 4,700 s, the top's 1,970 s and 2,072 s.
Compared with the build that the closure pass signed off:

- ``lane_quad``: ``8_final.odb``, ``final.v``, the LEF abstract and the three
  timing views are byte for byte the same. ``final.spef`` differs only in its
  ``*DATE`` line, and ``final.gds`` only in the dates of its library and cell
  headers (the records of both files compared with those dates left out).
- ``alavus_xbar``: ``8_final.odb`` and ``final.v`` are the same, and
  ``final.spef`` and ``final.gds`` differ as the partition's do.

The sign-off runs of that build, with ``--release``, and the ECO revision from
it have not run yet.
