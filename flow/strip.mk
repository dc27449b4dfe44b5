# Flat timing of a strip of eight instances from a hand-off package:
# make LEVEL=eg_cluster16_asap7 strip-timing [STRIP_PACKAGE=folder]

STRIP_PACKAGE   ?= $(BUILD)/handoff
STRIP_DIR       := $(BUILD)/strip
STRIP_INSTANCES ?= 8
STRIP_CORNERS   := slow fast
STRIP_MODES     := func shift
STRIP_RUNS      := alone flat view
STRIP_SDC       := constraints/strip/eg_strip_$(KIT).sdc
STRIP_THREADS   := $(shell n=$(THREADS); [ $$n -gt 4 ] && n=4; echo $$n)
STRIP_STA       ?= sta -no_splash -threads $(STRIP_THREADS) -exit
STRIP_LIBS_slow  = $(LIB_SLOW)
STRIP_LIBS_fast  = $(LIB_FAST)
# Limits of the comparison in ps: inside a block flat against alone, on a halo arc flat against the views
STRIP_LIMIT_INTERNAL := 1.0
STRIP_LIMIT_HALO     := 5.0

STRIP_NETLIST := $(STRIP_DIR)/eg_strip.v
STRIP_CONNECTIONS := $(STRIP_DIR)/eg_strip_nets.json
STRIP_RESULTS := $(foreach corner,$(STRIP_CORNERS),$(foreach mode,$(STRIP_MODES),$(foreach run,$(STRIP_RUNS),\
  $(STRIP_DIR)/$(corner)_$(mode)_$(run).tsv)))

$(STRIP_DIR)/package.txt: FORCE
	@mkdir -p $(STRIP_DIR)
	@test -s $(STRIP_PACKAGE)/MANIFEST.txt || { echo "strip: no package in $(STRIP_PACKAGE)"; exit 1; }
	@$(PYTHON) scripts/strip_report.py package --package $(STRIP_PACKAGE) --corners $(STRIP_CORNERS) \
	  --modes $(STRIP_MODES) --out $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi

$(STRIP_NETLIST) $(STRIP_CONNECTIONS) &: $(STRIP_DIR)/package.txt scripts/strip_netlist.py
	@$(PYTHON) scripts/strip_netlist.py --netlist $(STRIP_PACKAGE)/eg_cluster.v --instances $(STRIP_INSTANCES) \
	  --out $(STRIP_NETLIST) --connections $(STRIP_CONNECTIONS) > $(STRIP_DIR)/netlist.log \
	  || { cat $(STRIP_DIR)/netlist.log; rm -f $(STRIP_NETLIST) $(STRIP_CONNECTIONS); exit 1; }
	@cat $(STRIP_DIR)/netlist.log

# Top-level parasitics per corner: the instances' port nets joined by ideal chip wires
$(STRIP_DIR)/eg_strip_%.spef: $(STRIP_CONNECTIONS) $(STRIP_DIR)/package.txt scripts/strip_parasitics.py
	@$(PYTHON) scripts/strip_parasitics.py --spef $(STRIP_PACKAGE)/eg_cluster_$*.spef --connections $(STRIP_CONNECTIONS) \
	  --out $@ || { rm -f $@; exit 1; }

STRIP_INPUTS := $(STRIP_DIR)/package.txt $(STRIP_NETLIST) flow/strip_timing.tcl $(STRIP_SDC) $(SDC_VALUES)

# One session per corner, mode and run. Each waits for the one before it at its corner, so
# that at most two run side by side at any -j; the views take the chip registers' arrival from
# the flat run.
STRIP_SESSIONS := $(foreach mode,$(STRIP_MODES),$(foreach run,$(STRIP_RUNS),$(mode)_$(run)))
STRIP_PREVIOUS := none $(STRIP_SESSIONS)

define strip_session
$(STRIP_DIR)/$(1)_$(2)_$(3).tsv: $(STRIP_INPUTS) $(if $(filter view,$(3)),$(STRIP_DIR)/$(1)_$(2)_flat.tsv) \
  $(if $(filter flat,$(3)),$(STRIP_DIR)/eg_strip_$(1).spef) \
  | $(if $(filter-out none,$(4)),$(STRIP_DIR)/$(1)_$(4).tsv)
	@echo "strip: $(1) $(2) $(3)"
	@rm -f $$@
	@start=$$$$(date +%s); \
	STRIP_RUN=$(3) STRIP_CORNER=$(1) STRIP_MODE=$(2) STRIP_PACKAGE=$(STRIP_PACKAGE) \
	STRIP_LIBS="$(STRIP_LIBS_$(1))" STRIP_NETLIST=$(STRIP_NETLIST) STRIP_SDC=$(STRIP_SDC) STRIP_VALUES=$(SDC_VALUES) \
	STRIP_TOP_SPEF=$(STRIP_DIR)/eg_strip_$(1).spef \
	STRIP_ARRIVALS=$(STRIP_DIR)/$(1)_$(2)_flat.tsv STRIP_OUT=$$@ \
	  $(STRIP_STA) flow/strip_timing.tcl > $(STRIP_DIR)/$(1)_$(2)_$(3).log 2>&1; status=$$$$?; \
	echo "strip: $(1) $(2) $(3) took $$$$(( $$$$(date +%s) - start )) s, status $$$$status"; \
	if [ $$$$status -ne 0 ] || ! tail -n 1 $$@ 2>/dev/null | grep -qx end; then \
	  grep '^strip: ' $(STRIP_DIR)/$(1)_$(2)_$(3).log | tail -n 3; tail -n 5 $(STRIP_DIR)/$(1)_$(2)_$(3).log; \
	  rm -f $$@; exit 1; fi

endef
$(foreach corner,$(STRIP_CORNERS),$(foreach index,$(shell seq $(words $(STRIP_SESSIONS))),$(eval $(call strip_session,$(corner),$(firstword $(subst _, ,$(word $(index),$(STRIP_SESSIONS)))),$(lastword $(subst _, ,$(word $(index),$(STRIP_SESSIONS)))),$(word $(index),$(STRIP_PREVIOUS))))))

$(STRIP_DIR)/report.txt: $(STRIP_RESULTS) scripts/strip_report.py
	@$(PYTHON) scripts/strip_report.py report --dir $(STRIP_DIR) --level $(SIGNOFF_NAME) --package $(STRIP_PACKAGE) \
	  --corners $(STRIP_CORNERS) --modes $(STRIP_MODES) --limit-internal $(STRIP_LIMIT_INTERNAL) \
	  --limit-halo $(STRIP_LIMIT_HALO) --out $@ || { rm -f $@; exit 1; }
	@cat $@

.PHONY: strip-timing
strip-timing: $(STRIP_DIR)/report.txt
