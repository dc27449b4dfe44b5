# ECO 1: the dropped-maximum flag on STATUS, as a functional ECO on each level's released layout

# Patched copy of the RTL, model, bench and vector generator, with its vectors. The released
# files stay as they are; the copy is made again when they or the patch change.
ECO1_PATCH := eco/eco1.patch
ECO1_SRC   := build/eco1/src
ECO1_BASE  := $(sort $(wildcard rtl/*.sv) $(wildcard model/*.py) tb/eg_cluster_tb.sv tests/gen_cases.py)

build/eco1/copy.stamp: FORCE
	@$(STAMP) $@ $(ECO1_PATCH) $(ECO1_BASE) flow/eco1.mk

build/eco1/src.done: build/eco1/copy.stamp
	@echo "eco1: patched copy in $(ECO1_SRC)"
	@rm -rf $(ECO1_SRC) $@
	@mkdir -p $(ECO1_SRC)
	@cp --parents $(ECO1_BASE) $(ECO1_SRC)/
	@cd $(ECO1_SRC) && patch -p1 --quiet --no-backup-if-mismatch < $(CURDIR)/$(ECO1_PATCH)
	@$(PYTHON) $(ECO1_SRC)/tests/gen_cases.py --out $(ECO1_SRC)/tests/cases > build/eco1/vectors.log \
	  || { tail -n 20 build/eco1/vectors.log; exit 1; }
	@touch $@

$(addprefix $(ECO1_SRC)/,$(ECO1_BASE)): build/eco1/src.done
	@test -f $@ || { echo "eco1: $@ is missing from the patched copy"; exit 1; }

.PHONY: eco1-src
eco1-src: build/eco1/src.done
