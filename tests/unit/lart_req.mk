# Request-lane unit bench, with one run of illegal input that a DUT assertion must stop
# Run from the repository root: make -f tests/unit/lart_req.mk

# RTL under test: the 900 MHz grade's sources from make grade-source; RTL_DIR=build/eco/rtl checks the 800 MHz grade's
RTL_DIR ?= build/grade-900/rtl
# Each RTL tree builds in a folder of its own, so that a pass of one is never taken for the other
UNIT_BUILD ?= build/unit/$(notdir $(abspath $(RTL_DIR)/..))
LART_REQ_DIR := $(UNIT_BUILD)/lart_req
LART_REQ_SOURCES := $(RTL_DIR)/lart_pkg.sv sim/ICGx1_ASAP7_75t_L.sv $(RTL_DIR)/lart_clock_gate.sv \
                    $(RTL_DIR)/lart_ualb.sv $(RTL_DIR)/lart_req.sv tests/unit/lart_req_tb.sv

.PHONY: unit-lart_req
unit-lart_req: $(LART_REQ_DIR)/pass $(LART_REQ_DIR)/eax.caught

$(LART_REQ_DIR)/pass: $(LART_REQ_SOURCES)
	mkdir -p $(LART_REQ_DIR)
	rm -f $@
	verilator --binary --timing -Wall -Wno-DECLFILENAME -Wno-UNUSEDPARAM -j 2 --top-module lart_req_tb \
	  -Mdir $(LART_REQ_DIR)/obj $(LART_REQ_SOURCES) > $(LART_REQ_DIR)/build.log 2>&1 \
	  || (cat $(LART_REQ_DIR)/build.log; false)
	$(LART_REQ_DIR)/obj/Vlart_req_tb > $(LART_REQ_DIR)/run.log 2>&1 || (cat $(LART_REQ_DIR)/run.log; false)
	grep -q "lart_req_tb PASSED" $(LART_REQ_DIR)/run.log
	grep "lart_req_tb:" $(LART_REQ_DIR)/run.log
	touch $@

# The run must stop with the EAX assertion; a pass or any other failure is an error
$(LART_REQ_DIR)/eax.caught: $(LART_REQ_DIR)/pass
	rm -f $@
	! $(LART_REQ_DIR)/obj/Vlart_req_tb +break=eax > $(LART_REQ_DIR)/eax.log 2>&1
	grep -q "Assertion failed.*CR8 EAX changed without a purge" $(LART_REQ_DIR)/eax.log
	grep -v "^FAIL" $(LART_REQ_DIR)/eax.log | grep "Assertion failed"
	touch $@
