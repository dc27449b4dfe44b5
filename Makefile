# eg_cluster build: make LEVEL=eg_cluster_asap7|eg_cluster_ihp|eg_cluster16_asap7|eg_cluster16_1250_asap7 TARGET
# (KIT=asap7|ihp names the 20-tower level of that kit)

# The released levels, and the 1.25 GHz grade of the 16-tower level; a level's name ends with its kit
LEVELS    := eg_cluster_asap7 eg_cluster_ihp eg_cluster16_asap7 eg_cluster16_1250_asap7
# The levels that ECO 2 changed; the grade has that function from its own source copy
ECO_LEVELS := eg_cluster_asap7 eg_cluster_ihp eg_cluster16_asap7
ifeq ($(origin LEVEL),undefined)
KIT       ?= asap7
LEVEL     := eg_cluster_$(KIT)
else
KIT       ?= $(lastword $(subst _, ,$(LEVEL)))
endif
ifneq ($(KIT),$(lastword $(subst _, ,$(LEVEL))))
$(error level $(LEVEL) is not on the kit $(KIT))
endif
ifeq ($(filter $(LEVEL),$(LEVELS)),)
$(error unknown level $(LEVEL); the levels are $(LEVELS))
endif
FLOW_HOME ?= /opt/orfs/flow
THREADS   ?= 4
PYTHON    ?= python3
STAMP     := $(PYTHON) scripts/hash_stamp.py

RTL_FILES := rtl/eg_cluster_pkg.sv $(filter-out rtl/eg_cluster_pkg.sv,$(sort $(wildcard rtl/*.sv)))

# ECO=eco2 builds a level's ECO: the RTL, model and bench come from the patched copy, and the
# results go to a folder of their own
ECOS      := eco2
ECO       ?=
ifeq ($(ECO),)
BUILD     := build/$(LEVEL)
else
ifeq ($(filter $(ECO),$(ECOS)),)
$(error unknown ECO $(ECO); the ECOs are $(ECOS))
endif
ifeq ($(filter $(LEVEL),$(ECO_LEVELS)),)
$(error the ECO $(ECO) applies to the levels $(ECO_LEVELS), not to $(LEVEL))
endif
BUILD     := build/$(LEVEL)_$(ECO)
ECO_SRC   := build/$(ECO)/src
LEVEL_SOURCE := build/$(ECO)/src.done
SIM_BENCH := $(ECO_SRC)/tb/eg_cluster_tb.sv
# the ECO's own finishing stage, whose database the hand-off views read
FINAL_STAGE := 16_$(ECO)_finish
RTL_FILES := $(addprefix $(ECO_SRC)/,$(RTL_FILES))
# The spare check reads the revision B floorplan and placed spares, and the spares the ECO took
RELEASED_FLOW        := build/$(LEVEL)/flow
FLOORPLAN_DEF        := $(RELEASED_FLOW)/4_scan.def
SPARES_REFERENCE_DEF := $(RELEASED_FLOW)/placed.def
SPARES_USED          := $(BUILD)/flow/$(ECO)_spares.txt
endif

include flow/$(KIT).mk
# a derivative level's own settings, after its kit's
include $(wildcard flow/$(LEVEL).mk)
RTL_DEFINES := $(KIT_DEFINE) $(LEVEL_DEFINES)
include tools/tools.mk
include flow/flow.mk
include flow/handoff.mk
include flow/strip.mk
include flow/hops.mk
include flow/power_groups.mk
include flow/eco2.mk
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

# Equivalence of the placed netlist, scan stitched, against the RTL

.PHONY: equiv-placed
equiv-placed: place
	$(MAKE) LEVEL=$(LEVEL) KIT=$(KIT) THREADS=$(THREADS) equiv EQ_NETLIST=$(FLOW_DIR)/placed.v EQ_NAME=placed

# Sign-off runs, each in a folder of its own

SIGNOFF_NAME   := $(LEVEL)$(if $(ECO),_$(ECO))
SIGNOFF_CONFIG := signoff/$(SIGNOFF_NAME).toml

.PHONY: signoff-function signoff-early
signoff-function: $(LEVEL_SOURCE)
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) \
	  --out build/signoff/$(SIGNOFF_NAME).function

# An ECO level has no placement of its own before the ECO, so its early run reads the
# synthesized netlist of the patched RTL
ifeq ($(ECO),)
signoff-early: place
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/placed.def -j $(THREADS) \
	  --out build/signoff/$(SIGNOFF_NAME).early
else
signoff-early: $(SYNTH_NETLIST)
	signoff run $(SIGNOFF_CONFIG) --early $(SYNTH_NETLIST) -j $(THREADS) \
	  --out build/signoff/$(SIGNOFF_NAME).early
endif

# Whole sign-off: every level and every ECO from the committed files to GDS, the project's
# checks and the sign-off command, one at a time. It runs every step and fails at the end if
# one failed. SIGNOFF_FLAGS=--record renews runs/signoff.csv.

# The sign-off command's own parallel jobs; the flows keep THREADS, which fixes their results
SIGNOFF_JOBS ?= $(THREADS)

.PHONY: signoff signoff-level
signoff:
	@status=0; \
	for level in $(LEVELS); do \
	  $(MAKE) LEVEL=$$level KIT=$${level##*_} THREADS=$(THREADS) SIGNOFF_JOBS=$(SIGNOFF_JOBS) signoff-level || status=1; \
	done; \
	for eco in $(ECOS); do \
	  for level in $(ECO_LEVELS); do \
	    $(MAKE) LEVEL=$$level KIT=$${level##*_} ECO=$$eco THREADS=$(THREADS) SIGNOFF_JOBS=$(SIGNOFF_JOBS) signoff-level || status=1; \
	  done; \
	done; \
	exit $$status

# An ECO keeps its level's power grid, and so the level's supply feed points
signoff-level:
	@status=0; \
	$(MAKE) LEVEL=$(LEVEL) KIT=$(KIT) ECO=$(ECO) THREADS=$(THREADS) final final-picture $(if $(ECO),,power-sources) || status=1; \
	$(MAKE) LEVEL=$(LEVEL) KIT=$(KIT) ECO=$(ECO) THREADS=$(THREADS) CHECK_STAGE=final checks check-final || status=1; \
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
