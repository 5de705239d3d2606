route-21, eco-1 and eco-2: clock leaves tuned on the routed design's SPEF
-------------------------------------------------------------------------

route-21 routed and extracted
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

route-21 is the default flow of commit "Clocks on M6 and M7; port
constraints read after the balance" (tree cts-20) on a clean checkout. Its
repair after global route took 8,003 s (2 h 13 min) and 4,836 hold buffers,
from 5,539 hold endpoints to none under the 10 ps margin; the stage took
8,936 s, and after legalization it read setup -19.3 ps at SS (2 endpoints)
and hold -2.1 ps at FF (1 endpoint) at global-route parasitics. Detailed
routing took 47 min 43 s on 8 threads (peak 19.3 GB) and left 0 violations.

The own clock check (``scripts/clock_report.tcl``) on its SPEF reads the
registers further apart than on route-20, which ran the same method on the
tree of cts-18:

.. list-table:: Own clock checks on the routed SPEF, before the ECO stage
   :header-rows: 1

   * - Item
     - route-20 (cts-18)
     - route-21 (cts-20)
   * - core_clk registers over 50 ps from the mean, SS / FF
     - 547 / 767
     - 752 / 689
   * - farthest from the mean, SS / FF (ps)
     - 82.3 / 79.7
     - 131.3 / 122.1
   * - insertion at SS (ps)
     - 600.7 to 735.5, mean 653.2
     - 595.6 to 784.0, mean 652.6
   * - tree skew at SS, groups 0 to 3 (ps)
     - 101.4, 49.7, 97.8, 112.5
     - 91.7, 47.4, 171.8, 96.9
   * - shift-edge offsets, SS / FF
     - 2,351 to 2,660 / 2,368 to 2,661 ps, PASS
     - 2,324 to 2,703 / 2,342 to 2,690 ps, PASS

The nine latest leaves of route-21 all belong to the write side of the first
transmit port's queue entry 1 (80 to 130 ps after the mean at SS, 80 to
102 ps at FF). Its gate (an ICGx1) drives one BUFx12, and that buffer's net
reaches 20 leaf buffers spread over 126 by 112 um, from x = 137 to 264 um; one
of those leaves even has a balance buffer, put there when the tree stage's
route showed it early. In route-20 the write side of entry 2 of the same
queue was the worst (the 364.8 ps slew at two of its leaf buffers' inputs).
The balance sees such a net on its own global route, and the routes that
detailed routing makes for it differ by tens of picoseconds from run to run.

Why the ECO stage tunes the leaves
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A fresh global route of cts-18, read register by register at SS, puts
17,205 registers on 866 leaves with a deviation of 18.7 ps, of which 1.2 ps
lies within the leaves and 18.7 ps between them; every one of the 445
registers more than 50 ps from the mean sits on a leaf whose mean is more
than 40 ps from it. The error is one of whole leaves, then, and a leaf's
arrival can be set by the number of buffers ahead of its leaf buffer. The
routed SPEF is the one place where the arrivals are exact, and a session
with both corners reads each leaf at SS and FF together.

A probe on route-20's routed database (a script of the working area, not
committed; 21 trial edits, every 40th leaf) measured the step: one BUFx4
added ahead of a leaf buffer moved its registers by +24.7 to +25.3 ps at SS
and +12.9 to +13.1 ps at FF, one taken out of a string by -25.7 to -26.3 ps
and -13.4 to -13.6 ps, where the input net's parasitics stayed whole. Four
of the added buffers read 32 to 144 ps early and two taken out 9 and 15 ps
off: OpenSTA keeps a net's SPEF only in part once the net gains or loses a
pin, and on a long leaf input net with a slow slew the new pin reads as
driven straight. So ``flow/eco_clock.tcl`` decides every leaf once, from the
arrivals before any change, and the result is judged on the next
extraction. Each leaf takes the whole number of buffers, added or taken out
of the balance's string, that makes the larger of its SS and FF errors least,
against the 95th percentile of the leaves at each corner (weighted by their
registers); a leaf can be made later, but without a string not earlier.
Modelled on route-20's arrivals, the targets' quantile traded the tail
against buffers: 0.90 left 60 registers over 50 ps at SS with 1,128
buffers, 0.95 none at either corner with 1,800. The changed cells are
legalized, their nets routed again, and the design goes through the ORFS
finish step, which extracts it, before ``flow/eco.tcl`` repairs timing.

rc-1: a clean build of the last commit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff`` on a clean checkout of commit "Record sign-off's clocks
check on route-20 before its ECO stage", the release candidate, with the
default 8 threads. Its tree stage printed the same balance as cts-20, its
global-route stage took 8,639 s and its detailed route 2,532 s, and its
finished database (6_final.odb) is the same file as route-21's (equal
SHA-1). Its ECO stage then read 182 setup and 70 hold failures (setup
-44.7 ps at SS, hold -18.0 ps at FF), repaired setup to +0.5 ps and hold to
its 10 ps margin with 11,676 hold buffers in the design (5.98% of the cell
area), legalized 1,112 cells and stopped at the end of the incremental
global route of its 3,841 changed nets with GRT-0116 (congestion). That
session set no routing layers or layer adjustments for the incremental
route; the same script had passed that point on route-20's database, and
whether the missing settings caused the congestion here was not tested
apart. ``make signoff`` ended there, 4 h 29 min after its start (5
minutes of it with the ECO session held while eco-4 routed, for memory). No
sign-off ran. The ECO sessions now read ``flow/route_layers.tcl``, and eco-2
to eco-4 passed the incremental global route.

eco-1: the step on route-20 (stopped)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The step on route-20's database read the leaves up to 81.6 ps from the
mean at SS (528 registers over 50 ps) and 64.1 ps at FF (449), set targets
of 696.0 and 375.4 ps, and added 1,821 buffers to 826 leaves and took out 3,
foreseeing every register within 31.5 ps of the mean at SS and 37.9 ps at
FF; 3,415 nets changed. It was started three times. The first start, run
beside route-21's detailed route and the release run's tree stage, was
ended by the kernel for want of memory in its detailed route (an ECO
session with its detailed route took 21 to 23 GB). The second had no
routing layers set for the incremental global route and was stopped; the
ECO sessions now read ``flow/route_layers.tcl`` as the global-route stage
does. The third one's detailed route stopped with DRT-1231 at
u_slots.g_slot[4].tree_q[0]/SE 20 minutes in, and, with that net's wire
destroyed, again at u_scheduler.candidate_bank_q[14]/SE 25 minutes later;
it was stopped in its third attempt.

Two sites of padding round each new cell (so that no new cell stood
against a register's pins) did not help: in a start of eco-2 with padding the route stopped with
DRT-1231 at u_buffer.g_entry[2].low_q[177]/SE at the start of its first pass.
The padding was taken out and that start stopped. (An earlier start of eco-2
ended at a Tcl error, its script having been edited while it ran.)

eco-2: the step on route-21
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff`` of the working copy on route-21's routed database (its
synthesis-to-finish results linked in, the stages before the ECO not run
again). The step read the leaves up to 129.5 ps from the mean at SS (777
registers over 50 ps by leaf means) and 102.0 ps at FF (565), set targets of
697.8 and 375.1 ps, and added 1,896 buffers to 828 leaves and took out 14,
foreseeing 65.4 ps at SS (138 over 50 ps) and 74.1 ps at FF (218): the late
leaves of the first port's entry-1 write side have no string to take out.
3,462 nets changed; since every stop so far had been at an SE pin, the
wires of the 463 nets at SE pins were destroyed too, to be routed again
from their guides. The route stopped
once with DRT-1231, at u_transmit.g_port[0].u_queue.g_entry[0].g_read_side
.entry_q[44]/D (a D pin this time), and its second attempt ended its 20
passes with 3,854 violations (2,055 shorts, 1,296 end-of-line keep-outs,
1,723 of them on M2 and 1,423 on M3, 2,570 on clock nets), the same from
the 4th pass to the 20th; the step took 36.5 minutes. The leaf nets were
among the changed nets, since their buffers had a new input, and were all
routed again. The repair step was stopped.

The own clock check on the step's extraction (with those violations in
it) reads:

.. list-table:: Own clock checks, route-21 before and after the step
   :header-rows: 1

   * - Item
     - route-21 (routed)
     - eco-2 after the step
   * - core_clk registers over 50 ps from the mean, SS / FF
     - 752 / 689
     - 8 / 0
   * - farthest from the mean, SS / FF (ps)
     - 131.3 / 122.1
     - 50.5 / 48.3 (FF PASS)
   * - insertion at SS (ps)
     - 595.6 to 784.0, mean 652.6
     - 653.4 to 752.9, mean 702.4
   * - insertion at FF (ps)
     - 335.2 to 505.0, mean 382.9
     - 381.5 to 459.4, mean 411.1
   * - tree skew at SS, groups 0 to 3 (ps)
     - 91.7, 47.4, 171.8, 96.9
     - 67.8, 34.1, 88.5, 87.0

The registers came closer than foreseen. The late leaves' shared input net
was among those routed again (its other leaves had new buffers on it),
which may explain it; the two routes of that net were not compared. The ECO sessions now unwire only the nets that a
kept cell left or joined, so that leaf nets keep their routes.

eco-3: the step with leaf nets kept
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The same step, with the ECO sessions unwiring only the nets that a kept cell
left or joined: 2,634 nets changed (724 wires destroyed, against 1,552), and
the 463 scan-enable nets as in eco-2. The route stopped once with DRT-1231 at
the same D pin as eco-2's, and its second attempt ended every one of its 20
passes at 2,041 violations (1,087 shorts, 657 end-of-line keep-outs; 732 on
M2 and 749 on M3); 1,477 of them involve one of the scan-enable nets routed
again. The step took 32.9 minutes. The own clock check on its extraction
reads SS 653.3 to 752.1 ps (mean 702.1), up to 50.0 ps from the mean, one
register over the bound (FAIL by that one), and FF 381.6 to 459.6 ps (mean
410.9), up to 48.7 ps, PASS; tree skew at SS 67.0, 34.3, 88.6 and 85.3 ps.
The scan-enable nets are no longer unwired, and the clock step routes the
whole design again from its guides, as ``signoff help closing`` reports
serving on another block; the repair step was stopped.

eco-4: the step with the whole design routed again
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The same step and changes as eco-3 (2,634 nets changed), without the
scan-enable nets, and then every signal wire destroyed (98,888) and the
design routed again from its guides. The route took eight passes, 39,558,
6,719, 5,317, 367, 35, 7, 7 and 0 violations (route-21's own detailed route:
39,278, 6,725, 5,167, 282, 8, 3, 2, 2, 0), with no DRT-1231 stop, and left 0
violations and 0 antenna nets; the step took 45.3 minutes on 8 threads.

.. list-table:: Own clock checks, route-21 before and after the step
   :header-rows: 1

   * - Item
     - route-21 (routed)
     - eco-3 (changed nets routed again)
     - eco-4 (whole design routed again)
   * - core_clk registers over 50 ps from the mean, SS / FF
     - 752 / 689
     - 1 / 0
     - 43 / 0
   * - farthest from the mean, SS / FF (ps)
     - 131.3 / 122.1
     - 50.0 / 48.7
     - 55.4 / 39.1
   * - insertion at SS (ps)
     - 595.6 to 784.0, mean 652.6
     - 653.3 to 752.1, mean 702.1
     - 644.2 to 747.1, mean 699.6
   * - insertion at FF (ps)
     - 335.2 to 505.0, mean 382.9
     - 381.6 to 459.6, mean 410.9
     - 376.2 to 448.1, mean 409.0
   * - tree skew at SS, groups 0 to 3 (ps)
     - 91.7, 47.4, 171.8, 96.9
     - 67.0, 34.3, 88.6, 85.3
     - 68.2, 34.9, 84.4, 86.3
   * - shift-edge offsets, SS / FF (ps)
     - 2,324 to 2,703 / 2,342 to 2,690, PASS
     - not read
     - 2,307 to 2,656 / 2,346 to 2,638, PASS
   * - routing violations after the step
     - 0
     - 2,041
     - 0

At FF the check passes; at SS 43 registers lie up to 5.4 ps beyond the
bound, the route's own variation (eco-3 and eco-4 differ only in what was
routed again) being of that size. The step is the fourth attempt at the
clock targets (after cts-14 with route-14, cts-15 and cts-16 with route-17
and route-18, cts-17 and cts-18 with route-20) and the first to come within
reach of the functional skew at both corners.

The repair step (``flow/eco.tcl``) then read 538 setup and 950 hold
failures on the step's extraction (setup -57.2 ps at SS, hold -56.2 ps at
SS and -50.0 ps at FF), against 182 and 70 on route-21 before the step: the
hold buffers of the repair after global route were placed for the old
skews. In 26.7 minutes it met setup (0.0 ps) and hold at its 10 ps margin at
both corners, with 14,251 hold buffers in the design (7.10% of the cell
area, under the 8% bar), and 7,996 nets changed. Its route of the changed
nets (the repair step still routed only those) stopped with DRT-1231 at
u_transmit.g_port[0].u_queue.g_entry[2].g_write_side.entry_q[545]/SE 34.5
minutes into the session and was run again; that routing, and the whole
sign-off after it, were running at landing, so no figure of them is
recorded here. Since every route of the changed nets alone has stopped so,
the repair step now routes the whole design again too, as the clock step
does; that has not yet run in the repair step.

eco-5's clock step against its plan
-----------------------------------

The step's plan for eco-5 (route-22) foresaw the registers within 59.8 ps
of the mean at SS (108 over 50 ps) and 70.4 ps at FF (188 over); the own
clock check on the step's extraction read 65.0 ps at SS (405 over) and
48.2 ps at FF (pass). All 405 registers over the bound at SS are early, and
every one hangs on a leaf that the step could lengthen (a BUFx12 driving
registers only). To see why the plan missed, each leaf's mean late
arrival at SS was read on route-22's extraction and on the step's (one
OpenSTA session each, the functional constraints, SS alone), with the
number of balance buffers ahead of it:

- Less the planned step (25.2 ps a BUFx4 added or taken out), the leaves
  moved by -9.3 ps on average (standard deviation 13.6 ps, from -97.7 to
  +16.6 ps over 878 leaves). The 44 leaves that the step left alone moved by
  -32.7 ps on average.
- The error is shared by the leaves of one gated subtree: the 25 leaves
  under u_transmit.g_port[0].u_queue.g_entry[1].g_write_side.entry_clock
  moved by -52.6 ps on average, those under g_entry[2] of the same queue by
  -36.1 ps, those under u_transmit.g_port[0].stage_clock by -19.2 ps;
  most subtrees lie between -12 and -2 ps.
- Part of it lies above the leaves: of 612 gate, mux and upper tree
  buffer pins read, the first-level buffers under those two write-side gates
  arrived 21.0 and 12.2 ps earlier after the step, whose buffers and
  routes changed only below them.
- clkbuf_leaf_3 under u_transmit.g_port[1].g_entry[0].entry_clock, 663.3 ps
  before the step, got one buffer and arrived at 631.7 ps; clkbuf_leaf_19
  under g_entry[2] of the first transmit queue's write side lost one and
  went from 728.6 to 635.0 ps.

So the leaves' arrivals move with the routes and loads of the nets above
them, which the step changes (a BUFx4 input in place of a BUFx12 input on
each changed parent, and every wire routed again) but does not time. What
was not tried: a second pass of the step on its own extraction, which
would measure and correct these errors (about 45 minutes more a run); and
keeping the wires of the clock nets that the step does not change, so that
the whole route moves fewer of them. Neither has run.

A second pass of the step (clock2)
----------------------------------

The step was run a second time on its own result (route-22 after eco-5's
clock step, in the s8 build; ``flow/eco_clock.tcl`` unchanged, its source
the first pass's extraction, 6 threads), then extracted by the ORFS finish
step and read by ``scripts/clock_report.tcl`` at both corners and in both
modes. It is a trial by hand, not a stage of the flow.

- It measured the first pass's result as the own check had (SS mean
  695.4 ps, up to 63.7 ps from it, 402 registers over 50 ps; FF up to
  42.4 ps, none over), planned 612 buffers on 525 leaves and one taken out,
  and foresaw 20.1 ps at SS and 20.8 ps at FF. It changed 1,115 nets,
  routed the whole design again to 0 violations and took 57.1 minutes.
- Read after extraction: registers up to 68.8 ps from the mean at SS (182
  of 17,205 over 50 ps, FAIL; the first pass 65.0 ps and 405) and 31.8 ps
  at FF (PASS; the first pass 48.2 ps); shift-edge offsets 2,312 to
  2,662 ps at SS and 2,353 to 2,633 ps at FF (PASS).
- Against its plan, the leaves moved by +0.9 ps on average (standard
  deviation 6.3 ps, against 13.6 ps in the first pass), from -48.6 to
  +15.1 ps. The latest misses are one subtree: the six leaves
  clkbuf_leaf_14 to 19 under u_transmit.g_port[0].u_queue.g_entry[0].
  g_write_side.entry_clock, left unchanged by both passes, came 41 to 49 ps
  earlier (648.2 to 654.0 ps), while that gate and its first-level buffers
  arrived 1.0 to 7.6 ps later than before. The drop lies in the nets
  between the first-level buffers and those leaves, which the pass routed
  again because other leaves on them gained a buffer.

A second pass halves the error of the plan but does not bound it: a net of
the tree that is routed again can move its leaves by tens of picoseconds,
so the next attempt is to keep the routes of the tree's upper nets (route
them first, with a rule that keeps them from detouring, and leave them in
place when the design is routed again). That has not run.
