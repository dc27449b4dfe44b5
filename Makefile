# eg_cluster build: make LEVEL=eg_cluster_asap7|eg_cluster_ihp|eg_cluster16_asap7|eg_cluster16_1250_asap7|eg_cluster_ihp_seu TARGET
# (KIT=asap7|ihp names the 20-tower level of that kit)

# The released levels, the 1.25 GHz grade of the 16-tower level and the SEU-tolerant derivative of
# the IHP level; a level's name holds its kit
LEVELS    := eg_cluster_asap7 eg_cluster_ihp eg_cluster16_asap7 eg_cluster16_1250_asap7 eg_cluster_ihp_seu
level_kit  = $(if $(filter ihp,$(subst _, ,$(1))),ihp,asap7)
ifeq ($(origin LEVEL),undefined)
KIT       ?= asap7
LEVEL     := eg_cluster_$(KIT)
else
KIT       ?= $(call level_kit,$(LEVEL))
endif
ifneq ($(KIT),$(call level_kit,$(LEVEL)))
$(error level $(LEVEL) is not on the kit $(KIT))
endif
ifeq ($(filter $(LEVEL),$(LEVELS)),)
$(error unknown level $(LEVEL); the levels are $(LEVELS))
endif
FLOW_HOME ?= /opt/orfs/flow
THREADS   ?= 4
PYTHON    ?= python3
STAMP     := $(PYTHON) scripts/hash_stamp.py

# The protected tables and control (rtl/eg_seu_*) belong to the derivative's file list alone
RTL_FILES := rtl/eg_cluster_pkg.sv $(filter-out rtl/eg_cluster_pkg.sv rtl/eg_seu_%,$(sort $(wildcard rtl/*.sv)))

BUILD     := build/$(LEVEL)

include flow/$(KIT).mk
# a derivative level's own settings, after its kit's
include $(wildcard flow/$(LEVEL).mk)
RTL_DEFINES := $(KIT_DEFINE) $(LEVEL_DEFINES)
include tools/tools.mk
include tools/lockstep.mk
include flow/flow.mk
include flow/handoff.mk
include flow/strip.mk
include flow/hops.mk
include flow/power_groups.mk
include flow/grade1250.mk

.PHONY: FORCE
FORCE:

# Reference model and test vectors

.PHONY: model-test vectors vectors-check
model-test:
	$(PYTHON) -m pytest -q -p no:cacheprovider model

vectors:
	$(PYTHON) tests/gen_cases.py

# The committed vectors must equal a fresh run of their generator
VECTORS_CHECK_DIR ?= build/vectors
vectors-check:
	rm -rf $(VECTORS_CHECK_DIR)
	$(PYTHON) tests/gen_cases.py --out $(VECTORS_CHECK_DIR)
	diff -r -q tests/cases/asap7 $(VECTORS_CHECK_DIR)/asap7
	diff -r -q tests/cases/ihp $(VECTORS_CHECK_DIR)/ihp
	diff -r -q tests/cases/asap7_eta16 $(VECTORS_CHECK_DIR)/asap7_eta16
	diff -r -q tests/cases/ihp_seu $(VECTORS_CHECK_DIR)/ihp_seu

# Equivalence of the placed netlist, scan stitched, against the RTL

.PHONY: equiv-placed
equiv-placed: place
	$(MAKE) LEVEL=$(LEVEL) KIT=$(KIT) THREADS=$(THREADS) equiv EQ_NETLIST=$(FLOW_DIR)/placed.v EQ_NAME=placed

# The routed netlist against the RTL as well, since sign-off leaves a few ring-sum compare points
# of the 16-tower levels to random simulation
.PHONY: equiv-final
equiv-final: final
	$(MAKE) LEVEL=$(LEVEL) KIT=$(KIT) THREADS=$(THREADS) equiv EQ_NETLIST=$(FLOW_DIR)/final.v EQ_NAME=final

# Sign-off runs, each in a folder of its own

SIGNOFF_NAME   := $(LEVEL)
SIGNOFF_CONFIG := signoff/$(SIGNOFF_NAME).toml

.PHONY: signoff-function signoff-early
signoff-function: $(LEVEL_SOURCE)
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) \
	  --out build/signoff/$(SIGNOFF_NAME).function

signoff-early: place
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/placed.def -j $(THREADS) \
	  --out build/signoff/$(SIGNOFF_NAME).early

# Whole sign-off: every level from the committed files to GDS, the project's
# checks and the sign-off command, one at a time. It runs every step and fails at the end if
# one failed. SIGNOFF_FLAGS=--record renews runs/signoff.csv.

# The sign-off command's own parallel jobs; the flows keep THREADS, which fixes their results
SIGNOFF_JOBS ?= $(THREADS)

.PHONY: signoff signoff-level
signoff:
	@status=0; \
	for level in $(LEVELS); do \
	  case $$level in *_ihp*) kit=ihp ;; *) kit=asap7 ;; esac; \
	  $(MAKE) LEVEL=$$level KIT=$$kit THREADS=$(THREADS) SIGNOFF_JOBS=$(SIGNOFF_JOBS) signoff-level || status=1; \
	done; \
	exit $$status

signoff-level:
	@status=0; \
	$(MAKE) LEVEL=$(LEVEL) KIT=$(KIT) THREADS=$(THREADS) final final-picture power-sources || status=1; \
	$(MAKE) LEVEL=$(LEVEL) KIT=$(KIT) THREADS=$(THREADS) CHECK_STAGE=final checks check-final equiv-final $(LEVEL_CHECKS) || status=1; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/$(SIGNOFF_NAME) || status=1; \
	exit $$status

# ASAP7's deck checks a sample of the die's windows in each run; further draws, each in a
# folder of its own, and the windows that the whole run and the draws checked together
DRC_SEEDS ?= $(shell seq 1 27)

.PHONY: drc-draws drc-windows
drc-draws:
	@status=0; \
	for seed in $(DRC_SEEDS); do \
	  signoff run $(SIGNOFF_CONFIG) --only drc --seed $$seed -j $(THREADS) \
	    --out build/signoff/$(SIGNOFF_NAME).drc_seed$$seed > build/signoff/$(SIGNOFF_NAME).drc_seed$$seed.log 2>&1 || status=1; \
	  tail -n 3 build/signoff/$(SIGNOFF_NAME).drc_seed$$seed.log; \
	done; \
	exit $$status

drc-windows:
	$(PYTHON_EXE) scripts/drc_windows.py --def $(FLOW_DIR)/final.def default=build/signoff/$(SIGNOFF_NAME) \
	  $(foreach seed,$(DRC_SEEDS),seed$(seed)=build/signoff/$(SIGNOFF_NAME).drc_seed$(seed))

# Supply feed points on the final layout's top straps, for sign-off's IR check
.PHONY: power-sources
power-sources: $(FLOW_DIR)/final.def
	$(PYTHON) scripts/power_sources.py --def $(FLOW_DIR)/final.def --layer $(PDN_PIN_LAYER) \
	  --pitch $(POWER_FEED_PITCH) --out signoff/$(LEVEL).power.toml

# Landing checks, both kits

.PHONY: ci
ci:
	THREADS=$(THREADS) bash scripts/ci.sh

# Project checks of what sign-off does not measure
include scripts/checks.mk
