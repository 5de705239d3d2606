place-7: clock-gate enables taken off late inputs
-------------------------------------------------

The commit "Take the late inputs off three clock-gate enables" was placed in
the flow variant ``gates``. Run cts-trial had shown the write-buffer,
skid-buffer and transmit output gates clocked about 340 ps ahead of their
registers, with enables from tx_tready and the bank grant, so those enables
were moved to internal state and the transmit output register held its beat
through a register enable driven by tx_tready instead.

The placed design has 87,486 cells of 13,137 um², 56.8% utilization and 4.1%
SLVT. Slow-corner timing in functional mode::

    report: 432 endpoints fail setup
    report:   port:tx0 -> u_transmit                     -118.6    432
    report:   u_scheduler -> u_scheduler                   18.6      0
    report:   port:tx1 -> u_transmit                       32.8      0

tx0_tready now fans out to about 600 register enables, and the buffer tree
that placement built for it ends in a BUFx2 of 111 ps::

     40.72  540.72 v tx0_tready (in)
     50.73  591.45 v input761/Y (BUFx2_ASAP7_75t_L)
     55.20  646.65 v _126135_/Y (OR2x2_ASAP7_75t_SL)
     74.52  721.17 v place22253/Y (BUFx6f_ASAP7_75t_L)
     75.04  796.21 v place22235/Y (BUFx10_ASAP7_75t_L)
    111.20  907.42 v place22233/Y (BUFx2_ASAP7_75t_L)
                      ...
    -118.63   slack (VIOLATED)

After the tree the same paths read -235 ps before repair and -61 ps after
100 setup iterations (run cts-gates). The fix that followed gives each port
two output registers that are loaded and presented in turn, so that
tx_tready reaches only the valid bits and the read pointer (place-8).
