# Proofs (SymbiYosys), run from the repository root: make -f tests/formal/formal.mk proofs

# Release 1.1's main ALB, from make eco-source
ALB_RTL ?= build/eco/rtl/lart_alb.sv

FORMAL_CHECK := sh tests/formal/check_proof.sh
FORMAL_CASES := build/formal/cases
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

# Broken variants, each a patch of one RTL file
$(FORMAL_CASES)/%/lart_alb.sv: tests/cases/formal/%.patch $(ALB_RTL)
	mkdir -p $(@D)
	patch --fuzz=0 --quiet --reject-file=- -o - $(ALB_RTL) $< > $@.new
	mv $@.new $@

$(FORMAL_CASES)/%/lart_result.sv: tests/cases/formal/%.patch rtl/lart_result.sv
	mkdir -p $(@D)
	patch --fuzz=0 --quiet --reject-file=- -o - rtl/lart_result.sv $< > $@.new
	mv $@.new $@

$(FORMAL_CASES)/%/lart_req.sv: tests/cases/formal/%.patch rtl/lart_req.sv
	mkdir -p $(@D)
	patch --fuzz=0 --quiet --reject-file=- -o - rtl/lart_req.sv $< > $@.new
	mv $@.new $@
