# Control-side unit bench: access registers, event counters, crossings and APB
# Run from the repository root: make -f tests/unit/lart_control.mk
# The bench drives and monitors with blocking code at clock edges, hence BLKSEQ and PROCASSINIT are off.

# RTL under test: the 900 MHz grade's sources from make grade-source; RTL_DIR=build/eco/rtl checks the 800 MHz grade's
RTL_DIR ?= build/grade-900/rtl
# Each RTL tree builds in a folder of its own, so that a pass of one is never taken for the other
UNIT_BUILD ?= build/unit/$(notdir $(abspath $(RTL_DIR)/..))
LART_CONTROL_DIR := $(UNIT_BUILD)/control
LART_CONTROL_SOURCES := $(RTL_DIR)/lart_pkg.sv sim/ICGx1_ASAP7_75t_L.sv $(RTL_DIR)/lart_clock_gate.sv \
                        $(RTL_DIR)/lart_sync.sv $(RTL_DIR)/lart_reset_sync.sv $(RTL_DIR)/lart_arf.sv \
                        $(RTL_DIR)/lart_events.sv $(RTL_DIR)/lart_cdc.sv $(RTL_DIR)/lart_apb.sv \
                        tests/unit/lart_control_tb.sv
LART_CONTROL_BENCH := $(LART_CONTROL_DIR)/obj/Vlart_control_tb

.PHONY: unit-lart_control
unit-lart_control: $(LART_CONTROL_DIR)/pass $(LART_CONTROL_DIR)/write_edge.checked $(LART_CONTROL_DIR)/wrong.checked

$(LART_CONTROL_DIR)/pass: $(LART_CONTROL_SOURCES)
	mkdir -p $(LART_CONTROL_DIR)
	rm -f $@
	verilator --binary --timing --assert -Wall -Wno-DECLFILENAME -Wno-UNUSEDPARAM -Wno-UNUSEDSIGNAL -Wno-BLKSEQ \
	  -Wno-PROCASSINIT -Wno-TIMESCALEMOD -j 2 --threads 1 --top-module lart_control_tb \
	  -Mdir $(LART_CONTROL_DIR)/obj $(LART_CONTROL_SOURCES) > $(LART_CONTROL_DIR)/build.log 2>&1 \
	  || (cat $(LART_CONTROL_DIR)/build.log; false)
	$(LART_CONTROL_BENCH) > $(LART_CONTROL_DIR)/run.log 2>&1 || (cat $(LART_CONTROL_DIR)/run.log; false)
	grep -q "^lart_control_tb: PASS" $(LART_CONTROL_DIR)/run.log || (cat $(LART_CONTROL_DIR)/run.log; false)
	grep "^lart_control_tb:\|checks;" $(LART_CONTROL_DIR)/run.log
	touch $@

# A write at the fourth clk edge after rst_n rises must stop the run with the
# block's assertion, and a write at the fifth must pass
$(LART_CONTROL_DIR)/write_edge.checked: $(LART_CONTROL_DIR)/pass
	rm -f $@
	! $(LART_CONTROL_BENCH) +write_edge=4 > $(LART_CONTROL_DIR)/write_edge4.log 2>&1
	grep -q "Assertion failed.*execution-unit write while the core domain is in reset" $(LART_CONTROL_DIR)/write_edge4.log
	$(LART_CONTROL_BENCH) +write_edge=5 > $(LART_CONTROL_DIR)/write_edge5.log 2>&1 \
	  || (cat $(LART_CONTROL_DIR)/write_edge5.log; false)
	grep -q "^lart_control_tb: PASS" $(LART_CONTROL_DIR)/write_edge5.log
	echo "lart_control_tb: write at edge 4 stopped by the assertion, write at edge 5 accepted"
	touch $@

# The bench must fail on one deliberately wrong expectation (ID read as 0x4C415255)
$(LART_CONTROL_DIR)/wrong.checked: $(LART_CONTROL_DIR)/pass
	rm -f $@
	! $(LART_CONTROL_BENCH) +wrong_expectation > $(LART_CONTROL_DIR)/wrong.log 2>&1
	grep -q "^lart_control_tb: FAIL (1 errors)" $(LART_CONTROL_DIR)/wrong.log
	grep "deliberately wrong" $(LART_CONTROL_DIR)/wrong.log
	touch $@
