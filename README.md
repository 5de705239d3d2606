# Wetherby-RFE

Wetherby-RFE is the relay multicast forwarding engine of a two-port 400 Gb/s
NIC. It receives chunks of up to one slot on a 512-bit AXI4-Stream port,
stores them in a 64 KB buffer of twelve SRAM macros, and sends a copy to each
child of the chunk's tree over two 512-bit transmit ports, replaying a copy
when a child returns a NACK. Every 64-bit lane carries a (72,64) SEC-DED code
from the receive port to the transmit ports. Software sets up the trees and
reads counters over AHB-Lite on its own clock. The block is one flat level,
`wetherby`, in ASAP7 at 1.0 GHz, with `SLOTS` = 32 slots of 2 KB.

![Layout of wetherby at run eco-5, registers coloured by unit](runs/eco-5.png)

Layout at run eco-5 (route-22 after the ECO stage): the four macro columns
stand on the south edge, each column's macros two rows apart, with the
receive unit (blue) and channel L's write path (purple) on the west, the
slot table (red) across the north of the middle, the control registers
(pink) in the middle, and the transmit unit (brown) in the east and reaching
into the middle. Grey cells are logic that synthesis no longer names by
unit, and fill.

**Status: not signed off, and release 1.0 is not made.** The last whole
sign-off ran on eco-5: `make signoff` of the commit "Hold repair moves from
the repair after global route to the ECO stage", in a checkout whose stages
up to the clock tree were route-21's (the same tree as a clean build gives;
runs/hold-eco.rst), so it is not a clean build. Its verdict is SIGNOFF FAIL: 20
checks passed, among them bench, coverage, mutants, gatesim, equiv, crossings,
ir, power and the goals; routing, drc and lvs failed on one crowded window
(54 router violations, 6 deck markers, 6 shorts), record failed because
`runs/signoff.csv` still holds route-14's figures, equiv failed only on its
stale pending row (now removed), and slack, clocks and electrical stayed
open with the figures below.

A whole `make signoff` now takes about six and a half hours on 8 threads
(synthesis to global route 73 minutes in rc-2, detailed route 39, the ECO
stage about 3 hours, the sign-off about 50 minutes): the repair after global
route mends slew, capacitance and setup only (28 minutes, against 2 h 29 min
with hold),
and the ECO stage tunes the clock leaves on the routed SPEF, repairs hold
once at both corners on extracted parasitics, and routes the whole design
again each time. The remaining misses come from two causes, both recorded
in runs/hold-eco.rst: the detailed route varies the leaves' arrivals by tens
of picoseconds from run to run (registers up to 65.0 ps from the mean at SS
after the clock step of eco-5, 55.4 ps in eco-4, against the 50 ps of the
specification), and the receive inputs need about 100 ps of hold delay each
at SS, whose buffer chains crowd the west edge until the ECO's route leaves
54 violations there. A clean release candidate (rc-2) of the commit
"Global-route hook comment: route-21's repair call was setup and hold
together" was past its global route at landing and had not finished.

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
(eco-5, not a clean build):

| Criterion | Met | Figure | Run |
|---|---|---|---|
| Setup and hold in all three modes at both corners | no | setup -24.4 ps at SS (157 endpoints) and -8.8 ps on 27 outputs; hold -8.5 ps at TT and -18.0 ps at FF on one scan input | eco-5 sign-off |
| IR drop on both workloads | yes | functional 1.94% on VDD and 2.36% on VSS at 124.4 mW; scan shift 0.44% and 0.45% at 43.9 mW | eco-5 sign-off |
| Shift-edge offset, 2.5 ns within 0.25 ns | yes | 2,334 to 2,650 ps at SS, 2,362 to 2,626 ps at FF, at the flops of the final database | eco-5 (`make signoff-checks`) |
| Final-netlist latency and throughput | yes | first beat after 10 cycles (at most 12); 1000, 667 and 500 beats per 1,000 cycles at fanouts two, three and four | eco-5 gatesim |
| Vt mix and hold-buffer share | yes | SLVT 4.18% of cells (at most 28%); hold buffers 5.31% of cell area (under 8%) | eco-5 (`scripts/check_area.tcl`) |

## Targets and results

Each figure names the run that gave it. Bench figures come from `make bench`
on the committed RTL; flow figures from the runs recorded in
[runs/runs.rst](runs/runs.rst).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Receive beats per 1,000 cycles, fanout 2 | 1000 | 1000 at RTL and on the final netlist | bench `test=workload`; eco-5 gatesim |
| First receive beat to first transmit beat | at most 12 cycles | 10 at RTL and on the final netlist | bench; eco-5 gatesim |
| Receive beats per 1,000 cycles, fanout 3, random lengths | at least 666 | 667 at RTL and on the final netlist | bench `test=odd_fanout`; eco-5 gatesim |
| Receive beats per 1,000 cycles, fanout 4, random lengths | at least 500 | 500 at RTL and on the final netlist | bench `test=fanouts`; eco-5 gatesim |
| Coverage of lines and branches | 90% | pass (100% and 100% at route-14) | eco-5 sign-off; route-14 |
| Mutants caught | 85% and 70% | pass (29 of 30 and 20 of 20 at route-14) | eco-5 sign-off; route-14 |
| Setup and hold, all modes and corners, routed | 0 | setup -24.4 ps at SS (157 endpoints), output setup -8.8 ps (27 outputs), hold -8.5 ps at TT (1) and -18.0 ps at FF (14 to 16, one scan input); shift and capture setup pass (listed miss) | eco-5 sign-off |
| Slew, capacitance and fanout | Liberty and SDC limits | 5 pins over 320 ps at SS, worst 327.6 ps; capacitance passes (listed miss) | eco-5 sign-off |
| Port skew at port registers and clock pin slew | 50 ps and 60 ps | port registers up to 61.6 ps from the mean clock arrival at SS (64 of 3,187 over 50 ps) and 52.1 ps at TT (23 over), pass at FF; clock pins up to 114.7 ps of slew at TT (11 of 17,313 over 60 ps), worst at u_transmit.g_port[0].error_slot_q[0] (listed miss) | eco-5 sign-off |
| Functional skew over core_clk registers | within 50 ps of the mean (specification, section 8.2) | final database: 65.2 ps at SS (386 of 17,205 over) and 48.7 ps at FF (pass); after the ECO's clock step 65.0 and 48.2 ps; eco-4 after its clock step 55.4 and 39.1 ps (listed miss) | eco-5 (`make signoff-checks`, and `scripts/clock_report.tcl` after the clock step); eco-4 |
| Placed standard cells | about 50,000 | 98,793 after the ECO (14,350.8 um², taps and macros apart; 10,446 of them hold buffers) | eco-5 (stage report) |
| Utilization at the outline | 56% | 58.86% | eco-5 (`scripts/check_area.tcl`) |
| Die area | at most 69,870 um² | 69,865 um² | eco-5 sign-off (goals) |
| Global-route overflow | 0 | 0 | route-22 |
| Router violations and deck markers | 0 | 54 router violations and 6 deck markers, all but one in one 11 by 10 um window at the west edge (listed miss) | eco-5 sign-off |
| Hold-buffer share | under 8% of cell area | 5.31% (10,446 buffers, 761.5 um²) | eco-5 (stage report) |
| Static IR drop, both workloads | 2.4% | functional 1.94% VDD and 2.36% VSS at 124.4 mW; scan shift 0.44% VDD and 0.45% VSS at 43.9 mW | eco-5 sign-off |
| Shift-edge offset between groups | 2.5 ns within 0.25 ns | 2,334 to 2,650 ps at SS and 2,362 to 2,626 ps at FF (pass) | eco-5 (`make signoff-checks`) |
| Equivalence with the synthesized netlist | every register and output | pass | eco-5 sign-off |
| Scan chains | 16, within 2% | 1,080 to 1,085 flops (0.46%); all 16 flush on the final netlist | eco-5 (`make signoff-checks`) |
| SLVT share | at most 28% of cells | 4.18% (4,129 of 98,793 cells) | eco-5 (`scripts/check_area.tcl`) |

After the ECO the design holds 98,793 cells (eco-5), 98% over the planned
50,000, of which 10,446 are hold buffers. `SLOTS` was set to 32,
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
| `make eco` | repair of the routed design of `FLOW_VARIANT` into the variant `FLOW_VARIANT-eco` |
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
