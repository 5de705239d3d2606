route-9: cts-9's tree routed and streamed, and the first whole sign-off
------------------------------------------------------------------------

The tree of cts-9 was taken to GDS in the variant grtonly (``make finish
FLOW_VARIANT=grtonly FLOW_CORES=7``), which leaves out the flow's repair
after global route. The same tree in the variant base, with that repair,
was stopped after an hour in repair_design to free the cores. Global route
took 28 min 52 s and reached no overflow after 22 extra iterations;
detailed route took 68 min on 7 threads (peak 20.7 GB) and left eight
violations::

    [INFO GRT-0018] Total wirelength: 1692934 um
    [INFO DRT-0199]   Number of violations = 8.
    Total wire length = 1436572 um.

All eight are M4 spacing at the joints of the stacked macros. The lowest
read_data pin of each upper macro lies 0.02 um above the lower macro's
obstruction, and its wire cannot keep the spacing. Each column stacks its
macros without a gap, so all eight joints show it.

Timing on global-route parasitics (``flow/route_report.tcl``, flow
constraints, both corners loaded) was far from the tree's::

    report: slow corner, worst setup slack   -956.0
    report: slow corner, worst hold  slack   -765.4
    report: 5253 endpoints fail setup at some corner
    report: 5951 endpoints fail hold at some corner

The worst paths carry hundreds of picoseconds on single wires (486 ps into
a transmit stage register, 612 ps on a clock leaf to a transmit queue
entry). Read from the route guides, global route laid 1,693,794 um of wire
against 1,019,099 um of half-perimeter, and 3,450 nets ran over 50 um
beyond their estimated length. The worst were two-pin nets about 100 um
long near column D (x 230, y 108 um), routed to about 580 um, and the clock
leaves of transmit port 0's queue entries (680 um for 149 um). Leaf clock
nets take the signal layers, so 64 mm of clock wire lay on M2 and M3. The
excess gathers where nets cross column D, over which M6 is the only
horizontal layer, and a third of the transmit registers lie west of it:
4,935 in the east region, 1,112 in channel H, 1,455 in the middle and 296
by column C.

The whole sign-off (``make signoff FLOW_VARIANT=grtonly
SIGNOFF_ARGS="--record -j 8"``) judged this design. Its timing matches the
global-route figures (setup at SS -0.989 ns over 4,445 endpoints, hold down
to -0.692 ns, 3,854 pins over the slew limit, clock pins at up to 1.6 ns
of slew). Two faults of the flow showed that no earlier check could see:

- equiv found 18 registers and 4 macro inputs whose next state differs from
  the synthesized netlist, and every bench run failed on the final netlist
  with single wrong data bits. Run one stage at a time, equiv passes on
  3_5_place_dp.odb and fails from 4_1_pre_repair.odb on. The cause is
  ``flow/scan_reorder.tcl``: to hand scan_out to a chain's new last flop it
  moved the input of the buffer in front of the port, and placement repair
  had shared some of those buffers with the old last flop's functional
  loads, which moved too. The walk now stops at any net with other loads
  (cts-11 passes equiv before repair).
- drc found the grid's via arrays between M6 and M7 too close (V6.S.1-2-3,
  34,065 markers in the windows the deck sampled) and M6 wider than 0.64
  um (M6.W.2, 538), both at the stacks that join the M5 straps to M8 over
  the macro band, where ``flow/pdn.tcl`` gives no cut pitch.

structure listed the two top bits of each transmit slot field, which are
constant at 32 slots, and ahb_htrans[0], which the slave does not need;
both now stand under [[allow]] with their reasons.
