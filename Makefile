# eg_cluster build: make KIT=asap7|ihp TARGET

KIT       ?= asap7
FLOW_HOME ?= /opt/orfs/flow
LEVEL     := eg_cluster_$(KIT)
BUILD     := build/$(LEVEL)
THREADS   ?= 4
PYTHON    ?= python3
STAMP     := $(PYTHON) scripts/hash_stamp.py

RTL_FILES := rtl/eg_cluster_pkg.sv $(filter-out rtl/eg_cluster_pkg.sv,$(sort $(wildcard rtl/*.sv)))

include flow/$(KIT).mk
include tools/tools.mk
include flow/flow.mk

.PHONY: FORCE
FORCE:

# Reference model and test vectors

.PHONY: model-test vectors vectors-check
model-test:
	$(PYTHON) -m pytest -q -p no:cacheprovider model

vectors:
	$(PYTHON) tests/gen_cases.py

# The committed vectors must equal a fresh run of their generator
vectors-check:
	rm -rf build/vectors
	$(PYTHON) tests/gen_cases.py --out build/vectors
	diff -r -q tests/cases/asap7 build/vectors/asap7
	diff -r -q tests/cases/ihp build/vectors/ihp

# Equivalence of the placed netlist, scan stitched, against the RTL

.PHONY: equiv-placed
equiv-placed: place
	$(MAKE) KIT=$(KIT) THREADS=$(THREADS) equiv EQ_NETLIST=$(FLOW_DIR)/placed.v EQ_NAME=placed

# Sign-off runs, each in a folder of its own

SIGNOFF_CONFIG := signoff/$(LEVEL).toml

.PHONY: signoff-function signoff-early
signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) \
	  --out build/signoff/$(LEVEL).function

signoff-early: place
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/placed.def -j $(THREADS) \
	  --out build/signoff/$(LEVEL).early

# Landing checks, both kits

.PHONY: ci
ci:
	THREADS=$(THREADS) bash scripts/ci.sh

# Project checks of what sign-off does not measure
include scripts/checks.mk
