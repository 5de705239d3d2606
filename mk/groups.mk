# ==============================================================================
# groups.mk    Flip-flop count per shift group
# ==============================================================================

GROUP_DIR     := $(BUILD)/groups
GROUP_NETLIST ?=

# Counts the RTL after a generic Yosys synthesis, or the flow's netlist when
# GROUP_NETLIST names one (e.g. $(BUILD)/flow/results/asap7/wetherby/base/1_2_yosys.v).
group-count:
	python3 scripts/group_count.py --work $(GROUP_DIR)/$(if $(GROUP_NETLIST),netlist,rtl) \
	  $(if $(GROUP_NETLIST),--netlist $(GROUP_NETLIST)) --registers

# Negative run: a clock through a plain AND cell must stop the count
group-count-negative:
	@mkdir -p $(GROUP_DIR)
	! python3 scripts/group_count.py --netlist tests/cases/group_count_untraced.v \
	  --work $(GROUP_DIR)/untraced > $(GROUP_DIR)/untraced.txt 2>&1
	cat $(GROUP_DIR)/untraced.txt
	grep -q '^group-count: FAIL clock net gated_clock is driven by u_receive.u_gate' $(GROUP_DIR)/untraced.txt

.PHONY: group-count group-count-negative
