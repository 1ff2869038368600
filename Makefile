# lart_900: implementation flow and checks of the 900 MHz grade, with releases 1.0 and 1.1
include flow/config.mk

SHELL := /bin/bash
STAGE := python3 flow/stage.py
OPENROAD := openroad -no_init -exit
settings = $(foreach name,$(1),$(name)=$($(name)))

SYNTH_NETLIST := $(FLOW_DIR)/1_synth.v
FLOORPLAN_DB := $(FLOW_DIR)/2_floorplan.odb
PDN_DB := $(FLOW_DIR)/3_pdn.odb
GLOBAL_DB := $(FLOW_DIR)/4_1_global.odb
PLACE_DB := $(FLOW_DIR)/4_place.odb
SCAN_DB := $(FLOW_DIR)/4_scan.odb
CTS_INPUT_DB := $(SCAN_DB)
CTS_DB := $(FLOW_DIR)/5_cts.odb
SCAN_CHAINS := $(REPORTS_DIR)/scan_chains.txt
CTS_CHAINS := $(REPORTS_DIR)/5_cts_scan_chains.txt
GRT_DB := $(FLOW_DIR)/6_grt.odb
ROUTE_DB := $(FLOW_DIR)/6_route.odb
ECO_DB := $(FLOW_DIR)/6_eco.odb
ECO_VT_DB := $(FLOW_DIR)/6_eco_vt.odb
FINAL_DB := $(FLOW_DIR)/6_final.odb
LOADER := flow/load.tcl

.PHONY: lockstep-netlist signoff-lart signoff-lart_900 signoff-release-1.1 lockstep check-trunk-cases check-stream-cases check-eco-patch-cases all eco-source grade-source grade-sdc check-grade-sdc base release-1.1 lart-export lart trunk-count platform synth floorplan pdn global place scan cts grt drt route eco finish gds eco-vt eco-slew signoff views ci-flow check-floorplan early ci function units xcheck scan-sim model clean-flow

all: place

# Platform copy without M8 and M9
platform:
	@$(STAGE) platform --inputs flow/setup_platform.py $$(python3 flow/setup_platform.py --list-inputs) \
	  --settings "$(PLATFORM_DIR)" --outputs $(PLATFORM_DIR)/manifest.txt \
	  -- python3 flow/setup_platform.py --out $(PLATFORM_DIR)

# The 800 MHz grade's sources in build/eco: release 1.0's with the patches of eco/. Files whose content is unchanged keep their dates. Each run
# patches in a folder of its own, so that two makes side by side do not clash.
eco-source:
	@mkdir -p $(dir $(ECO_SOURCE)) && new=$$(mktemp -d $(ECO_SOURCE).new.XXXXXX) && \
	cp -r rtl tb sim $$new/ && \
	for patch in $(ECO_PATCHES); do \
	  patch -p1 --fuzz=0 --quiet --no-backup-if-mismatch -d $$new < $$patch || { echo "eco-source: $$patch does not apply" >&2; rm -rf $$new; exit 1; }; \
	done && \
	mkdir -p $(ECO_SOURCE) && rsync -rc --delete $$new/ $(ECO_SOURCE)/ && rm -rf $$new
	@echo "eco-source: $(words $(ECO_PATCHES)) patches applied in $(ECO_SOURCE)"

# The 900 MHz grade's sources: the 800 MHz grade's with the patches of grade/
grade-source: eco-source
	@new=$$(mktemp -d $(GRADE_SOURCE).new.XXXXXX) && cp -r $(ECO_SOURCE)/. $$new/ && \
	for patch in $(GRADE_PATCHES); do \
	  patch -p1 --fuzz=0 --quiet --no-backup-if-mismatch -d $$new < $$patch || { echo "grade-source: $$patch does not apply" >&2; rm -rf $$new; exit 1; }; \
	done && \
	mkdir -p $(GRADE_SOURCE) && rsync -rc --delete $$new/ $(GRADE_SOURCE)/ && rm -rf $$new
	@echo "grade-source: $(words $(GRADE_PATCHES)) patches applied in $(GRADE_SOURCE)"

# The grade's constraints, written from the 800 MHz ones, and their check against the committed copies
GRADE_SDC_ARGS = --period-ps $(CLOCK_PERIOD_PS) --grade "900 MHz grade (lart_900)"
grade-sdc:
	python3 flow/grade_sdc.py flow/lart_func.sdc $(SDC_FUNC) --mode func $(GRADE_SDC_ARGS)
	python3 flow/grade_sdc.py flow/lart_shift.sdc $(SDC_SHIFT) --mode shift $(GRADE_SDC_ARGS)

check-grade-sdc:
	@mkdir -p build/cases
	python3 flow/grade_sdc.py flow/lart_func.sdc build/cases/grade_func.sdc --mode func $(GRADE_SDC_ARGS)
	python3 flow/grade_sdc.py flow/lart_shift.sdc build/cases/grade_shift.sdc --mode shift $(GRADE_SDC_ARGS)
	diff build/cases/grade_func.sdc $(SDC_FUNC)
	diff build/cases/grade_shift.sdc $(SDC_SHIFT)
	@if python3 flow/grade_sdc.py tests/cases/grade_sdc/period_changed.sdc build/cases/grade_bad.sdc --mode func \
	    $(GRADE_SDC_ARGS) > build/cases/grade_bad.log 2>&1; then echo "FAIL  period_changed: constraints written"; exit 1; \
	  elif grep -q "1 times, expected 3" build/cases/grade_bad.log; then echo "ok    period_changed: stopped on a bound left at 1250"; \
	  else echo "FAIL  period_changed: stopped for another reason"; cat build/cases/grade_bad.log; exit 1; fi

# Release 1.0's final database, rebuilt by its own make in an export of its commit. Its
# stages are stamped by content there, so an unchanged base is not run again.
base:
	@if [ "$$(cat $(BASE_DIR)/.commit 2>/dev/null)" != $(BASE_COMMIT) ]; then \
	  rm -rf $(BASE_DIR) && mkdir -p $(BASE_DIR) && git archive $(BASE_COMMIT) | tar -x -C $(BASE_DIR) && \
	  echo $(BASE_COMMIT) > $(BASE_DIR)/.commit; \
	fi
	env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL make -C $(BASE_DIR) finish

# Release 1.1's final database, by its own make in an export of its commit, on release 1.0's
# folder. Its floorplan stage runs too: release 1.1's floorplan check counts the starting
# utilization from 2_floorplan.odb beside the final database, which its ECO flow does not write.
release-1.1: base
	@if [ "$$(cat $(RELEASE_DIR)/.commit 2>/dev/null)" != $(RELEASE_COMMIT) ]; then \
	  rm -rf $(RELEASE_DIR) && mkdir -p $(RELEASE_DIR)/build && git archive $(RELEASE_COMMIT) | tar -x -C $(RELEASE_DIR) && \
	  ln -s $(abspath $(BASE_DIR)) $(RELEASE_DIR)/build/base-1.0 && echo $(RELEASE_COMMIT) > $(RELEASE_DIR)/.commit; \
	fi
	env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL make -C $(RELEASE_DIR) finish floorplan

# The 800 MHz grade as built now: release 1.0's flow, from its commit, run from synthesis on this
# commit's 800 MHz sources, bench and models (build/eco: release 1.0's with the patches of eco/).
# This commit's floorplan script and flow/lart_800.mk keep release 1.1's die and pins, which
# release 1.0's script would size from the netlist. Its stages are stamped by content, so a
# changed source reruns the flow from synthesis and an unchanged one runs nothing.
lart-export: eco-source
	@if [ "$$(cat $(LART_DIR)/.commit 2>/dev/null)" != $(BASE_COMMIT) ]; then \
	  rm -rf $(LART_DIR) && mkdir -p $(LART_DIR) && git archive $(BASE_COMMIT) | tar -x -C $(LART_DIR) && \
	  echo $(BASE_COMMIT) > $(LART_DIR)/.commit; \
	fi
	@for dir in rtl tb sim; do rsync -rc --delete $(ECO_SOURCE)/$$dir/ $(LART_DIR)/$$dir/ || exit 1; done
	@rsync -c flow/floorplan.tcl $(LART_DIR)/flow/floorplan.tcl
	@new=$$(mktemp $(LART_DIR)/flow/config.mk.XXXXXX) && \
	  { git show $(BASE_COMMIT):flow/config.mk && echo && cat flow/lart_800.mk; } > $$new && \
	  rsync -c $$new $(LART_DIR)/flow/config.mk && rm -f $$new

lart: lart-export
	env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL make -C $(LART_DIR) finish

# Synthesis
synth: platform grade-source
	@$(STAGE) synth --inputs flow/synth.tcl flow/cell_report.py $(RTL_FILES) $(PLATFORM_DIR)/manifest.txt \
	  --settings "$(call settings,$(SYNTH_VARS))" --outputs $(SYNTH_NETLIST) \
	  -- bash -c 'yosys -c flow/synth.tcl && python3 flow/cell_report.py $(REPORTS_DIR)/1_synth_stat.json \
	     --slvt-max-pct $(SLVT_MAX_PCT) --out $(REPORTS_DIR)/1_synth_cells.txt'

# Floorplan: outline, macros, rows, taps and pins
floorplan: synth
	@$(STAGE) floorplan --inputs flow/floorplan.tcl $(LOADER) $(SYNTH_NETLIST) \
	  --settings "$(call settings,$(FLOORPLAN_VARS))" --outputs $(FLOORPLAN_DB) \
	  -- $(OPENROAD) flow/floorplan.tcl

# Power grid
pdn: floorplan
	@$(STAGE) pdn --inputs flow/pdn.tcl $(LOADER) $(FLOORPLAN_DB) \
	  --settings "$(call settings,$(PDN_VARS))" --outputs $(PDN_DB) \
	  -- $(OPENROAD) flow/pdn.tcl

# Placement through global placement, legalized, as CI runs it
global: pdn
	@$(STAGE) global --inputs flow/place.tcl $(LOADER) $(SDC_FUNC) $(PDN_DB) \
	  --settings "$(call settings,$(PLACE_VARS)) PLACE_UNTIL=global" --outputs $(GLOBAL_DB) \
	  -- env PLACE_UNTIL=global $(OPENROAD) flow/place.tcl

# Placement: scan flops, global placement, repair, detailed placement
place: pdn
	@$(STAGE) place --inputs flow/place.tcl $(LOADER) $(SDC_FUNC) $(PDN_DB) \
	  --settings "$(call settings,$(PLACE_VARS))" --outputs $(PLACE_DB) \
	  -- env PLACE_UNTIL=detail QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/place.tcl

ci-flow: global

# Scan chains stitched by location, and the scan-enable tree
scan: place
	@$(STAGE) scan --inputs flow/scan.tcl flow/scan_chains.tcl $(LOADER) $(SDC_FUNC) $(PLACE_DB) \
	  --settings "$(call settings,$(SCAN_VARS))" --outputs $(SCAN_DB) $(SCAN_CHAINS) \
	  -- $(OPENROAD) flow/scan.tcl

# Clock tree, scan chains ordered by clock leaf, then repair with the tree built
POST_PLACE_VARS := SIGNOFF_CORNER_SETUP SIGNOFF_CORNER_HOLD DONT_USE VT_LIST THREADS CELL_PAD_SITES
cts: scan
	@$(STAGE) cts --inputs flow/cts.tcl flow/clock_tree.tcl flow/clock_report.tcl flow/timing.tcl flow/scan_chains.tcl $(LOADER) \
	  $(SDC_FUNC) $(CTS_INPUT_DB) $(SCAN_CHAINS) \
	  --settings "$(call settings,$(POST_PLACE_VARS) SCAN_SYNC_FIRST)" --outputs $(CTS_DB) $(CTS_CHAINS) \
	  -- env CTS_INPUT=$(CTS_INPUT_DB) $(OPENROAD) flow/cts.tcl

# Global route with repair, then detailed route
export FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= python3
RCX_RULES := $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
ROUTE_SPEF := $(FLOW_DIR)/6_route.spef
ECO_SPEF := $(FLOW_DIR)/6_eco.spef
FINAL_GDS := $(FLOW_DIR)/6_final.gds
ROUTE_VARS := $(POST_PLACE_VARS) MIN_ROUTING_LAYER MAX_ROUTING_LAYER
ROUTE_INPUTS := flow/route.tcl flow/clock_report.tcl flow/timing.tcl $(LOADER) $(SDC_FUNC)
grt: cts
	@$(STAGE) grt --inputs $(ROUTE_INPUTS) $(CTS_DB) \
	  --settings "$(call settings,$(ROUTE_VARS))" --outputs $(GRT_DB) \
	  -- env ROUTE_STEP=grt QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/route.tcl

drt: grt
	@$(STAGE) drt --inputs $(ROUTE_INPUTS) $(GRT_DB) $(RCX_RULES) \
	  --settings "$(call settings,$(ROUTE_VARS) DRT_END_ITER)" --outputs $(ROUTE_DB) $(ROUTE_SPEF) \
	  -- env ROUTE_STEP=drt RCX_RULES=$(RCX_RULES) QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/route.tcl

route: drt

# Repair rounds on the routed database
eco: drt
	@$(STAGE) eco --inputs flow/eco.tcl flow/trunk.tcl flow/trunk_count.py flow/clock_report.tcl flow/timing.tcl $(LOADER) $(SDC_FUNC) \
	  $(ROUTE_DB) $(ROUTE_SPEF) $(RCX_RULES) \
	  --settings "$(call settings,$(ROUTE_VARS) DRT_END_ITER ECO_REPAIR ECO_SETUP_MARGIN ECO_HOLD_MARGIN ECO_ROUTE_ATTEMPTS ECO_PORT_REACH ECO_ROUNDS ECO_CLOCK_PIN_SLEW ECO_CLOCK_BUFFER)" --outputs $(ECO_DB) $(ECO_SPEF) \
	  -- bash -c 'rm -f $(FLOW_DIR)/6_eco_round.txt; \
	     for round in $$(seq $(ECO_ROUNDS)); do \
	       env RCX_RULES=$(RCX_RULES) ECO_ROUND=$$round ECO_START=$(FLOW_DIR)/6_route ECO_PATCH= $(OPENROAD) flow/eco.tcl || exit 1; \
	       grep -q "^clean" $(FLOW_DIR)/6_eco_round.txt && break; \
	     done; cat $(FLOW_DIR)/6_eco_round.txt'

# Fill, final database, DEF, netlist and GDS
# Last setup misses mended by threshold voltage alone, on the ECO's database, with no new routing
eco-vt: eco
	@$(STAGE) eco_vt --inputs flow/eco_vt.tcl flow/timing.tcl $(LOADER) $(SDC_FUNC) $(ECO_DB) $(ECO_SPEF) \
	  --settings "$(call settings,$(POST_PLACE_VARS) ECO_VT_MARGIN ECO_VT_PATHS ECO_VT_BATCHES ECO_HOLD_MARGIN)" --outputs $(ECO_VT_DB) \
	  -- $(OPENROAD) flow/eco_vt.tcl

# Input pins that stay over their slew limit on a long net: the far loads move to a copy of the
# driver, in one more ECO round (flow/eco.tcl with flow/eco_slew.tcl as its patch) in a folder of
# its own, started from the Vt stage's database and the ECO's extraction, which it shares
ECO_SLEW_DIR := $(FLOW_DIR)/eco_slew
ECO_SLEW_DB := $(ECO_SLEW_DIR)/6_eco.odb
eco-slew: eco-vt
	@$(STAGE) eco_slew --inputs flow/eco.tcl flow/eco_slew.tcl flow/trunk.tcl flow/trunk_count.py flow/clock_report.tcl \
	  flow/timing.tcl $(LOADER) $(SDC_FUNC) $(ECO_VT_DB) $(ECO_SPEF) $(RCX_RULES) \
	  --settings "$(call settings,$(ROUTE_VARS) DRT_END_ITER ECO_REPAIR ECO_SETUP_MARGIN ECO_HOLD_MARGIN ECO_ROUTE_ATTEMPTS ECO_PORT_REACH ECO_ROUNDS ECO_CLOCK_PIN_SLEW ECO_CLOCK_BUFFER ECO_SLEW_SHARE)" \
	  --outputs $(ECO_SLEW_DB) $(ECO_SLEW_DIR)/6_eco.spef \
	  -- bash -c 'rm -rf $(ECO_SLEW_DIR) && mkdir -p $(ECO_SLEW_DIR)/reports && \
	     ln -s $(ECO_VT_DB) $(ECO_SLEW_DIR)/6_start.odb && ln -s $(ECO_SPEF) $(ECO_SLEW_DIR)/6_start.spef && \
	     for round in $$(seq $(ECO_ROUNDS)); do \
	       env FLOW_DIR=$(ECO_SLEW_DIR) REPORTS_DIR=$(ECO_SLEW_DIR)/reports RCX_RULES=$(RCX_RULES) ECO_ROUND=$$round \
	         ECO_START=$(ECO_SLEW_DIR)/6_start ECO_PATCH=flow/eco_slew.tcl $(OPENROAD) flow/eco.tcl || exit 1; \
	       grep -q "^clean" $(ECO_SLEW_DIR)/6_eco_round.txt && break; \
	     done; cat $(ECO_SLEW_DIR)/6_eco_round.txt'

finish: eco-slew
	@$(STAGE) finish --inputs flow/finish.tcl flow/split_def_paths.py flow/clock_report.tcl flow/timing.tcl $(LOADER) $(SDC_FUNC) \
	  $(ECO_SLEW_DB) $(RCX_RULES) $(PLATFORM_DIR)/manifest.txt \
	  --settings "$(call settings,$(POST_PLACE_VARS))" \
	  --outputs $(FINAL_DB) $(FLOW_DIR)/6_final.def $(FINAL_GDS) $(FLOW_DIR)/6_final.v $(FLOW_DIR)/6_final.spef \
	  -- env RCX_RULES=$(RCX_RULES) FINISH_INPUT=$(ECO_SLEW_DB) QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/finish.tcl

gds: finish

# The DEF path split that the GDS stream relies on, on a case with its expected result
check-stream-cases:
	@mkdir -p build/cases
	python3 flow/split_def_paths.py tests/cases/stream/zero_extension.def build/cases/zero_extension.def
	diff build/cases/zero_extension.def tests/cases/stream/zero_extension.expected.def

# Hand-off views and their check
include flow/views.mk
include flow/drc.mk

# Hand-off reports of the final database
include flow/reports.mk

# Proofs of the slow-result reservation, and the main-ALB bench against its surviving mutants
include tests/formal/formal.mk
include tests/unit/lart_alb_mutants.mk
proofs unit-lart_alb-mutants: grade-source

# Sign-off of both grades with the project's own checks, the two chains side by side. Release
# 1.1 signs off by its own commit's make in its export, and the grade here. Every check runs,
# and any failure fails the target. SIGNOFF_RECORD=--record renews the grade's row of
# runs/signoff.csv after a change that moves its figures.
SIGNOFF_RECORD ?=
signoff:
	$(MAKE) -j2 signoff-lart signoff-lart_900

# The 800 MHz grade: sign-off here, the own checks of release 1.0's flow in its export, and the
# final netlist against the RTL in lockstep, which stands in for sign-off's rtl check (signoff/pending)
signoff-lart: lart release-1.1
	@status=0; \
	signoff run signoff/lart.toml -j 8 $(SIGNOFF_RECORD) --out build/signoff/lart || status=1; \
	env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL make -C $(LART_DIR) check-floorplan CHECK_ODB=build/flow/6_final.odb || status=1; \
	(cd $(LART_DIR) && $(PYTHON_EXE) flow/check_gds_layers.py build/flow/6_final.gds) || status=1; \
	(cd $(LART_DIR) && bash tests/scan/run.sh build/flow/6_final.odb build/flow/reports/5_cts_scan_chains.txt) || status=1; \
	(cd $(LART_DIR) && bash tests/xcheck/run.sh) || status=1; \
	$(MAKE) lockstep-netlist || status=1; \
	exit $$status

# Release 1.1 as it was signed off, by its own commit's make
signoff-release-1.1: release-1.1
	env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL make -C $(RELEASE_DIR) signoff

signoff-lart_900: finish release-1.1
	@status=0; \
	signoff run signoff/lart_900.toml -j $(THREADS) $(SIGNOFF_RECORD) --out build/signoff/lart_900 || status=1; \
	$(MAKE) check-floorplan CHECK_ODB=$(FINAL_DB) || status=1; \
	$(PYTHON_EXE) flow/check_gds_layers.py $(FINAL_GDS) || status=1; \
	bash tests/scan/run.sh $(FINAL_DB) $(CTS_CHAINS) || status=1; \
	RTL_DIR=$(GRADE_SOURCE)/rtl bash tests/xcheck/run.sh || status=1; \
	exit $$status

# Floorplan and scan targets on the placed database
CHECK_ODB ?= $(PLACE_DB)
check-floorplan: $(if $(filter $(GLOBAL_DB),$(CHECK_ODB)),global,$(if $(filter $(FINAL_DB),$(CHECK_ODB)),finish,place))
	openroad -no_init -exit -python flow/check_floorplan.py $(CHECK_ODB) \
	  --settings flow/config.mk --report $(REPORTS_DIR)/check_floorplan.txt

# Constraints and taps before routing
EARLY_ODB ?= $(PLACE_DB)
early: $(if $(filter $(GLOBAL_DB),$(EARLY_ODB)),global,place)
	signoff run signoff/lart_900.toml -j $(THREADS) --early $(EARLY_ODB) --out build/signoff-early

# Lock, design, bench, coverage and mutants on the 900 MHz grade's RTL, and the lock and design of
# the 800 MHz grade's
FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants
function: grade-source
	signoff run signoff/lart_900.toml -j $(THREADS) --only $(FUNCTION_CHECKS) --out build/signoff-function
	signoff run signoff/lart.toml -j $(THREADS) --only lock,design --out build/signoff-function-1.1

# The 900 MHz grade against the 800 MHz grade at every output on every edge of the bench, at both
# periods, after the check's own cases. The bench's apb and parity runs fail at 1,111 ps on the 800
# MHz grade's RTL as well (signoff/pending), so at that period they are listed misses.
LOCKSTEP_DIR ?= build/lockstep
LOCKSTEP_BENCH_MISSES := apb parity
lockstep: grade-source
	@mkdir -p $(LOCKSTEP_DIR)
	@if bash tests/lockstep/run.sh --out $(LOCKSTEP_DIR)/shared_define --patch tests/cases/lockstep/shared_define.patch \
	    > $(LOCKSTEP_DIR)/shared_define.log 2>&1; then echo "FAIL  shared_define: the copies were built"; exit 1; \
	  elif grep -q "would be shared by both copies" $(LOCKSTEP_DIR)/shared_define.log; then \
	    echo "ok    shared_define: the renaming refused a macro definition"; \
	  else echo "FAIL  shared_define: stopped for another reason"; cat $(LOCKSTEP_DIR)/shared_define.log; exit 1; fi
	@if bash tests/lockstep/run.sh --out $(LOCKSTEP_DIR)/exception_count --patch tests/cases/lockstep/exception_count.patch \
	    --tests exceptions --expect "port apb_prdata" > $(LOCKSTEP_DIR)/exception_count.log 2>&1; then \
	    echo "ok    exception_count: stopped on port apb_prdata"; \
	  else echo "FAIL  exception_count: no difference on apb_prdata"; cat $(LOCKSTEP_DIR)/exception_count.log; exit 1; fi
	bash tests/lockstep/run.sh --out $(LOCKSTEP_DIR)/grade --bench-misses "$(LOCKSTEP_BENCH_MISSES)"
	bash tests/lockstep/run.sh --out $(LOCKSTEP_DIR)/grade-1250 --clk-period 1.25

# Unit benches of the control side, the top level and the main ALB, on both grades' sources
UNIT_TREES := $(GRADE_SOURCE) $(ECO_SOURCE)
units: grade-source
	@for tree in $(UNIT_TREES); do \
	  $(MAKE) -f tests/unit/lart_control.mk RTL_DIR=$$tree/rtl && \
	  $(MAKE) -f tests/unit/lart_top.mk RTL_DIR=$$tree/rtl && \
	  $(MAKE) -f tests/unit/lart_alb.mk RTL_DIR=$$tree/rtl || exit 1; \
	done

# Scan shift simulation through every chain of the stitched database
scan-sim: scan
	bash tests/scan/run.sh $(SCAN_DB)

# Four-state reset simulation in Icarus
xcheck: grade-source
	RTL_DIR=$(GRADE_SOURCE)/rtl bash tests/xcheck/run.sh

ci:
	$(MAKE) function
	$(MAKE) check-stream-cases
	$(MAKE) check-grade-sdc
	$(MAKE) check-trunk-cases
	$(MAKE) check-drc-cover-cases
	$(MAKE) proofs
	$(MAKE) unit-lart_alb-mutants
	$(MAKE) units
	$(MAKE) xcheck
	$(MAKE) lockstep
	$(MAKE) ci-flow
	$(MAKE) check-floorplan CHECK_ODB=$(GLOBAL_DB)
	$(MAKE) early EARLY_ODB=$(GLOBAL_DB)

# The 800 MHz grade's final netlist against its RTL in lockstep over the bench's runs
LOCKSTEP_NETLIST ?= $(LART_DIR)/build/flow/6_final.v
lockstep-netlist: eco-source platform
	bash tests/lockstep/run.sh --netlist $(LOCKSTEP_NETLIST) --release $(ECO_SOURCE) --out build/lockstep-netlist/lart

# Protocol models, kept with the models
ifneq ($(wildcard models/model.mk),)
include models/model.mk
else
model:
	@echo "model: models/model.mk is missing" >&2; exit 1
endif

clean-flow:
	rm -rf $(FLOW_DIR)

# The functional patch on small cases: a changed gate gives a one-cell patch, a changed output
# port or a lost register stops it, and registers renamed by flop type or a widened vector keep
# their routed names unless two new registers could take one
ECO_CASES := tests/cases/eco_patch
ECO_CASE_ARGS = --old $(ECO_CASES)/old.v --liberty $(foreach flavour,$(VT_LIST),$(PLATFORM_DIR)/lib/*_$(flavour)_SS_*.lib) \
  --chains $(ECO_CASES)/chains.txt --scan-flop $(SCAN_FLOP) --tcl build/cases/eco_patch.tcl \
  --report build/cases/eco_patch.txt --chains-out build/cases/eco_patch_chains.txt --frozen-out build/cases/eco_patch_frozen.toml
ECO_RENAMED_ARGS = $(subst $(ECO_CASES)/old.v,$(ECO_CASES)/renamed/old.v,$(subst $(ECO_CASES)/chains.txt,$(ECO_CASES)/renamed/chains.txt,$(ECO_CASE_ARGS)))
check-eco-patch-cases: platform
	@mkdir -p build/cases
	ECO_QUIET= python3 flow/eco_patch.py --new $(ECO_CASES)/new.v $(ECO_CASE_ARGS)
	diff build/cases/eco_patch.txt $(ECO_CASES)/new.expected
	@for case in port_changed:"output port y changes function" register_removed:"registers of the routed netlist are not in the new one"; do \
	  name=$${case%%:*}; reason=$${case#*:}; \
	  if ECO_QUIET= python3 flow/eco_patch.py --new $(ECO_CASES)/$$name.v $(ECO_CASE_ARGS) > build/cases/eco_patch_$$name.log 2>&1; then \
	    echo "FAIL  $$name: the patch was written"; exit 1; \
	  elif grep -q "$$reason" build/cases/eco_patch_$$name.log; then echo "ok    $$name: stopped with '$$reason'"; \
	  else echo "FAIL  $$name: stopped for another reason"; cat build/cases/eco_patch_$$name.log; exit 1; fi; \
	done
	@ECO_QUIET= python3 flow/eco_patch.py --new $(ECO_CASES)/renamed/new.v $(ECO_RENAMED_ARGS) > build/cases/eco_patch_renamed.log 2>&1 \
	  || { echo "FAIL  renamed: no patch"; cat build/cases/eco_patch_renamed.log; exit 1; }
	@grep -q "^endpoints changed 0" build/cases/eco_patch.txt && [ $$(grep -c "keeps the routed name" build/cases/eco_patch_renamed.log) = 2 ] \
	  && echo "ok    renamed: ra and rb keep their routed names, nothing to patch" \
	  || { echo "FAIL  renamed: the registers were not matched"; cat build/cases/eco_patch_renamed.log; exit 1; }
	@if ECO_QUIET= python3 flow/eco_patch.py --new $(ECO_CASES)/renamed/ambiguous.v $(ECO_RENAMED_ARGS) \
	    > build/cases/eco_patch_ambiguous.log 2>&1; then echo "FAIL  ambiguous: the patch was written"; exit 1; \
	  elif grep -q "registers of the routed netlist are not in the new one" build/cases/eco_patch_ambiguous.log; then \
	    echo "ok    ambiguous: rb with two candidates stopped the patch"; \
	  else echo "FAIL  ambiguous: stopped for another reason"; cat build/cases/eco_patch_ambiguous.log; exit 1; fi

# The trunk count on small routed cases, three of which must fail
check-trunk-cases: platform
	PLATFORM_DIR=$(PLATFORM_DIR) bash tests/cases/trunk/run.sh

# Clock-trunk nets whose wires changed since the detailed route, which gave them the trunk
# rule's double spacing
# (against the Vt stage's database: finish moves no wire but renames nets that bear an
# instance's name, which the count would take for missing trunks)
trunk-count: eco-slew
	@$(STAGE) trunk_count --inputs flow/trunk_count.py $(ROUTE_DB) $(ECO_SLEW_DB) \
	  --outputs $(REPORTS_DIR)/trunk_count.txt \
	  -- openroad -no_init -exit -python flow/trunk_count.py $(ROUTE_DB) $(ECO_SLEW_DB) \
	       --report $(REPORTS_DIR)/trunk_count.txt
