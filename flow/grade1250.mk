# The 1.25 GHz grade of the 16-tower level (eg_cluster16_1250_asap7): its own source copy

# The revision C files and the grade's own patch, which writes the 16-tower vector set at the
# grade's periods into a folder of its own and points the copy's testbench there. The revision C
# files stay as they are; the copy is made again when they or the patch change.
GRADE1250_PATCH := grade/eg_cluster16_1250.patch
GRADE1250_SRC   := build/grade1250/src
GRADE1250_SET   := asap7_eta16_1250
GRADE1250_BASE  := $(sort $(wildcard rtl/*.sv) $(wildcard model/*.py) tb/eg_cluster_tb.sv tests/gen_cases.py)

build/grade1250/copy.stamp: FORCE
	@$(STAMP) $@ $(GRADE1250_PATCH) $(GRADE1250_BASE) flow/grade1250.mk

build/grade1250/src.done: build/grade1250/copy.stamp
	@echo "grade1250: source copy in $(GRADE1250_SRC)"
	@rm -rf $(GRADE1250_SRC) $@
	@mkdir -p $(GRADE1250_SRC)
	@cp --parents $(GRADE1250_BASE) $(GRADE1250_SRC)/
	@cd $(GRADE1250_SRC) && patch -p1 --quiet --no-backup-if-mismatch < $(CURDIR)/$(GRADE1250_PATCH)
	@$(PYTHON) $(GRADE1250_SRC)/tests/gen_cases.py --set $(GRADE1250_SET) --out $(GRADE1250_SRC)/tests/cases \
	  > build/grade1250/vectors.log || { tail -n 20 build/grade1250/vectors.log; exit 1; }
	@touch $@

$(addprefix $(GRADE1250_SRC)/,$(GRADE1250_BASE)): build/grade1250/src.done
	@test -f $@ || { echo "grade1250: $@ is missing from the source copy"; exit 1; }

.PHONY: grade1250-src grade1250-model-test
grade1250-src: build/grade1250/src.done

grade1250-model-test: build/grade1250/src.done
	cd $(GRADE1250_SRC) && $(PYTHON) -m pytest -q -p no:cacheprovider model

# The grade's synthesis and equivalence reference read the copy's RTL
ifeq ($(LEVEL),eg_cluster16_1250_asap7)
$(SYNTH_DIR)/inputs.stamp $(EQ_REF_DIR)/inputs.stamp: build/grade1250/src.done
endif
