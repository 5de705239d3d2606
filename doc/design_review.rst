.. ============================================================================
.. design_review.rst    Review findings of the Wetherby-RFE plan
.. ============================================================================

==========================
Wetherby-RFE Design Review
==========================

Before design work the plan of Wetherby-RFE was reviewed by reviewers who had
no part in it and were given only the requirements and the plan. They worked
concrete cases through it, recomputed its budgets and reported only faults
that they could show with a failing case. Their findings are R1 to R10. A
second review of the revised plan gave six more cases, S1 to S6. The plan was
changed for every finding, and the fixes are part of the Wetherby-RFE
Specification, whose sections are cited in the fix column.

The first review found no fault in the port budgets, the 2.4% IR-drop
derivation, the macro and pin counts per edge, the 8-cycle first-beat latency,
the crossing bound or the hold-buffer estimate. The severities of R1 to R10
are those of the first review. S1 to S6 are rated high when a child can lose
its chunk or a stated figure is missed, and medium when only test mode is
affected.

The findings are listed below. Testbench runs are named by their plusargs.

.. list-table::
   :header-rows: 1
   :widths: 4 16 24 9 21 16 10

   * - #
     - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - Every chunk started in bank 0.
     - One-beat chunks at fanout two put the write and both reads in bank 0,
       which gave 334 receive beats per 1,000 cycles against 1,000. Random
       lengths from 1 to 16 beats gave about 900.
     - high
     - Each slot records a start bank at allocation, and beat i is stored in
       bank (start + i) mod 4 (section 4.1).
     - test=workload, test=fanouts
     - Passes (make bench)
   * - R2
     - At fanouts of three and above the write took banks from the transmit
       ports, which are then the bottleneck.
     - Fanout 3 gave 0.653 receive beats per cycle with 16-beat chunks and
       0.588 with 5-beat chunks, against 0.667.
     - high
     - The ports take banks first. A three-beat write buffer in each channel
       goes first only when full, and one read serves both ports on the same
       row (section 4.2).
     - test=fanouts, test=odd_fanout
     - Passes within one slot of beats per window (make bench). Fanouts 3
       and 4 with random lengths are sign-off goals, see S3.
   * - R3
     - One event per cycle cannot return two acknowledges for each one-beat
       chunk at fanout two.
     - Slots freed at 0.5 per cycle against the 1.0 needed.
     - high
     - Two 32-bit events per event beat, both applied in the same cycle
       (section 7).
     - test=one_beat, test=events
     - Passes (make bench)
   * - R4
     - A chunk with a double-bit error was not marked bad.
     - Every NACK replayed the same broken codeword, the slot never freed,
       and 64 such chunks stopped the receive port.
     - high
     - An uncorrectable error at ingress or egress marks the chunk bad. Its
       copies go out with terror, and the slot frees when they end
       (section 6.4).
     - test=ecc, test=errors
     - Passes (make bench)
   * - R5
     - Stale events were matched by slot and sequence number only.
     - A duplicate acknowledge that arrived after the slot was reused for the
       same sequence number of another tree cleared a live child, which then
       never got its chunk.
     - high
     - An 8-bit slot generation, counted at each allocation, is sent with
       every copy and must come back in the event (section 7).
     - test=events, message model
     - Passes (make bench, make model)
   * - R6
     - A duplicate NACK could start a second copy of the same slot and child
       on the other port.
     - The end of the first copy cleared the in-flight state, the slot freed,
       and the second copy sent the next chunk's data under the old header.
     - high
     - A copy's owed bit clears when it starts and its active bit stays set
       until its last beat has left the port. A NACK owes a replay only when
       neither is set, so a child never has two copies at once (section 6.3).
     - test=backpressure, slot-table model run slot_table_one_chunk
     - Passes (make bench, make model)
   * - R7
     - A chunk whose tree has an empty child mask freed its slot while its
       beats were still being written.
     - The next chunk's written-beat count included stale beats, and its
       cut-through copies read stale rows.
     - high
     - A writing bit per slot, set at allocation and cleared at the last
       beat's macro write, is part of the free condition (section 6.2).
     - test=errors, slot-table model runs slot_table and slot_table_one_chunk
     - Passes (make bench, make model); the model has no variant without the
       writing bit
   * - R8
     - One scan_en port drove every scan enable in the block.
     - At the switch from shift to capture the 2.0 ns budget left about
       0.45 ns, because the next group's edge is 2.5 ns away, to reach about
       12,000 scan-enable pins up to 350 um away.
     - medium
     - Each group's scan enable comes from a flip-flop on its own shift clock,
       and the tester changes scan_en one shift cycle ahead, which gives each
       enable tree a 10 ns cycle (section 8.4).
     - Scan shift simulation (scripts/scan_flush.py, job scan-sim of make
       signoff-checks), capture-mode timing of the sign-off run
     - Passes at rc-4 (the release run): the scan shift simulation flushes
       all 16 chains of the final netlist and, after one capture cycle,
       shifts out no X, since the SRAM wrappers present zero read data in
       test mode (section 4.3); each group's scan-enable register is clocked
       from its group clock (section 8.2), and the sign-off's capture-mode
       timing passes at every corner (setup +1,448.9 ps at SS, hold +5.3 ps
       at FF). Route-11 clocked these
       registers ahead of the root multiplexer (747 ps ahead of shift_clk3's
       mean arrival at SS).
   * - R9
     - The macro columns can be crossed only on M6, because M5 and M7 run
       north to south.
     - Column D is crossed by about 1,360 wires, which with the stock M6
       straps would fill about two thirds of the router's M6 capacity over it.
     - medium
     - The crossings are budgeted on M6. No M6 straps are placed over the
       columns and channels, and the macros' supply pins are reached from M5
       with via stacks (sections 11.4 and 12).
     - Global-route congestion of each placement (runs/)
     - No overflow at place-3; M6 usage 25%
   * - R10
     - The middle region was too narrow for the slot table.
     - With the true 33.25 um columns and their halos the middle region was
       26 um wide, 70% full at 64 slots and over 100% at 128.
     - medium
     - The regions were recomputed. The middle region is 38 um wide and grows
       with SLOTS, and the west region is 16 um (section 11.2).
     - Region density of each placement (runs/)
     - Middle region 41% dense at place-3
   * - S1
     - A late egress error marks the next chunk in the same slot bad.
     - Slot 0 holds a one-beat chunk that is already bad from ingress. Its
       last copy is read and the engine releases slot 0 at once, the slot
       frees and a good chunk takes it in the next cycle. Two cycles after
       the read the old beat reaches the egress check, which marks slot 0 bad.
       The good chunk then frees when its copies end, without waiting for
       events, and a child that lost its copy never gets it.
     - high, a child loses a good chunk with no error reported
     - A slot is held until its last beat has passed the egress check. A copy
       stays active until the cycle after the handshake of its last beat, so
       the beats in the read, macro, crossbar, queue, syndrome and output
       stages are part of the free condition (section 6.2).
     - test=ecc, slot-table model runs slot_table_no_pipeline_term and
       slot_table_no_pipeline_term_damage
     - Passes (make bench, make model); both variants fail as expected
   * - S2
     - An acknowledge in the cycle in which a replay starts frees a slot that
       is about to be read.
     - Slot 5 is fully written, only child 2 is pending, and its queued bit is
       set by an earlier NACK. In cycle n port 0 starts the replay and a late
       acknowledge from child 2 arrives. It clears the last pending and queued
       bits, and the engine register shows slot 5 only from cycle n+1, so the
       slot frees at the same edge. A new chunk takes slot 5 while port 0
       reads it.
     - high, the replay carries another chunk's data under the old header
     - The start reaches the slot table from the copy-start register a cycle
       after the hand-out, and that register is a term of the free condition.
       The active bit is set at the edge at which the owed bit clears, so the
       slot is held without a gap. A scheduler candidate whose child is
       acknowledged as it is registered is withdrawn (sections 5 and 6.2).
     - test=events, slot-table model runs slot_table_no_start_term and
       slot_table_no_ack_withdraw
     - Passes (make bench, make model); both variants fail as expected. The
       bench cases replay_start_register and replay_candidate_withdrawn, with
       the current cycles, are not yet driven by the bench.
   * - S3
     - Bank conflicts between the transmit ports keep odd fanouts below 2/F.
     - Fanout 3 with a full backlog and chunks alternating 4 and 3 beats sends
       7 beats in 11 cycles (0.636), or 0.656 from another start, against
       0.667.
     - high, the stated throughput is missed, as in R2
     - Among the offered copies the scheduler takes one whose bank stream
       does not meet the other port's stream, or shares the other port's row.
       A port that takes a copy alone also avoids a start in the bank after
       the write buffer's head (section 5).
     - test=odd_fanout, test=fanouts, sign-off goals at fanouts 3 and 4,
       reference model (make model-test)
     - The bank-stream rule alone gave 0.6633 at F=3 and 0.4992 at F=4 with
       random lengths in the reference model. With the write-buffer rule the
       bench (make bench, runs odd_fanout and fanouts) reaches 666 or 667
       and 500 per 1,000 cycles, against bounds of 666 and 500. The model
       figures are in section 14.2.
   * - S4
     - After a core reset, events from before the reset can match new chunks.
     - Generations restart at the reset, so a stale acknowledge can carry the
       slot, generation and sequence number of a new chunk and clear a live
       child.
     - high, the child never gets its chunk, as in R5
     - CONTROL.enable is 0 after a core reset, so no chunk is accepted and
       stale events find no allocated slot. Software sets enable only after
       the events from before the reset have drained (section 9.3).
     - test=core_reset, message model
     - Passes (make bench); model variant fails as expected
   * - S5
     - The shift clock divider had no defined start state.
     - After power-up the divider registers hold any values, so the tester
       cannot tell which test_clk edge shifts which group, and the scan_en
       change one shift cycle ahead is not ahead for every group.
     - medium, only test mode is affected, as in R8
     - The divider is held clear while test_mode is 0. The tester stops
       test_clk, raises test_mode and restarts it, so the first edge produces
       shift_clk0 (section 8.3).
     - Scan shift simulation
     - Fixed in RTL. The scan shift simulation enters test mode in that
       order and flushes all 16 chains on the final netlist of route-11.
   * - S6
     - The slot table merged one event per cycle while the event port
       delivers two.
     - One-beat chunks at fanout two return two acknowledges per cycle.
       Applying one per cycle frees slots at half the receive rate, as in R3.
     - high, it undoes the fix of R3
     - Two events are applied per cycle, event 0 before event 1, merged per
       bit with the other updates of the cycle. Validation takes two stages,
       and an acknowledge being applied is forwarded to the second
       (sections 6.3 and 7).
     - test=one_beat, test=events, slot-table model runs slot_table and
       slot_table_one_chunk, variant slot_table_no_event_forward
     - Passes (make bench, make model); the variant fails as expected
   * - M1
     - A delayed event can match a later chunk after its slot's generation
       wraps.
     - Found by the message model. Slots are taken lowest first, so at light
       load one slot takes every chunk and its 256 generations pass in 256
       chunk times. An event held that long, whose sequence bits also match,
       clears a child of the later chunk.
     - medium
     - The interface description bounds the event delay at 256 allocations
       of the slot (section 5.3). Spreading allocation over the slots was not
       adopted, because it lengthens the one-cycle allocation loop.
     - message model, variant messages_no_horizon
     - Bound stated; no RTL change
