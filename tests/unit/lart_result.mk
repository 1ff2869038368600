# Result-port unit bench, with two runs of illegal traffic that the DUT assertions must stop
# Run from the repository root: make -f tests/unit/lart_result.mk

# RTL under test: the 900 MHz grade's sources from make grade-source; RTL_DIR=build/eco/rtl checks the 800 MHz grade's
RTL_DIR ?= build/grade-900/rtl
# Each RTL tree builds in a folder of its own, so that a pass of one is never taken for the other
UNIT_BUILD ?= build/unit/$(notdir $(abspath $(RTL_DIR)/..))
LART_RESULT_DIR := $(UNIT_BUILD)/lart_result
LART_RESULT_SOURCES := $(RTL_DIR)/lart_pkg.sv sim/ICGx1_ASAP7_75t_L.sv $(RTL_DIR)/lart_clock_gate.sv \
                       $(RTL_DIR)/lart_result.sv tests/unit/lart_result_tb.sv
LART_RESULT_BIN := $(LART_RESULT_DIR)/obj/Vlart_result_tb

.PHONY: unit-lart_result
unit-lart_result: $(LART_RESULT_DIR)/pass $(LART_RESULT_DIR)/overflow.caught $(LART_RESULT_DIR)/reserved_port.caught

$(LART_RESULT_BIN): $(LART_RESULT_SOURCES)
	mkdir -p $(LART_RESULT_DIR)
	verilator --binary --timing -Wall -Wno-DECLFILENAME -Wno-UNUSEDPARAM -j 2 --top-module lart_result_tb \
	  -Mdir $(LART_RESULT_DIR)/obj $(LART_RESULT_SOURCES) > $(LART_RESULT_DIR)/build.log 2>&1 \
	  || (cat $(LART_RESULT_DIR)/build.log; false)

$(LART_RESULT_DIR)/pass: $(LART_RESULT_BIN)
	rm -f $@
	$(LART_RESULT_BIN) > $(LART_RESULT_DIR)/run.log 2>&1 || (cat $(LART_RESULT_DIR)/run.log; false)
	grep -q "lart_result_tb PASSED" $(LART_RESULT_DIR)/run.log
	grep "lart_result_tb:" $(LART_RESULT_DIR)/run.log
	touch $@

# The run must stop with the named assertion; a pass or any other failure is an error
$(LART_RESULT_DIR)/overflow.caught: $(LART_RESULT_BIN)
	rm -f $@
	! $(LART_RESULT_BIN) +break=overflow > $(LART_RESULT_DIR)/overflow.log 2>&1
	grep -q "Assertion failed.*slow-result queue overflow" $(LART_RESULT_DIR)/overflow.log
	grep -v "^FAIL" $(LART_RESULT_DIR)/overflow.log | grep "Assertion failed"
	touch $@

$(LART_RESULT_DIR)/reserved_port.caught: $(LART_RESULT_BIN)
	rm -f $@
	! $(LART_RESULT_BIN) +break=reserved_port > $(LART_RESULT_DIR)/reserved_port.log 2>&1
	grep -q "Assertion failed.*fast result on a port that lane_allow had reserved" $(LART_RESULT_DIR)/reserved_port.log
	grep -v "^FAIL" $(LART_RESULT_DIR)/reserved_port.log | grep "Assertion failed"
	touch $@
