# Wetherby-RFE

Wetherby-RFE is the relay multicast forwarding engine of a two-port 400 Gb/s
NIC. It receives chunks of up to one slot on a 512-bit AXI4-Stream port,
stores them in a 64 KB buffer of twelve SRAM macros, and sends a copy to each
child of the chunk's tree over two 512-bit transmit ports, replaying a copy
when a child returns a NACK. Every 64-bit lane carries a (72,64) SEC-DED code
from the receive port to the transmit ports. Software sets up the trees and
reads counters over AHB-Lite on its own clock. The block is one flat level,
`wetherby`, in ASAP7 at 1.0 GHz, with `SLOTS` = 32 slots of 2 KB.

![Placement of wetherby, registers coloured by unit](runs/place-5.png)

Placement at run place-5: the four macro columns stand on the south edge,
with the receive unit (blue) on the west, the slot table (red) in the middle,
the buffer write path (purple) and scheduler (green) in the channels, and the
transmit unit (brown) to the east. Grey cells are logic that synthesis no
longer names by unit.

**Status: not signed off.** The RTL and its testbench are complete and pass.
The design has been placed, and a first clock tree has been taken to global
route without timing repair (run cts-trial). It has not been routed in
detail, streamed or run through a whole sign-off. The RTL is not frozen.

## Targets and results

Each figure names the run that gave it. Bench figures come from `make bench`
on the committed RTL; flow figures from the runs recorded in
[runs/runs.rst](runs/runs.rst).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Receive beats per 1,000 cycles, fanout 2 | 1000 | 1000 | bench `test=workload` |
| First receive beat to first transmit beat | at most 12 cycles | 10 | bench, every run |
| Throughput at fanouts 1, 3, 4, 8 | min(1, 2/F) | met within one slot of beats per window | bench `test=fanouts`, `test=odd_fanout` |
| Throughput at fanouts 3 and 4, random lengths | 2/F | 0.6633 and 0.4992 (estimate) | `make model-test`, listed miss |
| Setup slack at SS, functional, after placement | -50 ps or better | -7.5 ps (one endpoint) | place-6 |
| Setup and hold, all modes and corners, routed | 0 | not routed; -705 ps setup and -653 ps hold at global route before repair | cts-trial |
| Placed standard cells | about 50,000 | 85,733 | place-5 |
| Utilization at the outline | 56% | 56.7% | place-5 |
| Outline | near 1.2:1 | 284.8 x 237.3 um core | place-5 |
| Global-route overflow | 0 | 0 | place-5, cts-trial |
| SLVT share | at most 28% of cells | 5.0% | place-5 |
| Hold-buffer share | under 8% of cell area | not measured; repair stopped at 11,431 buffers | cts-trial |
| Static IR drop, both workloads | 2.4% | not run | |
| Scan chains | 16, within 2% | 16 chains of 490 to 1,941 flops, all flush | place-3, `make scan-sim`, listed miss |
| Shift-edge offset between groups | 2.5 ns within 0.25 ns | group 0 to 1: -174 ps at SS, before repair | cts-trial |
| DRC, LVS | clean | not run | |

The placed design is 71% over the planned 50,000 cells. `SLOTS` was set to 32,
the value nearest the plan, after synthesis at 64 slots gave 109,268 cells
(run place-1). The transmit ports' 576-bit pipeline and skid registers and the
slot table make up most of the difference.

Open items, each with its figure, stand in `signoff/pending`.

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
| `make cts`, `make route-global` | clock tree and global route (trial stages) |
| `bash .ci/run` | the landing checks: sign-off's lock, design, bench and mutants, the model tests, the four-state run and the flow through placement |

The sign-off configuration is `signoff/wetherby.toml`, which includes the
locked limits `signoff/wetherby.limits.toml`.

## Documents

- `doc/specification.rst`: Wetherby-RFE Specification
- `doc/interface.rst`: Wetherby-RFE Interface Description (ports, formats,
  registers, resets)
- `doc/design_review.rst`: Wetherby-RFE Design Review
- `runs/runs.rst`: the run table and the record of each run
