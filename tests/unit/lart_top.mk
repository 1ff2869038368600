# Top-level unit bench of lart: presetn after PURGE commands, and scan shift
# Run from the repository root: make -f tests/unit/lart_top.mk
# The bench drives and monitors with blocking code at clock edges, hence BLKSEQ and PROCASSINIT are off.

# RTL under test: the 900 MHz grade's sources from make grade-source; RTL_DIR=build/eco/rtl checks the 800 MHz grade's
RTL_DIR ?= build/grade-900/rtl
# Each RTL tree builds in a folder of its own, so that a pass of one is never taken for the other.
# The folder is named by the whole path under build, because build/premend/eco and build/eco
# would share the last part.
UNIT_BUILD ?= build/unit/$(subst /,-,$(patsubst $(CURDIR)/build/%,%,$(abspath $(RTL_DIR)/..)))
LART_TOP_DIR := $(UNIT_BUILD)/top
LART_TOP_RTL := $(RTL_DIR)/lart_pkg.sv $(filter-out $(RTL_DIR)/lart_pkg.sv,$(sort $(wildcard $(RTL_DIR)/*.sv)))
LART_TOP_SOURCES := $(firstword $(LART_TOP_RTL)) tb/lart_sram_fault_pkg.sv sim/fakeram7_128x64.sv \
                    sim/ICGx1_ASAP7_75t_L.sv $(wordlist 2,100,$(LART_TOP_RTL)) tests/unit/lart_top_tb.sv
LART_TOP_BENCH := $(LART_TOP_DIR)/obj/Vlart_top_tb
LART_TOP_CASES := presetn_purge shift

.PHONY: unit-lart_top
unit-lart_top: $(LART_TOP_DIR)/pass $(LART_TOP_DIR)/wrong.checked

$(LART_TOP_BENCH): $(LART_TOP_SOURCES)
	mkdir -p $(LART_TOP_DIR)
	verilator --binary --timing --assert -Wall -Wno-DECLFILENAME -Wno-UNUSEDPARAM -Wno-UNUSEDSIGNAL -Wno-BLKSEQ \
	  -Wno-PROCASSINIT -Wno-TIMESCALEMOD -j 2 --threads 1 --top-module lart_top_tb \
	  -Mdir $(LART_TOP_DIR)/obj $(LART_TOP_SOURCES) > $(LART_TOP_DIR)/build.log 2>&1 \
	  || (cat $(LART_TOP_DIR)/build.log; false)

# Each case runs alone, so that on a failing tree each case's failure shows in its own log. An
# assertion of the block stops the run with an error, which fails the case like a failed check.
$(LART_TOP_DIR)/%.pass: $(LART_TOP_BENCH)
	rm -f $@
	$(LART_TOP_BENCH) +case=$* > $(LART_TOP_DIR)/$*.log 2>&1 || (cat $(LART_TOP_DIR)/$*.log; false)
	! grep -q "Assertion failed" $(LART_TOP_DIR)/$*.log || (cat $(LART_TOP_DIR)/$*.log; false)
	grep -q "^lart_top_tb: PASS" $(LART_TOP_DIR)/$*.log || (cat $(LART_TOP_DIR)/$*.log; false)
	grep "^case\|checks,\|^lart_top_tb:" $(LART_TOP_DIR)/$*.log
	touch $@

$(LART_TOP_DIR)/pass: $(foreach name,$(LART_TOP_CASES),$(LART_TOP_DIR)/$(name).pass)
	touch $@

# The bench must fail on one deliberately wrong expectation (PURGES read as 2 after the reset)
$(LART_TOP_DIR)/wrong.checked: $(LART_TOP_DIR)/pass
	rm -f $@
	! $(LART_TOP_BENCH) +case=presetn_purge +wrong_expectation > $(LART_TOP_DIR)/wrong.log 2>&1
	grep -q "^lart_top_tb: FAIL (1 errors)" $(LART_TOP_DIR)/wrong.log
	grep "deliberately wrong" $(LART_TOP_DIR)/wrong.log
	touch $@
