# ==============================================================================
# handoff.mk    Views for chip integration from the signed-off database
# ==============================================================================

HANDOFF_DIR      = $(BUILD)/handoff
HANDOFF_WORK     = $(BUILD)/handoff-work
HANDOFF_FUNC    ?= $(BUILD)/signoff/wetherby-func
HANDOFF_SHIFT   ?= $(BUILD)/signoff/wetherby-shift
HANDOFF_VARIANT ?= $(FLOW_VARIANT)
HANDOFF_RESULTS  = $(FLOW_WORK)/results/asap7/wetherby/$(HANDOFF_VARIANT)
HANDOFF_ODB      = $(HANDOFF_RESULTS)/6_final.odb
HANDOFF_GDS      = $(HANDOFF_RESULTS)/6_final.gds
HANDOFF_MODES    = func shift capture
HANDOFF_CORNERS  = SS FF
HANDOFF_SPEFS    = SS TT FF
HANDOFF_SDCS     = $(foreach mode,$(HANDOFF_MODES),constraints/wetherby_$(mode).sdc)
HANDOFF_STA      = openroad -exit -no_init -no_splash -threads 1

# The run's name for the manifest and the excerpts, e.g. HANDOFF_RUN=route-11
HANDOFF_RUN     ?=
HANDOFF_LABEL    = $(or $(HANDOFF_RUN),variant $(HANDOFF_VARIANT))

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------
# Nothing here rebuilds the flow or reruns the sign-off. A missing input
# stops the target with its name.
HANDOFF_INPUTS = $(HANDOFF_ODB) $(HANDOFF_GDS) $(HANDOFF_SDCS) \
                 $(HANDOFF_FUNC)/report.json $(HANDOFF_SHIFT)/report.json \
                 $(foreach corner,$(HANDOFF_SPEFS),$(HANDOFF_FUNC)/parasitics/$(corner).spef) \
                 $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
                   $(foreach file,setup.rpt hold.rpt effective.sdc,$(HANDOFF_FUNC)/timing/$(mode)/$(corner)/$(file)))) \
                 $(foreach run,$(HANDOFF_FUNC) $(HANDOFF_SHIFT),$(run)/ir/VDD.log $(run)/ir/VSS.log) \
                 $(HANDOFF_FUNC)/bench $(HANDOFF_FUNC)/gatesim/final

# Copied views as DESTINATION:SOURCE
HANDOFF_COPIES = wetherby.gds:$(HANDOFF_GDS) \
                 $(foreach corner,$(HANDOFF_SPEFS),spef/wetherby_$(corner).spef:$(HANDOFF_FUNC)/parasitics/$(corner).spef) \
                 $(foreach mode,$(HANDOFF_MODES),sdc/wetherby_$(mode).sdc:constraints/wetherby_$(mode).sdc) \
                 $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
                   sdc/resolved/wetherby_$(mode)_$(corner).sdc:$(HANDOFF_FUNC)/timing/$(mode)/$(corner)/effective.sdc \
                   $(foreach check,setup hold,\
                     reports/timing/$(mode)_$(corner)_$(check).rpt:$(HANDOFF_FUNC)/timing/$(mode)/$(corner)/$(check).rpt))) \
                 $(foreach net,VDD VSS,reports/ir/func_$(net).log:$(HANDOFF_FUNC)/ir/$(net).log \
                   reports/ir/shift_$(net).log:$(HANDOFF_SHIFT)/ir/$(net).log)

HANDOFF_WRITTEN = wetherby.v wetherby_pg.v wetherby.lef \
                  $(foreach corner,$(HANDOFF_CORNERS),wetherby_$(corner).lib) \
                  wetherby_scan_chains.txt wetherby_figures.txt reports/wetherby_timing_ir.txt

HANDOFF_VIEWS = $(addprefix $(HANDOFF_DIR)/,$(foreach pair,$(HANDOFF_COPIES),$(firstword $(subst :, ,$(pair)))) \
                  $(HANDOFF_WRITTEN))

# Every view is written afresh, so that none can stay from another run or
# flow variant.
handoff:
	@missing=0; for file in $(HANDOFF_INPUTS); do \
	  if [ ! -e $$file ]; then echo "handoff: missing $$file"; missing=1; fi; \
	done; \
	if [ $$missing = 1 ]; then \
	  echo "handoff: FAIL, the flow and make signoff must have run for variant $(HANDOFF_VARIANT)"; \
	  exit 1; \
	fi
	rm -rf $(HANDOFF_DIR) $(HANDOFF_WORK)
	@$(MAKE) --no-print-directory $(HANDOFF_DIR)/wetherby_manifest.txt
	@echo "handoff: views of $(HANDOFF_LABEL) in $(HANDOFF_DIR)"

# The database, the GDS and the mode constraints must be the files that
# both sign-off runs recorded, so that every view shows what was judged.
$(HANDOFF_WORK)/inputs.ok: $(HANDOFF_ODB) $(HANDOFF_GDS) $(HANDOFF_SDCS) \
                           $(HANDOFF_FUNC)/report.json $(HANDOFF_SHIFT)/report.json scripts/handoff_manifest.py
	@mkdir -p $(@D)
	python3 scripts/handoff_manifest.py verify --report $(HANDOFF_FUNC)/report.json \
	  --file flow/results/asap7/wetherby/$(HANDOFF_VARIANT)/6_final.odb=$(HANDOFF_ODB) \
	  --file flow/results/asap7/wetherby/$(HANDOFF_VARIANT)/6_final.gds=$(HANDOFF_GDS) \
	  $(foreach sdc,$(HANDOFF_SDCS),--file $(sdc)=$(sdc))
	python3 scripts/handoff_manifest.py verify --report $(HANDOFF_SHIFT)/report.json \
	  --file flow/results/asap7/wetherby/$(HANDOFF_VARIANT)/6_final.odb=$(HANDOFF_ODB) \
	  $(foreach sdc,$(HANDOFF_SDCS),--file $(sdc)=$(sdc))
	touch $@

# ------------------------------------------------------------------------------
# Copies
# ------------------------------------------------------------------------------
# The shift clocks are generated clocks created in the capture constraints,
# which the shift constraints source, so the mode files are copied as they
# are. The resolved files are the sign-off's own writing of each mode and
# corner, with the port budgets tied to the reference registers it chose.
define handoff_copy
$(HANDOFF_DIR)/$(1): $(2) $(HANDOFF_WORK)/inputs.ok
	@mkdir -p $$(@D)
	cp $(2) $$@
endef
$(foreach pair,$(HANDOFF_COPIES),\
  $(eval $(call handoff_copy,$(word 1,$(subst :, ,$(pair))),$(word 2,$(subst :, ,$(pair))))))

# ------------------------------------------------------------------------------
# Netlists and abstract
# ------------------------------------------------------------------------------
$(HANDOFF_DIR)/wetherby.v $(HANDOFF_DIR)/wetherby_pg.v $(HANDOFF_DIR)/wetherby.lef &: \
    $(HANDOFF_ODB) scripts/handoff_views.tcl $(HANDOFF_WORK)/inputs.ok
	@mkdir -p $(HANDOFF_DIR)
	WETHERBY_ODB=$(abspath $(HANDOFF_ODB)) WETHERBY_HANDOFF=$(abspath $(HANDOFF_DIR)) \
	  $(HANDOFF_STA) scripts/handoff_views.tcl > $(HANDOFF_WORK)/views.log 2>&1 \
	  || { tail -n 20 $(HANDOFF_WORK)/views.log; rm -f $(HANDOFF_DIR)/wetherby*.v $(HANDOFF_DIR)/wetherby.lef; exit 1; }
	python3 scripts/handoff_manifest.py lef --lef $(HANDOFF_DIR)/wetherby.lef \
	  || { rm -f $(HANDOFF_DIR)/wetherby.lef; exit 1; }

# ------------------------------------------------------------------------------
# Timing models
# ------------------------------------------------------------------------------
# write_timing_model counts the driving cell of the clock port into every
# arc, which shows hold at the top better than flat timing does, so the
# models are written from the functional constraints without it.
$(HANDOFF_WORK)/wetherby_func_model.sdc: constraints/wetherby_func.sdc
	@mkdir -p $(@D)
	awk '/^[ \t]*set_driving_cell/ { if (/\\$$/) exit 2; found++; next } { print } \
	  END { exit found ? 0 : 3 }' $< > $@ \
	  || { echo "handoff: no single-line set_driving_cell found in $<"; rm -f $@; exit 1; }

$(HANDOFF_DIR)/wetherby_%.lib: $(HANDOFF_ODB) $(HANDOFF_FUNC)/parasitics/%.spef $(HANDOFF_WORK)/wetherby_func_model.sdc \
                               scripts/handoff_timing_model.tcl scripts/clock_trees.tcl $(HANDOFF_WORK)/inputs.ok
	@mkdir -p $(@D)
	WETHERBY_ROOT=$(CURDIR) FLOW_HOME=$(FLOW_HOME) WETHERBY_CORNER=$* WETHERBY_ODB=$(abspath $(HANDOFF_ODB)) \
	  WETHERBY_SPEF=$(abspath $(HANDOFF_FUNC)/parasitics/$*.spef) \
	  WETHERBY_SDC=$(abspath $(HANDOFF_WORK)/wetherby_func_model.sdc) WETHERBY_LIBERTY=$(abspath $@) \
	  $(HANDOFF_STA) scripts/handoff_timing_model.tcl > $(HANDOFF_WORK)/timing_model_$*.log 2>&1 \
	  || { tail -n 20 $(HANDOFF_WORK)/timing_model_$*.log; rm -f $@; exit 1; }
	grep -q 'cell ("wetherby")' $@ || { echo "handoff: $@ holds no cell wetherby"; rm -f $@; exit 1; }

# The models hold no derate and no clock uncertainty. Each input's setup and
# hold in the model must equal flat timing of the block under the same terms.
$(HANDOFF_WORK)/wetherby_clocks.sdc: $(HANDOFF_WORK)/wetherby_func_model.sdc
	awk '/^source \/opt\/signoff\/sdc.tcl/ { found = 1; exit } { print } END { exit found ? 0 : 3 }' $< > $@ \
	  || { echo "handoff: no port budget section found in $<"; rm -f $@; exit 1; }

$(HANDOFF_WORK)/flat_%.txt: $(HANDOFF_ODB) $(HANDOFF_FUNC)/parasitics/%.spef $(HANDOFF_WORK)/wetherby_clocks.sdc \
                            scripts/handoff_model_check.tcl $(HANDOFF_WORK)/inputs.ok
	WETHERBY_ROOT=$(CURDIR) FLOW_HOME=$(FLOW_HOME) WETHERBY_CORNER=$* WETHERBY_ODB=$(abspath $(HANDOFF_ODB)) \
	  WETHERBY_SPEF=$(abspath $(HANDOFF_FUNC)/parasitics/$*.spef) \
	  WETHERBY_SDC=$(abspath $(HANDOFF_WORK)/wetherby_clocks.sdc) WETHERBY_OUT=$(abspath $@) \
	  $(HANDOFF_STA) scripts/handoff_model_check.tcl > $(HANDOFF_WORK)/flat_$*.log 2>&1 \
	  || { tail -n 20 $(HANDOFF_WORK)/flat_$*.log; rm -f $@; exit 1; }

$(HANDOFF_WORK)/model_%.ok: $(HANDOFF_DIR)/wetherby_%.lib $(HANDOFF_WORK)/flat_%.txt scripts/handoff_model_check.py
	python3 scripts/handoff_model_check.py --model $< --flat $(HANDOFF_WORK)/flat_$*.txt
	touch $@

$(HANDOFF_WORK)/readback.ok: $(HANDOFF_DIR)/wetherby.lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/wetherby_$(corner).lib) \
                             scripts/handoff_readback.tcl
	WETHERBY_HANDOFF=$(abspath $(HANDOFF_DIR)) FLOW_HOME=$(FLOW_HOME) \
	  $(HANDOFF_STA) scripts/handoff_readback.tcl > $(HANDOFF_WORK)/readback.log 2>&1 \
	  || { tail -n 5 $(HANDOFF_WORK)/readback.log; exit 1; }
	grep '^handoff_readback' $(HANDOFF_WORK)/readback.log
	touch $@

# ------------------------------------------------------------------------------
# Scan chains, reports and figures
# ------------------------------------------------------------------------------
$(HANDOFF_DIR)/wetherby_scan_chains.txt: $(HANDOFF_ODB) scripts/scan_description.tcl flow/scan.tcl $(HANDOFF_WORK)/inputs.ok
	@mkdir -p $(@D)
	WETHERBY_ROOT=$(CURDIR) WETHERBY_ODB=$(abspath $(HANDOFF_ODB)) WETHERBY_OUT=$(abspath $@) \
	  $(HANDOFF_STA) scripts/scan_description.tcl > $(HANDOFF_WORK)/scan_description.log 2>&1 \
	  || { tail -n 20 $(HANDOFF_WORK)/scan_description.log; rm -f $@; exit 1; }

$(HANDOFF_DIR)/reports/wetherby_timing_ir.txt: $(HANDOFF_FUNC)/report.json $(HANDOFF_SHIFT)/report.json \
                                               scripts/handoff_reports.py $(HANDOFF_WORK)/inputs.ok
	python3 scripts/handoff_reports.py --run "$(HANDOFF_LABEL)" --func $(HANDOFF_FUNC) --shift $(HANDOFF_SHIFT) \
	  --corners $(HANDOFF_CORNERS) --out $@

$(HANDOFF_DIR)/wetherby_figures.txt: $(HANDOFF_FUNC)/report.json signoff/wetherby.limits.toml \
                                     scripts/handoff_figures.py $(HANDOFF_WORK)/inputs.ok
	python3 scripts/handoff_figures.py --rtl $(HANDOFF_FUNC)/bench --final $(HANDOFF_FUNC)/gatesim/final \
	  --limits signoff/wetherby.limits.toml --run "$(HANDOFF_LABEL)" --out $@

# ------------------------------------------------------------------------------
# Manifest
# ------------------------------------------------------------------------------
$(HANDOFF_DIR)/wetherby_manifest.txt: $(HANDOFF_VIEWS) $(HANDOFF_WORK)/readback.ok \
                                      $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/model_$(corner).ok) \
                                      scripts/handoff_manifest.py
	python3 scripts/handoff_manifest.py manifest --dir $(HANDOFF_DIR) --out $@ --run "$(HANDOFF_RUN)" \
	  --variant $(HANDOFF_VARIANT) --odb $(HANDOFF_ODB) \
	  --func-report $(HANDOFF_FUNC)/report.json --shift-report $(HANDOFF_SHIFT)/report.json \
	  $(foreach pair,$(HANDOFF_COPIES),--source $(subst :,=,$(pair)))

# ------------------------------------------------------------------------------
# Excerpt for runs/
# ------------------------------------------------------------------------------
# make handoff-excerpt HANDOFF_RUN=NAME HANDOFF_EXCERPT=runs/FILE.txt
handoff-excerpt:
	@test -n "$(HANDOFF_RUN)" -a -n "$(HANDOFF_EXCERPT)" \
	  || { echo "handoff-excerpt: give HANDOFF_RUN and HANDOFF_EXCERPT"; exit 1; }
	python3 scripts/handoff_reports.py --run $(HANDOFF_RUN) --func $(HANDOFF_FUNC) --shift $(HANDOFF_SHIFT) \
	  --corners $(HANDOFF_CORNERS) --worst-only --out $(HANDOFF_EXCERPT)

# ------------------------------------------------------------------------------
# Negative runs
# ------------------------------------------------------------------------------
# The input check must refuse a constraint file that the sign-off did not
# read, the supply-pin check an abstract whose VDD lies on M8, the read back
# an abstract with one pin renamed, and the model check the FF model against
# flat timing at SS.
HANDOFF_NEGATIVE = $(HANDOFF_WORK)/negative

handoff-negative: $(HANDOFF_DIR)/wetherby.lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/wetherby_$(corner).lib) \
                  $(HANDOFF_WORK)/flat_SS.txt
	@mkdir -p $(HANDOFF_NEGATIVE)/readback
	@{ cat constraints/wetherby_func.sdc; echo "set_load 1 [all_outputs]"; } > $(HANDOFF_NEGATIVE)/wetherby_func.sdc
	@sed '/^ *PIN VDD/,/^ *END VDD/ s/LAYER M9/LAYER M8/' $< > $(HANDOFF_NEGATIVE)/wetherby.lef
	@sed 's/^\( *\(PIN\|END\)\) ev_valid$$/\1 ev_valid_renamed/' $< > $(HANDOFF_NEGATIVE)/readback/wetherby.lef
	@cp $(HANDOFF_DIR)/wetherby_*.lib $(HANDOFF_NEGATIVE)/readback/
	@missed=0; \
	if python3 scripts/handoff_manifest.py verify --report $(HANDOFF_FUNC)/report.json \
	    --file constraints/wetherby_func.sdc=$(HANDOFF_NEGATIVE)/wetherby_func.sdc; then \
	  echo "handoff-negative: altered constraints MISSED"; missed=1; \
	else echo "handoff-negative: altered constraints caught"; fi; \
	if python3 scripts/handoff_manifest.py lef --lef $(HANDOFF_NEGATIVE)/wetherby.lef; then \
	  echo "handoff-negative: VDD on M8 MISSED"; missed=1; \
	else echo "handoff-negative: VDD on M8 caught"; fi; \
	if WETHERBY_HANDOFF=$(abspath $(HANDOFF_NEGATIVE)/readback) FLOW_HOME=$(FLOW_HOME) \
	    $(HANDOFF_STA) scripts/handoff_readback.tcl 2>&1 | grep '^handoff_readback'; \
	    test $${PIPESTATUS[0]} = 0; then \
	  echo "handoff-negative: renamed pin MISSED"; missed=1; \
	else echo "handoff-negative: renamed pin caught"; fi; \
	if python3 scripts/handoff_model_check.py --model $(HANDOFF_DIR)/wetherby_FF.lib \
	    --flat $(HANDOFF_WORK)/flat_SS.txt 2>&1 | cut -c 1-200; test $${PIPESTATUS[0]} = 0; then \
	  echo "handoff-negative: FF model against SS timing MISSED"; missed=1; \
	else echo "handoff-negative: FF model against SS timing caught"; fi; \
	test $$missed = 0

.PHONY: handoff handoff-excerpt handoff-negative
