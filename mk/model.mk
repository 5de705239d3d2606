# ==============================================================================
# model.mk    Murphi model checks of events, slot table and write buffer
# ==============================================================================

MODEL_DIR     := $(BUILD)/model
MODEL_RUMUR   := rumur --threads 4 --deadlock-detection stuck --symmetry-reduction off
MODEL_CC      := cc -std=gnu11 -O2 -mcx16
MODEL_LIMIT   := 300

# ------------------------------------------------------------------------------
# One checker run
# ------------------------------------------------------------------------------
# $(call model_run,NAME,MODEL,SWITCHES,EXPECTED)
# SWITCHES is a list of CONSTANT=value pairs that are set in a copy of the
# model; every one must match a constant, or the run fails. EXPECTED is empty
# for a run that must pass, or the message of the failure that the run must
# report. A time-out, a crash or any other outcome fails the target.
define model_run
	@mkdir -p $(MODEL_DIR)
	@cp model/$(2).m $(MODEL_DIR)/$(1).m
	@for setting in $(3); do \
	  name=$${setting%%=*}; value=$${setting#*=}; \
	  grep -q "^  $$name *: " $(MODEL_DIR)/$(1).m || { echo "model: $(1): no constant $$name"; exit 1; }; \
	  sed -i "s/^\(  $$name *:\).*;/\1 $$value;/" $(MODEL_DIR)/$(1).m; \
	done
	@$(MODEL_RUMUR) --output $(MODEL_DIR)/$(1).c $(MODEL_DIR)/$(1).m
	@$(MODEL_CC) -o $(MODEL_DIR)/$(1) $(MODEL_DIR)/$(1).c -lpthread
	@start=$$(date +%s); \
	timeout $(MODEL_LIMIT) $(MODEL_DIR)/$(1) > $(MODEL_DIR)/$(1).log 2>&1; status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	states=$$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' $(MODEL_DIR)/$(1).log); \
	if [ $$status -eq 124 ]; then \
	  echo "model: $(1) failed: time-out after $(MODEL_LIMIT) s"; exit 1; \
	fi; \
	$(if $(4), \
	  if [ $$status -ne 1 ] || ! grep -qF '$(4)' $(MODEL_DIR)/$(1).log; then \
	    echo "model: $(1) failed: the expected failure '$(4)' was not reported"; exit 1; \
	  fi; \
	  result="fails as expected: $(4)";, \
	  if [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_DIR)/$(1).log; then \
	    echo "model: $(1) failed: see $(MODEL_DIR)/$(1).log"; exit 1; \
	  fi; \
	  result="pass";) \
	printf "%-36s %10s states %5s s  %s\n" $(1) "$$states" $$seconds "$$result" \
	  | tee -a $(MODEL_DIR)/summary.txt
endef

# ------------------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------------------
# The slot-table model is checked in three configurations, each within the
# time limit: two chunks without NACKs, one chunk at a time with every
# freedom and two NACKs per child, and two chunks with one NACK per child and
# a quiet environment. The write-buffer model checks the room rule of
# rx_tready. The variant runs switch off one rule of the design each and must
# find its hazard. Readable traces need the canonical form off, and
# the drain and ownership checks are switched off where a later check is to
# fail first.
TRACE    := CANONICAL_FORM=false
ONE      := CHUNK_LIMIT=1 NACK_LIMIT=2
REPLAYS  := NACK_LIMIT=1 EVENT_BEATS=1 EVENT_PAIRS=false INGRESS_ERRORS=false READ_WAITS=false TREADY_STALLS=false
NO_DRAIN := DRAIN_CHECK=false

model: model-tools
	@mkdir -p $(MODEL_DIR)
	@rm -f $(MODEL_DIR)/summary.txt
	$(call model_run,messages,messages,,)
	$(call model_run,messages_no_drain,messages,ENABLE_WAITS_FOR_DRAIN=false $(TRACE),stale event applied to a later chunk)
	$(call model_run,messages_no_horizon,messages,GENERATION_HORIZON=false $(TRACE),stale event applied to a later chunk)
	$(call model_run,slot_table,slot_table,,)
	$(call model_run,slot_table_one_chunk,slot_table,$(ONE),)
	$(call model_run,slot_table_replays,slot_table,$(REPLAYS),)
	$(call model_run,slot_table_no_candidate_skip,slot_table,CANDIDATE_SKIP=false $(NO_DRAIN) $(TRACE),allocation finds no free slot)
	$(call model_run,slot_table_no_ready_claim,slot_table,READY_CLAIM=false $(NO_DRAIN) $(TRACE),allocation finds no free slot)
	$(call model_run,slot_table_no_start_term,slot_table,$(ONE) START_TERM=false $(NO_DRAIN) $(TRACE),beat in flight belongs to a live slot)
	$(call model_run,slot_table_no_start_term_damage,slot_table,$(ONE) START_TERM=false $(NO_DRAIN) OWNERSHIP_CHECK=false,copy carries data of another chunk)
	$(call model_run,slot_table_no_pipeline_term,slot_table,PIPELINE_TERM=false $(NO_DRAIN) $(TRACE),beat in flight belongs to a live slot)
	$(call model_run,slot_table_no_pipeline_term_damage,slot_table,PIPELINE_TERM=false $(NO_DRAIN) OWNERSHIP_CHECK=false $(TRACE),egress error marks another chunk)
	$(call model_run,slot_table_no_ack_withdraw,slot_table,$(ONE) ACK_WITHDRAW=false $(NO_DRAIN) $(TRACE),copy engine holds a live slot)
	$(call model_run,slot_table_no_event_forward,slot_table,EVENT_FORWARD=false $(NO_DRAIN) $(TRACE),applied event finds no pending child)
	$(call model_run,slot_table_short_drain,slot_table,DRAIN_CYCLES=20,engine does not drain)
	$(call model_run,write_buffer,write_buffer,,)
	$(call model_run,write_buffer_no_ready_term,write_buffer,READY_TERM=false,write buffer overflows)

# rumur is a Debian package; it is installed here when missing.
model-tools:
	@command -v rumur > /dev/null || \
	  { apt-get update -qq && apt-get install -y -qq rumur; } || \
	  { echo "model: rumur is not installed and could not be installed"; exit 1; }
	@command -v rumur > /dev/null

.PHONY: model model-tools
