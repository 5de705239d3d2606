# ==============================================================================
# eco.mk    Timing ECO on the finished design of a flow variant
# ==============================================================================

# mk/flow.mk is read after this file, so its defaults are repeated here for
# the names that rules use as they are read.
FLOW_WORK    ?= $(BUILD)/flow
FLOW_VARIANT ?= base

ECO_SOURCE   = $(FLOW_WORK)/results/asap7/wetherby/$(FLOW_VARIANT)
ECO_VARIANT  = $(FLOW_VARIANT)-eco
ECO_RESULTS  = $(FLOW_WORK)/results/asap7/wetherby/$(ECO_VARIANT)
ECO_REPORTS  = $(FLOW_WORK)/reports/asap7/wetherby/$(ECO_VARIANT)
ECO_LOGS     = $(FLOW_WORK)/logs/asap7/wetherby/$(ECO_VARIANT)
ECO_STAMPS   = $(FLOW_WORK)/stamps/$(ECO_VARIANT)
ECO_ORFS     = $(ORFS) FLOW_VARIANT=$(ECO_VARIANT)

# The first step, flow/eco_clock.tcl, tunes the clock leaves on the routed
# design's SPEF and writes its own variant, which the ORFS finish step
# extracts; the repair in flow/eco.tcl reads that variant.
ECO_CLOCK_VARIANT = $(FLOW_VARIANT)-clock
ECO_CLOCK_RESULTS = $(FLOW_WORK)/results/asap7/wetherby/$(ECO_CLOCK_VARIANT)
ECO_CLOCK_REPORTS = $(FLOW_WORK)/reports/asap7/wetherby/$(ECO_CLOCK_VARIANT)
ECO_CLOCK_LOGS    = $(FLOW_WORK)/logs/asap7/wetherby/$(ECO_CLOCK_VARIANT)
ECO_CLOCK_ORFS    = $(ORFS) FLOW_VARIANT=$(ECO_CLOCK_VARIANT)

# The last step, flow/eco_trim.tcl, fixes what the repair step's whole route
# left on that route's extraction, routing only the nets that it changes.
TRIM_VARIANT = $(FLOW_VARIANT)-trim
TRIM_RESULTS = $(FLOW_WORK)/results/asap7/wetherby/$(TRIM_VARIANT)
TRIM_REPORTS = $(FLOW_WORK)/reports/asap7/wetherby/$(TRIM_VARIANT)
TRIM_LOGS    = $(FLOW_WORK)/logs/asap7/wetherby/$(TRIM_VARIANT)
TRIM_ORFS    = $(ORFS) FLOW_VARIANT=$(TRIM_VARIANT)

# flow/eco_close.tcl then mends slew and setup on the extraction of the trim
# step's route, resizing cells in place. Sign-off reads its variant.
CLOSE_VARIANT = $(FLOW_VARIANT)-close
CLOSE_RESULTS = $(FLOW_WORK)/results/asap7/wetherby/$(CLOSE_VARIANT)
CLOSE_REPORTS = $(FLOW_WORK)/reports/asap7/wetherby/$(CLOSE_VARIANT)
CLOSE_LOGS    = $(FLOW_WORK)/logs/asap7/wetherby/$(CLOSE_VARIANT)
CLOSE_ORFS    = $(ORFS) FLOW_VARIANT=$(CLOSE_VARIANT)

# Results of the source variant that the ECO reads, and those that ORFS and
# sign-off read from the -eco variant unchanged
ECO_SOURCE_FILES = 6_final.odb 6_final.spef 6_1_fill.sdc
ECO_COPIED_FILES = 1_2_yosys.v 1_2_yosys.sdc clock_period.txt scan_chains.txt 5_route.sdc

ECO_CLOCK_INPUTS  = flow/eco_clock.tcl flow/eco_procs.tcl flow/clock_leaf_procs.tcl \
                    flow/route_layers.tcl scripts/clock_trees.tcl constraints/wetherby_flow.sdc \
                    $(addprefix $(ECO_SOURCE)/,$(ECO_SOURCE_FILES))
# The repair's source is the clock step's result, which is rebuilt, and
# stamped as done, whenever that step's inputs change.
ECO_INPUTS        = flow/eco.tcl flow/eco_procs.tcl flow/route_layers.tcl constraints/wetherby_flow.sdc \
                    constraints/wetherby_capture.sdc
TRIM_INPUTS       = flow/eco_trim.tcl flow/eco_trim_route.tcl flow/eco_procs.tcl flow/eco_hold_procs.tcl \
                    flow/clock_leaf_procs.tcl scripts/clock_trees.tcl flow/route_layers.tcl \
                    constraints/wetherby_flow.sdc constraints/wetherby_capture.sdc
CLOSE_INPUTS      = flow/eco_close.tcl flow/eco_trim_route.tcl flow/eco_procs.tcl flow/eco_hold_procs.tcl \
                    flow/route_layers.tcl constraints/wetherby_flow.sdc constraints/wetherby_capture.sdc
ECO_REPORT_INPUTS = flow/report_stage.tcl constraints/wetherby_func.sdc \
                    constraints/wetherby_shift.sdc constraints/wetherby_capture.sdc

# ------------------------------------------------------------------------------
# Content stamps
# ------------------------------------------------------------------------------
# As in mk/flow.mk, but kept with the -eco variant, so that the source
# variant's stamps are only read.
define eco_stamp
$(ECO_STAMPS)/$(1).sha: FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $(2); echo "$(3)"; } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

$(eval $(call eco_stamp,eco-clock,$(ECO_CLOCK_INPUTS),))
$(eval $(call eco_stamp,eco,$(ECO_INPUTS),$$(FLOW_DONT_USE)))
$(eval $(call eco_stamp,eco-trim,$(TRIM_INPUTS),$$(FLOW_DONT_USE)))
$(eval $(call eco_stamp,eco-close,$(CLOSE_INPUTS),$$(FLOW_DONT_USE)))
$(eval $(call eco_stamp,eco-before,$(ECO_REPORT_INPUTS) $(ECO_SOURCE)/6_final.odb,))
$(eval $(call eco_stamp,eco-report,$(ECO_REPORT_INPUTS),))

# The source variant is never rebuilt from here: its stamp is only checked.
eco_source_check = test -f $(FLOW_STAMPS)/finish.done \
	|| { echo "eco: $(FLOW_VARIANT) is not finished ($(FLOW_STAMPS)/finish.done)"; exit 1; }

# ------------------------------------------------------------------------------
# Stage reports
# ------------------------------------------------------------------------------
# flow/report_stage.tcl for each corner and mode, FLOW_CORES sessions at a
# time. $(1) is the database, $(2) the folder of reports and logs.
ECO_REPORT_RUNS = $(foreach corner,slow fast,$(foreach mode,func shift capture,$(corner):$(mode)))

define eco_stage_reports
	@mkdir -p $(2)
	echo $(ECO_REPORT_RUNS) | tr ' ' '\n' | xargs -P $(FLOW_CORES) -I RUN bash -c ' \
	  IFS=: read corner mode <<< RUN; \
	  WETHERBY_ROOT=$(CURDIR) WETHERBY_REPORTS=$(abspath $(2)) FLOW_HOME=$(FLOW_HOME) \
	  WETHERBY_ODB=$(abspath $(1)) WETHERBY_SPEF=$(abspath $(dir $(1))6_final.spef) WETHERBY_STAGE=6_final WETHERBY_CORNER=$$corner WETHERBY_MODE=$$mode \
	  /usr/bin/time -f "Elapsed time: %E. Peak memory: %MKB." \
	  openroad -exit -no_splash -threads 1 flow/report_stage.tcl \
	    > $(2)/6_9_report_stage_$${mode}_$$corner.log 2>&1 \
	    || { echo "eco: report_stage.tcl $$corner $$mode failed"; exit 255; }'
	grep -h '^report:' $(foreach run,$(ECO_REPORT_RUNS),$(2)/6_9_report_stage_$(lastword $(subst :, ,$(run)))_$(firstword $(subst :, ,$(run))).log)
endef

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------
eco: $(ECO_STAMPS)/eco-report.done

$(ECO_STAMPS)/eco-before.done: $(ECO_STAMPS)/eco-before.sha
	@$(eco_source_check)
	$(call eco_stage_reports,$(ECO_SOURCE)/6_final.odb,$(ECO_REPORTS)/before)
	touch $@

$(ECO_STAMPS)/eco-clock.done: $(ECO_STAMPS)/eco-clock.sha
	@$(eco_source_check)
	rm -rf $(ECO_CLOCK_RESULTS) $(ECO_CLOCK_LOGS) $(ECO_CLOCK_REPORTS)
	mkdir -p $(ECO_CLOCK_RESULTS) $(ECO_CLOCK_LOGS)
	cp $(addprefix $(ECO_SOURCE)/,$(ECO_COPIED_FILES)) $(ECO_CLOCK_RESULTS)/
	/usr/bin/time -f 'Elapsed time: %E. Peak memory: %MKB.' \
	  $(ECO_CLOCK_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_clock.tcl RUN_LOG_NAME_STEM=6_0_clock \
	  WETHERBY_ECO_SOURCE=$(abspath $(ECO_SOURCE))
	grep -h '^eco-clock:' $(ECO_CLOCK_LOGS)/6_0_clock.log
	$(ECO_CLOCK_ORFS) do-6_final.sdc do-6_report
	touch $@

$(ECO_STAMPS)/eco.done: $(ECO_STAMPS)/eco-clock.done $(ECO_STAMPS)/eco.sha
	@$(eco_source_check)
	rm -rf $(ECO_RESULTS) $(ECO_LOGS) $(ECO_REPORTS)/after $(ECO_REPORTS)/6_*
	mkdir -p $(ECO_RESULTS) $(ECO_LOGS)
	cp $(addprefix $(ECO_CLOCK_RESULTS)/,$(ECO_COPIED_FILES)) $(ECO_RESULTS)/
	/usr/bin/time -f 'Elapsed time: %E. Peak memory: %MKB.' \
	  $(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco \
	  WETHERBY_ECO_SOURCE=$(abspath $(ECO_CLOCK_RESULTS))
	grep -h '^eco:' $(ECO_LOGS)/6_0_eco.log
	$(ECO_ORFS) do-6_final.sdc do-6_report do-gds
	touch $@

$(ECO_STAMPS)/eco-trim.done: $(ECO_STAMPS)/eco.done $(ECO_STAMPS)/eco-trim.sha
	@$(eco_source_check)
	rm -rf $(TRIM_RESULTS) $(TRIM_LOGS) $(TRIM_REPORTS)
	mkdir -p $(TRIM_RESULTS) $(TRIM_LOGS)
	cp $(addprefix $(ECO_RESULTS)/,$(ECO_COPIED_FILES)) $(TRIM_RESULTS)/
	/usr/bin/time -f 'Elapsed time: %E. Peak memory: %MKB.' \
	  $(TRIM_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_trim.tcl RUN_LOG_NAME_STEM=6_0_trim \
	  WETHERBY_ECO_SOURCE=$(abspath $(ECO_RESULTS))
	grep -h '^trim:' $(TRIM_LOGS)/6_0_trim.log
	/usr/bin/time -f 'Elapsed time: %E. Peak memory: %MKB.' \
	  $(TRIM_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_trim_route.tcl RUN_LOG_NAME_STEM=6_0_trim_route
	grep -h '^trim-route:' $(TRIM_LOGS)/6_0_trim_route.log
	$(TRIM_ORFS) do-6_final.sdc do-6_report do-gds
	touch $@

# The route session runs only where the step changed the design, and stops
# with an error if violations are left.
$(ECO_STAMPS)/eco-close.done: $(ECO_STAMPS)/eco-trim.done $(ECO_STAMPS)/eco-close.sha
	@$(eco_source_check)
	rm -rf $(CLOSE_RESULTS) $(CLOSE_LOGS) $(CLOSE_REPORTS)
	mkdir -p $(CLOSE_RESULTS) $(CLOSE_LOGS)
	cp $(addprefix $(TRIM_RESULTS)/,$(ECO_COPIED_FILES)) $(CLOSE_RESULTS)/
	/usr/bin/time -f 'Elapsed time: %E. Peak memory: %MKB.' \
	  $(CLOSE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_close.tcl RUN_LOG_NAME_STEM=6_0_close \
	  WETHERBY_ECO_SOURCE=$(abspath $(TRIM_RESULTS))
	grep -h '^close:' $(CLOSE_LOGS)/6_0_close.log
	grep -q '^close: written' $(CLOSE_LOGS)/6_0_close.log || { echo "eco: the closure step wrote no result"; exit 1; }
	if [ -f $(CLOSE_RESULTS)/close_changed ]; then \
	  /usr/bin/time -f 'Elapsed time: %E. Peak memory: %MKB.' \
	    $(CLOSE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_trim_route.tcl RUN_LOG_NAME_STEM=6_0_close_route \
	    WETHERBY_ROUTE_STEM=6_0_close && grep -h '^trim-route:' $(CLOSE_LOGS)/6_0_close_route.log; \
	fi
	$(CLOSE_ORFS) do-6_final.sdc do-6_report do-gds
	touch $@

$(ECO_STAMPS)/eco-report.done: $(ECO_STAMPS)/eco-close.done $(ECO_STAMPS)/eco-before.done $(ECO_STAMPS)/eco-report.sha
	$(call eco_stage_reports,$(CLOSE_RESULTS)/6_final.odb,$(ECO_REPORTS)/after)
	set -o pipefail; WETHERBY_ODB=$(abspath $(CLOSE_RESULTS)/6_final.odb) openroad -exit -no_init -no_splash \
	  -threads 1 scripts/check_area.tcl | tee $(ECO_REPORTS)/after/6_9_check_area.log
	touch $@

.PHONY: eco
