rc-6: release 1.1, first layout (not ended)
-------------------------------------------

rc-6 is ``make signoff HANDOFF_RUN=rc-6`` on a clean clone of the commit
"Bench: late-write case rebuilt so that a copy starts while the previous
chunk's last beat waits for its bank" (ec6a1a2), with a build folder that
was empty when the run began, on 8 threads. It lays out release 1.1's RTL
once, with every change of that release. The run began on 2026-12-28 at
21:33 UTC and had reached global routing when this record was written; no
later stage has a result.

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

Not yet run: global and detailed routing, the ECO stage, the sign-off of
either workload variant, the own checks and the hand-off views. The same
command on the same build folder goes on from the last stage whose content
stamp was written.
