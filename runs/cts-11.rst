cts-11 and route-11: the tree and route of the current flow
------------------------------------------------------------

The placement of place-8 was taken through the current flow (``make finish
FLOW_VARIANT=grtonly FLOW_CORES=8``): the tree stage with the shift clocks
balanced, group 1's chains started on core_clk and the scan_out fix of
route-9, then global route with M6 and M7 derated 10%, detailed route,
fill and GDS, with no repair after global route. Before repair the tree's
database passes equiv against the synthesized netlist, which route-9's
failed. After the tree the figures are those of cts-10 (functional setup
at SS -23.0 ps over 7 endpoints, hold at FF -42.5 ps over 108 to 277
endpoints a mode, 10,003 hold buffers, 5.05% of cell area), and the
shift-edge offsets pass at both corners::

    check shift-offset/slow PASS 0>1 2375..2638, 1>2 2384..2618, 2>3 2310..2623, 3>0 2355..2697 ps
    check shift-offset/fast PASS 0>1 2428..2584, 1>2 2425..2573, 2>3 2404..2611, 3>0 2380..2595 ps

Global route took 9 min 25 s with no overflow::

    M6             1604714        396993           24.74%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1438301 um
    report: slow corner, worst setup slack   -279.3
    report: slow corner, worst hold  slack   -149.7
    report: fast corner, worst setup slack    145.0
    report: fast corner, worst hold  slack   -152.8

Detailed route took 60 min on 8 threads (peak 19.8 GB) and left the same
eight M4 spacing violations at the macro joints as route-9::

    Total wire length = 1222365 um.
    Total number of vias = 1209479.
    [INFO DRT-0199]   Number of violations = 8.

The wire is 214 mm shorter than route-9's.

The whole sign-off (``signoff run signoff/wetherby.toml -D
flow_variant=grtonly --record -j 10``, with the scan-shift variant for
power and IR drop and ``make signoff-checks FLOW_VARIANT=grtonly``) judged
this design. Function now holds on the final netlist: equiv, rtl, gatesim
(24 of 24 runs), lvs and structure pass, and every chain flushes. The
misses, each in ``signoff/pending``::

    fail setup/func/SS: -0.26983 ns (at least 0), ...; 2241 of 36961 endpoints miss
    fail output_setup/func/SS: -0.12425 ns (at least 0), ...; 39 of 1296 endpoints miss
    fail hold/func/FF: -0.16509 ns (at least 0), ...; 2802 of 36956 endpoints miss
    fail slew/func/SS: 857 pins over; worst u_buffer.low_write_data_q[172]$_DFF_P_/SI 0.7802 ns (at most 0.32)
    fail drop/VDD: 6.1209 % (at most 2.4), 42.8 mV at clkbuf_leaf_38_u_receive.input_clock (4.968, 220.05)
    fail drop/VSS: 4.4716 % (at most 2.4), 31.3 mV at place10551 (286.578, 21.06)
    fail rule/M6.W.2: 547 of 'Max. vertical width of M6 : 640nm'
    fail rule/V6.S.1-2-3: 34221 of 'Min. spacing between V6 : 45nm'
    fail rules/Metal_Spacing/M4: 8
    fail port_skew/func/SS/core_clk: 0.11206 ns (at most 0.05), ...; 1457 of 3188 port registers over
    fail slew/func/TT: 288.26 ps (at most 60), ...; 374 of 17237 pins over
    fail port_skew/capture/SS/shift_clk3: 0.74705 ns (at most 0.5), u_test.g_group[3].scan_enable_q$_DFF_P_/CLK at 0.2333, mean 0.9804
    SIGNOFF FAIL wetherby-func (not signed off): 22 passed; failed: routing, ir, drc, slack, clocks, electrical

Against route-9, setup at SS improved from -989 to -270 ps, hold from -692
to -169 ps, and the pins over the slew limit from 3,854 to 857. The scan-
shift workload draws 44.2 mW and drops 1.60%. The project's own checks pass
for chains, utilization (59.01%), SLVT (4.51%) and hold-buffer share
(5.05%), and fail for the routed shift-edge offsets (2,125 to 2,813 ps at
SS) and for the capture cycle of the scan simulation (9 of 16 chains shift
out X). The functional workload draws 124.7 mW. The run took 47 min on 10
cores and renewed ``runs/signoff.csv``.
