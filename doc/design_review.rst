Design review
=============

The plan of record was reviewed before design work by reviewers who had only
the hand-off sheet and the plan, and once more later from the plan and the
requirements alone. Each finding below came with a failing case. The table
keeps the case in our terms, the fix that went into the specification and the
run that covers it. Bench runs are named by their plusargs in the design
description, flow runs by their record in the run records.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 9 30 15

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A ``b_target`` lane to a ``b_target`` lane at 6 Gb/s in the ECO
       revision. A word that just misses a slot waits a whole slot gap, so a
       pipeline counted only at one dword per cycle exceeds 24 cycles once the
       wait and the two ECO stages are added.
     - serious
     - The fixed pipeline is 15 cycles, the worst slot wait is counted at the
       PHY's own rates, and the bound is 15 + 7 = 22 in the base and 24 at
       the ECO (specification, Latency).
     - bench ``test=latency``
   * - R2
     - Skew ``D`` of 1, 8 or 255 at one word per cycle. A read and a write in
       separate cycles of the one-port SRAM pass one word in two cycles, so
       half the words are lost. A workload at zero skew bypasses the SRAM and
       hides it.
     - serious
     - The buffer is a ring of ``D`` entries with one access per word, using
       the macro's old-data read in a write cycle.
     - bench ``test=workload`` at ``skew`` 0, 1 and 255
   * - R3
     - A primitive triple injected into a 12 Gb/s lane that carries stream
       words in cycles 0, 3, 6 and 10. Word-by-word grants interleave stream
       words with the triple, and an injected frame can cut a stream frame.
     - serious
     - Insert entries queue in the partition and play as a whole run between
       frames, with the room check on the exact fill (specification,
       Injection).
     - bench ``test=inject``
   * - R4
     - An unmoved ``a_target`` PHY port at the ECO's 520 ps with the
       partition budgeted at 600 ps leaves 80 ps for about 70 um of wire and a
       port buffer.
     - serious
     - The partition's PHY ports are budgeted at 700 ps, leaving 180 ps at
       the top, and port-buffer rows are allowed in the north gap.
     - run record First placement (PHY margin at 520 ps); ECO sign-off
   * - R5
     - ``rst_core_n`` sampled low at edge 0 clears the transmit registers
       only at edge 3 or later, so ``tx_valid`` can be high early in a reset,
       and a slave whose ready follows the pin accepts a transfer while the
       lanes are still in reset.
     - minor
     - The reset outcome is stated per edge of the reset pipeline for each
       quad and revision (specification, Reset pipeline).
     - bench ``test=core_reset``
   * - R6
     - With ``clk_axi`` divided outside from a 10 ns core clock in shift, the
       AXI chains would get half the shift pulses.
     - minor
     - Both clock ports are fed at 10 ns in phase in shift.
     - shift constraints; scan shift simulation
   * - R7
     - A first synthesis under 116,000 cells pushes the elastic depth to 24
       for size alone, about 1,000 flops more per partition.
     - minor
     - The depth has a derived floor of 18 and is set within 18 to 24 from
       the trial synthesis.
     - specification, Sizing; trial synthesis run record

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 9 30 15

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A COMINIT entry on a 12 Gb/s lane with traffic. If bursts had to pass
       the same room check as inserted words, about 768 stream words would
       arrive during the 2.56 us of the burst, more than any FIFO depth, and
       the sequence would stall for good.
     - serious
     - Burst, lane-drop and wait entries never wait for room. During a burst
       or a lane drop the lane discards and counts arriving words, and the
       stream resumes with the next word after it.
     - bench ``test=burst``
   * - S2
     - A substitute meant for the fourth data dword of a frame. Played as a
       whole sequence between frames it would find no stream word to act on,
       or act on a word after EOF.
     - serious
     - Substitute, drop and duplicate entries arm an operation on a passing
       stream word, counted from the next SOF or from arming.
     - bench ``test=impair``
   * - S3
     - At 6 Gb/s a word can wait 7 cycles for its slot, not 6, so a
       16-cycle pipeline with both ECO stages reaches 25. The plan's stage
       table adds up to 15.
     - serious
     - The fixed pipeline is held to 15 cycles, giving 15 + 2 + 7 = 24.
     - bench ``test=latency``
   * - S4
     - ``rst_axi_n`` pulses while a lane-counter read is on the register
       bus. The old response would return after the reset and answer the
       next read.
     - serious
     - The outstanding-transfer state lives in the core domain, and the
       slave keeps its ready outputs low after its own reset until the old
       response has come back and been discarded.
     - bench ``test=axi_reset``
   * - S5
     - With ``clk_axi`` rising on even core edges, a core reset taken at an
       odd edge reaches the register bus one core cycle before the slave's
       ready falls, so a transfer is accepted into logic in reset.
     - serious
     - The ready outputs are gated from an early stage of the core reset
       pipeline on assertion and a late one on release, so they are low from
       edge 2 to edge 4 after release in either phase.
     - bench ``test=core_reset`` in both ``clk_axi`` phases

ECO revision review
-------------------

The ECO revision of the specification was reviewed by a reviewer who had only
the hand-off sheet and that section.

.. list-table::
   :header-rows: 1
   :widths: 6 40 9 30 15

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - A core reset released while the ``b_target`` PHY holds ``rx_valid``
       high. The receive stage without a reset samples a dword at edge 3 of
       the release, while the lanes are still in reset, and each lane takes it
       at edge 4, its first edge out of reset.
     - serious
     - The four ``b_target_rx_valid`` flops are cleared synchronously by
       ``logic_reset_n``, which changes at the same edges as the lanes' own
       reset (``quad_reset_n[3]`` rises two edges earlier). Each clear is a
       NAND2 at the flop's D with a buffer as the port cell, four gates in
       the count. Data flops keep no reset. The first routed revision showed
       that the register comparison needs each flop to hold its RTL
       register's value, and the clear is now an AND2 with an inverter after
       QN (the specification, Pipeline stage).
     - bench ``test=rx_stage_reset``, to be added with the patch and run on
       the patched RTL
   * - E2
     - A moved net over the slew limit whose driver is a base cell, such as a
       port buffer in the north gap. The plan sized the driver up, which
       changes a base cell that the 5% count left out.
     - serious
     - No base cell is moved, removed or resized. Such a net gets a counted
       repeater, and the port buffers keep their masters and places. Neither
       trial resized a cell, so the counts stand.
     - ECO sign-off run, ``[frozen]`` placement and ``cells_resized``
   * - E3
     - A stage flop hung on a leaf behind a clock gate (a sequencer's or a
       FIFO's) misses every dword that arrives while the gate is closed. The
       leaf rules did not exclude gated leaves.
     - serious
     - Stage flops take ungated leaves only. The ECO script traces each leaf
       back to ``clk_core``, reports its cells and stops on a gate. Trial A's
       31 leaves pass 13 buffers and no gate.
     - ECO script's leaf report; ECO sign-off run, ``[frozen]``
       ``clock_tree``; flat timing check
   * - E4
     - Leaf limits on extracted arrivals against 460.3 ps, trial flops
       against a placement-basis mean, and no figure per direction, so the
       receive flops could not be held to their limit. The pin-side
       registers were compared with their leaves, not with the mean.
     - minor
     - Trial A's arrivals are given per direction on placement parasitics
       against the mean on that basis. The worst receive flop is 14 ps after
       it at SS. Pin-side registers were 61 to 139 ps after the mean, outside
       its ±50 ps window.
     - ECO sign-off run, skew at port registers; clock-skew check
   * - E5
     - Trial B at the kit's average wire resistance, where 332 + 332 + 569 +
       56 gives 1,289, not the 1,267 stated.
     - minor
     - That trial had 34 hold cells. With the four reset gates the figure is
       1,271, and a floor since the trial also resized 18 drivers.
     - ECO sign-off run, ``cells_added`` against 1,156
   * - E6
     - A ``b_target`` to ``b_target`` stream at ``3 / 20``. The waits took
       one gap less than the longest at ``3 / 10`` and a whole gap at
       ``3 / 20``, and a stage at one end was said to delay arrivals and
       slots alike.
     - minor
     - One definition, from ``tx_pacing`` and the slot scheduler, in which a
       dword arriving in a slot cycle at an empty FIFO takes that slot. The
       worst waits are 3 and 7 over every phase. Each row is 15 plus its stages
       plus the wait, up to 24.
     - bench ``test=latency`` on the patched RTL
   * - E7
     - Direct-route wires given as 112 to 252 um in one place and 111 to
       226 um in another.
     - minor
     - One set, 112 to 252 um along the route. The timing trial's wires are
       straight, up to 12% shorter.
     - the specification, ECO revision
   * - E8
     - The neck holds 271 M3, 203 M5 and 152 M7 tracks and the gap 275 M4
       and 206 M6, less straps, more than the 332 wires need. The track count
       does not reject the direct route.
     - minor
     - The track reason is dropped. The direct route is rejected on timing
       alone.
     - the specification, ECO revision
   * - E9
     - Nothing showed the frozen partitions unchanged, since ``[frozen]``
       compares only the top.
     - serious
     - The ECO's make step checks ``lane_quad``'s views, abstract and GDS
       against the hashes of the files that the base top was built with.
       ``[frozen]`` starts from the closed base top and keeps placement, so
       the instances keep master and place.
     - ECO make step and ``eco-frozen-bad-input``; ECO sign-off run,
       ``[frozen]``
   * - E10
     - The exceptions table gave each pattern its own reason, and the
       sentence below it spoke of one reason for both.
     - minor
     - The table lists the patterns and what they cover, and the one
       ``reason`` is given once below it.
     - the specification, ECO revision; ECO sign-off run, ``[frozen]``
   * - E11
     - An unmoved PHY port at the ECO's 520 ps, where the top keeps 180 ps
       between port and partition pin (R4).
     - serious
     - The partition's 700 ps budget stands. The routed base keeps at least
       122 ps of the 180 ps on every unmoved port.
     - ECO sign-off run

The ECO sign-off run that the rows above name is the release run of
``alavus_xbar_eco`` on the Release 1.0 build (run records). It ended in
SIGNOFF PASS with 31 checks: ``frozen`` against the closed base top,
``slack`` with every PHY port at 520 ps (setup +16.3 ps at SS, hold +5.8 ps
at FF), and the goal on added and moved cells (1,114 of 1,167). For R4 and
E11, the flat timing check on the same build reads its worst setup slack
across a partition boundary at +156.6 ps, from ``phy_a_target_rx_data[128]``
into ``u_quad_a_target``.
