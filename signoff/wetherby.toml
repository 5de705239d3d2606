# ==============================================================================
# wetherby.toml    Wetherby-RFE sign-off configuration
# ==============================================================================

include = ["signoff/wetherby.limits.toml", "signoff/wetherby_bumps.toml", "signoff/wetherby_$workload.toml"]
design  = "design.json"
name    = "wetherby-$workload"

# The power workload is func (peak functional) or shift (scan shift), and
# flow_variant names the flow results to judge.
[vars]
workload     = "func"
flow_variant = "base"

# About 50,000 cells and 12 macros, flat
patience = 3

[files]
synth = "build/flow/results/asap7/wetherby/$flow_variant/1_2_yosys.v"
odb   = "build/flow/results/asap7/wetherby/$flow_variant/6_final.odb"
gds   = "build/flow/results/asap7/wetherby/$flow_variant/6_final.gds"

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------
# Every macro is taken as active. The feed points under the bumps are in
# signoff/wetherby_bumps.toml, from scripts/bump_sources.tcl.
[power]
macro_mw.fakeram7_256x256 = 3.0
macro_mw.fakeram_256x64   = 1.0

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/wetherby_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/wetherby_shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/wetherby_capture.sdc"]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------
[[macro]]
name  = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "The flow swaps every flip-flop but the test clock registers for an SDFH scan flop after floorplan and stitches the chains after global placement; the RTL ties scan_out low."

# ------------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------------
[[allow]]
what   = "constant_output"
names  = ["tx0_slot[5]", "tx0_slot[6]", "tx1_slot[5]", "tx1_slot[6]"]
reason = "The slot field keeps the seven bits of the largest table (128 slots); with SLOTS = 32 its top two bits are zero."

[[allow]]
what   = "unread_input"
names  = ["ahb_htrans[0]"]
reason = "A transfer is NONSEQ or SEQ exactly when htrans[1] is set, and the slave handles both alike, so synthesis keeps only htrans[1]."

# ------------------------------------------------------------------------------
# Clock-domain crossings
# ------------------------------------------------------------------------------
# Core registers are reached from the AHB slave through a four-phase request
# and acknowledge handshake. The access fields and the read data stay still
# while the other side samples them.
[[crossing]]
scheme = "synchroniser"
from   = ["u_control.u_fabric.request$*"]
reason = "Handshake request, fabric to core"

[[crossing]]
scheme = "qualified"
from   = ["u_control.u_fabric.request_address*", "u_control.u_fabric.request_write*"]
reason = "Access address and write data, held from before the request rises until the acknowledge; the core captures them through a clock gate that the synchronized request enables"

[[crossing]]
scheme = "synchroniser"
from   = ["u_control.u_core.acknowledge$*"]
reason = "Handshake acknowledge, core to fabric"

[[crossing]]
scheme = "qualified"
from   = ["u_control.u_core.read_data*"]
reason = "Read data, held from before the acknowledge rises until the next request; the AHB slave loads it when the synchronized acknowledge rises"

[[crossing]]
scheme = "synchroniser"
from   = ["u_reset.g_group*1*.reset_pipeline_q*1*"]
reason = "Core domain reset state, read by STATUS and by the AHB slave's ERROR response"
