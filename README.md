# Wetherby-RFE

Wetherby-RFE is the relay multicast forwarding engine of a two-port 400 Gb/s
NIC. It receives chunks of up to one slot on a 512-bit AXI4-Stream port,
stores them in a 64 KB buffer of twelve SRAM macros, and sends a copy to each
child of the chunk's tree over two 512-bit transmit ports, replaying a copy
when a child returns a NACK. Every 64-bit lane carries a (72,64) SEC-DED code
from the receive port to the transmit ports. Software sets up the trees and
reads counters over AHB-Lite on its own clock. The block is one flat level,
`wetherby`, in ASAP7 at 1.0 GHz, with `SLOTS` = 32 slots of 2 KB.

![Layout of wetherby at run rc-3, registers coloured by unit](runs/rc-3.png)

Layout at run rc-3 (clean build, `make signoff`): the four macro columns
stand on the south edge, each column's macros two rows apart, with the
receive unit (blue) and channel L's write path (purple) on the west, the
slot table (red) across the north of the middle, the control registers
(pink) in the middle, and the transmit unit (brown) in the east and reaching
into the middle. Grey cells are logic that synthesis no longer names by
unit, and fill.

**Status: not signed off, and release 1.0 is not made.** The last whole
sign-off ran on rc-3, a clean build by `make signoff` (stages up to detailed
routing built in rc-2's build folder from the commit "Global-route hook
comment: route-21's repair call was setup and hold together", whose inputs
to those stages no later commit changes; the ECO stage, sign-off and own
checks at the commit "ECO setup margin round bounded at 150 iterations";
runs/hold-eco.rst). Its sign-off ended SIGNOFF FAIL with 22 checks passed,
among them bench, coverage, mutants, gatesim, equiv, rtl, crossings, power,
ir and the goals. Routing, drc and lvs failed only on their pending rows,
which that run read before they were removed (each check's own items
passed: no router violation, no judged deck marker, LVS clean). Slack,
clocks, electrical and record stayed open with the figures below. A second
whole run of the command on the same database, with `--record`, ended
SIGNOFF OPEN with only slack, clocks and electrical open (see Exit
criteria).

Since rc-3 the ECO stage ends with a trim step (`flow/eco_trim.tcl` and
`flow/eco_trim_route.tcl`) that routes only the nets it changes, so that the
clock tree's other wires stay as measured. Its run trim-3, on rc-3's
repair-step result in rc-3's build folder, brought the registers to within
-42.1 and +63.4 ps of the mean clock arrival at SS with one register over
50 ps (rc-3: 439 over), within 50 ps at TT and FF, the worst register clock
slew at TT to 55.4 ps (rc-3: 115.1 ps), and setup at SS to +4.7 ps, with 0
router violations (stage reports and clock arrivals on its extraction, one
corner a session; runs/eco-trim.rst). Sign-off's slack and electrical
checks, run alone on trim-3, pass every item but one: hold -10.2 ps at FF in
capture mode on scan_en to u_test.g_group[0].scan_enable_q, the register
that the step left 63.4 ps late. No whole sign-off of trim-3 has run, and
the step has since changed for that register and for hold endpoints under
the margin (not yet run).

A whole `make signoff` takes about seven hours on 8 threads (rc-2 and
rc-3: synthesis to global route about 73 minutes, detailed routing 42, the
ECO stage about 3 hours with its extractions, the sign-off 44 minutes, then
the scan-shift variant, the own checks and the hand-off views). The ECO stage tunes the
clock leaves on the routed SPEF, then repairs setup by sizing and hold once
at both corners on extracted parasitics, with the kit's delay cells freed
for that repair, and routes the whole design again each time; the trim step
then mends what that route left, routing only what it changes. The remaining
misses are small and recorded in runs/hold-eco.rst and runs/eco-clock.rst:
one hold endpoint at FF and 30 transmit outputs at SS that the final whole
route moved past the repair's margins, eight pins over the slew limit
(the worst on a delay cell's output), and the clock targets, which the clock
step misses because each whole route moves the leaves of some gated
subtrees by tens of picoseconds.

The frozen RTL measures 11,481 um² of standard cells after synthesis at
freeze (12,737 um² once every flip-flop is a scan flop) and 25,153 um² of
macros. At 56% utilization and 1.2:1 this gives a core of 284.796 x 237.330
um and a die of 289.116 x 241.650 um, which `flow/config.mk` fixes. The
revised RTL synthesizes to 11,017 um² of standard cells, 77 um² (0.7%) less
than the frozen RTL with the same flow settings (11,094 um²). After the tree
and its repair the cells cover 13,945 um² (run cts-14), 58.3% of the core
with taps and macros (route-14).

## Exit criteria

The five exit criteria of the requirements, against the last whole sign-off
(rc-3, clean build):

| Criterion | Met | Figure | Run |
|---|---|---|---|
| Setup and hold in all three modes at both corners | no | register setup passes at every corner; output setup -21.7 ps at SS on 30 transmit outputs; hold -4.4 ps at FF on one scan input in each mode, passing at SS and TT | rc-3 sign-off |
| IR drop on both workloads | yes | functional 1.84% on VDD and 2.34% on VSS at 122.5 mW; scan shift 0.44% VDD and 0.44% VSS at 43.7 mW | rc-3 sign-off |
| Shift-edge offset, 2.5 ns within 0.25 ns | yes | 2,334 to 2,650 ps at SS and 2,367 to 2,625 ps at FF, at the flops of the final database | rc-3 (`make signoff-checks`) |
| Final-netlist latency and throughput | yes | first beat after 10 cycles (at most 12); 1000, 667 and 500 beats per 1,000 cycles at fanouts two, three and four | rc-3 gatesim |
| Vt mix and hold-buffer share | yes | SLVT 4.96% of cells (at most 28%); hold cells 4.00% of cell area (under 8%) | rc-3 (`scripts/check_area.tcl`) |

A second whole run of the command on rc-3's database, with `--record` and
the pending list without the routing, drc, lvs and record rows, ended
**SIGNOFF OPEN**: 25 checks passed, routing, drc and lvs among them, and only
slack, clocks and electrical stayed open, each on its pending row (record is
not applicable in a `--record` run, which renewed `runs/signoff.csv`). Only
SIGNOFF PASS is signed off.

## Targets and results

Each figure names the run that gave it. Bench figures come from `make bench`
on the committed RTL; flow figures from the runs recorded in
[runs/runs.rst](runs/runs.rst).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Receive beats per 1,000 cycles, fanout 2 | 1000 | 1000 at RTL and on the final netlist | bench `test=workload`; rc-3 gatesim |
| First receive beat to first transmit beat | at most 12 cycles | 10 at RTL and on the final netlist | bench; rc-3 gatesim |
| Receive beats per 1,000 cycles, fanout 3, random lengths | at least 666 | 667 at RTL and on the final netlist | bench `test=odd_fanout`; rc-3 gatesim |
| Receive beats per 1,000 cycles, fanout 4, random lengths | at least 500 | 500 at RTL and on the final netlist | bench `test=fanouts`; rc-3 gatesim |
| Coverage of lines and branches | 90% | 100% and 100% | rc-3 sign-off |
| Mutants caught | 85% and 70% | 96.7% and 100% | rc-3 sign-off |
| Setup and hold, all modes and corners, routed | 0 | output setup -21.7 ps at SS (30 outputs); hold -4.4 ps at FF (1 endpoint in each mode); register setup and hold at SS and TT pass (listed miss) | rc-3 sign-off |
| Slew, capacitance and fanout | Liberty and SDC limits | 8 pins over 320 ps at SS, worst 348.5 ps at a delay cell's output; capacitance passes (listed miss) | rc-3 sign-off |
| Port skew at port registers and clock pin slew | 50 ps and 60 ps | port registers up to 60.2 ps from the mean clock arrival at SS (64 of 3,187 over 50 ps) and 50.9 ps at TT (6 over), pass at FF; clock pins up to 115.1 ps of slew at TT (11 of 17,313 over 60 ps), worst at u_transmit.g_port[0].error_slot_q[0] (listed miss) | rc-3 sign-off |
| Functional skew over core_clk registers | within 50 ps of the mean (specification, section 8.2) | final database: 63.8 ps at SS (439 of 17,205 over) and 47.7 ps at FF (pass); a second pass of the clock step on eco-5's result read 68.8 ps at SS and 31.8 ps at FF (listed miss) | rc-3 (`make signoff-checks`); clock2 |
| Placed standard cells | about 50,000 | 93,901 after the ECO (14,158 um², taps and macros apart; 5,554 of them hold cells) | rc-3 sign-off |
| Utilization at the outline | 56% | 58.58% | rc-3 (`scripts/check_area.tcl`) |
| Die area | at most 69,870 um² | 69,865 um² | rc-3 sign-off (goals) |
| Global-route overflow | 0 | 0 | rc-2 global route (rc-3's stages up to detailed routing) |
| Router violations and deck markers | 0 | 0 router violations, 0 judged deck markers, LVS clean | rc-3 sign-off |
| Hold-buffer share | under 8% of cell area | 4.00% (5,554 cells, 566.5 um²) | rc-3 (`scripts/check_area.tcl`) |
| Static IR drop, both workloads | 2.4% | functional 1.84% VDD and 2.34% VSS at 122.5 mW; scan shift 0.44% VDD and 0.44% VSS at 43.7 mW | rc-3 sign-off |
| Shift-edge offset between groups | 2.5 ns within 0.25 ns | 2,334 to 2,650 ps at SS and 2,367 to 2,625 ps at FF, at the flops of the final database | rc-3 (`make signoff-checks`) |
| Equivalence with the synthesized netlist | every register and output | pass | rc-3 sign-off |
| Scan chains | 16, within 2% | 1,080 to 1,085 flops (0.46%); all 16 flush on the final netlist | rc-3 (`make signoff-checks`) |
| SLVT share | at most 28% of cells | 4.96% (4,661 of 93,901 cells) | rc-3 (`scripts/check_area.tcl`) |

After the ECO the design holds 93,901 cells (rc-3), 88% over the planned
50,000, of which 5,554 are hold cells. `SLOTS` was set to 32,
the value nearest the plan, after synthesis at 64 slots gave 109,268 cells
(run place-1). The transmit ports' 576-bit queues and output registers and
the slot table make up most of the difference.

Open items, each with its figure, stand in `signoff/pending`. Weaknesses that
no check fails on yet:

- The shift groups are balanced by moving register arrays to a neighbouring
  group's clock, and in a trial placement of that RTL the placer put some of
  them outside their group's region (the group 0 chunk fields in channel H),
  so the groups are not contiguous regions. Nothing in the floorplan holds
  them there, and place-8 has not been measured for it.
- At RTL no port belongs to shift group 2, so the bench cannot see a fault in
  shift_clk2 alone. The sign-off's gatesim runs the twelve bench runs on
  the final netlist (all pass at route-11); the scan-fill workload has run
  there only as the power workload of the shift variant.
- When a tree-table write meets an allocation, the bench accepts either slot
  that the two masks allow. The three-removal and core-reset coverage tests
  are timed sweeps that an RTL pipeline change could move out of their
  windows; the coverage check would then show it.
- The slot-table model runs in three bounded configurations and leaves out
  multi-beat chunks, more than one credit a port, bank identities and stale
  events at the port. Its counterexample cases in `tests/cases/` are not
  driven by the bench.
- One mutant survives the bench (sign-off run mutants-s3, 29 of 30 and 20 of
  20 caught). It holds low the test enable of the clock gate on slot 27's
  chunk fields, which changes the design only in scan shift, when test_mode
  and shift group 0's scan enable are both 1. There the RTL has no scan path
  and the interface defines no functional output. The core reset that follows
  test mode opens that gate and clears the generation, and the other fields
  are loaded at the slot's next allocation before anything reads them, so no
  port or register tells the mutant apart. The sign-off's analysis that sets
  such mutants aside did not finish within its time limit. Only a shift of
  the stitched netlist with the mutation could show the fault, and none has
  been simulated.
- The bench case that catches a lone port taking the wrong copy (run
  `backpressure`) depends on three chunks arriving back to back with the
  write buffer empty. A change of the scheduler's pipeline can leave it
  passing on a correct design without catching that fault; the mutants run
  would then show the survivor again.
- The test-mode check of run `resets` allows up to six beats with data per
  port after test mode is entered, a bound reasoned from the port credits
  and not given by the specification (four were seen).
- The fanout three and four figures read 666 or 667 and 500 over seeds 1 to 25,
  and the fanout four figure has no margin: a seed that loses one beat in
  8,000 cycles reads 499.
- The comment on PORT_CREDITS in `rtl/wetherby_pkg.sv` still names a skid
  register, which the two output registers replaced.
- The ECO's second setup round is meant to stop after 150 iterations, but in
  rc-3 its iteration count passed 150 and the round ended on its own after
  16.7 minutes; `-max_iterations` does not bound it as written.
- The ECO's hold repair stalls on a few scan inputs (RSZ-0064) and spends
  buffers elsewhere meanwhile; the endpoint fix after it mends the
  endpoints, but the stall's cause has not been found.
- The `signoff` command reads `signoff/pending` when a run starts, so a row
  removed during a run still counts in that run (rc-3's first sign-off).
- The trim step times the port budgets against the reference register that
  the constraints chose on its source extraction, while the extracted result
  is timed against the register nearest the new mean: trim-1 and trim-3 read
  output setup and input hold 5 to 20 ps worse once extracted than in the
  step's session.
- In trim-3 the endpoint hold fix acted only on failing endpoints, and an
  input path that sat at +0.5 ps before the step read -6.0 ps at FF in the
  stage report (sign-off's check passes it); it now acts below the margin,
  which no whole run of the step has tried yet.
- In trim-3 a register that no leaf of its own tree reached within 30 um was
  buffered where it stood, which made u_test.g_group[0].scan_enable_q 43 ps
  later at SS; such a register is now placed beside the nearest leaf of its
  tree, which lengthens its data nets (not yet run as a whole step).
- In the trim step the detailed router stalls at the same violations when
  the nets named in them are routed again in the same session (trim-2); a
  session of its own cleared them in trim-1's and trim-3's designs, for a
  reason not found.

## Use

The project needs these installed tools: the `signoff` command (the project's
sign-off), OpenROAD-flow-scripts with OpenROAD and the ASAP7 platform
(`FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus Verilog, rumur (for
`make model`), Python 3 with pytest, jq, and the KLayout Python module (for the
placement picture).

| Command | What it does |
|---|---|
| `make lint` | Verilator lint and a Yosys elaboration of the RTL |
| `make bench` | the twelve testbench runs, judged as the sign-off judges them |
| `make bench-four-state` | Icarus run in which no control output may be unknown after reset |
| `make model` | the two Murphi models and their expected-failure variants (outside CI) |
| `make model-test` | tests of the Python reference model |
| `make synth`, `make floorplan`, `make place` | the flow stage by stage, each restarting from the last saved database |
| `make flow-check` | holds the placed design to the floorplan and scan targets |
| `make early` | `signoff run --early` on the placed database |
| `make scan-sim` | flushes all 16 scan chains of the stitched netlist in Icarus |
| `make cts`, `make route-global`, `make route`, `make finish` | clock tree with its leaves balanced at global-route parasitics; global route with repair, detailed route, fill and GDS |
| `make eco` | repair of the routed design of `FLOW_VARIANT` through the variants `FLOW_VARIANT-clock` and `FLOW_VARIANT-eco` into `FLOW_VARIANT-trim`, which sign-off reads |
| `make signoff` | the flow to GDS, the ECO stage, the whole `signoff run` of the ECO's result in both workload variants, the project's own checks and the hand-off views |
| `make handoff`, `make handoff-negative` | the views for chip integration from the signed-off database, and each of their checks on a bad input |
| `make signoff-checks`, `make signoff-checks-negative` | the project's own checks on the final database, and each on a bad input |
| `make bench-seeds`, `make bench-scan-fill` | every bench run at seeds 1 to 25; the scan-shift power workload |
| `make group-count` | flip-flops per shift group from a synthesized netlist |
| `make bumps` | rewrites the IR-drop feed points from the floorplan |
| `bash .ci/run` | the landing checks: sign-off's lock, design, bench, coverage and mutants, the model tests, the four-state run, the seed sweep and the flow through placement |

The sign-off configuration is `signoff/wetherby.toml`, which includes the
locked limits `signoff/wetherby.limits.toml`, the bump feed points and the
power workload of the variant (`-D workload=func` or `shift`). Only SIGNOFF
PASS from the `signoff` command is signed off; the project's own scripts
measure only what the command does not (utilization, SLVT and hold-buffer
shares, chain balance, shift-edge offset, clock trees, the scan flush of the
final netlist and the four-state run).

## Hand-off views

`make handoff` writes the views for chip integration into `build/handoff`
from the final database of `HANDOFF_VARIANT` (default `FLOW_VARIANT`) and
both sign-off runs: the GDS, the netlist with and without supply pins, the
abstract LEF, Liberty models at SS and FF (one session a corner, from the
functional constraints without the port driving cell), SPEF at SS, TT and
FF, the SDC of each mode, the scan chain description, the timing and IR-drop
reports and the bench figures on the final netlist, with a manifest naming
the run and the commit. It rebuilds nothing and stops on a missing input. It
checks that the database, GDS and constraints are those the sign-off judged,
and reads the abstract and the models back. On route-11 it wrote every view
in 4 min 20 s (`-j4`). The models carry no derates or clock uncertainty,
and they exist for the functional mode only.

## Documents

- `doc/specification.rst`: Wetherby-RFE Specification
- `doc/interface.rst`: Wetherby-RFE Interface Description (ports, formats,
  registers, resets)
- `doc/design_review.rst`: Wetherby-RFE Design Review
- `doc/integration.rst`: Wetherby-RFE Integration Notes (views, pins,
  clocks, resets, test procedure, supply and open items)
- `runs/runs.rst`: the run table and the record of each run
