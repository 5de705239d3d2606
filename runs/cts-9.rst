cts-9: the tree again, with each chain kept local
-------------------------------------------------

The placement of place-8 was taken through the tree again by ``make cts``
with the scan chains regrouped by clock leaf but kept local
(``flow/scan_reorder.tcl``), the shift buffer clone undone
(``flow/shift_buffer_clones.tcl``) and the same bounded repair. The chains
kept 1,075 to 1,079 flops and now step between 148 to 241 leaves each.
Synthesis had to be run again after the stage files were lost to a clean
rebuild that was stopped, and it reproduced 84,115 cells.

Setup repair (100 iterations, flow constraints) took the slow-corner WNS
from -365.3 ps to -20.0 ps, with 80 endpoints failing. Hold repair found 7,415
failing endpoints and stopped at its bound::

        final |       1 |    9998 |            0 |    +1.9% | -42.562 | -1560.500 | u_receive.count_corrected[3]$_SDFF_PP0_/SI
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [ERROR RSZ-0060] Max buffer count reached.

Figures from ``make cts`` (one session a corner and mode, placement
parasitics), in ps:

================ ============ ============ ============ ============
Mode and corner  Setup WNS    Setup fails  Hold WNS     Hold fails
================ ============ ============ ============ ============
func, slow       -298.8       25           -33.5        10
func, fast       +54.2        0            -42.5        109
capture, slow    -250.1       1            -52.0        42
capture, fast    +76.3        0            -42.5        254
shift, slow      +1,346.4     0            -33.5        39
shift, fast      +1,885.9     0            -42.5        251
================ ============ ============ ============ ============

The worst functional setup path runs from scan_in[4] to the scan input of a
fabric-domain register that leads chain 4, under the 1.0 ns crossing bound,
which the flow's constraints leave out and repair therefore did not see;
the others (-20 ps and better) lie in the transmit queues and the crossbar
to the syndrome registers. The design has 100,290 cells of 14,449 um², of
which 3,869 clock-tree cells (666 um²) and 9,998 hold buffers (729 um²,
5.05% of cell area).

Every group now reaches its shift clock. The shift-edge offsets at the
flops, against 2,250 to 2,750 ps:

============== ================== ==================
Groups         Slow corner (ps)   Fast corner (ps)
============== ================== ==================
0 to 1         2,043 to 2,465     2,255 to 2,496
1 to 2         2,382 to 2,769     2,425 to 2,656
2 to 3         2,230 to 2,543     2,364 to 2,570
3 to 0         2,604 to 2,958     2,510 to 2,725
============== ================== ==================

The misses follow from the skew inside each group (94 to 172 ps at the slow
corner) and from the spread of the group means, which the tree balances for
core_clk but not between shift clocks.

The project's own checks, run on this tree's database (``make
check-job-chains check-job-area CHECK_ODB=.../4_cts.odb``)::

    check utilization PASS 59.01% (cells 14449, taps 282, macros 25153 of 67591 um2 core), target 56% -1/+6
    check slvt-share PASS 4.56% (4577 of 100290 cells), limit 28%
    check hold-buffer-share PASS 5.05% (9998 buffers, 729.0 of 14448.9 um2), limit 8%
    check scan-chains PASS 16 chains of 1075 to 1079 flops, spread 0.37% (max-min)/max, limit 2%; ...

Global route of this tree (``make route-global FLOW_CORES=12``) converged.
Overflow fell from 1,518 gcells at iteration 5 through 729, 150 and 16 to
none after iteration 22, all of it horizontal over macro columns C and D and
channel H::

    M6             1222681        315360           25.79%             0 /  0 /  0
    Total          7663655       2499122           32.61%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1692934 um

Wirelength is 1,693 mm, against 1,418 mm at place-8. The flow's repair after
global route was still running at landing, so there are no timing figures
with global-route parasitics for this run yet.
