route-14 and route-15: the revised RTL routed, and repair after global route
----------------------------------------------------------------------------

Grid and bumps
~~~~~~~~~~~~~~

The ir check's net voltages of route-11 put the functional drop at 6.9 mV
right under a bump and up to 42.8 mV at the core's corners, with no bump
within 80 um of the north-west corner. A drop that grows that way with the
distance from a feed point is spreading in the M8 and M9 mesh (1.6 um straps
at 10.8 um, about 2.7 ohm a square for each direction), fed at one 1.6 um
point a bump. Three causes were fixed: the bump grid had 5 x 4 sites where
6 x 5 pads of 16 um fit on the die, each bump fed its straps at one point
instead of over the pad, and the middle region had lost its M6 straps to the
obstructions meant for the columns and channels. Tried on route-11's placement
and workload power with the grid rebuilt (a diagnostic outside the sign-off):

.. list-table::
   :header-rows: 1

   * - Grid and bumps
     - VDD drop
     - VSS drop
   * - route-11 as built
     - 6.12%
     - 4.47%
   * - 30 bumps fed over the pad, M9 at 5.4 um, stacks limited to seven rows
     - 2.38%
     - 2.34%
   * - and M6 straps over the middle region
     - 2.33%
     - 2.30%
   * - and M8 straps 1.96 um wide
     - 2.27%
     - 2.23%

The last row is the committed grid. The same diagnostic showed the grid's
via stacks breaking the deck: the M5-to-M8 stacks had 24 x 2 cuts 34 nm apart
and M6 pads 1.55 um tall (V6.S.1-2-3 and M6.W.2). With a cut pitch of
0.34 x 0.08 um and at most seven rows their cuts stand 48 nm apart and their
pads under 0.64 um.

Routed design (route-14)
~~~~~~~~~~~~~~~~~~~~~~~~

The tree of cts-14 was taken to GDS without repair after global route
(variant grtonly, ``make finish FLOW_VARIANT=grtonly FLOW_CORES=6``), while
the default flow (route-15) was still repairing. Global route took 4 min 19 s
with no overflow and 1,364 mm of wire, and detailed route 49 min on 6
threads with no violation left, since the macros of a column now stand two
rows apart::

    [INFO GRT-0018] Total wirelength: 1364323 um
    report: slow corner, worst setup slack   -279.8
    report: fast corner, worst hold  slack   -127.5
    [INFO DRT-0199]   Number of violations = 0.
    Total wire length = 1169564 um.

The whole sign-off (``signoff run signoff/wetherby.toml -D
flow_variant=grtonly --record -j 8``, the scan-shift variant for power and
IR drop, and ``make signoff-checks``) judged it. Against route-11, routing,
IR drop and the deck now pass (the report's figures give no router
violation, no judged deck marker and 1,167 mm of wire), every goal is met, and the project's own
checks all pass, the routed shift-edge offsets and the scan capture among
them. The scan-shift workload draws 43.2 mW and drops 0.54%::

    FAIL  routing      6 of 7 items passed, 1242 s
            fail pending/*: nothing fails under the pending row wetherby:routing: remove the row
    FAIL  drc          3 of 4 items passed, 1589 s
            fail pending/*: nothing fails under the pending row wetherby:drc: remove the row
            note: 105748 markers lie in 18 rules that stock blocks break too, and are not judged
    Percentage drop  : 1.91 %                      (ir/VDD.log)
    Percentage drop  : 2.38 %                      (ir/VSS.log)
    PASS  gatesim      24 of 24 items passed, 1267 s
    PASS  goals        5 of 5 items passed, 0 s
    figures: ... bench_rx_beats_per_kcycle_fanout4=500 bench_rx_beats_per_kcycle_fanout3=667 ... die_area_um2=69865
    check shift-offset/slow PASS 0>1 2340..2661, 1>2 2388..2723, 2>3 2305..2699, 3>0 2252..2632 ps
    check shift-offset/fast PASS 0>1 2394..2611, 1>2 2408..2668, 2>3 2346..2667, 3>0 2314..2593 ps
    check scan-sim PASS ... every chain flushes in every run
    SIGNOFF FAIL wetherby-func (not signed off): 21 passed; failed: equiv, routing, ir, drc; open: slack, clocks, electrical

Routing, ir and drc fail only on their pending rows, under which nothing
fails any more; the rows are removed. The misses::

    fail clocks: 4 of 17313 registers' clocks and edges differ from the synthesised netlist: u_test.g_group[0].scan_enable_q, ...
    fail setup/func/SS: -0.27477 ns, u_scheduler.issue[0]$_SDFF_PP0_/QN to u_buffer.high_address_q[29]$_DFF_P_/D; 783 of 37105 endpoints miss
    fail output_setup/func/SS: -0.18833 ns, u_transmit.g_port[0].read_pointer_q$_SDFFE_PP0P_/QN to tx0_tdata[266]; 1090 of 1296 endpoints miss
    fail hold/func/FF: -0.12319 ns, u_scheduler.u_crossbar_low.g_port[0].data_q[239]$_DFF_P_/QN to ...entry_q[239]$_DFF_P_/D; 4339 of 37100 endpoints miss
    fail hold/capture/FF: -0.096993 ns; 1960 of 53209 endpoints miss
    fail slew/func/SS: 802 pins over; worst u_receive.input_data_q[209]$_DFF_P_/SE 0.8153 ns (at most 0.32)
    fail port_skew/func/SS/core_clk: 0.15959 ns (at most 0.05), u_transmit.g_port[0].entry_beat[66]$_DFF_P_/CLK at 0.7678, mean 0.6082; 530 of 3190 port registers over
    fail slew/func/TT: 300.89 ps (at most 60), u_scheduler.u_crossbar_low.g_port[0].data_q[0]$_DFF_P_/CLK; 311 of 17313 pins over

The scan-enable registers' new clocks are the price of ending the hold race
at the SE pins (cts-13). The RTL now clocks them from the group clock
(commit "Clock each group's scan-enable register from its group clock in the
RTL"), which no layout has run yet. The capture item of the clocks check (747 ps in route-11)
passes. Port skew and clock slew follow from the tree's far leaves and
trunks (cts-14). The output budget now misses on most transmit outputs: the
transmit read pointer that selects between the two output registers runs
through the port path, and the port registers' clocks lie up to 160 ps from
their mean. The functional workload draws 120.8 mW, 3.9 mW less than
route-11, all of it in the clock network (10.8 mW against 14.8 mW); the own
checks give utilization 58.26%, SLVT 3.93% and hold buffers 4.96% of cell
area.

The classes, route-11 against route-14 (both variant grtonly, sign-off
figures):

.. list-table::
   :header-rows: 1

   * - Class
     - route-11
     - route-14
   * - Router violations
     - 8 (M4 spacing at the macro joints)
     - 0
   * - Deck markers judged
     - 34,768 (V6.S.1-2-3, M6.W.2)
     - 0
   * - Static drop, functional
     - 6.12% VDD, 4.47% VSS
     - 1.91% VDD, 2.38% VSS
   * - Static drop, scan shift
     - 1.60%
     - 0.54%
   * - Functional power
     - 124.7 mW
     - 120.8 mW
   * - Setup, func SS
     - -270 ps, 2,241 endpoints
     - -275 ps, 783 endpoints
   * - Output setup, func SS
     - -124 ps, 39 outputs
     - -188 ps, 1,090 outputs
   * - Hold, worst of all modes and corners
     - -169 ps, up to 2,802 endpoints
     - -134 ps, up to 4,339 endpoints
   * - Pins over the slew limit, SS
     - 857 (worst 780 ps)
     - 802 (worst 815 ps)
   * - Port skew, core_clk at SS
     - 112 ps, 1,457 of 3,188 over
     - 160 ps, 530 of 3,190 over
   * - Clock pin slew at TT
     - 288 ps, 374 pins over
     - 301 ps, 311 pins over
   * - Scan-enable register ahead of its group
     - 747 ps (bound 500)
     - passes
   * - Routed shift-edge offsets (own check)
     - 2,125 to 2,813 ps at SS
     - 2,252 to 2,723 ps at SS, pass at both corners
   * - Scan capture (own check)
     - X on 9 of 16 chains
     - every chain flushes, no X
   * - equiv
     - pass
     - fails on the four scan-enable registers' clocks

Repair after global route (route-15)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the variant base of route-9 the flow's repair_design after global route
ran for an hour on 103,340 nets and was stopped. Its long nets were the scan
chains, which the tree stage stitches again after the tree and which no
repair saw before global route. With repair_design after the stitch in the
tree stage, route-15's repair after global route found 145 slew misses and
took 160 s::

    [INFO RSZ-0034] Found 145 slew violations.
    Took 160 seconds: repair_design -verbose -cap_margin 15 -slew_margin 15

Setup repair took it to -72.6 ps over 1,867 endpoints (global-route
parasitics, flow constraints). Hold repair then found 5,817 endpoints, the
worst -84 ps, and worked through them at about ten iterations a minute, each
buffer rerouted globally. It converged after 2 h 59 min with 9,265 buffers
more, on top of the tree stage's 9,483::

    final |       0 |    9265 |            0 |    +2.9% |  10.001 |   0.000 | u_receive.input_check_q[61]$_DFF_P_/D
    Took 10734 seconds: repair_timing -setup_margin 0 -hold_margin 10 -repair_tns 5 -verbose

With both repairs the hold buffers come to about 1,370 um² by the tree
stage's average, near 10% of cell area against the 8% bound (an estimate;
the own check has not run on route-15). Those hold misses follow from
the clock tree's growth of skew with routed parasitics (cts-14's survey),
so the tree, not the repair, is their cause. route-15 had not finished
detailed route when this record was written.

Not run: the ECO stage (``make eco``), which stops by design above 2,000
failing endpoints, on either design.
