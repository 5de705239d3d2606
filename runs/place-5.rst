place-5: committed timing fixes, from a clean checkout
------------------------------------------------------

The commit "Register every port and split the scheduler's long paths" was
built from a clean checkout by ``.ci/run`` (synthesis, floorplan, scan swap,
global placement, stitching, the placement report, ``make flow-check`` and
``signoff run --early``, all of which passed). Synthesis gave 83,847 cells;
the placed design has 85,733 cells of 12,908 um², 56.7% utilization of the
284.8 x 237.3 um core and 5.0% SLVT cells. Global routing shows no overflow,
with M6 at 24.3%.

Slow-corner timing::

    tns max -1731.47
    wns max -52.32
    report: 78 endpoints fail setup
    report:   u_scheduler -> u_scheduler                  -52.3     78
    report:   u_scheduler -> u_transmit                    24.6      0
    report:   u_transmit -> u_buffer                       36.9      0

Capture mode met setup. Every port path has positive slack. The remaining
misses are the 78 endpoints inside the scheduler, at 2.3 ps beyond the
-50 ps aim for placement. A placement of the same timing fixes before they
were committed (place-4, in a separate flow copy) met setup with the
scheduler's worst group at +5.8 ps, so the spread between placements of this
RTL is about 60 ps, and the scheduler's candidate logic needs one more
register stage or a shallower pick to hold its margin.

The placement picture of this run was replaced by that of place-8.
