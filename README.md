# Wetherby-RFE

Wetherby-RFE is the relay multicast forwarding engine of a two-port 400 Gb/s
NIC. It receives chunks of up to one slot on a 512-bit AXI4-Stream port,
stores them in a 64 KB buffer of twelve SRAM macros, and sends a copy to each
child of the chunk's tree over two 512-bit transmit ports, replaying a copy
when a child returns a NACK. Every 64-bit lane carries a (72,64) SEC-DED code
from the receive port to the transmit ports. Software sets up the trees and
reads counters over AHB-Lite on its own clock. The block is one flat level,
`wetherby`, in ASAP7 at 1.0 GHz, with `SLOTS` = 32 slots of 2 KB.

![Layout of wetherby at run route-11, registers coloured by unit](runs/route-11.png)

Layout at run route-11: the four macro columns stand on the south edge,
with the receive unit (blue) and channel L's write path (purple) on the
west, the slot table (red) across the north of the middle, the control
registers (pink) in the middle, and the transmit unit (brown) in the east
and reaching into the middle. Grey cells are logic that synthesis no longer
names by unit, and fill.

**Status: not signed off.** The RTL is frozen at the commit "Present each
transmit port from two output registers in turn": later RTL changes need a
reason from a report, a review or a failing test. The design has been
routed and streamed, and the whole sign-off has run on it in both workload
variants (run route-11, `FLOW_VARIANT=grtonly`). Function holds on the
final netlist (gatesim, equiv, rtl and lvs pass, and every scan chain
flushes), but the routed design misses setup by 270 ps and hold by 169 ps,
857 pins exceed the slew limit at SS, registers on port paths are up to
112 ps from the mean clock arrival against 50 ps, the functional IR drop
reaches 6.1%, and the grid's via arrays break the deck's V6 spacing
(SIGNOFF FAIL: routing, ir, drc, slack, clocks, electrical). Every miss stands in
`signoff/pending` with its figure. The variant grtonly leaves out the
flow's repair after global route, which in run cts-9 had not finished
after an hour; the ECO stage that is to repair the routed design (`make
eco`) has not yet completed a run.

The frozen RTL measures 11,481 um² of standard cells after synthesis
(12,737 um² once every flip-flop is a scan flop) and 25,153 um² of macros.
At 56% utilization and 1.2:1 this gives a core of 284.796 x 237.330 um and a
die of 289.116 x 241.650 um, which `flow/config.mk` fixes. After placement
the cells cover 13,021 um² (run place-8), and 14,453 um² after the tree and
its repair (run cts-11).

## Targets and results

Each figure names the run that gave it. Bench figures come from `make bench`
on the committed RTL; flow figures from the runs recorded in
[runs/runs.rst](runs/runs.rst).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Receive beats per 1,000 cycles, fanout 2 | 1000 | 1000 | bench `test=workload` |
| First receive beat to first transmit beat | at most 12 cycles | 10 | bench, every run that measures it |
| Throughput at fanouts 1, 3, 4, 8 | min(1, 2/F) | met within one slot of beats per window | bench `test=fanouts`, `test=odd_fanout` |
| Throughput at fanouts 3 and 4, random lengths | 2/F | 0.6633 and 0.4992 (estimate) | `make model-test`, listed miss |
| Coverage of lines and branches | 90% | 100% and 100% | `signoff run --only coverage` |
| Mutants caught | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 | sign-off run mutants-s3 |
| Setup slack at SS, functional, after placement | -50 ps or better | -0.8 ps (3 endpoints) | place-8 |
| Setup and hold, all modes and corners, routed | 0 | setup -270 ps (func, SS, 2,241 endpoints), output setup -124 ps; hold -162 ps at SS and -169 ps at TT and FF (up to 2,802 endpoints); capture and shift setup met | route-11, sign-off |
| Placed standard cells | about 50,000 | 86,272; 100,342 after the tree and repair | place-8, cts-11 |
| Utilization at the outline | 56% | 56.9% placed, 59.0% routed | place-8, route-11 (`make signoff-checks`) |
| Outline | near 1.2:1 | 284.8 x 237.3 um core | place-8 |
| Global-route overflow | 0 | 0 (9 min 25 s, 1,438 mm) | route-11 |
| SLVT share | at most 28% of cells | 4.2% placed, 4.51% routed | place-8, route-11 |
| Hold-buffer share | under 8% of cell area | 5.05% (10,003 buffers; repair stopped at its bound) | route-11 |
| Static IR drop, both workloads | 2.4% | functional 6.12% VDD and 4.47% VSS (listed miss); scan shift 1.60% | route-11, sign-off |
| Scan chains | 16, within 2% | 1,075 to 1,079 flops (0.37%); all 16 flush on the final netlist | place-8, route-11 |
| Shift-edge offset between groups | 2.5 ns within 0.25 ns | 2,310 to 2,697 ps at SS after the tree; 2,125 to 2,813 ps at SS routed (listed miss) | cts-11, route-11 |
| DRC, LVS | clean | not run | |

The placed design is 73% over the planned 50,000 cells. `SLOTS` was set to 32,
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
| `make cts`, `make route-global`, `make route`, `make finish` | clock tree and repair, global and detailed route, fill and GDS |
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
