cts-gates: SRAM clock buffers, and hold repair that did not converge
--------------------------------------------------------------------

The placement of place-7 was taken through the clock tree twice in the flow
variant ``gates``. Both runs hung each SRAM on its own clock buffer after
the tree (``flow/clock.tcl``). All twelve macros came within 18 ps of their
targets at the slow corner, the mean arrival at the registers that drive
their inputs less 40 ps::

    clock: u_buffer.g_bank\[0\].u_low.u_macro   from delaynet_31_core_clk  target 585.5 ps, arrival 585.5 ps
    clock: u_buffer.g_bank\[3\].u_high.u_macro  from delaynet_43_core_clk  target 646.7 ps, arrival 662.1 ps

Run cts-trial had them 265 to 359 ps late on a shared leaf net.

Setup repair (100 iterations, worst 5% of endpoints) took the slow-corner
WNS from -234.8 ps to -61.1 ps, with 1,198 endpoints still failing, nearly
all of them transmit output registers behind tx_tready (see place-7).

Hold repair then found 14,639 failing endpoints. With a 20 ps margin it had
inserted 15,432 buffers (+2.9% area) when it was stopped, with TNS falling
only slowly. The second run, with a 10 ps margin and at most 10% of the
instances in new buffers, stopped at that bound::

    final |       0 |   10134 |            0 |    +1.9% | -84.428 | -42953.270 | u_buffer.high_address_q[14]$_DFF_P_/SI
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [ERROR RSZ-0060] Max buffer count reached.

The tree before repair was saved and timed in functional and shift modes
at the fast corner. Of 7,607 failing hold endpoints in functional mode,
4,813 were scan inputs, where a chain stitched by location steps between
leaves whose arrivals differ by up to 200 ps::

     22.39  284.53 ^ clkbuf_leaf_22_u_transmit.g_port[1].skid_clock/Y
     34.76  319.90 v u_transmit.g_port[1].skid_beat_q[273]$_DFF_P_/QN
      0.03  319.93 v u_transmit.g_port[0].skid_beat_q[85]$_DFF_P_/SI
     83.67  398.38 ^ clkbuf_leaf_47_u_transmit.g_port[0].skid_clock/Y
    -73.76   slack (VIOLATED)

Repair cannot put a buffer on such a scan input where the flop's output also
drives a setup-critical functional path, which is why the worst endpoint
stayed at -84 ps. ``flow/scan_reorder.tcl`` now reorders each chain after
the tree, leaf by leaf with the latest leaf first, keeping each chain's
flops, ends and synchronizer pairs. On the saved tree it left 6 failing scan
inputs at the slow corner, against 1,142 other endpoints, of which 601 are
receive input registers clocked about 115 ps after the mean arrival that
the port budget counts from.

Neither run was taken further, because place-8 replaced its RTL.
