cts-8: tree, scan reorder and repair on place-8
-----------------------------------------------

The placement of place-8 was taken through the clock tree by ``make cts``
with the SRAM clock buffers, the scan chains reordered by clock leaf and
bounded repair (``flow/clock.tcl``). The twelve macros came within 25 ps of
their targets at the slow corner. Setup repair (100 iterations) took the
slow-corner WNS from -231.8 ps to -77.8 ps, and hold repair then converged::

    [INFO RSZ-0046] Found 4005 endpoints with hold violations.
        final |       0 |    8345 |            0 |    +1.6% |  10.000 |   0.000 | ...
    [INFO RSZ-0032] Inserted 8345 hold buffers.

Figures from ``make cts`` (one session a corner and mode, placement
parasitics), in ps:

================ ============ ============ ============ ============
Mode and corner  Setup WNS    Setup fails  Hold WNS     Hold fails
================ ============ ============ ============ ============
func, slow       -77.1        1,166        +22.5        0
func, fast       +183.8       0            +4.6         0
capture, slow    -85.4        1            -52.0        32
capture, fast    +134.4       0            -31.8        37
shift, slow      +1,243.7     0            -27.2        29
shift, fast      +1,873.5     0            -24.9        34
================ ============ ============ ============ ============

The design then had 98,693 cells of 14,333 um², 3,869 clock-tree cells of
666 um² and 8,345 hold buffers of 608 um², 4.24% of cell area. The
functional setup misses are spread over the transmit queues, the crossbar
to the syndrome registers and the slot table to the order queue, and follow
from the tree's spread: 624 to 842 ps of insertion at the slow corner
(218 ps over all 17,129 core registers), with group skews of 169, 94, 140
and 172 ps.

The clock report found that shift_clk3 reached none of group 3's 4,316
flops. The tree builder had cloned group 3's shift buffer, whose clone then
drove the root mux outside the clock that the constraints define::

    clock: group3: shift_clk3 misses 4316 of 4316 sinks

``flow/shift_buffer_clones.tcl`` now gives the clone's loads back to the
buffer first thing after the tree. For this run it was applied to the saved
database after repair (``4_cts.odb``) before global routing, which differs
from a clean run only in that repair saw the clone.

The shift-edge offsets at the flops were 2,255 to 2,496 ps (group 0 to 1)
and 2,425 to 2,656 ps (group 1 to 2) at the fast corner, and 2,043 to 2,465
and 2,382 to 2,769 ps at the slow corner, against 2,250 to 2,750 ps; group 3
was not measured.

Global route of this tree failed. The router's extra iterations took the
overflow from 2,201 gcells at iteration 5 to 424 at iteration 20, and it
stopped after 61 minutes with 28 left, 17 of them on M6::

    M6             1222681        356065           29.12%             1 /  0 / 17
    Total          7663657       2883791           37.63%             2 /  2 / 28
    make[1]: *** [Makefile:549: do-5_1_grt] Error 1

A second global route of the same tree with eight extra iterations and
congestion allowed ended with 2,606 gcells over, 2,471 of them on M6, and a
wirelength of 1,685 mm against 1,418 mm at place-8. The chains, ordered by
leaf arrival, had 199 mm of scan wire between consecutive flops, with 1,635
hops over 30 um, and a group's chains cross the macro columns on M6, the
only horizontal signal layer above them. The reorder now keeps each chain
local: leaves in a serpentine over their centres and flops in a serpentine
within each leaf. On this run's saved tree that gives 76 mm of scan wire,
264 hops over 30 um and 719 failing scan inputs at the fast corner (run
cts-9 takes it through the tree again).
