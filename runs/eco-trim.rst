rc-3, trim-1 to trim-4: a last ECO step that routes only what it changes
-------------------------------------------------------------------------

Cause
~~~~~

rc-3's sign-off left slack, clocks and electrical open (rc-3 record). Each
ECO step before it routed the whole design again, and every whole route
moved gated clock subtrees by tens of picoseconds (runs/eco-clock.rst), so a
fix made on one extraction was undone by the route that followed it. The
per-register clock arrivals of rc-3's extraction were read one corner a
session (a probe script, not kept; the functional constraints, the routed
SPEF):

.. list-table:: rc-3 clock arrivals, all 17,205 core_clk registers
   :header-rows: 1

   * - Corner
     - Mean (ps)
     - From the mean (ps)
     - Over 50 ps
   * - SS
     - 695.0
     - -63.9 to +31.0
     - 439
   * - TT
     - 509.9
     - -53.7 to +29.7
     - 61
   * - FF
     - 405.3
     - -47.7 to +30.5
     - 0

The early end is made of whole leaves: the three leaves of
u_transmit.g_port[1].g_entry[0].entry_clock (-63 ps at SS, -53 ps at TT,
-47 ps at FF), three of u_transmit.g_port[0].stage_clock, the ten write-side
leaves of u_transmit.g_port[0].u_queue.g_entry[2] (-55 to -61 ps at SS, but
only -15 ps at FF) and four of u_scheduler.u_crossbar_high.g_port[0]. The
eleven clock pins over 60 ps of slew at TT sit on five upper tree nets that
each drive a few registers 50 to 80 um from the rest (the scan-enable
register of group 0, two read-side entries of transmit port 1, the error
slots of both ports). The 30 failing outputs are all launched by
u_transmit.g_port[1].read_pointer_q, clocked 9 ps after the port mean; the
eight slew misses are on the nets of two delay cells, two registers and
eight small buffers.

Step
~~~~

``flow/eco_trim.tcl`` works on the extraction of the repair step's result
and routes only the nets that it changes, so that the other wires of the
clock tree, and the arrivals it measured, stay:

- a leaf whose registers lie over 40 ps from the mean at SS or FF gets a
  copy of its leaf buffer on its load side, about 25 ps at SS and 13 ps at
  FF; the tree net above keeps its wire;
- a register over 52 ps of slew at SS, on a net where one is over 62 ps,
  moves to the nearest leaf of the same tree within 30 um whose arrival lies
  near the mean; a register with no other far register within 25 um is
  placed beside the nearest such leaf wherever it lies (since trim-4), and
  the rest get a buffer at the middle of their cluster;
- a register that launches a failing output path takes its clock from the
  input of its clock buffer, where it still lies within 38 ps of the mean;
- the driver of a net over 300 ps at SS is swapped for the next stronger
  cell, a register gets a buffer beside it;
- setup by sizing at a 10 ps margin, hold at 10 ps with the delay cells,
  then delay cells on the pin of each endpoint still under the hold margin
  (under zero before trim-4).

Runs
~~~~

trim-1 (the step without the moves of far registers and launch clocks,
margins 5 ps) made 37 leaf copies, 12 buffers on 5 nets and 13 driver
swaps, and read setup +5.0 ps and hold +1.3 ps in its session. Its route of
the 200 changed nets stopped at 339 violations from its 3rd pass to its
20th. The extraction (6_final of trim-1, one corner a session):

.. list-table:: trim-1 against rc-3
   :header-rows: 1

   * - Item
     - rc-3
     - trim-1
   * - registers from the mean at SS (ps)
     - -63.9 to +31.0 (439 over 50)
     - -42.1 to +70.5 (6 over)
   * - registers from the mean at TT (ps)
     - -53.7 to +29.7 (61 over)
     - -37.6 to +54.8 (2 over)
   * - registers from the mean at FF (ps)
     - -47.7 to +30.5
     - -34.9 to +44.8
   * - setup at SS, stage report (ps)
     - -20.1 (28 endpoints)
     - -15.0 (27)
   * - hold at FF, stage report (ps)
     - -4.4 (1)
     - -9.8 (3)

The leaf copies did what was planned, to within 2 ps. The late end came from
the buffers at the far clusters, whose inputs see the long wire: their
registers moved 25 to 40 ps later at SS, the scan-enable register of group
0 from +20 to +63 ps. The output paths still failed because this session
timed them against the port budget's reference register of the source
extraction, while the stage report, reading the constraints afresh, takes
the register nearest the new mean (u_slots.g_slot[12].generation_q[0],
5.5 ps earlier than u_buffer.g_entry[2].low_q[51]). In a session of its own
on trim-1's written design, the 262 nets named in the 339 violations lost
their wires and were routed again: 2,752, 45, 3, 3 and 0 violations.

trim-2 (the step as above) made 37 leaf copies, moved 16 far registers to a
leaf and gave 4 more a buffer, clocked read_pointer_q from clkbal_2402_net
(33.4 ps earlier at SS in the session), swapped 13 drivers, ended setup at
+10.5 ps and hold at +1.3 ps with 5,710 hold cells (4.11%), and changed 433
nets. Its route stopped at 427 violations from its 4th pass, and a reroute
of the 361 nets named in them in the same session ended at the same 427,
violation for violation. It was stopped; the step now writes its design
after the first route and ``flow/eco_trim_route.tcl`` reroutes the named
nets in a session of its own (trim-3).

trim-3 (the step as committed, on rc-3's repair-step result in rc-3's
build folder) repeated trim-2's session line for line up to the route (it is
deterministic), wrote its design with the 427 violations after 51.1 minutes
(peak 26.1 GB), and ``flow/eco_trim_route.tcl`` routed the 361 named nets
again in 25.9 minutes (peak 19.4 GB): 3,205, 59, 4, 4 and 0 violations.
Extraction and GDS took 9 minutes more. On its extraction:

.. list-table:: trim-3 against rc-3 (stage reports and clock arrivals, one corner a session)
   :header-rows: 1

   * - Item
     - rc-3
     - trim-3
   * - registers from the mean at SS (ps)
     - -63.9 to +31.0 (439 over 50)
     - -42.1 to +63.4 (1 over; the next latest +32.8)
   * - registers from the mean at TT (ps)
     - -53.7 to +29.7 (61 over)
     - -37.8 to +49.7 (0 over)
   * - registers from the mean at FF (ps)
     - -47.7 to +30.5
     - -35.0 to +40.8
   * - worst register clock slew at TT (ps)
     - 115.1 (11 over 60)
     - 55.4 (0 over)
   * - setup at SS, functional mode (ps)
     - -20.1 (28 endpoints)
     - +4.7 (0)
   * - hold at SS / FF, functional mode (ps)
     - +5.9 / -4.4 (1 endpoint at FF)
     - -2.0 / -6.0 (1 endpoint each)
   * - cells, hold cells
     - 93,901, 5,554 (4.00%)
     - 94,100, 5,710 (4.11%)

The one register over is u_test.g_group[0].scan_enable_q, 80 um from the
other registers of its tree net and from any leaf of its tree (the nearest
such net's registers lie 86 um away), so it was buffered where it stands:
+20.3 ps before, +63.4 ps after at SS. The hold miss is the input path
rx_length[2] to u_receive.first_length[2], which sat at +0.5 ps at SS
before the step: the endpoint fix acts only on failing endpoints, and the
port budget's reference register moved with the new mean (as in trim-1), so
the path fell below zero once extracted. Both are open; the next run of the
step needs the endpoint fix to act below the hold margin and a rule for a
register that no leaf of its tree reaches (a buffer nearer the driver, or
the register's input net one level up).

Sign-off's slack, clocks and electrical checks were run alone on trim-3
(``signoff run --only slack,clocks,electrical -j 4``, with rc-3's pending
rows; not a whole sign-off). Electrical passed every item (its only failure
was the stale pending row). Slack passed 53 of 54 items, setup and output
setup at every corner and functional hold among them; the one miss is hold
-10.2 ps at FF in capture mode on scan_en to
u_test.g_group[0].scan_enable_q/D, the register that the far-cluster buffer
made late. The input path that the stage report reads at -6.0 ps passes
there.

.. image:: trim-3.png

Layout of trim-3 (``scripts/layout_picture.py`` on its DEF).

trim-4 (the step as committed at "Trim step: a lone far register ...", on
rc-3's repair-step result in rc-3's build folder) made 37 leaf copies, moved
16 far registers to a leaf, placed 3 lone ones beside a leaf and buffered 1
cluster, clocked read_pointer_q from one buffer up, swapped 13 drivers, and
gave 2 endpoints under the hold margin 2 delay cells each
(u_receive.first_length[2]/D, 30.5 ps after, and a transmit entry's scan
input), with 5,712 hold cells (4.11%). 440 nets changed. The session wrote
its design after 57.0 minutes (peak 26.4 GB) with 502 violations, and
``flow/eco_trim_route.tcl`` routed the 397 named nets again in 27.0 minutes
(peak 20.1 GB): 3,477, 181, 68, 8, 8 and 0 violations. Extraction, GDS and
the stage reports took 9 minutes more.

.. list-table:: trim-4 against trim-3 and rc-3
   :header-rows: 1

   * - Item
     - rc-3
     - trim-3
     - trim-4
   * - largest register distance from the mean at SS (ps, own clock check)
     - 63.8 (439 over 50)
     - 63.4 (1 over)
     - 42.0 (0 over; -42.0 to +29.0)
   * - largest register distance from the mean at FF (ps, own clock check)
     - 47.7
     - 40.8
     - 35.0 (-35.0 to +30.1)
   * - port registers from the port mean, SS / TT / FF (ps, sign-off)
     - 60.2 / 50.9 / under 50
     - not read
     - 39.5 / 35.6 / 32.9
   * - worst register clock slew at TT (ps, sign-off)
     - 115.1 (11 over 60)
     - 55.4 (own reading)
     - 55.3 (0 over)
   * - setup at SS, functional mode (ps, sign-off)
     - -21.7 (30 outputs)
     - +4.7 (stage report)
     - +5.4 (output setup +10.7)
   * - hold at FF, functional mode (ps, sign-off)
     - -4.4 (1 endpoint)
     - -6.0 (stage report)
     - +5.3
   * - hold at FF, capture mode (ps, sign-off)
     - -4.4
     - -10.2
     - +5.3
   * - slew at SS (ps, sign-off)
     - 348.5 (8 pins over 320)
     - under 320
     - 299.8 (0 over)
   * - cells, hold cells
     - 93,901, 5,554 (4.00%)
     - 94,100, 5,710 (4.11%)
     - 94,099, 5,712 (4.11%)

Sign-off's slack, clocks, electrical, placement, routing and power checks
were run alone on trim-4 with ``--record`` (``signoff run --only ... -j 4``,
with the pending rows of trim-3): every item of each check passed, and slack
and clocks failed only on their pending rows, which were then removed. The
own checks (``make signoff-checks``) passed every item on it: functional skew
42.0 ps at SS and 35.0 ps at FF, shift-edge offsets 2,334 to 2,651 ps at SS
and 2,367 to 2,625 ps at FF, chains, the scan flush and the four-state run.
The worst setup path at SS is now internal, u_scheduler.started_which_q[9]
to u_scheduler.u_order.entry_onehot[21] at +5.4 ps, and the worst hold path
at FF a transmit entry's scan input at +5.3 ps. The whole sign-off of this
database is run rc-4.

.. image:: trim-4.png

Layout of trim-4 (``scripts/layout_picture.py`` on its DEF).
