# Hand-off views of the final database and their check

VIEWS_DIR ?= $(abspath build/views-900)
VIEW_DB = $(FLOW_DIR)/6_final.odb
# ASAP7 has one set of extraction rules, so the SPEF of each corner is this one extraction
VIEW_SPEF = $(FLOW_DIR)/6_final.spef
VIEW_GDS = $(FLOW_DIR)/6_final.gds
VIEW_NETLIST = $(FLOW_DIR)/6_final.v
VIEW_SOURCES = $(VIEW_DB) $(VIEW_SPEF) $(VIEW_GDS) $(VIEW_NETLIST)
VIEW_CORNERS = $(SIGNOFF_CORNER_SETUP) $(SIGNOFF_CORNER_HOLD)
VIEW_MODES = func shift
# Every SDC sources sign-off's port-budget helpers
VIEW_SDC_HELPERS = /opt/signoff/sdc.tcl
VIEW_TIMING_INPUTS = flow/views.tcl $(LOADER) $(VIEW_SDC_HELPERS) $(VIEW_DB) $(VIEW_SPEF) $(PLATFORM_DIR)/manifest.txt
VIEW_ENV = env VIEWS_DIR=$(VIEWS_DIR)
VIEW_FILES = $(addprefix $(VIEWS_DIR)/$(DESIGN),.gds .v .lef _pins.csv \
  $(foreach corner,$(VIEW_CORNERS),_$(corner).lib _$(corner)_early.lib _$(corner).spef) \
  $(foreach mode,$(VIEW_MODES),_$(mode).sdc))
VIEW_CASES = $(sort $(wildcard tests/cases/views/*.case tests/cases/views/*/*/*))
VIEW_CHECK_REPORT = $(REPORTS_DIR)/views_check.txt
# The grade keeps release 1.1's size and pins, so its LEF is held against release 1.1's
VIEW_REFERENCE_LEF = $(RELEASE_DIR)/build/views/lart.lef
VIEW_CHECK = python3 flow/check_views.py --views $(VIEWS_DIR) --database $(VIEW_DB) --corners $(VIEW_CORNERS) \
  --design $(DESIGN) --pin-layer $(PIN_LAYER) --top-layer $(MAX_ROUTING_LAYER) --plan flow/floorplan.tcl \
  --sdc $(SDC_FUNC) --cases tests/cases/views --work $(FLOW_DIR)/views_check --report $(VIEW_CHECK_REPORT) \
  --reference-lef $(VIEW_REFERENCE_LEF)

.PHONY: views views-lart views-release-1.1 views-lart_900 check-views

# Views of both grades: the 800 MHz grade's by release 1.0's make in its export, and release
# 1.1's, which the grade's check holds its LEF against, by release 1.1's make
views: views-lart views-lart_900

views-release-1.1: release-1.1
	env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL make -C $(RELEASE_DIR) views

views-lart: lart
	env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL make -C $(LART_DIR) views

$(VIEW_SOURCES):
	@echo "views: $@ is missing; make finish writes it" >&2; exit 1

views-lart_900: $(VIEW_SOURCES) views-release-1.1
	@mkdir -p $(VIEWS_DIR)
	@$(STAGE) views_gds --inputs $(VIEW_GDS) flow/check_gds_layers.py \
	  --settings "DESIGN=$(DESIGN) VIEWS_DIR=$(VIEWS_DIR)" --outputs $(VIEWS_DIR)/$(DESIGN).gds \
	  -- bash -c 'set -o pipefail; cp $(VIEW_GDS) $(VIEWS_DIR)/$(DESIGN).gds.part && \
	     $(PYTHON_EXE) flow/check_gds_layers.py $(VIEWS_DIR)/$(DESIGN).gds.part --top $(DESIGN) \
	       | tee $(REPORTS_DIR)/views_gds_layers.txt && \
	     mv $(VIEWS_DIR)/$(DESIGN).gds.part $(VIEWS_DIR)/$(DESIGN).gds'
	@$(STAGE) views_netlist --inputs $(VIEW_NETLIST) \
	  --settings "DESIGN=$(DESIGN) VIEWS_DIR=$(VIEWS_DIR)" --outputs $(VIEWS_DIR)/$(DESIGN).v \
	  -- bash -c '{ echo "// Netlist of $(DESIGN), written by flow/finish.tcl (write_verilog) from $(VIEW_DB)"; \
	     cat $(VIEW_NETLIST); } > $(VIEWS_DIR)/$(DESIGN).v'
	@$(STAGE) views_spef --inputs $(VIEW_SPEF) \
	  --settings "DESIGN=$(DESIGN) VIEWS_DIR=$(VIEWS_DIR) VIEW_CORNERS=$(VIEW_CORNERS)" \
	  --outputs $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(DESIGN)_$(corner).spef) \
	  -- bash -c 'for corner in $(VIEW_CORNERS); do \
	     { echo "// Parasitics of $(DESIGN) for corner $$corner, extracted by flow/finish.tcl from $(VIEW_DB)"; \
	       cat $(VIEW_SPEF); } > $(VIEWS_DIR)/$(DESIGN)_$$corner.spef || exit 1; done'
	@$(STAGE) views_abstract --inputs flow/views.tcl $(LOADER) $(VIEW_DB) \
	  --settings "DESIGN=$(DESIGN) VIEWS_DIR=$(VIEWS_DIR)" \
	  --outputs $(VIEWS_DIR)/$(DESIGN).lef $(VIEWS_DIR)/$(DESIGN)_pins.csv \
	  -- $(VIEW_ENV) VIEW_KIND=abstract $(OPENROAD) flow/views.tcl
	@for mode in $(VIEW_MODES); do \
	  $(STAGE) views_sdc_$$mode --inputs $(VIEW_TIMING_INPUTS) $(SDC_FUNC) $(SDC_SHIFT) \
	    --settings "$(call settings,DESIGN VIEWS_DIR VT_LIST SIGNOFF_CORNER_SETUP SIGNOFF_CORNER_HOLD)" \
	    --outputs $(VIEWS_DIR)/$(DESIGN)_$$mode.sdc \
	    -- $(VIEW_ENV) VIEW_KIND=sdc VIEW_MODE=$$mode $(OPENROAD) flow/views.tcl || exit 1; \
	done
	@for corner in $(VIEW_CORNERS); do \
	  $(STAGE) views_lib_$$corner --inputs $(VIEW_TIMING_INPUTS) $(SDC_FUNC) $(SDC_SHIFT) \
	    --settings "$(call settings,DESIGN VIEWS_DIR VT_LIST) VIEW_CORNER=$$corner" \
	    --outputs $(VIEWS_DIR)/$(DESIGN)_$$corner.lib $(VIEWS_DIR)/$(DESIGN)_$${corner}_early.lib \
	    -- $(VIEW_ENV) VIEW_KIND=liberty VIEW_CORNER=$$corner $(OPENROAD) flow/views.tcl || exit 1; \
	done
	@$(STAGE) views_check --inputs flow/check_views.py flow/check_views.tcl $(LOADER) flow/floorplan.tcl \
	  $(SDC_FUNC) $(SDC_SHIFT) flow/setup_platform.py $(VIEW_CASES) $(VIEW_DB) $(VIEW_FILES) $(VIEW_REFERENCE_LEF) \
	  --settings "$(call settings,DESIGN VIEWS_DIR VT_LIST PIN_LAYER MAX_ROUTING_LAYER) VIEW_CORNERS=$(VIEW_CORNERS)" \
	  --outputs $(VIEW_CHECK_REPORT) -- $(VIEW_CHECK)

# The same check, run whether or not its inputs changed
check-views:
	$(VIEW_CHECK)
