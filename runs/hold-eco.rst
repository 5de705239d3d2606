route-22 and eco-5: hold repaired in the ECO stage only
-------------------------------------------------------

Where the repair after global route spent its time
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In route-21 the global-route stage took 2 h 29 min. Its log gives the
parts: pin access 273 s, the global route 259 s, design repair 106 s (117
buffers on 64 nets), and one repair_timing call for setup and hold of
8,003 s. Setup alone took 912 s in route-22 (below), which leaves about
7,100 s to hold: 6,790 iterations over 5,539 endpoints, about 1.05 s each,
with 10,586 cells named hold* in the design at the end (the resizer's own
count reads 4,836 insertions). Its worst endpoints were the receive unit's
input registers (rx_tdata to input_data_q, -84.9 to -79.5 ps in its first
iterations) and the first transmit port's entry-1 write side. The ECO's clock step then moves every leaf (eco-4:
1,896 buffers on 828 leaves), after which eco-4's repair step found 950
hold failures again and mended them with 3,665 more hold cells in 8.4
minutes, at extracted parasitics.

So the hold repair after global route did work that the clock step
undoes, at global-route parasitics, which are rebuilt for each net it
changes. Since commit
"Hold repair moves from the repair after global route to the ECO stage"
the repair after global route mends slew, capacitance and setup only
(``flow/route_repair.tcl`` wraps the ORFS helper to pass -setup), and the
ECO's repair step, after the clock step, is the design's only hold repair.
Its failure bar is split: 2,000 setup endpoints (sizing alone) and 10,000
hold endpoints.

route-22: the tree of cts-20 through the new global-route stage
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff`` of that commit in a checkout whose stages up to the tree
were route-21's results (``make -o`` on their stamps; the tree-stage scripts
of the commit print the same lines as cts-20's). The global-route stage took
28 min 18 s (peak 7.2 GB): pin access 251 s, the global route 248 s, design repair 99 s (the same 117 buffers), setup repair 912 s
(from 595 failing endpoints to +0.125 ps; from its 265th to its 379th
iteration it stood at -9.0 and then -5.95 ps on two transmit outputs).
After legalization the stage's report reads setup +0.1 ps at SS with no
endpoint failing, and hold -101.7 ps at SS and -91.2 ps at FF with 3,969
endpoints failing, left to the ECO. Detailed routing took 38 min 42 s on 8
threads (peak 19.3 GB) and ended with 0 violations.

The release candidate rc-2 (a clean build of the commit after it, which
changes only a comment in the tree-stage script) printed the same stage
report, line for line; its tree-stage database holds the same instances,
masters, places and connections as route-21's (the two listed and compared,
no difference), though the files differ in their bytes.

eco-5: the ECO stage on route-22
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The clock step read 878 leaves and 17,205 registers on route-22's SPEF: at
SS a mean of 652.4 ps with registers up to 125.2 ps from it (670 over 50 ps
by leaf means), at FF 335.8 ps and 99.1 ps (565). It added 1,918 buffers and
took out 14 on 834 leaves, foreseeing 59.8 ps at SS (108 over) and 70.4 ps
at FF (188), routed the whole design again from its guides with 0
violations, and took 38.7 minutes. The own clock check on its extraction:

.. list-table:: Own clock checks after the ECO's clock step
   :header-rows: 1

   * - Item
     - eco-4 (route-21)
     - eco-5 (route-22)
   * - core_clk registers over 50 ps from the mean, SS / FF
     - 43 / 0
     - 405 / 0
   * - farthest from the mean, SS / FF (ps)
     - 55.4 / 39.1
     - 65.0 / 48.2 (FF PASS)
   * - insertion at SS (ps)
     - 644.2 to 747.1, mean 699.6
     - 629.5 to 725.4, mean 694.5
   * - insertion at FF (ps)
     - 376.2 to 448.1, mean 409.0
     - 356.7 to 434.7, mean 405.0
   * - tree skew at SS, groups 0 to 3 (ps)
     - 68.2, 34.9, 84.4, 86.3
     - 43.6, 34.4, 92.3, 95.9
   * - shift-edge offsets, SS / FF
     - 2,307 to 2,656 / 2,346 to 2,638 ps, PASS
     - 2,333 to 2,651 / 2,367 to 2,625 ps, PASS

The same step on a route of the same tree gave 55.4 ps at SS once and 65.0
ps now: at SS the step's result is held by the variation of the detailed
route, as in eco-3 and eco-4.

The repair step loaded 251,076 instances with 543 setup and 3,606 hold
failures (setup -57.5 ps at SS; hold -100.4 ps at SS and -63.3 ps at FF).
Setup sizing took 12 minutes, to -0.2 ps on tx1_tdata[505]. Hold repair
took 30.6 minutes: 5,788 endpoints under the 10 ps margin, 6,910
iterations, 10,446 hold buffers (5.31% of the cell area; route-21 had
10,586 after its global route alone, and eco-4 14,251), ending with
RSZ-0064 at -15.9 ps at FF (-63 ps in total) on the scan input of
u_transmit.g_port[1].u_queue.g_select[8].g_copy.select_q[0], with setup at
+0.6 ps at SS. Its worst endpoints, and most of its time, were again the
receive inputs: the input budget counts from a register on the first
transmit port's queue, whose clock reaches its pin at 611.6 ps on the
early (-5%) side at SS, while rx_tdata[151]'s input register is clocked at
711.5 ps on the late side, so each input needs about 100 ps of delay (a
timing report of the clock step's result, run on its own). 18,107 nets
changed; the whole design was routed again from its guides.

The route ran its 20 passes in 81 minutes and ended
with 54 violations (17 end-of-line keep-outs, 16 metal spacings, 10 shorts,
6 rechecks, 4 end-of-line spacings and one cut spacing), from 172 at the
14th pass and 83 at the 19th. All but one lie within x = 6.4 to 13.4 um and
y = 192.2 to 197.9 um at the west edge; the other is at (5.5, 222.7). That
11 by 10 um window holds 322 of the new hold buffers beside 11 input port
buffers (a listing of the written database; which ports those are was not
read). The count points at the pin density of hold-buffer chains that stand
at their port buffers, as the receive inputs need (above); that this is the
cause was not tested apart. The clock step's route, with its scattered
leaf buffers, had reached 0 violations at its 6th pass.

The clock step's session took 38 min 47 s (peak 25.3 GB) and the repair
step's 2 h 9 min 30 s (peak 26.9 GB), each followed by the ORFS finish
steps (about 6 minutes).

The stage's own reports (``flow/report_stage.tcl``, one corner and mode a
session, on the SPEF of each result):

.. list-table:: Slack before and after the ECO stage, ps (failing endpoints)
   :header-rows: 1

   * - Mode and corner
     - route-22 (before)
     - eco-5 (after)
   * - func SS setup
     - -63.6 (571)
     - -24.4 (176)
   * - func SS hold
     - -113.9 (1,289)
     - +5.8
   * - shift and capture SS hold
     - -108.6 (1,142 and 1,146)
     - +10.9
   * - func FF hold
     - -103.4 (4,004)
     - -18.0 (14)
   * - shift and capture FF hold
     - -103.4 (2,976 and 2,980)
     - -18.0 (25 and 26)
   * - hold buffers
     - 0
     - 10,446, 761.5 um², 5.31% of cell area

The worst setup path after the ECO runs from u_scheduler.started_which_q[5]
to u_scheduler.u_order.entry_q[67] (-24.4 ps at SS; the repair step had
left setup at +0.6 ps on its estimate, and the new route moved it). The
worst hold path at FF is the one the repair could not mend: the scan input
of u_transmit.g_port[1].u_queue.g_select[8].g_copy.select_q[0] from
u_transmit.g_port[1].entry_beat[70], whose clock arrives 83 ps before the
capturing register's (315.2 and 398.7 ps), through three hold buffers.

eco-5's sign-off
~~~~~~~~~~~~~~~~

``make signoff`` then ran the whole ``signoff run`` on eco-5's database (in
that working checkout outside the project's usual place, so its lock check
read N/A; ``signoff lock`` run in the project passed). Its items, from the
run's log:

- pass: placement, size, structure, grid, bench, coverage, design,
  crossings, macros, mutants, parasitics, corners, power, gatesim (24 of
  24; on the final netlist the first-beat latency reads 10 cycles and the
  receive rates 1000, 667 and 500 beats per 1,000 cycles at fanouts two,
  three and four), rtl, ir (functional workload 1.94% on VDD and 2.36% on
  VSS at 124.4 mW; in the scan-shift variant, run for power and IR drop
  alone, 0.44% and 0.45% at 43.9 mW), and equiv, whose pending row from route-14 is now removed;
- open or failing, each now in the pending list with this run's figure:
  slack (setup -24.4 ps at SS over 157 endpoints, output setup -8.8 ps on
  27 outputs, hold -8.5 ps at TT and -18.0 ps at FF on the scan input of
  u_transmit.g_port[1].u_queue.g_select[8].g_copy.select_q[0]), electrical
  (5 pins over 320 ps at SS, worst 327.6 ps at _107748_/A and
  place21023/A), routing (the 54 violations above), drc (4 M4.AUX.3 and 2
  M4.S.1 markers in the same window) and lvs (6 shorts, the router's shorts
  there);
- clocks (open): port registers up to 61.6 ps from the mean clock arrival
  at SS (64 of 3,187 over 50 ps) and 52.1 ps at TT (23), passing at FF;
  clock pins up to 114.7 ps of slew at TT (11 of 17,313 over 60 ps), the
  worst at u_transmit.g_port[0].error_slot_q[0];
- record (fail): ``runs/signoff.csv`` holds route-14's figures, and eco-5
  differs in cell area (14,351 against 13,944 um²), power (124.4 against
  120.8 mW) and both slacks; it is renewed with ``--record`` at the next
  whole run that is kept.

The verdict was SIGNOFF FAIL (20 passed; failed equiv, routing, drc, lvs,
record; open slack, clocks, electrical). equiv failed only because its
pending row no longer matched a failure. The whole run took about 41
minutes (its clocks check 2,461 s).

The project's own checks (``make signoff-checks``) on the final database:
registers up to 65.2 ps from the mean clock arrival at SS (386 of 17,205
over 50 ps, FAIL) and 48.7 ps at FF (PASS); shift-edge offsets 2,334 to
2,650 ps at SS and 2,362 to 2,626 ps at FF (PASS); utilization 58.86%, SLVT
4.18% of cells and hold buffers 5.31% of cell area (PASS); 16 chains of
1,080 to 1,085 flops, every chain flushing on the final netlist, and the
four-state run (PASS).

What limits the next run, and what it should change:

- The receive inputs' hold. Their budget counts from a register whose clock
  the 5% early derate makes about 84 ps earlier than its late arrival, and
  the paths share only the first two tree buffers, so each input needs
  about 100 ps of delay at SS. The repair puts the chains at the port
  buffers. Spreading them (padding the hold buffers at legalization, or a
  delay cell in place of several BUFx2) is the next trial; neither has run.
- The one hold miss at FF: a scan path between two registers whose clocks
  differ by 83 ps, which the repair left at RSZ-0064.
- The functional skew at SS, which the clock step brings within reach but
  which each whole route moves again (55.4 ps in eco-4, 65.0 ps here).

Changes to the repair step after eco-5
--------------------------------------

Three changes to ``flow/eco.tcl`` answer eco-5's misses in the repair step;
each was tried on eco-5's databases in a session of its own (ORFS ``run``
with the repair step's script cut short, in the s8 build) before rc-3 ran
it:

- Delay cells for hold. The flow's DONT_USE_CELLS bars every ``*xp*`` cell,
  among them the kit's delay cells HB1xp67 to HB4xp67; the repair step now
  frees them for its hold repair alone, and counts its buffer cap at the
  size of HB4xp67 (7 sites, about 70 ps at SS, against 5 sites and about
  25 ps for BUFx2). The receive inputs' 100 ps then take one or two cells
  where they took about four.
- Padding. The new hold cells are legalized with a free site on either
  side, and the padding is taken off once they are placed.
- The endpoints that repair_timing leaves short. Each endpoint still
  failing hold after the repair gets a delay cell on its own pin
  (``insert_buffer -load_pins``; HB1xp67 for up to 12 ps, HB4xp67 above),
  one at a time, up to the 10 ps hold margin, while its setup slack stays
  80 ps over the setup margin; at most 50 endpoints and 4 cells each. On
  eco-5's final database with its SPEF (probe hold-fix, below), the 21
  endpoints failing hold (-18.0 ps at FF on the scan input of
  u_transmit.g_port[1].u_queue.g_select[8].g_copy.select_q[0], then 20
  more scan inputs, data inputs of the control registers and of
  u_receive.input_data_q) took 25 cells, after which none failed hold at
  either corner in that session, which holds no extracted wire for the 25
  new nets, and the legalization placed them with their padding.
- A setup margin. A second round of setup sizing at a margin of 15 ps
  follows the round at no margin, bounded at 150 iterations, and hold
  buffers may not take setup below that margin. A round at 25 ps on eco-5's
  clock-step database found 1,270 endpoints, made its first 660 iterations
  in 20 minutes and then about one a minute, and was stopped; at 15 ps the
  round found 438 endpoints and made about nine iterations a minute.

A probe of ``repair_design -slew_margin 5 -cap_margin 5`` on eco-5's final
database, for the five pins over the slew limit, ran with wire-load
estimates (EST-0027: the session holds the SPEF, not estimated parasitics)
at about 1,000 nets a minute, had repaired 3 nets after 28,000 and was
stopped; it is not in the flow.

rc-3: the repair step with delay cells
--------------------------------------

rc-3 is the first clean build through the whole ECO stage and sign-off.
Its stages up to detailed routing ran in rc-2's build folder from the
commit "Global-route hook comment: route-21's repair call was setup and hold
together" (the later commits change none of their inputs, which the
content stamps confirm: ``make`` went on from detailed routing), and
``make signoff`` went on at the commit "ECO setup margin round bounded at
150 iterations". The flow is deterministic at pinned threads: the clock
step read and changed exactly what eco-5's did (1,918 buffers added, 14
taken out, 878 leaves), and its repair step loaded the same 543 setup and
3,606 hold failures. Lines of the repair step::

    eco: setup       22.9 min  worst/total ps: slow setup -0.2/-0, ...
    eco: margin      39.6 min  worst/total ps: slow setup 5.7/0, ...
    eco: repaired    62.7 min  worst/total ps: slow setup 8.6/0, slow hold -30.1/-71, fast setup 133.1/0, fast hold -18.3/-41
    eco: holdfix     62.8 min  4 endpoints short of hold, 4 delay cells on their pins; 0 still failing
    eco: hold        62.8 min  5554 hold buffers, 4.00% of cell area; ...
    eco: routed     111.0 min  0 routing violations, 0 antenna nets, 0 retries

The round at a 15 ps margin ran 16.7 minutes; its iteration count passed
150 (the ``-max_iterations`` bound did not stop it), and it ended on its
own. The hold repair again stalled on one scan input (RSZ-0064, -30.1 ps
at u_transmit.g_port[1].entry_beat[1006]), which the new fix mended with
one delay cell, as it did three more endpoints. The whole route took 8
passes (40,582, 6,519, 4,917, 166, 3, 2, 2 and 0 violations) in 47.9
minutes; the step took 1 h 51 min with a peak of 26.5 GB.

.. list-table:: eco-5 and rc-3 after the ECO stage (sign-off figures)
   :header-rows: 1

   * - Item
     - eco-5
     - rc-3
   * - hold cells, share of cell area
     - 10,446 BUFx2, 5.31%
     - 5,554 delay cells and buffers, 4.00%
   * - placed cells, cell area (um²)
     - 98,793, 14,351
     - 93,901, 14,158
   * - router violations, judged deck markers, LVS
     - 54, 6, 6 shorts
     - 0, 0, clean
   * - setup at SS
     - -24.4 ps (157 endpoints), outputs -8.8 ps (27)
     - registers pass; outputs -21.7 ps (30)
   * - hold
     - -8.5 ps TT, -18.0 ps FF
     - pass at TT; -4.4 ps FF (1 endpoint)
   * - pins over the 320 ps slew limit at SS
     - 5, worst 327.6 ps
     - 8, worst 348.5 ps (hold22823/Y, a delay cell)
   * - port skew at SS and TT; clock pin slew at TT
     - 61.6 and 52.1 ps; 114.7 ps
     - 60.2 and 50.9 ps; 115.1 ps
   * - power; IR drop VDD and VSS
     - 124.4 mW; 1.94% and 2.36%
     - 122.5 mW; 1.84% and 2.34%

The sign-off run of ``make signoff`` ended SIGNOFF FAIL: 22 checks passed,
slack, clocks, electrical and record stayed open, and routing, drc and lvs
failed only on their pending rows, which the run had read at its start
before they were removed (``nothing fails under the pending row ...:
remove the row``); each of the three checks' own items passed. A second whole run of the
command on the same database (``signoff run signoff/wetherby.toml -D
flow_variant=base-eco --record -j 4``, its own output folder), with those
rows and the record row taken out of the pending list, ended SIGNOFF OPEN:
25 checks passed, routing, drc and lvs among them, slack, clocks and
electrical stayed open on their rows, and record was not applicable; it
renewed ``runs/signoff.csv``.

The scan-shift variant drew 43.7 mW and dropped 0.44% on each rail (PARTIAL,
power and IR passing). The project's own checks (``make signoff-checks``) on
the final database: registers up to 63.8 ps from the mean clock arrival at
SS (439 of 17,205 over 50 ps, FAIL) and 47.7 ps at FF (pass); shift-edge
offsets 2,334 to 2,650 ps at SS and 2,367 to 2,625 ps at FF (pass);
utilization 58.58%, SLVT 4.96% of cells and hold cells 4.00% of cell area
(pass); 16 chains of 1,080 to 1,085 flops, each flushing on the final
netlist, and the four-state run (pass). The worst path of each mode and
corner is in ``runs/rc-3-paths.txt``.

What is left, and what limits it:

- Hold at FF on one scan input (-4.4 ps) and output setup on 30 transmit
  outputs (-21.7 ps): both were inside the step's margins on its estimates
  and moved with the whole route. A second round of the repair step on
  this routed database, with the sign-off's parasitics, is the next trial.
- Slew: the delay cells drive weakly (an xp67 output), and the padding
  spreads them, so a few of their output nets are long; hold22823/Y reads
  348.5 ps. Sizing such a cell up, or a BUFx2 where the net is long, is
  the next trial.
- The clock targets, whose causes lie in the clock step (runs/eco-clock.rst).
