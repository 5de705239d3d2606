# ==============================================================================
# config.mk    Wetherby-RFE settings for the ORFS flow
# ==============================================================================

WETHERBY_ROOT          := $(abspath $(dir $(DESIGN_CONFIG))/..)
export WETHERBY_ROOT

export DESIGN_NAME      = wetherby
export DESIGN_NICKNAME  = wetherby
export PLATFORM         = asap7

# ------------------------------------------------------------------------------
# Sources and constraints
# ------------------------------------------------------------------------------
# VERILOG_FILES comes from mk/flow.mk, which reads it from design.json.
export SDC_FILE                = $(WETHERBY_ROOT)/constraints/wetherby_flow.sdc
export ABC_CLOCK_PERIOD_IN_PS  = 1000

FAKERAM_NAMES           = fakeram7_256x256 fakeram_256x64
export ADDITIONAL_LEFS  = $(foreach name,$(FAKERAM_NAMES),$(PLATFORM_DIR)/lef/$(name).lef)
export ADDITIONAL_LIBS  = $(foreach name,$(FAKERAM_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(name).lib)

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------
# The first Vt named gives the flip-flops and clock buffers. LVT takes the
# tree's insertion and its spread between corners down from RVT's (run
# route-11 had 624 to 842 ps at SS in RVT).
export ASAP7_USE_VT        = LVT RVT SLVT
export CORNER              = WC
export SYNTH_HDL_FRONTEND  = slang
export SYNTH_HIERARCHICAL  = 0

# Yosys' own ABC pass and the kit's adder map give slow logic at this size;
# ORFS still maps with its speed script after dfflibmap. FSM extraction is
# off: it keeps the RTL's state encoding and register names, and it stalled
# for over 30 minutes on one version of the RTL.
export SYNTH_ARGS          = -noabc -nofsm
export ADDER_MAP_FILE      =

# ------------------------------------------------------------------------------
# Corners for repair
# ------------------------------------------------------------------------------
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------
# The outline follows from the cell area, the macro area and the utilization
# below; flow/floorplan.tcl derives it. The cell area is fixed at the value
# measured at RTL freeze (run place-8: 11,480.6 um2 after synthesis and
# 1,256.3 um2 of scan growth), which gives a core of 284.796 x 237.330 um.
# Left empty, it is measured from the netlist.
export WETHERBY_UTILIZATION    = 0.56
export WETHERBY_ASPECT_RATIO   = 1.2
export WETHERBY_CELL_AREA_UM2 ?= 12736.9
export WETHERBY_MACRO_HALO     = 2.0
export WETHERBY_CHANNEL_WIDTH  = 20.0

export PRE_FLOORPLAN_TCL       = $(WETHERBY_ROOT)/flow/floorplan.tcl
export POST_FLOORPLAN_TCL      = $(WETHERBY_ROOT)/flow/scan_swap.tcl
export MACRO_PLACEMENT_TCL     = $(WETHERBY_ROOT)/flow/macros.tcl
export MACRO_PLACE_HALO        = $(WETHERBY_MACRO_HALO) $(WETHERBY_MACRO_HALO)
export MACRO_ROWS_HALO_X       = $(WETHERBY_MACRO_HALO)
export MACRO_ROWS_HALO_Y       = $(WETHERBY_MACRO_HALO)
export TAPCELL_TCL             = $(WETHERBY_ROOT)/flow/tapcell.tcl
export PDN_TCL                 = $(WETHERBY_ROOT)/flow/pdn.tcl
export POST_PDN_TCL            = $(WETHERBY_ROOT)/flow/pdn_finish.tcl

# ------------------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------------------
# Signals use M2 to M7 (M1 only inside cells); M8 and M9 carry power only.
export MIN_ROUTING_LAYER       = M2
# Clock nets route on M6 and M7, the two widest signal layers (M6 11.9
# ohm/um in the platform's table, against 20.3 for M4), and M7 carries 5% of
# the router's demand, so that trunks seldom detour. In route-14 the transmit
# unit's trunks, which cross column D, arrived 100 to 140 ps later at SS once
# routed than the placement estimate had them. With clocks from M5 (cts-16) a
# fresh global route of the balanced tree put 99% of the registers within
# 769 ps and the last at 782 ps, 40 to 90 ps behind what the tree stage's
# balance had seen in the transmit unit; from M6 (cts-18) the same reading
# gave a standard deviation of 18.7 ps instead of 23.1, 99% within 721 ps,
# the last at 735 ps, and 445 registers more than 50 ps from the mean instead
# of 945 (runs/cts-17.rst). The few clock wires that cross column D on M6
# take a handful of its 2,473 tracks (specification, Crossings on M6).
export MIN_CLK_ROUTING_LAYER   = M6
export MAX_ROUTING_LAYER       = M7
# The same for flow/clock_balance.tcl, which routes in the tree stage
export WETHERBY_MIN_ROUTING_LAYER     = $(MIN_ROUTING_LAYER)
export WETHERBY_MIN_CLK_ROUTING_LAYER = $(MIN_CLK_ROUTING_LAYER)
export WETHERBY_MAX_ROUTING_LAYER     = $(MAX_ROUTING_LAYER)

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------
export PRE_IO_PLACEMENT_TCL    = $(WETHERBY_ROOT)/flow/pins.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(WETHERBY_ROOT)/flow/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL   = $(WETHERBY_ROOT)/flow/transmit_edge.tcl
export IO_PLACER_H             = M4
export IO_PLACER_V             = M5
export PLACE_DENSITY           = 0.62
export GPL_TIMING_DRIVEN       = 1
export GPL_ROUTABILITY_DRIVEN  = 1
export SKIP_REPORT_METRICS     = 1

# ------------------------------------------------------------------------------
# Clock tree and repair
# ------------------------------------------------------------------------------
# CTS_ARGS replaces the flow's own tree options, so all are given. The tree
# is built without the default non-default rule, with which repair after the
# tree can stop with ODB-0445.
# Tree buffers that land on a macro are legalized beside its column, up to
# 100 um from their leaves (route-11: 288 ps of clock slew on transmit queue
# leaves east of column D), so the builder keeps them off the macros.
export CTS_ARGS                = -sink_clustering_enable -repair_clock_nets -balance_levels \
                                 -obstruction_aware -sink_clustering_max_diameter 30 \
                                 -apply_ndr none -buf_list BUFx12_ASAP7_75t_L
# A hold margin of 20 ps called for over 15,000 buffers after the tree
# without converging (variant gates), most of them on scan inputs between
# neighbouring leaves; 10 ps covers the change from estimated to extracted
# parasitics.
export HOLD_SLACK_MARGIN       = 10
export SETUP_SLACK_MARGIN      = 0
export SLEW_MARGIN             = 15
export CAP_MARGIN              = 15

# Setup repair after the tree takes about 12 s an iteration at this size, so
# only the worst 5% of failing endpoints are worked beyond the worst path.
export TNS_END_PERCENT         = 5
export SKIP_CTS_REPAIR_TIMING  = 1
export PRE_CTS_TCL             = $(WETHERBY_ROOT)/flow/clock_detach.tcl
export POST_CTS_TCL            = $(WETHERBY_ROOT)/flow/clock.tcl
export WETHERBY_SDC            = $(SDC_FILE)

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------
export PRE_GLOBAL_ROUTE_TCL    = $(WETHERBY_ROOT)/flow/route_repair.tcl
export POST_GLOBAL_ROUTE_TCL   = $(WETHERBY_ROOT)/flow/route_report.tcl

# ------------------------------------------------------------------------------
# Final report
# ------------------------------------------------------------------------------
export PRE_FINAL_REPORT_TCL    = $(WETHERBY_ROOT)/flow/final_report.tcl
