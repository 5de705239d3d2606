cts-10: shift clocks balanced, and global route with less derating on M6
---------------------------------------------------------------------------

The placement of place-8 was taken through the tree again (``make cts
FLOW_VARIANT=grtonly FLOW_CORES=3``) with two changes to the tree stage.

First, ``flow/shift_balance.tcl`` strings BUFx2 cells in front of each root
mux's shift-clock input until the middle of every tree's late arrivals
meets the latest tree's. The tree builder had balanced the four group trees
for core_clk only; on the shift clocks it had put 15 delay buffers ahead of
group 0's tree and none ahead of group 3's, which is why the offsets of
cts-9 missed. The step added::

    shift: group1  middle   884.4 ps, target  1056.7 ps,  7 buffers, +178.7 ps
    shift: group2  middle   883.4 ps, target  1056.7 ps,  7 buffers, +171.0 ps
    shift: group3  middle   769.9 ps, target  1056.7 ps, 10 buffers, +282.9 ps
    shift: fabric  middle   686.4 ps, target  1056.7 ps, 15 buffers, +373.3 ps

and the shift-edge offsets at the flops now lie inside 2,250 to 2,750 ps at
both corners::

    check shift-offset/slow PASS 0>1 2375..2638, 1>2 2384..2618, 2>3 2310..2623, 3>0 2355..2697 ps
    check shift-offset/fast PASS 0>1 2428..2584, 1>2 2425..2573, 2>3 2404..2611, 3>0 2380..2595 ps

Second, group 1's chains now take their fabric-domain flops after the first
core_clk flop instead of at the head. scan_in's functional budget counts
from a core_clk leaf, and into a fabric flop's scan input it overran the 1
ns crossing bound by 299 ps in cts-9. Functional setup at SS is now -23.0
ps over 7 endpoints (TNS -106.5 ps).

Capture setup at SS was -430.9 ps on one path: scan_en with the budget of
shift_clk2 into group 3's scan-enable register, which shift_clk3 clocks 2.5
ns later. Each group's register is timed against its own shift clock only
now (false paths from the other three clocks, with the reason in
``constraints/wetherby_capture.sdc``), and capture setup at SS is +1,411.9
ps. An early sign-off run on this tree (``signoff run --early``, out folder
early-s3) passes lock, placement, exceptions, constrained and sdc with
them.

Hold after repair is as in cts-9 (-42.5 ps at FF over 109 to 280 endpoints
a mode, repair stopped at its bound of 10,002 buffers, 5.05% of cell area).
This tree still carried the scan_out fault found in route-9, so it was not
routed to the end.

Global route of this tree (run route-10) was made with
``flow/route_layers.tcl``, which derates M6 and M7 by 10% instead of the
platform's 25%. M6 is the only horizontal layer over the macro columns::

    M6             1604714        393059           24.49%             0 /  0 /  0
    Total          8385316       2151305           25.66%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1460601 um
    [INFO GRT-0303] Global routing runtime = 00:10:53

    report: slow corner, worst setup slack   -239.4
    report: slow corner, worst hold  slack   -205.1
    report: fast corner, worst setup slack    135.2
    report: fast corner, worst hold  slack   -191.8

Against route-9 the wire is 232 mm shorter, global route took a third of
the time, and setup and hold at SS on global-route parasitics improved by
717 and 560 ps. The setting is now in ``flow/config.mk``.

A fence that held the transmit registers to the east region (branch work,
not merged) stopped global placement::

    [WARNING GPL-0302] Target density 0.6200 is too low for the available free area.
    Automatically adjusting to uniform density -0.1200.
    [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, ...

The placer counted all 28,863.7 um² of fixed instances (the macros and
taps, none of them inside the fence) against the fence's 8,459.6 um², which
left the 2,557.6 um² of the 7,798 transmit instances a negative density.
