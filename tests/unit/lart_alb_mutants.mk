# Main-ALB unit bench against the lart_alb mutants of tests/cases/formal: make -f tests/unit/lart_alb_mutants.mk

# Release 1.1's main ALB, from make eco-source
ALB_RTL ?= build/eco/rtl/lart_alb.sv

UNIT_BUILD ?= build/unit
ALB_MUTANT_DIR := $(UNIT_BUILD)/lart_alb_mutants
ALB_MUTANT_COMMON := rtl/lart_pkg.sv tb/lart_sram_fault_pkg.sv sim/fakeram7_128x64.sv sim/ICGx1_ASAP7_75t_L.sv \
                     rtl/lart_clock_gate.sv rtl/lart_sram.sv rtl/lart_walk.sv
ALB_MUTANTS := end_grant reserved_count

# Every build leaves out the RTL's assertions, as sign-off's mutant runs do, so that only the bench's own
# slow-queue check can catch a mutant. The RTL, built the same way, must pass.
define alb_mutant_build
	mkdir -p $(ALB_MUTANT_DIR)/$(1)
	verilator --binary --timing --no-assert -Wall -Wno-DECLFILENAME -Wno-UNUSEDPARAM -Wno-UNUSEDSIGNAL -Wno-BLKSEQ \
	  -Wno-PROCASSINIT -j 2 --top-module lart_alb_tb -Mdir $(ALB_MUTANT_DIR)/$(1)/obj $(ALB_MUTANT_COMMON) $(2) \
	  tests/unit/lart_alb_tb.sv > $(ALB_MUTANT_DIR)/$(1)/build.log 2>&1 || (cat $(ALB_MUTANT_DIR)/$(1)/build.log; false)
	$(ALB_MUTANT_DIR)/$(1)/obj/Vlart_alb_tb > $(ALB_MUTANT_DIR)/$(1)/run.log 2>&1 || true
endef

.PHONY: unit-lart_alb-mutants
unit-lart_alb-mutants: $(ALB_MUTANT_DIR)/rtl.pass $(ALB_MUTANTS:%=$(ALB_MUTANT_DIR)/%.caught)

$(ALB_MUTANT_DIR)/rtl.pass: $(ALB_MUTANT_COMMON) $(ALB_RTL) tests/unit/lart_alb_tb.sv
	rm -f $@
	$(call alb_mutant_build,rtl,$(ALB_RTL))
	grep -q "lart_alb_tb PASSED" $(ALB_MUTANT_DIR)/rtl/run.log || (tail -n 20 $(ALB_MUTANT_DIR)/rtl/run.log; false)
	echo "rtl: $$(grep 'lart_alb_tb PASSED' $(ALB_MUTANT_DIR)/rtl/run.log)"
	touch $@

$(ALB_MUTANT_DIR)/%/lart_alb.sv: tests/cases/formal/%.patch $(ALB_RTL)
	mkdir -p $(@D)
	patch --fuzz=0 --quiet --reject-file=- -o - $(ALB_RTL) $< > $@.new
	mv $@.new $@

# The run must end in the bench's FAILED line after a slow-queue overflow; a pass or a crash is an error
$(ALB_MUTANT_DIR)/%.caught: $(ALB_MUTANT_DIR)/%/lart_alb.sv $(ALB_MUTANT_COMMON) tests/unit/lart_alb_tb.sv
	rm -f $@
	$(call alb_mutant_build,$*,$<)
	grep -q "lart_alb_tb FAILED with" $(ALB_MUTANT_DIR)/$*/run.log || (tail -n 20 $(ALB_MUTANT_DIR)/$*/run.log; false)
	grep -q "ERROR at cycle [0-9]*: slow queue overflow" $(ALB_MUTANT_DIR)/$*/run.log \
	  || (grep -m 5 ERROR $(ALB_MUTANT_DIR)/$*/run.log; false)
	echo "$*: caught, $$(grep -m 1 'slow queue overflow' $(ALB_MUTANT_DIR)/$*/run.log)"
	touch $@
