# Main-ALB and walk unit bench
# Run from the repository root: make -f tests/unit/lart_alb.mk
# The bench models and monitors use blocking code at clock edges, hence BLKSEQ and PROCASSINIT are off.

# Release 1.1's main ALB, from make eco-source
ALB_RTL ?= build/eco/rtl/lart_alb.sv

UNIT_BUILD ?= build/unit
LART_ALB_SOURCES := rtl/lart_pkg.sv tb/lart_sram_fault_pkg.sv sim/fakeram7_128x64.sv sim/ICGx1_ASAP7_75t_L.sv \
                    rtl/lart_clock_gate.sv rtl/lart_sram.sv rtl/lart_walk.sv $(ALB_RTL) \
                    tests/unit/lart_alb_tb.sv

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
