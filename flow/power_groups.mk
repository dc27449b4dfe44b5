# Workload power by register group and clock gate: make LEVEL=... power-groups
# [POWER_FLOW_DIR=folder of final.v] [POWER_SIGNOFF_DIR=folder of the sign-off run]

POWER_FLOW_DIR    ?= $(FLOW_DIR)
POWER_SIGNOFF_DIR ?= build/signoff/$(LEVEL)
POWER_GROUPS      := build/$(LEVEL)/power_groups.txt

.PHONY: power-groups
power-groups:
	@mkdir -p $(dir $(POWER_GROUPS))
	@$(PYTHON) scripts/power_groups.py --netlist $(POWER_FLOW_DIR)/final.v \
	  --power $(POWER_SIGNOFF_DIR)/power/instances.tsv --report $(POWER_SIGNOFF_DIR)/report.json \
	  > $(POWER_GROUPS).new || { rm -f $(POWER_GROUPS) $(POWER_GROUPS).new; exit 1; }
	@mv $(POWER_GROUPS).new $(POWER_GROUPS)
	@cat $(POWER_GROUPS)

# Workload power split into the tables, the copies' own logic, the clock tree and the rest:
# make LEVEL=eg_cluster_ihp|eg_cluster_ihp_seu power-split [POWER_SIGNOFF_DIR=folder]
.PHONY: power-split
power-split:
	@$(PYTHON) scripts/power_split.py --power $(POWER_SIGNOFF_DIR)/power/instances.tsv \
	  --report $(POWER_SIGNOFF_DIR)/report.json
