place-6: a bank-select register for each crossbar channel
---------------------------------------------------------

The commit "Give each crossbar channel its own bank-select register" was
synthesized and placed by ``make place FLOW_CORES=8`` in the main working
copy, whose only other change read by these stages was the functional
constraints' false path from scan_in to fabric_clk. Synthesis and
placement gave 85,609 cells of 12,894.8 um², 56.7% utilization of the
284.8 x 237.3 um core and 4.6% SLVT cells. Global routing shows no overflow,
with M3 the fullest layer at 42.3% and M6 at 24.1%.

Slow-corner timing in functional mode::

    tns max -7.50
    wns max -7.50
    report: 1 endpoints fail setup
    report:   u_scheduler -> u_transmit                    -7.5      1
    report:   u_transmit -> u_transmit                     19.0      0
    report:   u_scheduler -> u_scheduler                   20.0      0

The copy of the bank select in each channel removed the 78 scheduler
endpoints of place-5, which had missed by up to 52.3 ps. The one endpoint
left is a channel-L crossbar register feeding the east region's syndrome
logic. Capture mode met setup at the slow corner (worst group +376 ps,
scan_in to the scan-enable registers).

=========================== ========= =========
Figure                      place-5   place-6
=========================== ========= =========
WNS (ps)                    -52.3     -7.5
TNS (ps)                    -1,731    -7.5
Failing endpoints           78        1
Cells                       85,733    85,609
Cell area (um²)             12,908    12,895
=========================== ========= =========
