# Lockstep of the working RTL against the release reference in Poppy

LOCKSTEP_COMMIT  ?= 08313db
LOCKSTEP_SEED    ?= 1
LOCKSTEP_CYCLES  ?= 100000
LOCKSTEP_RTL     ?= rtl
LOCKSTEP_THREADS ?= 1
LOCKSTEP_BENCH   := tb/eg_cluster_lockstep_tb.sv
LOCKSTEP_REF     := build/lockstep/ref/$(LOCKSTEP_COMMIT)
LOCKSTEP_DIR     := $(BUILD)/lockstep

# A run on another RTL copy keeps a log name of its own
LOCKSTEP_LOG     := $(LOCKSTEP_DIR)/$(if $(filter rtl rtl/,$(LOCKSTEP_RTL)),,$(notdir $(patsubst %/,%,$(LOCKSTEP_RTL)))_)$(LOCKSTEP_SEED).log
LOCKSTEP_FILES    = $(LOCKSTEP_RTL)/eg_cluster_pkg.sv $(filter-out %/eg_cluster_pkg.sv,$(sort $(wildcard $(LOCKSTEP_RTL)/*.sv)))

# Reference: the release RTL with the RTL hunk of ECO 2, every module and the package renamed
# with the prefix ref_. The rule checks that the hunk landed, because git apply skips the
# patch's other files without a word.
$(LOCKSTEP_REF)/done:
	@command -v git > /dev/null || { echo "lockstep: git is not available"; exit 1; }
	@git rev-parse --verify --quiet '$(LOCKSTEP_COMMIT)^{commit}' > /dev/null || \
	  { echo "lockstep: commit $(LOCKSTEP_COMMIT) is not in this repository"; exit 1; }
	@rm -rf $(LOCKSTEP_REF)
	@mkdir -p $(LOCKSTEP_REF)/src $(LOCKSTEP_REF)/rtl
	@git archive $(LOCKSTEP_COMMIT) rtl | tar -x -C $(LOCKSTEP_REF)/src
	@git show $(LOCKSTEP_COMMIT):eco/eco2.patch > $(LOCKSTEP_REF)/eco2.patch
	@cd $(LOCKSTEP_REF)/src && git apply --include='rtl/*' ../eco2.patch
	@grep -q 'ECO 2' $(LOCKSTEP_REF)/src/rtl/eg_cut.sv || \
	  { echo "lockstep: the ECO 2 hunk did not apply to eg_cut.sv"; exit 1; }
	@names=$$(sed -nE 's/^(module|package)[[:space:]]+([A-Za-z0-9_]+).*/\2/p' $(LOCKSTEP_REF)/src/rtl/*.sv | paste -sd'|'); \
	test -n "$$names" || { echo "lockstep: no modules found in the reference"; exit 1; }; \
	for file in $(LOCKSTEP_REF)/src/rtl/*.sv; do \
	  sed -E "s/\b($$names)\b/ref_\1/g" $$file > $(LOCKSTEP_REF)/rtl/ref_$$(basename $$file) || exit 1; \
	done
	@echo "lockstep: reference $(LOCKSTEP_COMMIT) with ECO 2 in $(LOCKSTEP_REF)/rtl"
	@touch $@

LOCKSTEP_REF_FILES = $(LOCKSTEP_REF)/rtl/ref_eg_cluster_pkg.sv \
  $(filter-out %/ref_eg_cluster_pkg.sv,$(sort $(wildcard $(LOCKSTEP_REF)/rtl/*.sv)))

.PHONY: lockstep lockstep-ref
lockstep-ref: $(LOCKSTEP_REF)/done

# Defines and periods as make sim takes them: the level's defines without the kit's
lockstep: $(LOCKSTEP_REF)/done
	@test -f $(LOCKSTEP_RTL)/eg_cluster.sv || { echo "lockstep: no eg_cluster.sv in $(LOCKSTEP_RTL)"; exit 1; }
	@mkdir -p $(LOCKSTEP_DIR)
	@echo "lockstep: $(LEVEL) RTL $(LOCKSTEP_RTL) seed $(LOCKSTEP_SEED), $(LOCKSTEP_CYCLES) cycles"
	@start=$$(date +%s%N); \
	$(SIM) --top eg_cluster_lockstep_tb --seed $(LOCKSTEP_SEED) --threads $(LOCKSTEP_THREADS) --build-threads $(LOCKSTEP_THREADS) \
	  $(addprefix -D ,$(LEVEL_DEFINES)) $(LOCKSTEP_FILES) $(LOCKSTEP_REF_FILES) $(LOCKSTEP_BENCH) \
	  +seed=$(LOCKSTEP_SEED) +cycles=$(LOCKSTEP_CYCLES) $(SIM_PERIOD) > $(LOCKSTEP_LOG) 2>&1; \
	status=$$?; \
	tail -n 4 $(LOCKSTEP_LOG); \
	echo "lockstep: exit $$status after $$(( ($$(date +%s%N) - start) / 1000000 )) ms, log $(LOCKSTEP_LOG)"; \
	if [ $$status -eq 0 ] && ! tail -n 1 $(LOCKSTEP_LOG) | grep -q '^LOCKSTEP PASS'; then \
	  echo "lockstep: the bench did not end in LOCKSTEP PASS"; status=1; fi; \
	exit $$status
