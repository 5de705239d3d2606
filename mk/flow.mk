# ==============================================================================
# flow.mk    The ORFS flow from synthesis to GDS
# ==============================================================================

FLOW_HOME      ?= /opt/orfs/flow
FLOW_WORK      ?= $(BUILD)/flow
FLOW_VARIANT   ?= base
FLOW_CORES     ?= 8
FLOW_CONFIG    := $(CURDIR)/flow/config.mk
FLOW_RESULTS    = $(FLOW_WORK)/results/asap7/wetherby/$(FLOW_VARIANT)
FLOW_REPORTS    = $(FLOW_WORK)/reports/asap7/wetherby/$(FLOW_VARIANT)
FLOW_LOGS       = $(FLOW_WORK)/logs/asap7/wetherby/$(FLOW_VARIANT)
FLOW_STAMPS     = $(FLOW_WORK)/stamps/$(FLOW_VARIANT)
PLACED_ODB      = $(FLOW_RESULTS)/3_3_place_gp.odb

# RTL list from design.json, so that the flow and sign-off read the same files
VERILOG_FILES  ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# The platform assigns DONT_USE_CELLS outright, so the list is given on the
# command line. DFFHQx4 has no scan twin.
FLOW_DONT_USE   = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# Variant grtonly routes without the flow's repair after global route
# (repair_design took 44 minutes there in run cts-9, and repair_timing more),
# to reach a routed, streamed design first.
FLOW_VARIANT_ARGS = $(if $(filter grtonly,$(FLOW_VARIANT)),SKIP_INCREMENTAL_REPAIR=1)

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	$(FLOW_VARIANT_ARGS) \
	DESIGN_CONFIG=$(FLOW_CONFIG) \
	WORK_HOME=$(abspath $(FLOW_WORK)) \
	FLOW_VARIANT=$(FLOW_VARIANT) \
	NUM_CORES=$(FLOW_CORES) \
	VERILOG_FILES="$(abspath $(VERILOG_FILES))" \
	DONT_USE_CELLS="$(FLOW_DONT_USE)" \
	$(if $(WETHERBY_CELL_AREA_UM2),WETHERBY_CELL_AREA_UM2=$(WETHERBY_CELL_AREA_UM2))

# ------------------------------------------------------------------------------
# Content stamps
# ------------------------------------------------------------------------------
# Each stage reruns when the hash of its inputs changes, whatever the dates.
# A stamp file is rewritten only when its hash differs.
SYNTH_INPUTS      = $(VERILOG_FILES) flow/config.mk constraints/wetherby_flow.sdc
FLOORPLAN_INPUTS  = flow/setup.tcl flow/floorplan.tcl flow/scan_swap.tcl flow/macros.tcl \
                    flow/tapcell.tcl flow/pdn.tcl flow/pdn_finish.tcl flow/scan.tcl
PLACE_INPUTS      = flow/pins.tcl flow/scan_stitch.tcl flow/transmit_edge.tcl
PLACE_REPORT_INPUTS = flow/report_place.tcl constraints/wetherby_func.sdc constraints/wetherby_capture.sdc

define content_stamp
$(FLOW_STAMPS)/$(1).sha: FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $(2); echo "$(3)"; } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

$(eval $(call content_stamp,synth,$(SYNTH_INPUTS),$(FLOW_DONT_USE) $(FLOW_VARIANT)))
$(eval $(call content_stamp,floorplan,$(FLOORPLAN_INPUTS),$(WETHERBY_CELL_AREA_UM2)))
$(eval $(call content_stamp,place,$(PLACE_INPUTS),))
$(eval $(call content_stamp,place-report,$(PLACE_REPORT_INPUTS),))

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------
synth: $(FLOW_STAMPS)/synth.done
floorplan: $(FLOW_STAMPS)/floorplan.done
place: $(FLOW_STAMPS)/place-report.done

$(FLOW_STAMPS)/synth.done: $(FLOW_STAMPS)/synth.sha
	@test -n "$(strip $(VERILOG_FILES))" || { echo "flow: no RTL files in design.json"; exit 1; }
	$(ORFS) clean_synth
	$(ORFS) synth
	touch $@

$(FLOW_STAMPS)/floorplan.done: $(FLOW_STAMPS)/synth.done $(FLOW_STAMPS)/floorplan.sha
	$(ORFS) clean_floorplan
	$(ORFS) do-floorplan
	touch $@

$(FLOW_STAMPS)/place.done: $(FLOW_STAMPS)/floorplan.done $(FLOW_STAMPS)/place.sha
	$(ORFS) clean_place
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	touch $@

# The placement report reads the sign-off constraints, which do not change
# the placement, so it has a stage of its own.
$(FLOW_STAMPS)/place-report.done: $(FLOW_STAMPS)/place.done $(FLOW_STAMPS)/place-report.sha
	set -o pipefail; for mode in func capture; do \
	  WETHERBY_MODE=$$mode WETHERBY_ODB=$(abspath $(PLACED_ODB)) WETHERBY_ROOT=$(CURDIR) \
	  WETHERBY_REPORTS=$(abspath $(FLOW_REPORTS)) FLOW_HOME=$(FLOW_HOME) \
	  /usr/bin/time -f 'Elapsed time: %E. Peak memory: %MKB.' \
	  openroad -exit -no_splash -threads $(FLOW_CORES) flow/report_place.tcl \
	    2>&1 | tee $(FLOW_LOGS)/3_9_report_place_$$mode.log || exit 1; done
	touch $@

# ------------------------------------------------------------------------------
# Checks on the placed design
# ------------------------------------------------------------------------------
flow-check: $(FLOW_STAMPS)/place-report.done
	WETHERBY_ODB=$(abspath $(PLACED_ODB)) WETHERBY_ROOT=$(CURDIR) \
	  openroad -exit -no_init -no_splash scripts/flow_check.tcl

early: $(FLOW_STAMPS)/place-report.done
	signoff run signoff/wetherby.toml --early $(PLACED_ODB) --out $(BUILD)/signoff/early

# ------------------------------------------------------------------------------
# Clock tree, routing and finish
# ------------------------------------------------------------------------------
CTS_ODB              = $(FLOW_RESULTS)/4_cts.odb
CTS_INPUTS           = flow/clock_detach.tcl flow/clock.tcl flow/clock_leaves.tcl flow/clock_balance.tcl flow/clock_leaf_procs.tcl flow/scan_reorder.tcl flow/shift_buffer_clones.tcl \
                       flow/shift_balance.tcl scripts/clock_trees.tcl constraints/wetherby_flow.sdc
CTS_REPORT_INPUTS    = flow/report_stage.tcl scripts/clock_report.tcl scripts/clock_trees.tcl constraints/wetherby_func.sdc \
                       constraints/wetherby_shift.sdc constraints/wetherby_capture.sdc
ROUTE_GLOBAL_INPUTS  = flow/route_repair.tcl flow/route_layers.tcl flow/route_report.tcl
ROUTE_INPUTS         = flow/config.mk
FINISH_INPUTS        = flow/final_report.tcl

$(eval $(call content_stamp,cts,$(CTS_INPUTS),))
$(eval $(call content_stamp,cts-report,$(CTS_REPORT_INPUTS),))
$(eval $(call content_stamp,route-global,$(ROUTE_GLOBAL_INPUTS),))
$(eval $(call content_stamp,route,$(ROUTE_INPUTS),))
$(eval $(call content_stamp,finish,$(FINISH_INPUTS),))

# Reports after the tree: one session a corner and mode, so that no figure
# mixes the corners' libraries. Each is single-threaded, and FLOW_CORES of
# them run at once.
REPORT_ENV  = WETHERBY_ROOT=$(CURDIR) WETHERBY_REPORTS=$(abspath $(FLOW_REPORTS)) FLOW_HOME=$(FLOW_HOME) \
              WETHERBY_ODB=$(abspath $(CTS_ODB)) WETHERBY_STAGE=4_cts
REPORT_RUNS = $(foreach corner,slow fast,\
                $(foreach mode,func shift,clock_report:$(corner):$(mode)) \
                $(foreach mode,func shift capture,report_stage:$(corner):$(mode)))

cts: $(FLOW_STAMPS)/cts-report.done
route-global: $(FLOW_STAMPS)/route-global.done
route: $(FLOW_STAMPS)/route.done
finish: $(FLOW_STAMPS)/finish.done

$(FLOW_STAMPS)/cts.done: $(FLOW_STAMPS)/place.done $(FLOW_STAMPS)/cts.sha
	$(ORFS) clean_cts
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc do-4_1_cts do-4_cts
	touch $@

$(FLOW_STAMPS)/cts-report.done: $(FLOW_STAMPS)/cts.done $(FLOW_STAMPS)/cts-report.sha
	echo $(REPORT_RUNS) | tr ' ' '\n' | xargs -P $(FLOW_CORES) -I RUN bash -c ' \
	  IFS=: read script corner mode <<< RUN; \
	  case $$script in clock_report) file=scripts/$$script.tcl;; *) file=flow/$$script.tcl;; esac; \
	  $(REPORT_ENV) WETHERBY_CORNER=$$corner WETHERBY_MODE=$$mode \
	  /usr/bin/time -f "Elapsed time: %E. Peak memory: %MKB." \
	  openroad -exit -no_splash -threads 1 $$file \
	    > $(FLOW_LOGS)/4_9_$${script}_$${mode}_$$corner.log 2>&1 \
	    || { echo "flow: $$file $$corner $$mode failed"; exit 255; }'
	grep -h '^clock:\|^report:' $(FLOW_LOGS)/4_9_*.log
	touch $@

$(FLOW_STAMPS)/route-global.done: $(FLOW_STAMPS)/cts.done $(FLOW_STAMPS)/route-global.sha
	$(ORFS) clean_route
	$(ORFS) do-5_1_grt
	touch $@

$(FLOW_STAMPS)/route.done: $(FLOW_STAMPS)/route-global.done $(FLOW_STAMPS)/route.sha
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@

$(FLOW_STAMPS)/finish.done: $(FLOW_STAMPS)/route.done $(FLOW_STAMPS)/finish.sha
	$(ORFS) clean_finish
	$(ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	touch $@

.PHONY: synth floorplan place flow-check early cts route-global route finish FORCE
FORCE:

# ------------------------------------------------------------------------------
# Bump feed points for IR drop
# ------------------------------------------------------------------------------
# signoff/wetherby_bumps.toml is committed; this rewrites it from the
# floorplan, which the outline fixes.
bumps: $(FLOW_STAMPS)/floorplan.done
	WETHERBY_ODB=$(abspath $(FLOW_RESULTS)/2_floorplan.odb) WETHERBY_OUT=$(CURDIR)/signoff/wetherby_bumps.toml \
	  openroad -exit -no_init -no_splash scripts/bump_sources.tcl

.PHONY: bumps
