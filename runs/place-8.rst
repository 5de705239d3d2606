place-8: balanced shift groups and two output registers a port
--------------------------------------------------------------

The commits "Balance the four shift groups to 0.21%" and "Present each
transmit port from two output registers in turn" were synthesized and
placed by ``make place FLOW_CORES=6``. The placed design has 86,272 cells of
13,021 um², 56.9% utilization of the 284.8 x 237.3 um core and 4.2% SLVT.

Slow-corner timing in functional mode::

    report: 3 endpoints fail setup
    report:   u_scheduler -> u_scheduler                   -0.8      2
    report:   u_transmit -> port:tx1                       -0.3      1
    report:   u_transmit -> port:tx0                       18.1      0

Capture mode met setup. The 16 chains hold 1,075 to 1,079 flops, a spread
of 0.4%, and ``make flow-check`` passes every item.

============================ ========= =========
Figure                       place-7   place-8
============================ ========= =========
WNS (ps)                     -118.6    -0.8
Failing endpoints            432       3
Cells                        87,486    86,272
Cell area (um²)              13,137    13,021
Chain lengths (flops)        491-1,945 1,075-1,079
============================ ========= =========

The placement picture is ``place-8.png``, made by ``scripts/layout_picture.py``
from a DEF written from ``3_3_place_gp.odb``.
