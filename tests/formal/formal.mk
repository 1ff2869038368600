# Proofs (SymbiYosys), run from the repository root: make -f tests/formal/formal.mk proofs

# RTL under test: the 900 MHz grade's sources from make grade-source; RTL_DIR=build/eco/rtl checks release 1.1
RTL_DIR ?= build/grade-900/rtl

# The .sby files name the RTL and the broken variants as $$RTL_DIR and $$FORMAL_CASES, which sby
# expands from the environment. Each RTL tree has its own variants.
FORMAL_CASES := build/formal/cases/$(notdir $(abspath $(RTL_DIR)/..))
FORMAL_CHECK := RTL_DIR=$(RTL_DIR) FORMAL_CASES=$(FORMAL_CASES) sh tests/formal/check_proof.sh
RESERVATION := tests/formal/alb_reservation.sby
RESULT_QUEUE := tests/formal/result_queue.sby
REQ_LANES := tests/formal/req_lanes.sby

ALB_CASES := end_grant reserved_count queue_free_stale
RESULT_CASES := throttle_late slow_free_stale
REQ_CASES := lane_allow_ignored ready_room_short

.PHONY: proofs proofs-alb proofs-result proofs-req

proofs: proofs-alb proofs-result proofs-req

# Each property that a design proves must fail on a broken variant
proofs-alb: $(ALB_CASES:%=$(FORMAL_CASES)/%/lart_alb.sv)
	$(FORMAL_CHECK) pass $(RESERVATION) rtl
	$(FORMAL_CHECK) fail:alb_reservation.room $(RESERVATION) end_grant
	$(FORMAL_CHECK) fail:alb_reservation.room $(RESERVATION) reserved_count
	$(FORMAL_CHECK) pass $(RESERVATION) reserved_count_last
	$(FORMAL_CHECK) fail:alb_reservation.last_room $(RESERVATION) end_grant_last
	$(FORMAL_CHECK) fail:alb_reservation.free_rule $(RESERVATION) queue_free_stale

proofs-result: $(RESULT_CASES:%=$(FORMAL_CASES)/%/lart_result.sv)
	$(FORMAL_CHECK) pass $(RESULT_QUEUE) rtl
	$(FORMAL_CHECK) fail:result_queue.no_overflow $(RESULT_QUEUE) throttle_late
	$(FORMAL_CHECK) fail:result_queue.free_exact $(RESULT_QUEUE) slow_free_stale

proofs-req: $(REQ_CASES:%=$(FORMAL_CASES)/%/lart_req.sv)
	$(FORMAL_CHECK) pass $(REQ_LANES) rtl
	$(FORMAL_CHECK) fail:req_lanes.port_kept $(REQ_LANES) lane_allow_ignored
	$(FORMAL_CHECK) fail:req_lanes.miss_room $(REQ_LANES) ready_room_short

# Broken variants, each a patch of one RTL file. Where an RTL tree's lines differ, its own patch
# stands in a folder named after the tree (tests/cases/formal/eco for release 1.1).
CASE_TREE := tests/cases/formal/$(notdir $(abspath $(RTL_DIR)/..))

$(FORMAL_CASES)/%/lart_alb.sv: tests/cases/formal/%.patch $(RTL_DIR)/lart_alb.sv
	mkdir -p $(@D)
	patch --fuzz=0 --quiet --reject-file=- -o - $(RTL_DIR)/lart_alb.sv \
	  $$(if [ -f $(CASE_TREE)/$*.patch ]; then echo $(CASE_TREE)/$*.patch; else echo $<; fi) > $@.new
	mv $@.new $@

$(FORMAL_CASES)/%/lart_result.sv: tests/cases/formal/%.patch $(RTL_DIR)/lart_result.sv
	mkdir -p $(@D)
	patch --fuzz=0 --quiet --reject-file=- -o - $(RTL_DIR)/lart_result.sv $< > $@.new
	mv $@.new $@

$(FORMAL_CASES)/%/lart_req.sv: tests/cases/formal/%.patch $(RTL_DIR)/lart_req.sv
	mkdir -p $(@D)
	patch --fuzz=0 --quiet --reject-file=- -o - $(RTL_DIR)/lart_req.sv $< > $@.new
	mv $@.new $@
