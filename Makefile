# lart: implementation flow and checks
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
FINAL_DB := $(FLOW_DIR)/6_final.odb
LOADER := flow/load.tcl

.PHONY: check-stream-cases check-eco-patch-cases all eco-source base patch eco-cells trunk-count platform synth floorplan pdn global place scan cts grt drt route eco finish gds signoff views ci-flow check-floorplan early ci function xcheck scan-sim model clean-flow

all: place

# Platform copy without M8 and M9
platform:
	@$(STAGE) platform --inputs flow/setup_platform.py $$(python3 flow/setup_platform.py --list-inputs) \
	  --settings "$(PLATFORM_DIR)" --outputs $(PLATFORM_DIR)/manifest.txt \
	  -- python3 flow/setup_platform.py --out $(PLATFORM_DIR)

# Release 1.1 sources in build/eco. Files whose content is unchanged keep their dates.
eco-source:
	@rm -rf $(ECO_SOURCE).new && mkdir -p $(ECO_SOURCE).new && cp -r rtl tb sim $(ECO_SOURCE).new/
	@for patch in $(ECO_PATCHES); do \
	  patch -p1 --fuzz=0 --quiet --no-backup-if-mismatch -d $(ECO_SOURCE).new < $$patch || { echo "eco-source: $$patch does not apply" >&2; exit 1; }; \
	done
	@mkdir -p $(ECO_SOURCE) && rsync -rc --delete $(ECO_SOURCE).new/ $(ECO_SOURCE)/ && rm -rf $(ECO_SOURCE).new
	@echo "eco-source: $(words $(ECO_PATCHES)) patches applied in $(ECO_SOURCE)"

# Release 1.0's final database, rebuilt by its own make in an export of its commit. Its
# stages are stamped by content there, so an unchanged base is not run again.
base:
	@if [ "$$(cat $(BASE_DIR)/.commit 2>/dev/null)" != $(BASE_COMMIT) ]; then \
	  rm -rf $(BASE_DIR) && mkdir -p $(BASE_DIR) && git archive $(BASE_COMMIT) | tar -x -C $(BASE_DIR) && \
	  echo $(BASE_COMMIT) > $(BASE_DIR)/.commit; \
	fi
	env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL make -C $(BASE_DIR) finish

# Synthesis
synth: platform eco-source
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
	@$(STAGE) global --inputs flow/place.tcl $(LOADER) flow/lart_func.sdc $(PDN_DB) \
	  --settings "$(call settings,$(PLACE_VARS)) PLACE_UNTIL=global" --outputs $(GLOBAL_DB) \
	  -- env PLACE_UNTIL=global $(OPENROAD) flow/place.tcl

# Placement: scan flops, global placement, repair, detailed placement
place: pdn
	@$(STAGE) place --inputs flow/place.tcl $(LOADER) flow/lart_func.sdc $(PDN_DB) \
	  --settings "$(call settings,$(PLACE_VARS))" --outputs $(PLACE_DB) \
	  -- env PLACE_UNTIL=detail QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/place.tcl

ci-flow: global

# Scan chains stitched by location, and the scan-enable tree
scan: place
	@$(STAGE) scan --inputs flow/scan.tcl flow/scan_chains.tcl $(LOADER) flow/lart_func.sdc $(PLACE_DB) \
	  --settings "$(call settings,$(SCAN_VARS))" --outputs $(SCAN_DB) $(SCAN_CHAINS) \
	  -- $(OPENROAD) flow/scan.tcl

# Clock tree, scan chains ordered by clock leaf, then repair with the tree built
POST_PLACE_VARS := SIGNOFF_CORNER_SETUP SIGNOFF_CORNER_HOLD DONT_USE VT_LIST THREADS CELL_PAD_SITES
cts: scan
	@$(STAGE) cts --inputs flow/cts.tcl flow/clock_report.tcl flow/timing.tcl flow/scan_chains.tcl $(LOADER) \
	  flow/lart_func.sdc $(CTS_INPUT_DB) $(SCAN_CHAINS) \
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
ROUTE_INPUTS := flow/route.tcl flow/clock_report.tcl flow/timing.tcl $(LOADER) flow/lart_func.sdc
grt: cts
	@$(STAGE) grt --inputs $(ROUTE_INPUTS) $(CTS_DB) \
	  --settings "$(call settings,$(ROUTE_VARS))" --outputs $(GRT_DB) \
	  -- env ROUTE_STEP=grt QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/route.tcl

drt: grt
	@$(STAGE) drt --inputs $(ROUTE_INPUTS) $(GRT_DB) $(RCX_RULES) \
	  --settings "$(call settings,$(ROUTE_VARS) DRT_END_ITER)" --outputs $(ROUTE_DB) $(ROUTE_SPEF) \
	  -- env ROUTE_STEP=drt RCX_RULES=$(RCX_RULES) QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/route.tcl

route: drt

# Release 1.1's functional patch: the cones of the new synthesis that differ from release
# 1.0's final netlist, as edits on its database, with the scan chain list that they change
PATCH_SCRIPT := $(FLOW_DIR)/6_patch.tcl
ECO_CHAINS := $(REPORTS_DIR)/6_patch_scan_chains.txt
# Exceptions of sign-off's frozen check, committed as signoff/lart_frozen.toml
ECO_FROZEN := $(REPORTS_DIR)/6_patch_frozen.toml
BASE_TARGET ?= base
patch: $(BASE_TARGET) synth
	@$(STAGE) patch --inputs flow/eco_patch.py $(SYNTH_NETLIST) $(BASE_FLOW)/6_final.v \
	  $(BASE_FLOW)/reports/5_cts_scan_chains.txt $(PLATFORM_DIR)/manifest.txt \
	  --settings "$(call settings,VT_LIST SCAN_FLOP ECO_FROZEN_PATTERNS) BASE_FLOW=$(BASE_FLOW) ECO_QUIET=$(subst $$,S,$(ECO_QUIET))" \
	  --outputs $(PATCH_SCRIPT) $(ECO_CHAINS) $(ECO_FROZEN) \
	  -- bash -c 'python3 flow/eco_patch.py --old $(BASE_FLOW)/6_final.v --new $(SYNTH_NETLIST) \
	     --liberty $(foreach flavour,$(VT_LIST),$(PLATFORM_DIR)/lib/*_$(flavour)_SS_*.lib) $(PLATFORM_DIR)/lib/fakeram7_128x64.lib \
	     --chains $(BASE_FLOW)/reports/5_cts_scan_chains.txt --chains-out $(ECO_CHAINS) --scan-flop $(SCAN_FLOP) \
	     --inserted-ports "scan_out*" --tcl $(PATCH_SCRIPT) --report $(REPORTS_DIR)/6_patch.txt \
	     --frozen-out $(ECO_FROZEN) $(if $(ECO_FROZEN_PATTERNS),--frozen-patterns $(ECO_FROZEN_PATTERNS))'

# The patch and repair on release 1.0's final database, in rounds
eco: patch
	@$(STAGE) eco --inputs flow/eco.tcl flow/eco_edit.tcl flow/clock_report.tcl flow/timing.tcl $(LOADER) flow/lart_func.sdc \
	  $(BASE_FLOW)/6_final.odb $(BASE_FLOW)/6_final.spef $(PATCH_SCRIPT) $(RCX_RULES) \
	  --settings "$(call settings,$(ROUTE_VARS) DRT_END_ITER ECO_REPAIR ECO_SETUP_MARGIN ECO_HOLD_MARGIN ECO_ROUTE_ATTEMPTS ECO_PORT_REACH ECO_ROUNDS ECO_CLOCK_PIN_SLEW ECO_CLOCK_BUFFER)" --outputs $(ECO_DB) $(ECO_SPEF) \
	  -- bash -c 'rm -f $(FLOW_DIR)/6_eco_round.txt; \
	     for round in $$(seq $(ECO_ROUNDS)); do \
	       env RCX_RULES=$(RCX_RULES) ECO_ROUND=$$round ECO_START=$(BASE_FLOW)/6_final ECO_PATCH=$(PATCH_SCRIPT) $(OPENROAD) flow/eco.tcl || exit 1; \
	       grep -q "^clean" $(FLOW_DIR)/6_eco_round.txt && break; \
	     done; cat $(FLOW_DIR)/6_eco_round.txt'

# Fill, final database, DEF, netlist and GDS
finish: eco
	@$(STAGE) finish --inputs flow/finish.tcl flow/split_def_paths.py flow/clock_report.tcl flow/timing.tcl $(LOADER) flow/lart_func.sdc \
	  $(ECO_DB) $(RCX_RULES) $(PLATFORM_DIR)/manifest.txt \
	  --settings "$(call settings,$(POST_PLACE_VARS))" \
	  --outputs $(FINAL_DB) $(FLOW_DIR)/6_final.def $(FINAL_GDS) $(FLOW_DIR)/6_final.v $(FLOW_DIR)/6_final.spef \
	  -- env RCX_RULES=$(RCX_RULES) QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/finish.tcl

gds: finish

# Cells of the final database against release 1.0's, with a picture that marks the changed ones
eco-cells: finish
	@$(STAGE) eco_cells --inputs flow/eco_cells.py flow/report_picture.py $(FINAL_DB) $(BASE_FLOW)/6_final.odb \
	  --settings "BASE_FLOW=$(BASE_FLOW)" --outputs $(REPORTS_DIR)/eco_cells.txt $(REPORTS_DIR)/eco_cells.png \
	  -- bash -c 'openroad -no_init -exit -python flow/eco_cells.py $(FINAL_DB) $(BASE_FLOW)/6_final.odb \
	       --cells $(FLOW_DIR)/eco_cells.tsv --report $(REPORTS_DIR)/eco_cells.txt && \
	     $(PYTHON_EXE) flow/report_picture.py eco $(FLOW_DIR)/eco_cells.tsv $(REPORTS_DIR)/eco_cells.png \
	       --title "lart release 1.1 against release 1.0: flow/eco_cells.py on $(FINAL_DB)"'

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

# Sign-off in full and the project's own checks; every one runs, and any failure fails the target.
# SIGNOFF_RECORD=--record renews runs/signoff.csv after a change that moves the figures.
SIGNOFF_RECORD ?=
signoff: finish
	@status=0; \
	signoff run signoff/lart.toml -j $(THREADS) -D flow=$(FLOW_DIR) $(SIGNOFF_RECORD) --out build/signoff/lart || status=1; \
	$(MAKE) check-floorplan CHECK_ODB=$(FINAL_DB) || status=1; \
	$(PYTHON_EXE) flow/check_gds_layers.py $(FINAL_GDS) || status=1; \
	bash tests/scan/run.sh $(FINAL_DB) $(ECO_CHAINS) || status=1; \
	RTL_DIR=$(ECO_SOURCE)/rtl bash tests/xcheck/run.sh || status=1; \
	exit $$status

# Floorplan and scan targets on the placed database
CHECK_ODB ?= $(PLACE_DB)
check-floorplan: $(if $(filter $(GLOBAL_DB),$(CHECK_ODB)),global,$(if $(filter $(FINAL_DB),$(CHECK_ODB)),finish,place))
	openroad -no_init -exit -python flow/check_floorplan.py $(CHECK_ODB) \
	  --settings flow/config.mk --report $(REPORTS_DIR)/check_floorplan.txt

# Constraints and taps before routing
EARLY_ODB ?= $(PLACE_DB)
early: $(if $(filter $(GLOBAL_DB),$(EARLY_ODB)),global,place)
	@test -f signoff/lart.toml || { echo "early: signoff/lart.toml is missing" >&2; exit 1; }
	signoff run signoff/lart.toml -j $(THREADS) --early $(EARLY_ODB) --out build/signoff-early

# Lock, design, bench and mutants on the RTL
# Coverage joined at RTL freeze
FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants
function: eco-source
	signoff run signoff/lart.toml -j $(THREADS) --only $(FUNCTION_CHECKS) --out build/signoff-function

# Scan shift simulation through every chain of the stitched database
scan-sim: scan
	bash tests/scan/run.sh $(SCAN_DB)

# Four-state reset simulation in Icarus
xcheck: eco-source
	RTL_DIR=$(ECO_SOURCE)/rtl bash tests/xcheck/run.sh

ci:
	$(MAKE) function
	$(MAKE) check-stream-cases
	$(MAKE) check-eco-patch-cases
	$(MAKE) check-drc-cover-cases
	$(MAKE) proofs
	$(MAKE) unit-lart_alb-mutants
	$(MAKE) xcheck
	$(MAKE) ci-flow
	$(MAKE) check-floorplan CHECK_ODB=$(GLOBAL_DB)
	$(MAKE) early EARLY_ODB=$(GLOBAL_DB)

# Protocol models, kept with the models
ifneq ($(wildcard models/model.mk),)
include models/model.mk
else
model:
	@echo "model: models/model.mk is missing" >&2; exit 1
endif

clean-flow:
	rm -rf $(FLOW_DIR)

# The functional patch on small cases: a changed gate gives a one-cell patch, and a changed
# output port or a lost register stops it
ECO_CASES := tests/cases/eco_patch
ECO_CASE_ARGS = --old $(ECO_CASES)/old.v --liberty $(foreach flavour,$(VT_LIST),$(PLATFORM_DIR)/lib/*_$(flavour)_SS_*.lib) \
  --chains $(ECO_CASES)/chains.txt --scan-flop $(SCAN_FLOP) --tcl build/cases/eco_patch.tcl \
  --report build/cases/eco_patch.txt --chains-out build/cases/eco_patch_chains.txt --frozen-out build/cases/eco_patch_frozen.toml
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

# Clock-trunk nets whose wires changed since release 1.0's detailed route, which gave them the
# trunk rule's double spacing; the ECO routes without the rule
trunk-count: finish
	@$(STAGE) trunk_count --inputs flow/trunk_count.py $(BASE_FLOW)/6_route.odb $(FINAL_DB) \
	  --settings "BASE_FLOW=$(BASE_FLOW)" --outputs $(REPORTS_DIR)/trunk_count.txt \
	  -- openroad -no_init -exit -python flow/trunk_count.py $(BASE_FLOW)/6_route.odb $(FINAL_DB) \
	       --report $(REPORTS_DIR)/trunk_count.txt
