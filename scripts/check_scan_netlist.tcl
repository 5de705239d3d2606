# ==============================================================================
# check_scan_netlist.tcl    Final netlist read back for the scan flush
# ==============================================================================
# Usage: WETHERBY_NETLIST=6_final.v WETHERBY_NETLIST_ODB=out.odb FLOW_HOME=...
#        openroad -exit scripts/check_scan_netlist.tcl
# The scan flush writes its simulation netlist from a database, so the final
# Verilog netlist is linked into a database of its own. The simulation then
# sees the netlist that is handed over, not the layout database beside it.

set platform $::env(FLOW_HOME)/platforms/asap7
set netlist  $::env(WETHERBY_NETLIST)
if {![file isfile $netlist]} {
    error "scan-netlist: missing file $netlist"
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_256x256.lef
read_lef $platform/lef/fakeram_256x64.lef

read_verilog $netlist
link_design wetherby

set block [ord::get_db_block]
puts "scan-netlist: [llength [$block getInsts]] instances from $netlist"
write_db $::env(WETHERBY_NETLIST_ODB)
