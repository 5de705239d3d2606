cts-12 to cts-14: the revised RTL through the rebuilt tree stage
----------------------------------------------------------------

A clean checkout of the revised RTL (scheduler rule, test-mode zero of the
SRAM wrappers, the transmit queue's select copies) with the new grid, bumps,
macro gap and tree settings was run with ``make finish FLOW_VARIANT=base``.
Synthesis gives 36,170.2 um² with the macros, 11,017 um² of standard cells
against 11,094 um² for the frozen RTL with the same flow settings (-0.7%).
Placement reaches 56.6% of the core, and the placed-design check passes
every item (chains of 1,080 to 1,085 flops).

The first tree stage (cts-12) stopped in flow/shift_balance.tcl::

    shift: group0  middle   864.1 ps, target   864.1 ps,  0 buffers,   +0.0 ps at u_test.g_group\[0\].u_core_mux.u_cell/B1
    [ERROR EST-0104] inconsistent parasitics state

Moving a scan-enable register in the database between two arrival queries
left the estimated parasitics inconsistent. The move now follows the last
string and is followed by ``estimate_parasitics -placement``.

The second (cts-13) clocked each group's scan-enable register from the
shift clock after its delay string. Hold repair found 9,915 endpoints, the
worst on SE pins::

    [INFO RSZ-0046] Found 9915 endpoints with hold violations.
            0 |       0 |       0 |            0 |    +0.0% | -289.341 | -298874.344 | u_scheduler.u_crossbar_low.g_port[0].data_q[77]$_DFF_P_/SE

The register still led its group's flip-flops by the whole tree, a race on
the same shift edge at every SE pin. The run was stopped, and each
register now takes the nearest leaf of its own group's tree that passes no
clock gate, and is placed at that leaf's buffer. In functional mode the leaf
carries core_clk and the register's output is masked by test_mode.

cts-14 (commit "Clock each group's scan-enable register from its group's
nearest tree leaf") found 5,661 hold endpoints instead. Its figures, from
the stage reports (placement parasitics, one session a corner and mode)::

    clock: core_clk 17205 registers, insertion 500.3 to 699.5 ps (mean 600.1), skew 199.2 ps      (SS)
    clock: core_clk 17205 registers, insertion 292.2 to 422.0 ps (mean 354.5), skew 129.8 ps      (FF)
    clock: shift edge group 0 to 1: 2359.9 to 2632.7 ps at the flops, 2496.6 ps between means    (SS)
    clock: shift edge group 3 to 0: 2389.8 to 2693.0 ps at the flops, 2551.5 ps between means    (SS)
    report: 4_cts: setup worst    -44.9  total     -730.1  failing endpoints 87                  (func, SS)
    report: 4_cts: hold  worst    -57.7  total    -3445.5  failing endpoints 119                 (capture, SS)
    report: 4_cts: hold  worst    -36.1  total    -3164.5  failing endpoints 283                 (capture, FF)
    report: 4_cts: 9483 hold buffers, 691.3 um2, 4.96% of cell area (limit 8%)

Hold repair again stopped at its bound (RSZ-0060, 9,483 buffers), with
-29 ps left on scan inputs. Every shift-edge offset lies within 2,250 to
2,750 ps at both corners.

Clock distribution survey
~~~~~~~~~~~~~~~~~~~~~~~~~

``make clock-survey`` (scripts/clock_survey.tcl) measured each suspect of
the issue on route-11's tree and routed databases and on cts-14's tree.
Its route-11 figures equal the stage reports (SS 622.5 to 842.2 ps) and the
sign-off's worst paths (launch of read_pointer_q[1] at 839.5 ps, 288.3 ps
of clock slew at TT on 374 pins).

.. list-table::
   :header-rows: 1

   * - Suspect
     - route-11
     - cts-14
     - Verdict
   * - RVT against LVT flip-flops and tree buffers
     - SS 622.5 to 842.2 ps (spread 219.7), FF spread 123.8 ps
     - SS 500.3 to 699.5 ps (spread 199.2), FF spread 129.8 ps
     - In for insertion (mean 18% lower at SS), out for skew
   * - One buffer size (BUFx12) at every level
     - 1,870 leaves, 49 drivers over 40 um from their sinks, 36 of them beside column D; 341 of 352 SS clock pins over 60 ps on those leaves
     - 875 leaves, 51 far drivers, 43 beside a macro; 318 of 326 pins over 60 ps on them
     - Size out: the far leaves drive 1 to 15 sinks over 80 to 128 um of wire. Buffers legalized beside the macro columns in; -obstruction_aware and a 30 um cluster diameter did not change it
   * - No wider rule or higher layers on trunks
     - routed trunk 32.1 mm, 77% on M4 and M5, no non-default rule; trunk wire 16.1% of insertion at SS, 117 ps for the latest 1% of registers against 17 ps for the earliest
     - not routed; estimate 15.5% of insertion
     - In for the growth of skew after routing (220 to 357 ps at SS in route-11)
   * - Clock gates driving hundreds of flip-flops from an ICGx1
     - 69 gates, 30 to 654 registers behind each, each gate driving one tree buffer; output slew at most 108 ps at SS
     - same structure, at most 99.7 ps
     - Out
   * - Clock port and root multiplexers
     - 150 um of unbuffered wire from core_clk to the first buffer; 312 of 750 ps of mean insertion ahead of the muxes
     - 268 of 600 ps ahead of the muxes
     - In for insertion, out for skew (common to every register)
   * - Shift groups spread over the die
     - group boxes cover 64, 50, 51 and 35% of the core; skew 169, 94, 140, 172 ps
     - 62, 45, 41 and 39%
     - Partly in: spread groups make the long trunks, but the compact group 3 has the most skew
   * - Latency-balancing strings (CTS-0033)
     - 225 registers behind 10 or 11 delay buffers, at 952 ps mean routed against 713 to 797 ps for the rest
     - 2,936 registers behind 10 or 11 delay buffers, at 643 to 666 ps against 579 to 617 ps
     - In for the latest registers: the builder balances each gated branch against the ungated registers of its clock with delay strings (126 buffers in cts-14) and overshoots; without them the spread doubles (below)
   * - SRAM clock taps
     - the 12 SRAM buffers hang on three string nets; one, routed 298 um at 5.5 kOhm, gave 264 ps of slew at FF, and the worst hold endpoint lies behind it
     - on four string or register-branch nets of 97 to 146 um
     - In: flow/clock.tcl picks any net above the peer registers, strings included

Tree options on cts-14's placement
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tree command alone was run again on cts-14's placement (the flow's
PRE_CTS step, then ``clock_tree_synthesis``, no repair), and each result
surveyed at SS with placement parasitics:

.. list-table::
   :header-rows: 1

   * - Options against cts-14's
     - Delay buffers
     - core_clk insertion at SS
   * - as cts-14
     - 142
     - 526.3 to 687.4 ps (spread 161.1)
   * - without -balance_levels
     - 142
     - identical database
   * - -delay_buffer_derate 0.5, and 0.0
     - 142
     - identical databases
   * - -no_insertion_delay
     - 0
     - 343.7 to 645.9 ps (spread 302.2)

Without the strings the spread nearly doubles, so they compensate the clock
gates' branches rather than cause the skew, and the options that should
shorten them leave the tree unchanged. The string's registers still end
100 to 140 ps after the gated branches that they balance (the latest
register, low_enable_q[0], at 687 ps behind eleven delay buffers).

What the tree stage changed: LVT flip-flops and tree buffers, the scan-
enable registers on their trees (the clocks check's 747 ps item), repair
of the restitched scan nets before timing repair, and the buffers kept off
the macros, which did not move the far leaves. The next tree needs the
strings' overshoot, the SRAM taps, the buffers beside column D and the
trunk layers mended; none of those is in cts-14.
