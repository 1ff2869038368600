# Main-ALB and walk unit bench
# Run from the repository root: make -f tests/unit/lart_alb.mk
# The bench models and monitors use blocking code at clock edges, hence BLKSEQ and PROCASSINIT are off.

# RTL under test: the 900 MHz grade's sources from make grade-source; RTL_DIR=build/eco/rtl checks the 800 MHz grade's
RTL_DIR ?= build/grade-900/rtl
# Each RTL tree builds in a folder of its own, so that a pass of one is never taken for the other
UNIT_BUILD ?= build/unit/$(notdir $(abspath $(RTL_DIR)/..))
LART_ALB_SOURCES := $(RTL_DIR)/lart_pkg.sv tb/lart_sram_fault_pkg.sv sim/fakeram7_128x64.sv \
                    sim/ICGx1_ASAP7_75t_L.sv $(RTL_DIR)/lart_clock_gate.sv $(RTL_DIR)/lart_sram.sv \
                    $(RTL_DIR)/lart_walk.sv $(RTL_DIR)/lart_alb.sv tests/unit/lart_alb_tb.sv

.PHONY: unit-lart_alb
unit-lart_alb: $(UNIT_BUILD)/lart_alb/pass

$(UNIT_BUILD)/lart_alb/pass: $(LART_ALB_SOURCES)
	mkdir -p $(UNIT_BUILD)/lart_alb
	rm -f $@
	verilator --binary --timing -Wall -Wno-DECLFILENAME -Wno-UNUSEDPARAM -Wno-UNUSEDSIGNAL -Wno-BLKSEQ -Wno-PROCASSINIT -j 2 \
	  --top-module lart_alb_tb -Mdir $(UNIT_BUILD)/lart_alb/obj $(LART_ALB_SOURCES) \
	  > $(UNIT_BUILD)/lart_alb/build.log 2>&1 || (cat $(UNIT_BUILD)/lart_alb/build.log; false)
	$(UNIT_BUILD)/lart_alb/obj/Vlart_alb_tb > $(UNIT_BUILD)/lart_alb/run.log 2>&1 \
	  || (cat $(UNIT_BUILD)/lart_alb/run.log; false)
	grep -q "lart_alb_tb PASSED" $(UNIT_BUILD)/lart_alb/run.log || (cat $(UNIT_BUILD)/lart_alb/run.log; false)
	grep "lart_alb_tb PASSED" $(UNIT_BUILD)/lart_alb/run.log
	touch $@
