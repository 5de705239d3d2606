rc-6: release 1.1, first layout (not ended, build folder lost)
--------------------------------------------------------------

rc-6 is ``make signoff HANDOFF_RUN=rc-6`` on a clean clone of the commit
"Bench: late-write case rebuilt so that a copy starts while the previous
chunk's last beat waits for its bank" (ec6a1a2), with a build folder that
was empty when the run began, on 8 threads. It lays out release 1.1's RTL
once, with every change of that release. The run began on 2026-12-28 at
21:33 UTC. The session's end stopped it in global routing; the same command
was started again on 2026-12-29 at 02:01 UTC in the same folder, on the
commit "rc-6 record: release 1.1's first layout reached global routing;
..." (ee34a3b), which changes only this record, the README and bench.mk,
none of them a stage input: the content stamps of synthesis to the
tree matched, and those stages were not run again.

An earlier start of the same command on the commit "Documents: the scan_en
window relative to shift_clk0 and the chained scan-enable registers"
(56deba2) was stopped during the clock tree, because the four-state run
found that Icarus could not elaborate the chunk buffer and the RTL text had
to change. The change is a localparam in place of a genvar comparison, and
the restarted run's clock tree lifted the same leaves (61 lifted, 54 kept,
7 undone in the first round).

Figures so far:

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
     - Source
   * - Synthesis
     - 84,298 cells, 36,465 um² with the macros (about 11,312 um² of standard
       cells, 2.7% over release 1.0's 11,017 um²)
     - ``synth_stat.txt``
   * - Shift groups
     - 4,480, 4,496, 4,495 and 4,493 flip-flops (0.36% apart)
     - ``make group-count`` on the flow's netlist
   * - Placement
     - 57.1% of the core; functional setup at SS with ideal clocks -3.6 ps,
       one endpoint (a tx1 output); capture 0.0 ps
     - ``flow/report_place.tcl`` in the CI dry run's placement of the same
       inputs
   * - Clock tree
     - 17,860 registers from 631.9 to 697.5 ps at global-route parasitics
       (639.0 at 1%, 679.7 at 99%); the clock step took 84 minutes
     - ``4_1_cts.log``
   * - Global route
     - 0 overflow on every layer, 1,313,591 um of wire, 90,849 nets; after
       its repair, flow constraints: SS setup -3.3 ps (13 endpoints), SS
       hold -77.2 ps, FF hold -66.8 ps (3,261 endpoints short of hold,
       which the ECO stage repairs)
     - ``5_1_grt.log``, ``flow/route_report.tcl``
   * - Detailed route
     - 0 violations after 5 optimization iterations (37,799, 6,005, 4,797,
       149, 11, 0)
     - ``5_2_route.log``
   * - Routed design
     - 88,372 cells without fill, taps and macros (12 macros, 9,686 taps);
       about 14,010 um² of standard cells with the taps; flow constraints on
       the routed SPEF: SS setup -37.5 ps (TNS -1,841 ps), SS hold -69.5 ps,
       FF hold -66.1 ps, FF setup +127.2 ps
     - ``6_report.json``; the ECO clock step's ``loaded`` line
   * - ECO clock step
     - 904 leaves of 17,860 registers at SS mean 655.8 ps, up to 62.9 ps
       from it (269 leaves over 50 ps); 835 leaves changed, 1,389 buffers
       added and 14 taken out, foreseen SS mean 693.1 ps, up to 20.2 ps from
       it; whole route again, 0 violations, 0 antenna nets; 98 minutes
     - ``6_0_clock.log``
   * - ECO repair step (on loading)
     - 138 setup and 2,937 hold failures; SS setup -56.2 ps (TNS -2,759 ps),
       SS hold -84.9 ps, FF hold -62.2 ps, FF setup +158.2 ps
     - ``6_0_eco.log``
   * - ECO repair step, setup round
     - SS setup +0.2 ps, TNS 0, at 52.4 minutes; hold not yet repaired
     - ``6_0_eco.log``, ``setup`` line

The routed design has fewer failures on loading the repair step than
release 1.0's (rc-5: 543 setup and 3,606 hold failures). The worst setup
paths at that point end at the transmit unit's stage registers and outputs
(``u_transmit.g_port[0].stage_parity_q`` at the repair step's start,
``tx0_tdata`` and ``tx1_tdata`` in the global route's repair); release 1.0's
last setup misses before its trim step (rc-3) were transmit outputs too.

The worst path on loading (one session at SS with the routed SPEF and the
flow constraints, read by hand with ``report_checks``) runs from a read
crossbar register, ``u_scheduler.u_crossbar_low.g_port[0].data_q[268]``,
through six XNOR2 levels of the parity tree into
``u_transmit.g_port[0].stage_parity_q[1]``: 900 ps of data path. The clock
step had lifted the launching leaf by four balance buffers, to 710 ps with
the late derate, while the capturing leaf arrives at 606 ps with the early
derate; the 5% derates alone part the two by about 70 ps at this insertion
delay.

Stage times on 8 threads, with nothing else on the machine: global route
67 minutes (pin access 12, routing 9, setup repair 36.5), detailed route 78
minutes, the ECO clock step 98 minutes (most of it the whole route). The
first session ended during global routing, and the second session's start
of the same command went on from the tree stage's content stamp.

Layout of the ECO clock step's result (``scripts/layout_picture.py`` on
its DEF):

.. image:: rc-6-clock.png

rc-6 did not end. It was last seen in the ECO repair step's second setup
round, at a 15 ps margin, at 07:17 UTC on 2026-12-29. The working session
ended after that and stopped the run, and its build folder was not kept for
the next session, so nothing later than the figures above was read: the
repair step's hold round and whole route, the trim step, the sign-off of
either workload variant, the own checks and the hand-off views were never
seen. Run rc-7 builds the same stage inputs again from an empty folder.
