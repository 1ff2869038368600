# Micro-ALB unit bench, built for the smallest, planned and largest sizes
# Run from the repository root: make -f tests/unit/lart_ualb.mk

# RTL under test: the 900 MHz grade's sources from make grade-source; RTL_DIR=build/eco/rtl checks the 800 MHz grade's
RTL_DIR ?= build/grade-900/rtl
# Each RTL tree builds in a folder of its own, so that a pass of one is never taken for the other
UNIT_BUILD ?= build/unit/$(notdir $(abspath $(RTL_DIR)/..))
LART_UALB_SOURCES := $(RTL_DIR)/lart_pkg.sv sim/ICGx1_ASAP7_75t_L.sv $(RTL_DIR)/lart_clock_gate.sv \
                     $(RTL_DIR)/lart_ualb.sv tests/unit/lart_ualb_tb.sv
LART_UALB_SIZES := 16 24 32

.PHONY: unit-lart_ualb
unit-lart_ualb: $(foreach size,$(LART_UALB_SIZES),$(UNIT_BUILD)/lart_ualb/$(size)/pass)

$(UNIT_BUILD)/lart_ualb/%/pass: $(LART_UALB_SOURCES)
	mkdir -p $(UNIT_BUILD)/lart_ualb/$*
	rm -f $@
	verilator --binary --timing -Wall -Wno-DECLFILENAME -Wno-UNUSEDPARAM -j 2 --top-module lart_ualb_tb \
	  -GENTRIES=$* -Mdir $(UNIT_BUILD)/lart_ualb/$* $(LART_UALB_SOURCES) > $(UNIT_BUILD)/lart_ualb/$*.build.log 2>&1 \
	  || (cat $(UNIT_BUILD)/lart_ualb/$*.build.log; false)
	$(UNIT_BUILD)/lart_ualb/$*/Vlart_ualb_tb > $(UNIT_BUILD)/lart_ualb/$*.log 2>&1 || (cat $(UNIT_BUILD)/lart_ualb/$*.log; false)
	grep -q "lart_ualb_tb PASSED" $(UNIT_BUILD)/lart_ualb/$*.log
	tail -2 $(UNIT_BUILD)/lart_ualb/$*.log
	touch $@
