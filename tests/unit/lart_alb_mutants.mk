# Main-ALB unit bench against the lart_alb mutants of tests/cases/formal: make -f tests/unit/lart_alb_mutants.mk

# RTL under test: the 900 MHz grade's sources from make grade-source; RTL_DIR=build/eco/rtl checks the 800 MHz grade's
RTL_DIR ?= build/grade-900/rtl
# Each RTL tree builds in a folder of its own, so that a pass of one is never taken for the other
UNIT_BUILD ?= build/unit/$(notdir $(abspath $(RTL_DIR)/..))
ALB_MUTANT_DIR := $(UNIT_BUILD)/lart_alb_mutants
ALB_MUTANT_COMMON := $(RTL_DIR)/lart_pkg.sv tb/lart_sram_fault_pkg.sv sim/fakeram7_128x64.sv \
                     sim/ICGx1_ASAP7_75t_L.sv $(RTL_DIR)/lart_clock_gate.sv $(RTL_DIR)/lart_sram.sv \
                     $(RTL_DIR)/lart_walk.sv
ALB_MUTANTS := end_grant reserved_count plru_touch

# The ERROR line that each mutant must give, after the cycle number
ALB_MUTANT_ERROR_end_grant := slow queue overflow
ALB_MUTANT_ERROR_reserved_count := slow queue overflow
ALB_MUTANT_ERROR_plru_touch := fifth fill of set 9 replaced .* instead of the tree-PLRU victim

# Every build leaves out the RTL's assertions, as sign-off's mutant runs do, so that only the bench's own
# checks can catch a mutant. The RTL, built the same way, must pass.
define alb_mutant_build
	mkdir -p $(ALB_MUTANT_DIR)/$(1)
	verilator --binary --timing --no-assert -Wall -Wno-DECLFILENAME -Wno-UNUSEDPARAM -Wno-UNUSEDSIGNAL -Wno-BLKSEQ \
	  -Wno-PROCASSINIT -j 2 --top-module lart_alb_tb -Mdir $(ALB_MUTANT_DIR)/$(1)/obj $(ALB_MUTANT_COMMON) $(2) \
	  tests/unit/lart_alb_tb.sv > $(ALB_MUTANT_DIR)/$(1)/build.log 2>&1 || (cat $(ALB_MUTANT_DIR)/$(1)/build.log; false)
	$(ALB_MUTANT_DIR)/$(1)/obj/Vlart_alb_tb > $(ALB_MUTANT_DIR)/$(1)/run.log 2>&1 || true
endef

.PHONY: unit-lart_alb-mutants
unit-lart_alb-mutants: $(ALB_MUTANT_DIR)/rtl.pass $(ALB_MUTANTS:%=$(ALB_MUTANT_DIR)/%.caught)

$(ALB_MUTANT_DIR)/rtl.pass: $(ALB_MUTANT_COMMON) $(RTL_DIR)/lart_alb.sv tests/unit/lart_alb_tb.sv
	rm -f $@
	$(call alb_mutant_build,rtl,$(RTL_DIR)/lart_alb.sv)
	grep -q "lart_alb_tb PASSED" $(ALB_MUTANT_DIR)/rtl/run.log || (tail -n 20 $(ALB_MUTANT_DIR)/rtl/run.log; false)
	echo "rtl: $$(grep 'lart_alb_tb PASSED' $(ALB_MUTANT_DIR)/rtl/run.log)"
	touch $@

$(ALB_MUTANT_DIR)/%/lart_alb.sv: tests/cases/formal/%.patch $(RTL_DIR)/lart_alb.sv
	mkdir -p $(@D)
	patch --fuzz=0 --quiet --reject-file=- -o - $(RTL_DIR)/lart_alb.sv $< > $@.new
	mv $@.new $@

# The run must end in the bench's FAILED line and show the mutant's own ERROR line; a pass, a crash or
# other errors alone fail
$(ALB_MUTANT_DIR)/%.caught: $(ALB_MUTANT_DIR)/%/lart_alb.sv $(ALB_MUTANT_COMMON) tests/unit/lart_alb_tb.sv
	$(if $(ALB_MUTANT_ERROR_$*),,$(error no expected error for the lart_alb mutant $*))
	rm -f $@
	$(call alb_mutant_build,$*,$<)
	grep -q "lart_alb_tb FAILED with" $(ALB_MUTANT_DIR)/$*/run.log || (tail -n 20 $(ALB_MUTANT_DIR)/$*/run.log; false)
	grep -q "ERROR at cycle [0-9]*: $(ALB_MUTANT_ERROR_$*)" $(ALB_MUTANT_DIR)/$*/run.log \
	  || (grep -m 5 ERROR $(ALB_MUTANT_DIR)/$*/run.log; false)
	echo "$*: caught, $$(grep -m 1 'ERROR at cycle [0-9]*: $(ALB_MUTANT_ERROR_$*)' $(ALB_MUTANT_DIR)/$*/run.log)"
	touch $@
