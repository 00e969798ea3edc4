ALAVUS-XBAR specification
=========================

ALAVUS-XBAR is the impairment crossbar of the storage link exerciser. It sits
inline on two x4 SAS-3 (or SATA) links, A and B, and sees all 16 lane streams:
two links, two directions and four lanes. Each received stream is decoded,
descrambled, delayed, routed through a 16 x 16 crossbar, edited or injected
into, then re-scrambled, re-encoded and sent at the PHY's rate.

The block is built in ASAP7 at 1.0 GHz as a hierarchy. The partition
``lane_quad`` holds one SerDes quad's four lanes, receive and transmit, and is
placed four times. The top ``alavus_xbar`` holds the crossbar, the 16 arbiters,
two injection sequencers, the AXI4-Lite slave and the global registers.

Ports, registers and the address map are in the interface specification. This
note gives the function, the pipeline, the clocking, the floorplan and the
budgets.

Levels and names
----------------

=========  ===============  ===========================================  ============================
Level      Module           Instances                                    Memories
=========  ===============  ===========================================  ============================
partition  ``lane_quad``    ``u_quad_a_host``, ``u_quad_b_host``,        four ``fakeram7_256x34``
                            ``u_quad_a_target``, ``u_quad_b_target``     behind ``sram_256x34``
top        ``alavus_xbar``  one                                          two ``fakeram_256x64``
                                                                         behind ``sram_256x64``
=========  ===============  ===========================================  ============================

The four partitions come from one RTL, one netlist and one GDS. None is
parameterized at instantiation. Quads are numbered in the order ``a_host`` (0),
``b_host`` (1), ``a_target`` (2), ``b_target`` (3). Stream ``s`` and output
``o`` are ``4 * quad + lane``.

The package ``xbar_pkg`` holds the sizes:

=================  =======  ==================================================
Parameter          Value    Meaning
=================  =======  ==================================================
``ELASTIC_DEPTH``  see      elastic FIFO words per lane, 18 to 24
                   below
``INJECT_DEPTH``   12       injection queue entries per lane, and the longest
                            insert run that is played whole
``LOOP_WORDS``     3        grants that the arbiter counts as in flight
=================  =======  ==================================================

Data flow
---------

Receive lane
~~~~~~~~~~~~

The PHY delivers four 10b symbols per ``rx_valid``, first symbol in the low ten
bits, and bit ``a`` of each symbol in bit 0. Symbols are aligned to symbol
boundaries but not to dwords.

Dword alignment
  The aligner keeps the previous valid word. A K28.5 comma (either disparity)
  at symbol position ``j`` of the current word sets the dword offset, so that
  the dword that starts at that comma is delivered in the cycle of the word
  that holds its last symbol. A comma at position 0 takes effect at once, a
  comma at position 1 to 3 from the next valid word. With two commas in one
  word the lower position wins. The offset is kept until another comma is seen
  at a different position. Before the first comma the lane delivers nothing
  and its ``aligned`` status bit is clear.

Decode
  Each symbol is looked up in the 8b/10b code (IEEE 802.3 clause 36 tables).
  A symbol that is in neither column is a code error. A symbol that is valid
  only in the other column than the current running disparity is a disparity
  error. The running disparity before symbol ``i`` is that after the last
  non-neutral symbol ahead of it in the dword, or the lane's disparity register
  when there is none, so an error never propagates past the next non-neutral
  symbol. The register takes the disparity after the dword's last non-neutral
  symbol. It resets to negative. An undecodable symbol counts as positive with
  six or more ones, negative with four or fewer, and neutral otherwise. A
  symbol with only a disparity error decodes to its value as usual.

Stream word
  A decoded dword becomes a 34-bit stream word: the dword (first character in
  bits 7:0), the primitive flag in bit 32 (character 0 is a K character), and
  the code-error flag in bit 33 (a code or disparity error in any of its four
  symbols). A dword with a code error is still forwarded. Its undecodable
  characters read as 0x00, and the primitive flag is clear when character 0
  cannot be decoded.

Descrambling
  Data dwords (primitive flag clear) are XORed with the scrambler sequence of
  x^16 + x^15 + x^13 + x^4 + 1. The register is 16 bits. It resets to 0xFFFF
  and is set to 0xFFFF again when an SOF primitive passes, and steps 32 times for each data dword.
  Each step outputs bit 15, then shifts left and XORs 0xA011 when bit 15 was
  set. The first output bit is bit 0 of the dword. The first data dword after
  SOF is therefore XORed with 0xC2D2768D, and the second with 0x1F26B368.
  Primitives are neither descrambled nor counted as steps. A dword with the
  code-error flag is descrambled like any other.

SOF and EOF are recognised by value against the quad's four frame registers
(SAS and SATA SOF and EOF), compared on all 32 bits with the primitive flag
set.

Skew buffer
  Each lane delays its stream by ``D`` dwords, 0 to 255, set in its control
  register. At ``D = 0`` the SRAM is bypassed, and the stream output register
  takes the word directly. At ``D`` from 1 to 255 the buffer is a ring of
  ``D`` entries in the lane's ``fakeram7_256x34``. Each valid word makes one
  access at the ring pointer, which writes the new word and reads the word
  written ``D`` words earlier, since the macro returns the old contents in a
  write cycle. The pointer steps after each access and wraps from ``D - 1`` to
  0. The word read leaves through the stream output register in the next
  cycle, so a nonzero ``D`` adds one cycle to the lane's latency. The buffer
  takes one word per cycle at every ``D``.

  A write to ``D`` empties the ring: the pointer goes to 0, and the first ``D``
  words written after the change leave nothing. The word read from the ring in
  the cycle of the change is lost as well. From then on every valid word
  pushes out the word that entered ``D`` words before it. Words that were in
  the ring when ``D`` changed are lost and are not counted. Words already past
  the ring continue.

The skew buffer's output is registered and sent to the top as the lane's
stream word with a valid.

Crossbar and arbiter
~~~~~~~~~~~~~~~~~~~~

Every stream word goes to all 16 destination selects. Output ``o`` takes the
stream named by its select register, or nothing when the select is disabled.
Several outputs may take one stream. The selected word is registered near its
destination partition.

Each output's arbiter then chooses between that word and an entry from its
link's sequencer, and registers the choice towards the partition. The rules:

- A stream word always wins, because a receive lane cannot be stalled. An
  output whose source delivers a word in every cycle therefore takes no
  sequence entry, and a sequence aimed at it waits until the stream leaves a
  gap. At the PHY's own rates the stream leaves a gap in at least 70% of
  cycles.
- A stream word is granted only when the arbiter's count of the lane's elastic
  FIFO (the fill that the partition reports, plus its own grants of the last
  ``LOOP_WORDS`` cycles) is below ``ELASTIC_DEPTH``. Otherwise it is dropped,
  the output's overflow counter steps and the sticky overflow status bit is
  set. The FIFO itself therefore never overflows.
- A stream word dropped for overflow still takes its cycle.
- A sequence entry for this lane is sent in a cycle with no stream word, when
  the arbiter's count of the lane's injection queue (reported occupancy plus
  its own sends of the last ``LOOP_WORDS`` cycles) is below
  ``INJECT_DEPTH``.

The grant loop runs from the fill registers at the partition's edge, through
the arbiter and its output register, into the partition's transmit input
register and the FIFO, and back to the fill register. A grant shows in the
reported fill three edges after the arbiter's output register takes it, so the
arbiter counts its grants of the last ``LOOP_WORDS`` cycles, which covers every
grant that the fill does not show yet. A word that falls through an empty FIFO
never shows in the fill, so the count errs only on the safe side.

Transmit lane
~~~~~~~~~~~~~

Pacing
  Each lane sends at a programmed rate of ``N / M`` dwords per cycle. A phase
  accumulator adds ``N`` each cycle, and a transmit slot occurs when the sum
  reaches ``M``, which is then subtracted. ``N = 3, M = 10`` is a 12 Gb/s lane,
  ``3 / 20`` is 6 Gb/s, and ``1 / 1`` is one dword per cycle for test. With
  ``N`` at or above ``M`` every cycle is a slot, and with ``N = 0`` none is.
  The accumulator starts at zero when the lane leaves reset or when the pacing
  register is written with any strobe set. ``tx_valid`` is high exactly in slot cycles, and each
  slot carries one dword. The PHY has no ready.

Elastic FIFO
  Stream words enter the FIFO. At each slot the read side takes the oldest
  word when the fill is at or above the low mark, and otherwise sends an ALIGN
  (0x7B4A4ABC, primitive) in its place and counts an inserted ALIGN. A word
  that reaches an empty FIFO in a slot cycle, with the low mark at 0, falls
  through to the next stage in the same cycle. An ALIGN that arrives while the
  fill is at or above the high mark, before that cycle's read, is not written
  and is counted as deleted.
  The FIFO reports its fill to the top every cycle from a register.

Injection queue
  Sequence entries for the lane enter a queue of ``INJECT_DEPTH`` entries,
  separate from the FIFO. Its read side executes them in order, one at a time,
  as described under Injection below.

Impairment and burst stage
  Applies the armed substitute, drop and duplicate operations, the lane drop
  and the COM bursts, then passes the word on.

Scrambling and encoding
  The scrambler is the descrambler's twin: reset to 0xFFFF by a transmitted SOF,
  stepped 32 times per transmitted data dword, and never by a primitive. The
  encoder chooses each symbol's column by the running disparity chained
  across the dword and into the next, and sends character 0 as a K character
  when the primitive flag is set and its value is one of the twelve K
  characters. Any other value goes out as a data character. A word with the code-error flag set is
  encoded as valid symbols: the flag is not propagated onto the wire. The
  disparity register resets to negative.

Injection
---------

Each link has a sequencer with a ``fakeram_256x64`` of 256 entries. Link A
serves the outputs of ``a_host`` and ``a_target``, link B those of ``b_host``
and ``b_target``. Software writes a sequence, then writes the start entry and
sets ``start``. The sequencer reads entries from the start entry upwards
(wrapping from 255 to 0) until it has sent an entry with ``last`` set, then
clears ``busy`` and sets its ``done`` status bit.

The sequencer sends each entry to every lane in its mask, in free cycles as
the arbiters allow, and reads the next entry only when every lane in the mask
has taken the current one. An entry with an empty mask is skipped. An entry
with an empty mask and ``last`` set ends the sequence as a sent last entry
does: ``done`` is set, and SEQ_x_STATUS shows that entry. A lane takes at most
one entry every other cycle.

A sequence leaves no insert run open. The sequencer sets ``run end`` on its
last entry whatever the entry says. When the sequence ends, it also sends a
no-operation entry to every other lane of the link whose last entry from this
sequence was an insert without ``run end``, which closes that run. Only then
does it clear ``busy`` and set ``done``.

``abort`` acts in any state, also when the sequencer is idle:

- The sequencer withdraws the current entry from the lanes that have not taken
  it and sends a cancel to all eight lanes of its link. A lane takes the cancel
  in its next free cycle, whether or not its queue has room.
- The lane discards every entry that is in its injection queue when the cancel
  arrives, without acting on it. These are insert runs that have not started
  and substitute, drop or duplicate entries that have not acted.
- An insert run that is playing, the repeat of a duplicate whose target has
  been sent, and a burst, lane drop or wait that is running finish as usual.
- ``busy`` clears once every lane of the link has taken the cancel, within a
  few tens of cycles at the PHY's rates. An abort during the cancel joins it.
  An aborted sequence does not set ``done``.

Entry format
~~~~~~~~~~~~

=======  =========  ===========================================================
Bits     Field      Meaning
=======  =========  ===========================================================
31:0     dword      the word to insert or substitute
32       primitive  its primitive flag, set only when bits 7:0 hold one of the
                    twelve K characters
40:33    lanes      target lanes of the link: 3:0 the host-side quad's lanes
                    0 to 3, 7:4 the target-side quad's lanes 0 to 3
43:41    opcode     0 insert, 1 substitute, 2 drop, 3 duplicate, 4 lane drop,
                    5 burst, 6 wait, 7 no operation
44       run end    an insert entry with this bit ends a run
45       last       the sequence ends after this entry
61:46    argument   per opcode, below
63:62    unused     stored and read back, otherwise ignored
=======  =========  ===========================================================

Execution in the lane
~~~~~~~~~~~~~~~~~~~~~

The injection queue's read side looks at its head entry.

Insert
  Consecutive insert entries form a run, which ends at an entry with ``run
  end`` set, at an entry of another kind queued behind it, or when
  ``INJECT_DEPTH`` entries are queued. A run is played whole:
  it starts only when it is complete in the queue, between frames (after an EOF
  has been sent or before the first SOF), and when the FIFO's fill plus the
  run's length plus one is at most ``ELASTIC_DEPTH``. Inside a frame that a run
  opened, the frame and room conditions do not apply (see below). While a run plays, its
  words take consecutive slots and the stream waits in the FIFO, so no stream
  word is interleaved and no frame is cut. The room check is made here, on the
  exact fill, because only the partition knows when the frame gap comes.

Substitute, drop and duplicate
  These arm an operation on a later stream word and do not wait for a frame
  gap. Argument bit 15 selects the anchor and bits 11:0 the count ``n``.
  With bit 15 set the target is the ``n``-th data dword after the next SOF
  (``n = 1`` is the first), counting only data dwords. With bit 15 clear the
  target is the ``n``-th stream word read from the FIFO after arming, of any
  kind (``n = 0`` is the next). A count of 0 with the SOF anchor acts as 1.
  The operation is armed in the cycle after its entry reaches the head of the
  queue. Words read from the FIFO count whether they fell through or waited,
  and the stream's own ALIGNs count, while inserted ALIGNs and the repeat of a
  duplicate do not. Substitute sends the entry's dword and primitive flag in
  place of the target. Drop sends nothing for it, and its slot takes the next
  word by the usual rules, as if the target had not been in the FIFO, so a
  word that arrives in that cycle falls through at a low mark of 0, and an
  ALIGN is sent when the FIFO holds nothing else.
  Duplicate sends the target twice in consecutive slots. The queue holds the
  entry until the operation has acted, so operations act in sequence order.
  The decision is taken where the word is read from the FIFO (stage 10). A
  duplicate entry stays at the head until the repeat has been sent.

Lane drop
  The lane goes to electrical idle (``tx_valid`` low, ``tx_elec_idle`` high)
  for ``argument`` cycles (0 means 65,536).

Burst
  The lane sends six COM bursts. Argument bits 1:0 select COMINIT (0),
  COMWAKE (1) or COMSAS (2), and 3 acts as COMINIT. Each burst is 107 cycles of
  ALIGNs at the lane's pacing with ``tx_elec_idle`` low, followed by a gap of
  electrical idle of 320 (COMINIT), 107 (COMWAKE) or 960 (COMSAS) cycles.

Wait
  The queue's read side pauses for ``argument`` cycles while the stream flows.
  A wait of 0 acts as 1.

No operation
  The entry is removed at once.

During a burst or a lane drop the FIFO is emptied at the start, every stream
word that arrives is discarded and counted in the lane's discard counter, and
the room check does not apply. Words emptied from the FIFO are not counted.
After the last gap or the end of the drop the stream resumes with the next
word that arrives, and the scrambler resumes at its current state until the
next SOF. During a wait the stream flows as usual.
Burst, lane-drop and wait entries stay at the head of the queue, and in its
reported occupancy, until they finish. The LANE_CTRL lane-drop bit acts like a
lane-drop entry for as long as it is set, and no new entry starts meanwhile.
A burst, lane drop or wait that is already running keeps counting its cycles
under the bit.

"Between frames" follows the words sent in slots, whatever their source: after
a sent EOF and before the next sent SOF. A burst does not change it, so when a
burst discards an EOF, insert runs wait for the next EOF that is sent. Whether
a queued word is an SOF or EOF is decided as it enters the FIFO, so a write to
a frame register does not reclassify words already queued.

A run longer than ``INJECT_DEPTH`` is played in parts of ``INJECT_DEPTH``,
each whole. When a run sends an SOF, the lane reads no stream word until an EOF
has been sent. Its slots then send the next run as soon as that run is
complete, with no frame or room condition, and inserted ALIGNs until it is.
The stream waits in the FIFO meanwhile, so a frame that is longer than
``INJECT_DEPTH`` entries, or that software splits over several runs, goes out
whole with only ALIGNs between its parts. ALIGNs of the stream are still
deleted at the high mark, but other words that find the FIFO full are dropped
and counted in OVERFLOW. A cancel ends the wait, and the stream resumes inside
the frame. An SOF that a playing run sends after a cancel has reached its lane
starts no wait.

A burst, lane drop or wait entry always finishes. Any other entry can wait at
the head of its queue for as long as its condition is not met: an insert run
for a frame gap or for room, a substitute, drop or duplicate for its target.
This happens on a stream that stops inside a frame, on a stream without SOF
for an SOF-anchored entry, and on a disabled output for a relative one. The
queue then fills, the lane takes no further entry, and the sequencer stays
busy until ``abort``.

Clocks, resets and modes
------------------------

==============  ==============  ===============================================
Port            Clock           Notes
==============  ==============  ===============================================
``clk_core``    1.000 ns        every partition register, the datapath, the
                                register bus, the sequencers
``clk_axi``     2.000 ns        divided outside from ``clk_core``, rising with
                                every other core edge; AXI4-Lite slave and
                                status outputs
``rst_core_n``  ``clk_core``    synchronous, active low, resets the core domain
``rst_axi_n``   ``clk_axi``     synchronous, active low, resets the slave alone
==============  ==============  ===============================================

The constraints create ``clk_axi`` on its own port, with its edges at 0 and
1,000 ps of a 2,000 ps period, and sign-off declares the two clocks related,
so the two are timed together and form one domain. Nothing in the
block is asynchronous, and there is no synchronizer.

Reset pipeline
~~~~~~~~~~~~~~

ASAP7 scan flops have no asynchronous reset, so every reset is synchronous.
``rst_core_n`` is registered at the top's west edge, passes one register per
partition in the top and one at the partition's input, then one per lane.
Number the core edges with edge 0 the first that samples the pin low. Then:

========================  ======  ====  ===========================================
What                      Base    ECO   Notes
========================  ======  ====  ===========================================
core logic in reset       4       4     every lane and top register, from edge N
``tx_valid`` low,         4       4     ``b_target`` at the ECO: 5, since its
``tx_elec_idle`` high                   outputs pass one more register
AXI ready low             2       2     at the latest, in either ``clk_axi`` phase
========================  ======  ====  ===========================================

On release the same counts apply from the first edge that samples the pin high:
the logic leaves reset at edge 4, and the slave's ready outputs stay low at
every ``clk_axi`` edge up to and including edge 4. So the slave never accepts a
transfer at an edge where the logic behind it is entering, in or just leaving
reset, whatever the phase of ``clk_axi``. While the core is in reset every
transmit lane is in electrical idle with ``tx_valid`` low, the slave accepts no
transfer, and a transfer that it accepted before is answered with SLVERR unless
its target had already acted when the pin was sampled low. The
register bus and every configuration register return to their reset values.
The sequence memories keep their entries, and the staging registers clear
to 0.

``rst_axi_n`` is registered twice in ``clk_axi``, so the slave is reset from the
second ``clk_axi`` edge after the pin is sampled low. ``bvalid`` and ``rvalid``
are low from the first edge that samples the pin low, through the reset, and at
the first edge that samples it high, as AMBA AXI (A3.1.2) requires. While it is
in reset the slave accepts nothing. The core domain goes on
with its configuration and traffic unchanged. A register transfer that was on
the register bus when the slave was reset completes in the core domain (a write
takes effect) but its response is discarded. After the slave leaves reset, its
ready outputs stay low until any such response has returned and been
discarded, so an old response never answers a new request.

Modes
~~~~~

The modes are ``func`` and ``shift``. In ``shift`` the tester feeds both clock
ports at 10 ns in phase (the outside divider is bypassed), ``scan_en`` is held
at 1, and every clock gate is held open through its test enable. Capture runs
at speed under ``func``.

Registers
---------

The AXI4-Lite slave turns each access into one transfer on the register bus in
``clk_core`` and waits for its response before it accepts the next. Global
control, the crossbar selects, the overflow counters and the sequencers are in
the top. Lane configuration, the frame registers and the lane counters are in
a register slice in each partition, behind a request register and a response
register at its edge. The address map is in the interface specification.

Latency
-------

Latency is counted from the cycle in which ``rx_valid`` delivers a dword's last
symbol to the cycle in which ``tx_valid`` carries that dword's symbols, at zero
skew and a low mark of 0.

=============================================  ============  ======
Stage                                          Level         Cycles
=============================================  ============  ======
receive port register                          partition     1
dword alignment                                partition     1
decode: lookup and disparity class             partition     1
decode: running-disparity chain                partition     1
primitive detect and descramble                partition     1
stream output register (skew bypass at D = 0)  partition     1
destination select register                    top           1
arbiter and output register                    top           1
transmit input register                        partition     1
elastic FIFO, falling through when empty       partition     1
impairment and burst stage                     partition     1
scrambler                                      partition     1
encode: both-column codes                      partition     1
encode: disparity chain and select             partition     1
transmit port register                         partition     1
fixed pipeline                                               15
=============================================  ============  ======

At one dword per cycle the latency is the fixed pipeline, 15 cycles. With
pacing, the word also waits for a slot. Slots at ``3 / 10`` come 3 or 4 cycles
apart, and at ``3 / 20`` 6 or 7 cycles apart. Arrivals follow the far end's own
pacing, so a word can find the slot that it needs just taken and wait one full
gap, which is up to 3 cycles at 12 Gb/s and up to 7 at 6 Gb/s (worked out over
every pair of phases in the reference model). The bound is
then 15 + 7 = 22 cycles in the base and, with one added register on each of
``b_target``'s paths at the ECO, 15 + 2 + 7 = 24. Both meet the limit of 24.

Sizing
------

Elastic depth floor
~~~~~~~~~~~~~~~~~~~

The FIFO must hold an insert run while the stream waits, plus what the arbiter
counts as in flight, without dropping a word:

- an insert run plays when ``fill + L + 1 <= ELASTIC_DEPTH``, with ``L`` up to
  ``INJECT_DEPTH`` (12);
- while a run plays, the stream words that arrive raise the fill by ``L``, and
  when arrivals keep pace with the slots the fill comes down again only as
  ALIGNs are deleted, which stops at the high mark;
- the arbiter drops a word when its count (the reported fill plus its grants
  of the last ``LOOP_WORDS`` cycles, which overstates the fill by at most the
  one word read since) reaches the depth.

The fill between runs is therefore up to the high mark, whose reset value is 4.
A run of 12 from there needs 4 + 12 + 1 = 17 words of room, and the arbiter's
count reaches 17 at most, so the floor is 18. A high mark above 4 at this depth
can hold a 12-entry run back until the fill falls. The depth is set within 18 to 24 from the trial
synthesis. Every depth in that range leaves the block near 170,000 cells, above
the planned 116,000, so the depth is 18 (run records, Trial synthesis).

Cell count
~~~~~~~~~~

The hand-off sheet estimated about 116,000 placed cells, 25,000 in each
partition and 16,000 in the top. With ``ELASTIC_DEPTH`` at its floor of 18,
synthesis gives 38,484 standard cells in the partition and 15,747 in the top,
169,683 in all, and no depth from 18 to 24 comes near the estimate (run
records, Trial synthesis). No logic is added or removed for the count. The
corrected plan is therefore the placed count that follows from that
synthesis, with the clock trees and delay cells that the flow adds to it:

=============================  =============  ===============  =======
Cells                          ``lane_quad``  ``alavus_xbar``  Block
=============================  =============  ===============  =======
synthesized                    38,484         15,747           169,683
placed (scan, repair, ports)   39,986         19,697           179,641
clock tree buffers             1,906          513              8,137
hold delay cells               2,478          2,758            12,670
finished                       44,379         23,070           200,586
=============================  =============  ===============  =======

The block column counts the partition four times. Finished counts leave out
taps, fill, decaps and macros, as the flow's stage reports do, and include a
few repair buffers of the later stages, so the rows above them do not add up
exactly. They come from the closure pass (run records, Closure pass). The
corrected plan is 179,641 placed cells, 1.55 times the sheet's estimate, and
the block finishes at 200,586.

Outlines
~~~~~~~~

===========  ===============  ================================================
Level        Die (um)         Derivation
===========  ===============  ================================================
lane_quad    180.36 x 90.18   (6,580 um2 of cells + 3% + 1,500 um2 of SRAM)
                              / 0.53, at 2:1, rounded up to whole rows
alavus_xbar  410.83 x 274.32  5 + 2 x 180.36 + 10 + 10 + 25 um wide, 3:2
===========  ===============  ================================================

The band between the partition rows is 77.49 um high and the north gap
13.23 um.

The RTL is frozen at commit 1348e2a, and both outlines are fixed with it. The
first full pass to GDS called for no RTL change. At freeze the placed
partition holds 8,445 um2 of cells and SRAMs in its 15,685 um2 core, which is
53.8%, and the four channels between partitions are 10.15 um wide (run
records, First full pass). The outline stays as derived above, and the flow holds it fixed in the
partition's settings rather than deriving it again from each netlist: the
injection and reset mends add 52 um2 of cells, and the derivation would then
take the next row pair (181.44 x 90.72 um). In the fixed core the mended
netlist's placed estimate is 53.1% (run records, Injection and reset mends). With its
tree, hold cells and repair buffers, and without fill and decaps, the
finished partition stood at 53.6% of the core less its SRAMs at the second
full pass, when scan chains crossed between clock leaves at almost every
link. Stitched again by leaf after the tree, it stands at 51.6% (run records,
Closure pass).

Constraints and budgets
-----------------------

Every partition output comes straight from a register and every input goes
straight to one. A budget below is the delay outside the partition, set as its
input or output delay, so the partition keeps the rest of the cycle.

=============================  =========  ==========  =================================
Ports                          Input      Output      Reason
=============================  =========  ==========  =================================
``phy_*``                      700 ps     700 ps      leaves 180 ps at the top at 520
``xbar_*``, ``reg_*``          600 ps     600 ps      the top's crossbar and arbiter
``rst_core_n``                 600 ps                 a register at each end
``scan_*``                     600 ps     600 ps      shift only, at 10 ns
=============================  =========  ==========  =================================

At the top, the PHY ports are budgeted at 420 ps (520 ps at the ECO) and the
AXI4-Lite and status ports at 800 ps, against the mean clock arrival at the
registers.

Design rules
~~~~~~~~~~~~

Every level's constraints, in both modes and both revisions, set the slew and
fanout limits over the whole design, and sign-off holds the constraints to
them. Capacitance keeps the ASAP7 Liberty's limits on each cell's output.

==============  =======  ==========================================================
Rule            Limit    Reason
==============  =======  ==========================================================
max transition  320 ps   the ASAP7 cells' own limit (Liberty's max_transition). Set
                         over the design, it also reaches pins whose Liberty gives
                         none: the SRAMs' pins, the ports, and at the top the
                         partitions' input pins, whose timing views carry it too
max fanout      80       in the partition the slew repair leaves at most 68 to 71
                         loads on a net (a BUFx6f or BUFx10 ahead of a register
                         bank), the scan-enable tree at most 39 on a branch and
                         the clock tree 20 sinks on a leaf (release 1.0 and the
                         Release 1.1 candidate, run records); 80 bounds each of
                         them, and the flow's repair buffers any net that grows
                         past it
==============  =======  ==========================================================

The flow repairs to tighter limits where the wires are still estimates:
slew and capacitance with the margins under Implementation margins, and the
ECO stage to 288 ps on the extracted wires. A net over the fanout limit after
routing stops the ECO stage, since resizing does not mend fanout.

Floorplan
---------

The block outline is 3:2 and wide, each partition 2:1. The partition's outline
is sized for 53% utilization from its synthesized area, SRAMs included, and the
block's outline follows from four partitions, the band between their rows, the
channels and the keep-out. The derived figures are in the run records of the
trial synthesis and placement.

- Host-side partitions (``u_quad_a_host``, ``u_quad_b_host``) stand in the south
  row in R0 with their PHY edge south. Target-side partitions stand in the north
  row in MX with their PHY edge north. Channels between partitions are at most
  12 um.
- Within a partition each lane is a column a quarter of the width. Its SRAM
  stands in the column with its pins facing the lane's receive logic. The
  receive and transmit paths run between the PHY edge and the top-facing edge,
  and the register slice sits at the centre of the top-facing edge, beside the
  clock pin.
- In the band between the rows the stream bus runs east-west. Each output's
  select register and arbiter stand over its partition's top-facing pins. Link
  A's sequencer and SRAM are in the west half and link B's in the east half. The
  AXI4-Lite slave and the global registers are at the west end, next to their
  pins.
- A 25 x 25 um keep-out at the north-east corner holds no cell, wire or supply
  shape on any layer. It is kept for the chip's process monitor.
- The north gap above the target row holds one or two rows of port buffers
  along the die edge and is otherwise free of top cells. So is the ECO channel,
  about 10 um wide, between ``u_quad_b_target``'s east edge and the die's east
  edge, south of the keep-out. Spare cells, flops among them, stand south of the
  keep-out and along the east strip on ``clk_core`` leaves and a scan chain.
- Partitions route on M1 to M6. The top routes on M1 to M7 and crosses the
  partitions on M7 only.

Pins
~~~~

=========================================  ==========================================
Pins                                       Side
=========================================  ==========================================
``phy_a_host_*``, ``phy_b_host_*``         south, over their partition's PHY pins
``phy_a_target_*``, ``phy_b_target_*``     north, over their partition's PHY pins
``s_axi_*``, ``status_*``                  west
clocks, resets, ``scan_*``                 west, clocks at the middle
=========================================  ==========================================

The ECO revision moves ``phy_b_target_*`` to the east edge, south of the
keep-out. All other pins keep their places.

Power grid
----------

Each partition has M1 rails, M5 and M6 straps and its supply pins on M6. The top
adds M7 straps over the whole block, which join the partitions' M6 pins and the
top's own M5 and M6 grid in the band. No supply shape enters the keep-out.

The static drop limit of 3% per rail is split in half, 1.5% to the partition and
1.5% to the top, because the drops of the two levels add. SRAM power is taken
as 2.5 mW per ``fakeram7_256x34`` and 4 mW per ``fakeram_256x64``.

Clock tree, scan and clock gating
---------------------------------

- ``clk_core`` enters at the middle of the west edge. The top's tree runs a
  trunk east along the band to three buffers at its middle, which drive a
  branch to each column of partitions and the roots of the top's own register
  trees. Each branch ends in a leaf buffer beside each partition clock pin. The
  top balances its registers to the partition's internal latency as its timing
  view gives it, plus the offset under Implementation margins. Skew across the
  hierarchy must stay within 100 ps at SS and at FF, measured flat over every
  sink, SRAM clock pins included. ``clk_axi`` is balanced to the mean core
  arrival at the top's registers.
- Each SRAM clock pin hangs on the leaf net of the register tree whose buffer
  stands nearest to it, so that the SRAM is clocked with the registers around
  it. The hold time of its inputs is met with delay cells, and its read data
  goes to registers beside it.
- Flops and clock buffers are LVT. SLVT is kept to at most 25% of the cells.
- Clock gates are instances of ``clock_gate``, a wrapper around the kit's
  integrated clock gate with its test enable on ``scan_en``. They gate each
  elastic FIFO's and injection queue's storage, the skew buffer's staging and
  the sequencers.
- Scan flops are swapped in and stitched by location. Each partition has four
  chains, one per lane column. The top has three ``clk_core`` chains and one
  ``clk_axi`` chain, and no chain mixes the two clocks. Once the tree is built,
  each chain keeps its flops and its ends and is stitched again one leaf after
  another, so that a shift path crosses between leaves only where the chain
  leaves a leaf. The walk along a chain follows the buffers that placement
  repair put on a link, and a buffer that carried only a link of the old order
  is removed. Every chain is flushed in simulation at 10 ns.

Implementation margins
----------------------

The flow repairs timing on estimated wires, and sign-off reads extracted ones,
so each level keeps a margin that the first full pass measured. The ECO stage
then repairs what is left on the routed database with extracted wires. It
gives each driver of a net over the slew, capacitance or fanout limits the
next larger cell of its kind, puts a delay cell ahead of each endpoint below
its hold margin, and routes every signal wire again on its global route
guides.

=======================  ===========  ===========  ===================================================
Margin                   lane_quad    alavus_xbar  Derivation
=======================  ===========  ===========  ===================================================
hold at FF (flow)        8 ps         20 ps        extracted hold read 6 ps worse than global route in
                                                   the partition (-0.81 ps with 5 ps kept) and 17 ps
                                                   worse on the top's ``clk_axi`` to ``clk_core``
                                                   paths (+4.8 ps to -12.5 ps)
setup at SS (flow)       15 ps        10 ps        the partition lost 13 ps from the tree to sign-off,
                                                   and one top ``scan_out`` budget read 1.2 ps short
                                                   routed
slew and capacitance     10%          20%          14 top pins went over 320 ps at 10%
slew (ECO stage)         288 ps       288 ps       10% under the cells' 320 ps, on extracted wires,
                                                   which sign-off read to within 0.1 ps
tree balance offset      none         -15 ps       routed, flat timing read the top's registers 18 ps
                                                   and the partitions' 2.5 ps later than the tree's
                                                   estimate (closure pass)
hold at FF (ECO stage)   3 ps         8 ps         on extracted wires; the stage's own route moved a
                                                   partition endpoint from +1.05 to +0.09 ps, and
                                                   sign-off times a top scan input from a reference
                                                   pin 4 ps earlier than the flow (+0.3 against
                                                   +4.4 ps)
=======================  ===========  ===========  ===================================================

Hold repair uses HB1xp67 only. Its delay at FF is 90% of a BUFx2's in 80% of
the area, and most scan paths lack only a few ps, so the larger delay cells
overshoot.

ECO revision
------------

A chip floorplan revision moves link B's target-side SerDes quad east. In the
ECO revision the 332 ``phy_b_target_*`` ports leave the north edge for the east
edge, south of the keep-out, and every PHY port is budgeted at 520 ps in place
of 420 ps. The partitions, the top's clock tree (no clock cell added, moved or
resized) and all other pins stay as they are, and at most 5% of the top's cells
may be added or moved. The ECO is a script on the closed top database, with the
register stage below as an RTL patch. The script only adds cells, and it counts
every one. No cell of the base is moved, removed or resized.

Figures read from the routed top of the second full pass (run records, Second
full pass) with its extracted parasitics are called measured. Figures marked as
estimates come from trial ECOs on that database, edited in memory in an
OpenROAD session and timed with placement parasitics at M5's resistance and
capacitance per um, at SS for setup and FF for hold. The trials wrote nothing
back and are not run records. Wire lengths are taken along the legs of a path
between pin and cell positions, since nothing was routed.

Pins
~~~~

The east edge needs a horizontal layer, and the moved pins are on M4 like the
west pins. Each pin is 0.024 um wide and 0.24 um long at the die edge (x 410.592
to 410.832 um), centred on an M4 track (y = 0.012 + 0.048 k um).

- The keep-out's south edge is at 274.32 - 25 = 249.32 um. The highest M4 track
  that keeps a pin at least 0.1 um clear of it is at 249.180 um.
- At a pitch of 0.192 um (four M4 tracks) the 332 pins take 63.552 um, from
  185.628 to 249.180 um, and leave three free tracks between neighbours for
  the wires that leave them.

Counted from the south, pin ``i`` stands at y = 185.628 + 0.192 ``i`` um. Read
from south to north, the east edge keeps the order that the north edge had
from west to east, which is the order of ``u_quad_b_target``'s PHY pins:

====  ======================================================  ==================
Lane  Ports, south to north                                   y (um)
====  ======================================================  ==================
0     ``rx_data[0:39]``, ``rx_valid[0]``, ``tx_data[0:39]``,  185.628 to 201.372
      ``tx_valid[0]``, ``tx_elec_idle[0]``
1     ``rx_data[40:79]``, ``rx_valid[1]``,                    201.564 to 217.308
      ``tx_data[40:79]``, ``tx_valid[1]``,
      ``tx_elec_idle[1]``
2     ``rx_data[80:119]``, ``rx_valid[2]``,                   217.500 to 233.244
      ``tx_data[80:119]``, ``tx_valid[2]``,
      ``tx_elec_idle[2]``
3     ``rx_data[120:159]``, ``rx_valid[3]``,                  233.436 to 249.180
      ``tx_data[120:159]``, ``tx_valid[3]``,
      ``tx_elec_idle[3]``
====  ======================================================  ==================

Each name carries the prefix ``phy_b_target_``, and data bits rise with ``i``.
In lane ``l``, bit ``40l + b`` of ``rx_data`` is pin ``83l + b``, ``rx_valid``
is pin ``83l + 40``, bit ``40l + b`` of ``tx_data`` is pin ``83l + 41 + b``,
``tx_valid`` is pin ``83l + 81`` and ``tx_elec_idle`` is pin ``83l + 82``.
Lane 0 takes the south end because its stage registers stand farthest west in
the band (Routes). Its wires then turn into the band first, and no two wires of
the group cross. The team's pin order lists the east edge from south to north
and therefore shows the moved ports in the sequence in which it listed them on
the north edge.

Routes
~~~~~~

``u_quad_b_target`` stands at (195.696, 170.910) um in MX, and its PHY pins lie
on its north edge at y 261.09 um, from x 197.052 to 374.700 um at a pitch of
0.528 or 0.576 um, on M5. In the base each pin faces its port across the north
gap (13.23 um) through a BUFx2 port buffer in the gap's top row (measured).

The direct route would run north in the strip east of the partition, through
the neck between the partition's east edge (x 376.056 um) and the keep-out
(x 385.832 um), and west along the north gap. With the lanes ordered for it
(lane 0 next to the keep-out), its wires would have these lengths along the
route (estimate):

====  =================
Lane  Length (um)
====  =================
0     217 to 252
1     182 to 217
2     147 to 182
3     112 to 147
====  =================

We rejected the direct route on timing. Without a register its wires miss the
budget (Timing budgets), and a register beside the pins would have no clock leaf
near it. The nearest leaf buffers of the top's tree stand in the band, 70 to
140 um away. A trial that hung the registers beside the pins on those leaves, up to
40 on one leaf, put 320 of them 100 to 139 ps after the base's mean clock
arrival at SS and the other 12 about 61 ps after it (estimate). Sign-off allows
a register at a port at most 50 ps either side of the mean (Clock leaves and
scan chains).

The stage registers therefore stand in the north half of link B's band, beside
existing leaf buffers (Clock leaves and scan chains), and each moved net is cut
in two. The top crosses the partition on M7 only, as in the base.

===================  ================================================  ==========  ===========
Segment              Path                                              Layers      Length (um)
===================  ================================================  ==========  ===========
receive, port        pin, port cell beside it, south in the strip      M4, M5/M7,  137 to 277
                     east of the partition, west in the band to the    M4/M6
                     stage register
receive, partition   stage register, along the band to below its pin   M4/M6, M7,  119 to 259
                     column, north on M7 over ``u_quad_b_target``,     M5
                     down in the north gap to the base's port buffer
                     and the partition pin
transmit, partition  the same path from the partition pin and its      M5, M7,     118 to 238
                     port buffer to the stage register                 M4/M6
transmit, port       stage register, inverter beside it, east along    M4/M6,      130 to 241
                     the band, north in the strip to the pin           M5/M7, M4
===================  ================================================  ==========  ===========

The segment lengths are estimates from the trial placement. Per pin the two
segments add up to 260 to 536 um (349 um on average, 115.8 mm in all), against
112 to 252 um for the direct route. The longest are lane 3's receive wires,
whose flops the leaf rules send west to leaves early enough for their hold.

The neck is left free. Over ``u_quad_b_target`` the 332 wires take about 15% of
the M7 tracks between the top's straps, and at the band's east end 332 of its
1,614 M4 and 1,210 M6 tracks. The receive port cells stand in the strip east
of the partition, which the floorplan keeps for ECO cells, and join its region.

The base's port buffers keep their masters and their places in the north gap.
On the transmit side each still loads its partition pin within the partition's
5 fF budget. On the receive side each still drives its pin, with the base's
hold cells of that net between it and the M7 wire.

Timing budgets
~~~~~~~~~~~~~~

The partition's PHY ports keep their 700 ps budget (Constraints and budgets).
At 520 ps outside the block the top therefore keeps 180 ps between a port and
its partition pin. We timed every PHY port at 520 ps on the routed base
(measured, SS, ``func``). The worst top delay from port to partition pin per
group:

==========================  ===========  ============  =========
Ports                       Direction    Top's delay   Slack
==========================  ===========  ============  =========
``phy_a_host_*``            receive      55.2 ps       216.8 ps
``phy_a_host_*``            transmit     44.4 ps       295.5 ps
``phy_b_host_*``            receive      55.5 ps       227.5 ps
``phy_b_host_*``            transmit     44.3 ps       283.2 ps
``phy_a_target_*``          receive      57.7 ps       220.1 ps
``phy_a_target_*``          transmit     46.4 ps       288.6 ps
``phy_b_target_*``, base    receive      76.9 ps       207.3 ps
``phy_b_target_*``, base    transmit     46.2 ps       279.0 ps
==========================  ===========  ============  =========

The receive delays include the base's hold cells. The unmoved ports keep at
least 122 ps of their 180 ps.

For the moved ports without a register we moved the pins in a trial, in the
order of the direct route, placed the base's port buffers at the east edge (a
move that the chosen plan does not make) and let ``repair_design`` insert
repeaters at most 100 um apart. The trial's parasitics take each wire straight
from partition pin to port, and the direct route is up to 12% longer (10 to 12%
in lane 0). The top's delay per lane (estimate):

====  ===============  ===============
Lane  Receive          Transmit
====  ===============  ===============
0     154 to 164 ps    169 to 189 ps
1     142 to 157 ps    137 to 190 ps
2     119 to 142 ps    122 to 148 ps
3     103 to 110 ps    100 to 149 ps
====  ===============  ===============

The transmit delays count the partition's clock-to-output beyond its 5 fF
budget load. The transmit side of lanes 0 and 1 misses 180 ps. The receive side
of lane 0 keeps 16 ps, which the longer route and the top's 10 ps setup margin
(Implementation margins) use up. With the kit's average wire resistance the
same trial reads up to 181 ps on receive and 208 ps on transmit. Every moved
port therefore gets a register, one on ``b_target``'s receive path and one on
its transmit path in every lane.

The register splits each path into two, each with its own budget. On the port
side the 520 ps outside leave 480 ps, less 30 ps of uncertainty and the setup
of the capturing flop. On the partition side the partition's 700 ps budget
stands as before, counted from the clock edge at the register.

======================================  =================================  =================
Path                                    Budget                             Slack (estimate)
======================================  =================================  =================
port to receive stage                   480 ps                             194 ps
receive stage to partition pin          700 ps, the partition's input      471 ps
partition pin to transmit stage         700 ps, from the partition's       634 ps
                                        output at 300 ps
transmit stage to port                  480 ps                             194 ps
======================================  =================================  =================

The slacks on the partition side are against the partition's timing view. After
the trial's hold repair every new path keeps at least 9 ps of hold at FF.

Pipeline stage
~~~~~~~~~~~~~~

The RTL patch adds the stage in ``alavus_xbar``, between the ports of link B's
target side and ``u_quad_b_target``:

=============================  =====  =========================  ================================  =================
Register                       Width  Takes                      Drives                            Cleared by
=============================  =====  =========================  ================================  =================
``b_target_rx_data``           160    ``phy_b_target_rx_data``   ``u_quad_b_target.phy_rx_data``   none
``b_target_rx_valid``          4      ``phy_b_target_rx_valid``  ``u_quad_b_target.phy_rx_valid``  ``logic_reset_n``
``phy_b_target_tx_data``       160    ``b_target_tx_data``       the port                          none
``phy_b_target_tx_valid``      4      ``b_target_tx_valid``      the port                          none
``phy_b_target_tx_elec_idle``  4      ``b_target_tx_elec_idle``  the port                          none
=============================  =====  =========================  ================================  =================

The transmit ports become register outputs, and the new wires
``b_target_tx_data``, ``b_target_tx_valid`` and ``b_target_tx_elec_idle`` carry
``u_quad_b_target``'s ``phy_tx_*`` outputs to them. The transmit half has no
reset. It copies the partition's reset state one edge later, which gives the
count of 5 under Reset pipeline.

The receive half must not hand a lane a dword that the PHY showed while the
lane was in reset. The top resets ``u_quad_b_target`` through
``quad_reset_n[3]`` of ``u_core_reset``, and the partition and then each lane
register it once more. With the edges numbered as under Reset pipeline, the
lanes are in reset from edge 4 of the assertion up to edge 3 of the release,
and at edge 4 of the release each lane's receive port register takes its first
dword from the PHY. Without a reset the stage would hand the lane, at that
edge, the dword that it sampled at edge 3 while the lane was still in reset.
The four ``b_target_rx_valid`` flops are therefore cleared synchronously by
``logic_reset_n``, the last of the top's four reset stages, which changes at
the same edges as the lanes' own reset. They are still clear at edge 4 of the
release, take the PHY's dword at that edge and pass it to the lane at edge 5,
one edge later than in the base. ``quad_reset_n[3]`` itself rises two edges
earlier and would let the dwords of edges 2 and 3 through. The data flops need
no reset, because a lane ignores data while its valid is low.

The stage is 332 flops. The kit's scan flops have an inverting output only and
no reset input. Each bit therefore also gets an INVx4 beside its flop, which
turns QN back into the register's value: on the receive side between the flop
and the partition pin, on the transmit side between the flop and the port.
Each flop thus holds the value of its RTL register, which the register
comparison of sign-off needs. A receive flop's D takes the port's wire. The
four receive valid bits differ: their clear is an AND2 of the valid and
``logic_reset_n`` at the flop's D, beside the flop. The four AND2 gates are
counted under Cell count. Sign-off wants a buffer at each port that switches,
so a moved input whose net meets neither a repeater nor a delay cell of the
repairs gets a repeater halfway from its pin. Receive flops are SDFHx3, since
they drive the partition side, and transmit flops SDFHx1.

The bench test ``test=rx_stage_reset`` will be added with the patch and run on
the patched RTL. It drives the same symbols into ``a_target`` and ``b_target``,
shows a valid marker dword on every lane in the last cycle of a core reset
(sampled at edge 3 of the release), and checks that the marker never appears at
an output or in a lane counter. It also checks that ``b_host`` sends what
``a_host`` sends one cycle later, and that both quads' receive counters agree.

Latency
~~~~~~~

The lane's ``tx_pacing`` sets the slots. A dword's wait runs from the cycle in
which it reaches the slot scheduler to the slot cycle that sends it. A dword
that reaches an empty FIFO in a slot cycle, at a low mark of 0, takes that slot
(it falls through, with a wait of 0), which is the one FIFO cycle of the fixed
pipeline. Any other dword is written to the FIFO and leaves in the first slot
that no earlier dword takes. The far end paces its dwords at the same rate, in
any phase against our slots, and the reference model takes the worst wait over
every phase:

==========  ==================  ==========
Rate        Gaps between slots  Worst wait
==========  ==================  ==========
``1 / 1``   1                   0
``3 / 10``  3, 3, 4             3
``3 / 20``  7, 6, 7             7
==========  ==================  ==========

At ``3 / 20`` the worst case is a dword that arrives in a slot cycle whose slot
goes to the dword before it. That one arrived 6 cycles earlier, just after a
slot, and waited 6. The later dword then waits the following gap of 7. At
``3 / 10`` the model finds no wait longer than 3.

Neither stage changes the slots or the worst waits. The receive stage delays
only the arrivals, by one cycle, which moves them to another of the phases
already counted. The transmit stage delays only the word that a slot has sent.
Each stage adds one cycle to the streams that pass it, and the Rx-to-Tx latency
is the 15-cycle fixed pipeline plus the stages plus the wait:

============================================  ======  =========  ==========  ==========
Stream                                        Stages  ``1 / 1``  ``3 / 10``  ``3 / 20``
============================================  ======  =========  ==========  ==========
neither end on ``b_target``                   0       15         15 to 18    15 to 22
received on ``b_target``, sent elsewhere      1       16         16 to 19    16 to 23
received elsewhere, sent on ``b_target``      1       16         16 to 19    16 to 23
received and sent on ``b_target``             2       17         17 to 20    17 to 24
============================================  ======  =========  ==========  ==========

Every case meets the limit of 24 cycles. The reset selects of XBAR_SEL pass
``b_host`` to ``b_target`` and back, which are the two middle rows.

Clock leaves and scan chains
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The mean clock arrival of the top's 2,412 ``clk_core`` registers on the routed
base is 460.3 ps at SS and 281.3 ps at FF (measured). Sign-off holds every
register at a port within 50 ps (5% of the period) either side of the mean at
each corner. Near link B's band the leaf nets' registers arrive between 446 and
478 ps at SS (measured). The stage flops are placed by these rules:

- Each flop hangs on an existing leaf net of the top's tree
  (``clknet_leaf_*_clk_core_regs``, driven by a BUFx12 leaf buffer) and stands
  within 6 um of that leaf's buffer, in the north half of link B's band.
- The leaf must be ungated, with no clock gate between ``clk_core`` and its
  leaf buffer, because the stage takes a word in every cycle. The ECO script
  traces each leaf that it uses back to ``clk_core``, reports the cells on the
  way, and stops on a leaf behind a clock gate.
- A flop takes the leaf nearest its pin column that has room. No leaf takes
  more than 16 new sinks.
- Receive flops take only leaves whose registers arrive at most 2 ps after the
  mean at SS, because their hold from the port is the tighter. Transmit flops
  may take leaves up to 19 ps after it. These limits are read on the base's
  extracted arrivals, and the script applies them to the final choice of leaf.

Trial A used 31 leaves, each reached from ``clk_core`` through 13 clock buffers
and no gate (measured on the base). Its last step hung one receive flop
(``rx_data[0]``) on a leaf whose registers arrive 9 to 10 ps after the mean,
against the receive limit. The new flops arrived as below, on the trial's
placement parasitics and against the mean on that same basis after the edit,
477.5 ps at SS and 292.6 ps at FF (estimate):

==============  ===============  ==============  ===============  ==============
Flops           SS (ps)          From the mean   FF (ps)          From the mean
==============  ===============  ==============  ===============  ==============
receive, 164    465.0 to 491.3   -12 to +14      284.9 to 305.7   -8 to +13
transmit, 168   464.9 to 512.2   -13 to +35      284.6 to 317.4   -8 to +25
==============  ===============  ==============  ===============  ==============

The worst receive flop arrives 14 ps after the mean at SS and 13 ps after it at
FF. On this basis the base's mean reads 476.2 ps at SS, 16 ps later than on
extracted parasitics, so only the distances from the mean carry over to
sign-off. The leaves' own registers moved by at most 5 ps at SS and 3 ps at FF.
Trial A used SDFHx1 for every stage flop. No clock cell is added, moved or
resized.

Each new flop is stitched into the scan chain of its leaf, directly after that
leaf's last flop, and its scan neighbour thus shares its leaf. Where a leaf
feeds two chains, the chain with more of its flops takes the new ones. Trial A
added 86 flops to chain 17 and 246 to chain 18, which would then hold 890 and
1,050 flops beside chain 16's 804 (estimate). The scan ports and their budgets
do not change, and the spare flops stay unused.

Cell count
~~~~~~~~~~

The limit is ``floor(0.05 N)`` cells added or moved, where ``N`` is the top's
instances less taps, fill and macros, as the stage report counts them. ``N``
must be counted on the closed base. At the second full pass it was 23,138,
which allows 1,156. The ECO moves, removes and resizes no cell of the base,
so the count is the cells that it adds. A base cell that drives a net over the
slew, capacitance or fanout limits keeps its master, and the net gets a
repeater, which is counted. The base's own ECO stage sizes such drivers up
(Implementation margins), and the ECO revision does not run that step on base
cells.

==============================  ========  ========
Cells                           Trial A   Trial B
==============================  ========  ========
stage flops                     332       332
port cells                      332       332
reset gates                     4         4
repeaters                       87        272
hold cells (HB1xp67)            130       56
total                           885       996
share of 23,138                 3.8%      4.3%
==============================  ========  ========

Trial A follows the leaf rules above but for the one receive flop. Trial B put
every flop on a leaf within 2 ps of the mean, which moved the transmit flops
farther from their pins. Neither trial resized a cell. The repeaters and hold
cells are estimates, with repeaters for a 10% slew margin and hold cells for
the ECO stage's 3 ps margin. The trials did not build the reset gates, and
their four are added by count. With the kit's average wire resistance and a
20% slew margin, trial B asked for 569 repeaters and 34 hold cells, which gives
332 + 332 + 4 + 569 + 34 = 1,271 cells, over the limit. That trial also resized
18 drivers, which the ECO would replace with repeaters, so 1,271 is a floor.
The routed base supports the lower figures, since its longest nets (190 to
352 um) are driven by one BUFx2 to BUFx5 or INVx2 and reach 191 to 308 ps at SS
(measured). The ECO run measures the final count.

Repair on extracted wires
~~~~~~~~~~~~~~~~~~~~~~~~~

The revision's repeater and hold passes judge global route wires, which read
its long wires low. On the second routed run (run records, ECO revision
trial) a receive port's 214 um wire, 183 um of it on M4, read 411 ps of slew
at SS when extracted, where global route had it under the passes' limit of
256 ps. A receive input read -7.0 ps of hold at FF where global route had it
above the 10 ps margin. The ECO therefore has a second stage: rounds on the
extracted wires, each in a session of its own on the routed database before
it. A round:

- Reads the extracted parasitics of the database before it at each corner.
- Splits each ECO net whose slew or load exceeds the ECO stage's 288 ps
  limit with a BUFx4 repeater halfway along the net. A transmit wire runs from
  its base port buffer in the north gap to a stage flop below the partition,
  and both halfway points of its L lie over the partition. Its repeater stands
  one row outside the partition's nearest edge, in the east strip.
- Puts one delay cell ahead of each stage endpoint below 5 ps of hold at
  SS or FF.
- Legalizes only the new cells, destroys only the wires of the nets on them,
  routes those nets globally (an incremental global route) and in detail among
  the wires that it keeps, and extracts the top again.

Rounds run until one finds nothing to repair, at most three. On the third
routed run a single round routed the whole top again, globally on new guides
and in detail, and 13 ECO nets that it had not touched then read over 320 ps:
the new global route put them on M2 and M3 for 80 to 120 um, where the first
route had run them higher. With the untouched nets' wires kept, the figures
that a round reads stand for every net that it does not edit, but for the
coupling of the new wires beside them.

The rounds add their cells to the same count, and the limit holds after each.

Frozen partitions
~~~~~~~~~~~~~~~~~

The partitions are not rebuilt for the ECO. The ECO reads ``lane_quad``'s
timing views, LEF abstract and GDS from the base build. Before the ECO script
runs, its make step checks each of these files against the SHA-256 hash that
the base top's build recorded when it read the file (in its floorplan stamp
for the views and its finishing stamp for the GDS). A differing or missing
hash stops the build, and ``eco-frozen-bad-input`` shows the check failing on
a changed hash. In the top the four partition
instances are base cells like any other. The ``[frozen]`` table (Sign-off
exceptions) starts from the closed base top database and keeps ``placement``,
and ``cells_resized`` must be 0, so the instances keep their masters and
places.

Sign-off exceptions
~~~~~~~~~~~~~~~~~~~

The ECO has its own sign-off configuration with the base's limits, PHY budgets
of 520 ps and a ``[frozen]`` table. Its ``start`` is the closed base top
database, and it keeps ``clock_tree``, ``placement``, ``pins``, ``pin_order``
and ``outline``. The checks ``logic``, ``netlist`` and ``base_layers`` cannot
hold, since the patch adds registers, which ``rtl`` and ``equiv`` judge against
the patched RTL. ``placement`` compares only the base's cells and holds the ECO
to moving and removing none of them. The ECO names the stage flops after their
registers as synthesis would (``b_target_rx_data[5]$_DFF_P_``,
``phy_b_target_tx_data[5]$_DFF_P_``), and the port cells, reset gates,
repeaters and hold cells ``eco_phy_*``. Two patterns are excepted:

====================  ===================================================
Pattern               Changes it covers
====================  ===================================================
``phy_b_target_*``    the 332 ports in ``pins`` and ``pin_order``, and the
                      168 transmit stage flops added to ``clock_tree``
``b_target_rx_*``     the 164 receive stage flops added to ``clock_tree``
====================  ===================================================

The table has one ``reason`` for both patterns. It says that the chip floorplan
revision moves link B's target-side quad east, that its ports move to the east
edge south of the keep-out, and that the receive and transmit stages of the RTL
patch join existing ``clk_core`` leaves. The port cells, reset gates, repeaters
and hold cells are listed nowhere. No kept check covers a new cell that takes no
clock, and sign-off fails an exception that matches no change. The figures
``cells_added`` and ``cells_moved`` give the count against the limit, and
``cells_moved``, ``cells_removed`` and ``cells_resized`` must all be 0.
