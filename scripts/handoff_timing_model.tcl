# ==============================================================================
# handoff_timing_model.tcl    Liberty timing model of one corner
# ==============================================================================
# Usage: WETHERBY_CORNER=SS|FF WETHERBY_ODB=... WETHERBY_SPEF=... WETHERBY_SDC=...
#        WETHERBY_LIBERTY=out.lib openroad -exit scripts/handoff_timing_model.tcl
# Only the one corner's Liberty is read. With both corners in one session the
# fast model gets the slow clock-to-output, which hides hold at the top.

set root   $::env(WETHERBY_ROOT)
set corner $::env(WETHERBY_CORNER)
set nldm   $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# ------------------------------------------------------------------------------
# Design and parasitics
# ------------------------------------------------------------------------------
source $root/scripts/clock_trees.tcl
read_corner_liberty $nldm $corner
read_db $::env(WETHERBY_ODB)
read_spef $::env(WETHERBY_SPEF)

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------
# The clocks are propagated before the port budgets are read, so that the
# budgets count from the routed tree's mean arrival as in sign-off.
set ::clock_tree_built 1
read_sdc $::env(WETHERBY_SDC)
set_propagated_clock [all_clocks]

# The model holds the insertion delay inside the block, and the top adds its
# own source latency.
set_clock_latency -source 0 [all_clocks]

# ------------------------------------------------------------------------------
# Model
# ------------------------------------------------------------------------------
write_timing_model -library_name wetherby_$corner -cell_name wetherby $::env(WETHERBY_LIBERTY)
puts "handoff: wrote $::env(WETHERBY_LIBERTY)"
