# ==============================================================================
# clock_survey.mk    Clock distribution figures of one database
# ==============================================================================

CLOCK_SURVEY_ODB    ?=
CLOCK_SURVEY_SPEF   ?=
CLOCK_SURVEY_CORNER ?= slow
# Registers whose clock path is printed, by the start of their names
CLOCK_SURVEY_REGISTERS ?=

# Read-only on the database, one single-threaded session, e.g.
# make clock-survey CLOCK_SURVEY_ODB=.../6_final.odb CLOCK_SURVEY_SPEF=.../6_final.spef
clock-survey:
	@test -n "$(CLOCK_SURVEY_ODB)" || { echo "clock-survey: set CLOCK_SURVEY_ODB"; exit 1; }
	@test -f "$(CLOCK_SURVEY_ODB)" || { echo "clock-survey: no file $(CLOCK_SURVEY_ODB)"; exit 1; }
	@test -z "$(CLOCK_SURVEY_SPEF)" -o -f "$(CLOCK_SURVEY_SPEF)" || { echo "clock-survey: no file $(CLOCK_SURVEY_SPEF)"; exit 1; }
	set -o pipefail; WETHERBY_ROOT=$(CURDIR) FLOW_HOME=$(FLOW_HOME) WETHERBY_CORNER=$(CLOCK_SURVEY_CORNER) \
	  WETHERBY_ODB=$(abspath $(CLOCK_SURVEY_ODB)) $(if $(CLOCK_SURVEY_SPEF),WETHERBY_SPEF=$(abspath $(CLOCK_SURVEY_SPEF))) \
	  $(if $(CLOCK_SURVEY_REGISTERS),WETHERBY_SURVEY_REGISTERS='$(CLOCK_SURVEY_REGISTERS)') \
	  openroad -exit -no_splash -threads 1 scripts/clock_survey.tcl 2>&1 | grep -v '^\[WARNING STA-1212\]'

.PHONY: clock-survey
