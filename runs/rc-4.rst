rc-4: release run of release 1.0
--------------------------------

rc-4 is ``make signoff`` on a clean clone of the commit "trim-4: the trim
step as committed, run whole on rc-3's repair-step result, ..." (6e954ad),
which release 1.0 names. The clone is rc-3's, updated to that commit with
no local change. Its build folder held rc-3's stages up to the ECO stage's
repair step and trim-4's trim step, and the content stamps of every stage
matched the release commit, so ``make`` went straight to the sign-off of
the trim step's result (variant base-trim). The run then made the scan-shift
variant's power and IR checks, the own checks and the hand-off views.
Its last line::

    signoff: command verdict 'SIGNOFF PASS wetherby-func: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults', scan-shift power and IR 'SIGNOFF PARTIAL ...', own checks passed, hand-off views written

The hand-off views took 11.5 minutes. Their manifest read "Run: not named",
because ``make signoff`` was given no ``HANDOFF_RUN``; ``make handoff
HANDOFF_VARIANT=base-trim HANDOFF_RUN=rc-4`` wrote them again from the same
database and sign-off outputs in 13 minutes, at the same commit with a clean
tree, and its manifest names rc-4.

The sign-off of the functional workload took 42.5 minutes (``-j``
unset), with the clocks, exceptions, constrained and sdc checks last. The
figures of rc-4 against rc-3, the last whole sign-off before it, are listed
below.

.. list-table:: rc-3 and rc-4 (sign-off figures unless named)
   :header-rows: 1

   * - Item
     - rc-3
     - rc-4
   * - verdict
     - SIGNOFF FAIL (slack, clocks, electrical open; stale rows)
     - SIGNOFF PASS, 29 checks passed
   * - setup at SS, functional mode
     - registers pass; outputs -21.7 ps (30)
     - +5.4 ps; outputs +10.7 ps
   * - hold at FF, every mode
     - -4.4 ps (1 endpoint)
     - +5.3 ps
   * - port registers from the port mean, SS / TT / FF
     - 60.2 / 50.9 ps / under 50 ps
     - 39.5 / 35.6 / 32.9 ps
   * - clock pin slew at TT
     - 115.1 ps (11 over 60 ps)
     - 55.3 ps
   * - data slew at SS
     - 348.5 ps (8 pins over 320 ps)
     - 299.8 ps
   * - functional skew, SS / FF (own check)
     - 63.8 / 47.7 ps
     - 42.0 / 35.0 ps
   * - placed cells, hold cells
     - 93,901, 5,554 (4.00%)
     - 94,099, 5,712 (4.11%)
   * - power, functional and scan shift
     - 122.5 and 43.7 mW
     - 122.6 and 43.8 mW
   * - IR drop, functional VDD / VSS
     - 1.84% / 2.34%
     - 1.84% / 2.34%
   * - IR drop, scan shift VDD / VSS
     - 0.44% / 0.44%
     - 0.44% / 0.44%
   * - router violations, judged deck markers, LVS
     - 0, 0, clean
     - 0, 0, clean

The other checks passed as at rc-3: bench, coverage (100% of lines and
branches), mutants (96.7% and 100%), gatesim on the synthesized and final
netlists (first beat after 10 cycles, 1000, 667 and 500 receive beats per
1,000 cycles at fanouts two, three and four), equivalence, crossings,
macros, grid, corners, parasitics and the goals (die 69,865 um²). Record
passed on the figures that trim-4's partial run wrote with ``--record``.

Own checks (``make signoff-checks`` in the run): utilization 58.62%, SLVT
4.96% of cells, hold cells 4.11% of cell area, 16 chains of 1,080 to 1,085
flops with every chain flushed on the final netlist, functional skew 42.0 ps
at SS and 35.0 ps at FF, shift-edge offsets 2,334 to 2,651 ps at SS and
2,367 to 2,625 ps at FF, the four-state run; all pass.

``signoff run signoff/wetherby.toml -D flow_variant=base-trim --release -j 4``
ran on the same checkout and database, alongside rc-4's sign-off, with its
own output folder. It ended SIGNOFF PASS with the release bars (report.json:
release true, nothing not run), 29 checks passed and the same five not
applicable, in 71.9 minutes. Every figure in its report.json equals rc-4's
but the bench's simulation time.

rc-5, ``make signoff`` on an empty build folder of a new clean clone of
the release commit, rebuilt every stage and gave the same final database
(equal SHA-1) and the same sign-off figures (record rc-5).

The worst path of each mode at SS and FF is in ``rc-4-paths.txt``, made by
``make handoff-excerpt`` from rc-4's sign-off reports.
