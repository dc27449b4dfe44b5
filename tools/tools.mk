# Synthesis (gatesyn), layout tool (laypnr), simulation (Poppy) and equivalence (eqcheck)

SYNTH      ?= gatesyn
PNR        ?= laypnr -no_splash -threads $(THREADS) -exit
STA        ?= sta -no_splash -threads $(THREADS) -exit
EQCHECK    ?= eqcheck

SDC_FILES  := $(sort $(wildcard constraints/*.sdc)) $(LEVEL_SDC)

# laypnr's hold repair also pads ends that already meet the margin: on the routed ASAP7 layout
# 11 ends under the margin drew 458 delay cells. -hold_missed_only mends those ends alone.
HOLD_REPAIR_OPTIONS := $(if $(filter asap7,$(KIT)),-hold_missed_only)
# Hooks of the clock-tree stage (tree built on extraction-correlated estimates) and of the ECO
# stage (a routed tree evened out by the router's own repair); no level takes them by default
CLOCK_TREE_HOOK ?=
ROUTED_CLOCK_HOOK ?=
SDC_MODES  := func shift

# Synthesis

SYNTH_DIR     := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/eg_cluster.v
SYNTH_TOP     ?= eg_cluster
# Options of gatesyn's synthesize command by level. The grade at 800 ps takes high effort, which
# gave 15 ps of slack on the ring sums where the default effort gave 3 ps.
SYNTH_OPTIONS_eg_cluster16_1250_asap7 := -effort high
SYNTH_OPTIONS ?= $(SYNTH_OPTIONS_$(LEVEL))
SYNTH_SDC     ?= $(SDC_FUNC)
SYNTH_SETTINGS = $(SYNTH_TOP) $(RTL_DEFINES) $(SYNTH_SDC) $(SYNTH_LIBS) $(SYNTH_LEF) $(SYNTH_DONT_USE) \
                 $(SYNTH_CLOCK_GATE) $(REGISTER_MASTERS) $(CLOCK_GATE_MASTERS) $(SYNTH_OPTIONS)
SYNTH_INPUTS   = $(SYNTH_DIR)/settings.txt tools/synth.tcl $(RTL_FILES) $(SDC_FILES) \
                 $(SYNTH_LIBS) $(SYNTH_LEF)

# The settings from the kit's make file go into a file of their own, rewritten only when they
# change, so that edits elsewhere in that file leave synthesis alone.
$(SYNTH_DIR)/settings.txt: FORCE
	@mkdir -p $(SYNTH_DIR)
	@echo '$(SYNTH_SETTINGS)' > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi

$(SYNTH_DIR)/inputs.stamp: $(SYNTH_DIR)/settings.txt FORCE
	@$(STAMP) $@ $(SYNTH_INPUTS)

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.stamp
	@mkdir -p $(SYNTH_DIR)/reports
	@rm -rf $(SYNTH_DIR)/stages
	@echo "synth: $(LEVEL)"
	@start=$$(date +%s); \
	SYNTH_THREADS=$(THREADS) SYNTH_TOP=$(SYNTH_TOP) SYNTH_DEFINE="$(RTL_DEFINES)" \
	SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_LEF="$(SYNTH_LEF)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	SYNTH_CLOCK_GATE="$(SYNTH_CLOCK_GATE)" SYNTH_REGISTERS="$(REGISTER_MASTERS)" \
	SYNTH_CLOCK_GATES="$(CLOCK_GATE_MASTERS)" SYNTH_RTL="$(RTL_FILES)" SYNTH_SDC=$(SYNTH_SDC) \
	SYNTH_OPTIONS="$(SYNTH_OPTIONS)" \
	SYNTH_STAGES=$(SYNTH_DIR)/stages SYNTH_NETLIST=$@ SYNTH_REPORTS=$(SYNTH_DIR)/reports \
	  $(SYNTH) --run-record $(SYNTH_DIR)/run.json tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1; \
	status=$$?; \
	echo "synth: took $$(( $$(date +%s) - start )) s, status $$status"; \
	if [ $$status -eq 0 ] && grep -q 'SDC-00[0-9]' $(SYNTH_DIR)/synth.log; then \
	  echo "synth: the constraints did not read cleanly"; status=1; fi; \
	if [ $$status -ne 0 ]; then grep -E 'ERROR|Warning' $(SYNTH_DIR)/synth.log | head -n 30; \
	  tail -n 10 $(SYNTH_DIR)/synth.log; rm -f $@; exit 1; fi
	@cat $(SYNTH_DIR)/reports/summary.txt

.PHONY: synth
synth: $(SYNTH_NETLIST)

# Constraints read in sta on the synthesized netlist, every mode, ideal clocks

STA_NETLIST ?= $(SYNTH_NETLIST)
STA_DIR     := $(BUILD)/sdc_check

.PHONY: sdc-check
sdc-check: $(filter $(SYNTH_NETLIST),$(STA_NETLIST))
	@test -f $(STA_NETLIST) || { echo "sdc-check: no netlist $(STA_NETLIST)"; exit 1; }
	@mkdir -p $(STA_DIR)
	@status=0; for mode in $(SDC_MODES); do \
	  sdc=$$(case $$mode in func) echo $(SDC_FUNC);; shift) echo $(SDC_SHIFT);; esac); \
	  { for lib in $(LIB_SLOW); do echo "read_liberty $$lib"; done; \
	    echo "read_verilog $(STA_NETLIST)"; \
	    echo "link_design $(SYNTH_TOP)"; \
	    echo "read_sdc $$sdc"; \
	    echo "check_setup -verbose"; \
	    echo "report_checks -path_delay max -group_path_count 10 -format end"; \
	    echo "report_checks -path_delay max -group_path_count 10 -fields {slew cap input}"; \
	    echo "report_checks -path_delay min -group_path_count 10 -format end"; \
	    echo "report_worst_slack -max"; \
	    echo "report_worst_slack -min"; } > $(STA_DIR)/$$mode.tcl; \
	  $(STA) $(STA_DIR)/$$mode.tcl > $(STA_DIR)/$$mode.log 2>&1 || status=1; \
	  grep -v 'Warning 1212' $(STA_DIR)/$$mode.log | grep -E '^(Warning|Error)' > $(STA_DIR)/$$mode.problems; \
	  if [ -s $(STA_DIR)/$$mode.problems ] || ! grep -q '^worst slack' $(STA_DIR)/$$mode.log; then \
	    echo "sdc-check: $$sdc does not read cleanly"; head -n 20 $(STA_DIR)/$$mode.problems; status=1; \
	  else echo "sdc-check: $$sdc reads cleanly, $$(grep '^worst slack' $(STA_DIR)/$$mode.log | tr '\n' ' ')"; fi; \
	done; exit $$status

# Simulation of the RTL testbench, one case a run, with the wrappers' behavioural cells; the kit's
# define is left out, since it selects kit cells that have no model here

SIM        ?= poppy sim
SIM_CASE   ?= workload
SIM_SEED   ?= 1
SIM_DIR    := $(BUILD)/sim
SIM_BENCH  ?= tb/eg_cluster_tb.sv
SIM_PERIOD_asap7 := +period_ns=1.0 +pclk_ns=5.0
SIM_PERIOD_ihp   := +period_ns=6.0 +pclk_ns=20.0
# a level with periods of its own sets SIM_PERIOD
SIM_PERIOD ?= $(SIM_PERIOD_$(KIT))

.PHONY: sim
sim:
	@mkdir -p $(SIM_DIR)
	@echo "sim: $(SIM_CASE) on $(KIT)"
	@$(SIM) --top eg_cluster_tb --seed $(SIM_SEED) --threads $(THREADS) $(addprefix -D ,$(LEVEL_DEFINES)) \
	  $(RTL_FILES) $(SIM_BENCH) +case=$(SIM_CASE) +kit=$(KIT) $(SIM_PERIOD) > $(SIM_DIR)/$(SIM_CASE).log 2>&1; \
	status=$$?; tail -n 5 $(SIM_DIR)/$(SIM_CASE).log; echo "sim: exit $$status"; \
	if [ $$status -eq 0 ] && ! tail -n 1 $(SIM_DIR)/$(SIM_CASE).log | grep -q '^BENCH PASS'; then \
	  echo "sim: the bench did not end in BENCH PASS"; status=1; fi; \
	exit $$status

# The derivative's force bench, on the RTL alone: it forces nets inside the block, which a
# sign-off bench may not do
SIM_FORCE_BENCH ?= tb/eg_cluster_seu_force_tb.sv

.PHONY: sim-force
sim-force:
	@test "$(LEVEL)" = eg_cluster_ihp_seu || { echo "sim-force: the force bench is for eg_cluster_ihp_seu"; exit 1; }
	@mkdir -p $(SIM_DIR)
	@echo "sim: force bench on $(LEVEL)"
	@$(SIM) --top eg_cluster_seu_force_tb --seed $(SIM_SEED) --threads $(THREADS) $(addprefix -D ,$(LEVEL_DEFINES)) \
	  $(RTL_FILES) $(SIM_FORCE_BENCH) > $(SIM_DIR)/seu_force.log 2>&1; \
	status=$$?; tail -n 5 $(SIM_DIR)/seu_force.log; echo "sim: exit $$status"; \
	if [ $$status -eq 0 ] && ! tail -n 1 $(SIM_DIR)/seu_force.log | grep -q '^BENCH PASS'; then \
	  echo "sim: the force bench did not end in BENCH PASS"; status=1; fi; \
	exit $$status

include tools/eqcheck.mk

# Simulation of a netlist with the kit's cell models, from unknown state; the netlist checks
# fill in the file list, the top and the seed
SIM_NETLIST ?= poppy sim -nospecify --threads $(THREADS) -f {files} --top {top} --seed {seed}
