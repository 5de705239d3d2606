rc-7: release 1.1, layout from an empty build folder (sign-off failed)
----------------------------------------------------------------

rc-7 is ``make finish`` and then ``make signoff HANDOFF_RUN=rc-7
FLOW_CORES=14`` on a clean clone of the commit "rc-6 record: the repair
step's setup round met setup at SS (+0.2 ps); the worst loaded path read"
(c756b76), with a build folder that was empty when the run began. That
commit's stage inputs are release 1.1's, the same as rc-6's: the commits
since rc-6's start change only records and the README. The run began on
2026-12-29 at 15:03 UTC, after rc-6's build folder was found lost.

Synthesis to the routed design ran on 8 threads, as rc-6 did. The ECO
stage and what follows run on 14 threads: nothing else runs on the
15-core machine, and the stage times of rc-6 did not fit one working
session. The thread count of each stage is fixed by the command above, so
the run repeats with the same command.

Figures so far:

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
     - Source
   * - Synthesis
     - 36,465 um² with the macros, as rc-6
     - ``synth_stat.txt``
   * - Global route
     - 0 overflow, 1,313,591 um of wire; flow constraints after its
       repair: SS setup -3.3 ps, SS hold -77.2 ps, FF hold -66.8 ps, 13
       setup and 3,261 hold endpoints failing; every figure equal to rc-6's
     - ``5_1_grt.log``
   * - Detailed route
     - 0 violations after the same iterations as rc-6 (37,799, 6,005, 4,797,
       149, 11, 0)
     - ``5_2_route.log``
   * - Routed design
     - 88,372 cells without fill, taps and macros (9,686 taps, 12 macros),
       as rc-6
     - ``6_report.json``
   * - ECO clock step
     - every figure equal to rc-6's: 904 leaves at SS mean 655.8 ps, 269
       over 50 ps from it; 835 leaves changed, 1,389 buffers added and 14
       taken out, foreseen SS mean 693.1 ps; whole route again, 0 violations,
       0 antenna nets; 32.4 minutes
     - ``6_0_clock.log``
   * - ECO repair step
     - on loading 138 setup and 2,937 hold failures (SS setup -56.2 ps, as
       rc-6); setup round to +0.2 ps at 30.6 minutes and the 15 ps round to
       +15.0 ps at 37.5 minutes (rc-6's first round gave the same +0.2 ps);
       hold repair 4,696 hold cells, 3.34% of cell area, the last 4 endpoints
       by delay cells on their pins; session estimate after it SS setup
       +15.0 ps, SS hold +10.6 ps, FF hold +9.4 ps; whole route again, 0
       violations, 0 antenna nets; 86.1 minutes
     - ``6_0_eco.log``
   * - Trim step (on loading)
     - extraction of the repair step's whole route: 44 setup and 0 hold
       failures, SS setup -54.5 ps (TNS -699 ps), SS hold +8.3 ps, FF hold
       +0.3 ps; 892 register leaves at SS mean 692.5 ps, 18 over 40 ps from it
     - ``6_0_trim.log``
   * - Trim step
     - 22 leaf copies, 49 registers moved to a leaf, 11 slow nets' drivers
       swapped (SS setup -91.5 ps after the swaps), setup and hold repair to
       SS setup +10.7 ps, SS hold +13.1 ps, FF hold +10.0 ps in its own
       estimate; 4,807 hold cells, 3.41% of cell area; 478 nets changed and
       routed: the router stopped once with DRT-1231 on one scan input and
       was started again with that net's wire destroyed, and ended with 109
       violations (43 shorts, 35 end-of-line keep-outs, 15 spacing, 9
       end-of-line spacing, 7 cut spacing), unchanged over its last
       iterations; 47.1 minutes
     - ``6_0_trim.log``, ``6_0_trim_drc.rpt``
   * - Trim route session
     - the 79 nets named in those violations lost their wires and were
       routed again: 0 violations, 0 antenna nets; 14.1 minutes
     - ``6_0_trim_route.log``

Stage times on 8 threads, with nothing else on the machine: synthesis 3
minutes, floorplan 2, placement 7, the tree stage 41, global route 39,
detailed route 44, the finish stage 7 (15:03 to 17:26 UTC). On 14 threads:
the ECO clock step 32.4 minutes and its report 6, the repair step 86.1
and its report and GDS 8, the trim step 47.1 (17:26 to 20:29 UTC).

Layout of the repair step's result (``scripts/layout_picture.py`` on the
base-eco variant's DEF, drawn as rc-6's clock-step picture was):

.. image:: rc-7-repair.png

The build folder was lost with the machine after the trim step, so the
stage reports after the ECO, the sign-off, the own checks and the hand-off
views did not run in this clone. ``make signoff`` on a clean checkout of
cfa1373, whose stage inputs equal c756b76's, was run from an empty build
folder on two other machines, and ended SIGNOFF FAIL there on these items:

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - setup, functional mode, SS
     - -64.2 ps on 56 of 38,420 endpoints, 918 ps in all; worst from
       u_scheduler.started_which_q[3] to u_scheduler.u_order.entry_q[126]
   * - slew, functional and shift modes, SS
     - 9 pins over 320 ps; worst the SI pin of
       u_scheduler.u_crossbar_low.g_port[0].data_q[280] at 432.4 ps and
       place19130/A at 427.0 ps
   * - slew, functional mode, TT
     - 1 pin over 320 ps (the same SI pin, 329.8 ps)
   * - electrical, other items
     - 3 more items failed; their figures were not reported
   * - record
     - excepted endpoints 134 (138 recorded), exceptions 12 (13 recorded),
       power 128.49 mW (122.58 mW recorded); the records were release 1.0's

The setup and slew misses lie on the extraction of the trim step's route,
while the trim step's own estimate before that route read SS setup +10.7
ps. Run rc-8 lays out the order queue's change to the worst path and adds
the closure step (``flow/eco_close.tcl``), which mends slew and setup on
that extraction.
