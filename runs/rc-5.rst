rc-5: release 1.0 from one clean build
--------------------------------------

rc-5 is ``make signoff HANDOFF_RUN=rc-5`` on a new clean clone of the
release commit "trim-4: the trim step as committed, run whole on rc-3's
repair-step result, ..." (6e954ad), with a build folder that was empty when
the run began. Every stage ran there from committed files: synthesis,
floorplan, placement, the tree, global and detailed routing, the ECO
stage's clock, repair and trim steps, the sign-off of both workload
variants, the own checks and the hand-off views. The run began on
2026-12-27 at 15:49 UTC, alongside rc-4's sign-off, and was ended with its
working session during the first detailed routing. The same command, given
again on the same build folder at 17:30 UTC, kept the stages whose content
stamps had been written (synthesis to global route) and ran detailed
routing again from the global-route database; from then on no other run
used the machine until rc-5's own sign-off. No file from another build
folder was used.

Sign-off of the functional workload (build/signoff/wetherby-func.log)::

    SIGNOFF PASS wetherby-func: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The scan-shift variant's power and IR checks passed (SIGNOFF PARTIAL, as
that variant runs only those two), the own checks passed (status 0), and
the hand-off views are listed below.

Every stage's result equals rc-4's. The table compares each flow variant's
final database, DEF, netlist, constraints and scan chain list with the file
of the same name in rc-4's build folder by SHA-1, the GDS by KLayout's
layout comparison (``klayout.db.LayoutDiff``; the files differ only in the
time stamps that GDS records) and the SPEF with its ``*DATE`` line left out.

.. list-table:: rc-5 against rc-4, file by file
   :header-rows: 1

   * - Variant (stage)
     - 6_final.odb (SHA-1)
     - DEF, netlist, SDC, scan chains
     - GDS, SPEF
   * - base (detailed routing)
     - equal, 646e8ef8
     - equal
     - same layout (234 cells); equal
   * - base-clock (ECO clock step)
     - equal, b4ca4d40
     - equal
     - not streamed; equal
   * - base-eco (ECO repair step)
     - equal, d29fb5f0
     - equal
     - same layout (239 cells); equal
   * - base-trim (trim step, signed off)
     - equal, 7e3dbf4b
     - equal
     - same layout (242 cells); equal

Before detailed routing, the floorplan, placement and global-route
databases and the route guides are equal files. The tree-stage database is
a different file that writes a DEF equal to rc-4's, and its constraints file
differs only in the order of two derate lines of the SRAM model.

Each step printed the same figures as in rc-3 and trim-4: the repair step
543 setup and 3,606 hold failures on loading, 5,554 hold buffers (4.00%),
13,006 changed nets and 0 routing violations; the trim step 440 changed
nets, 502 violations after its first route and 0 after
``flow/eco_trim_route.tcl``.

Stage times on 8 threads: synthesis to global route 70 minutes (the tree
29.1, global route 27.4, with rc-4's sign-off on the machine), detailed
routing 34.1 minutes, the ECO stage's clock step 35.9 minutes, its repair
step 80.7 minutes, the trim step 33.5 minutes and its route session 15.6
minutes, each variant's final report and GDS about 6 minutes; the sign-off
of the functional workload 37 minutes (21:15 to 21:52 UTC, ``-j`` unset,
beside the release run below), the scan-shift variant 11.5 minutes, the own
checks 6 minutes, and the hand-off views 11 minutes. From the empty folder
to the signed-off database's GDS the stages took 4 h 53 min (15:49 to 16:59
and 17:30 to 21:13 UTC), and the whole command 6 h 1 min, without the part
of detailed routing lost at the first session's end.

The sign-off's report.json holds the same 134 figures as rc-4's, equal but
the bench's simulation time (rtl_simulation_s, 4.8 s against 7.0 s), and
the same check states: 29 passed and five not applicable. The scan-shift
variant's 13 figures equal rc-4's. So setup +5.4 ps at SS, output setup
+10.7 ps, hold +5.3 ps at FF in every mode, port registers within 39.5,
35.6 and 32.9 ps of the mean at SS, TT and FF, clock pin slew 55.3 ps at
TT, worst slew 299.8 ps, IR drop 1.84% VDD and 2.34% VSS at 122.6 mW and
0.44% on each rail at 43.8 mW in scan shift, 94,099 cells: the figures of
rc-4's record hold for rc-5.

Own checks (``make signoff-checks`` in the run) print the same lines as
rc-4's: utilization 58.62%, SLVT 4.96% of cells, hold cells 4.11% of cell
area, 16 chains of 1,080 to 1,085 flops with every chain flushed on the
final netlist, functional skew 42.0 ps at SS and 35.0 ps at FF, shift-edge
offsets 2,334 to 2,651 ps at SS and 2,367 to 2,625 ps at FF, and the
four-state run.

``signoff run signoff/wetherby.toml -D flow_variant=base-trim --release -j 4``
ran in rc-5's clone on its database, alongside rc-5's own sign-off, with its
own output folder (build/signoff/wetherby-release). It ended SIGNOFF PASS
with the release bars (report.json: release true, nothing not run), 29
checks passed and the same five not applicable, in 58.6 minutes (21:15 to
22:14 UTC). Its figures equal those of rc-4's release run but the bench's
simulation time.

``make handoff`` (run by ``make signoff``, with ``HANDOFF_RUN=rc-5``) wrote
every view from the base-trim database in 11 minutes; its manifest names
run rc-5 and commit 6e954ad with a clean tree. Both models and the abstract
read back with the same 2,048 pins, and all 1,480 input constraints of each
model agree with flat timing within 0.001 ps. Of the 37 files that the
manifest lists, 30 are equal to rc-4's views (the netlists, the abstract,
both models, the mode constraints, the path reports and the IR logs); the
other seven differ only in the run's name and date (the timing and IR
report, the figures, the scan chain description, which also names the
database's path), the ``*DATE`` line of the three SPEF files, and, in the
GDS, the time stamps (same layout by KLayout's comparison).
