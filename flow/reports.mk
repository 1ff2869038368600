# Hand-off reports of the final database: IR drop, timing, utilization and pictures

REPORTS_OUT ?= $(abspath build/views-900/reports)
REPORTS_WORK ?= $(abspath build/reports-900)
REPORT_DB ?= $(FLOW_DIR)/6_final.odb
# Left empty for a database before routing, whose parasitics are then estimated from placement
REPORT_SPEF ?= $(FLOW_DIR)/6_final.spef
REPORT_NETLIST ?= $(FLOW_DIR)/6_final.v
REPORT_STAGE = $(STAGE) --dir $(REPORTS_WORK)
REPORT_SDC_HELPERS := /opt/signoff/sdc.tcl
REPORT_CASES := tests/cases/reports

# Power corner and macro budget for IR, and the bench run that gives the cells' activity
IR_CORNER ?= TT
IR_SUPPLY ?= 0.7
IR_MACRO_MW ?= 3.375
ACTIVITY_TEST ?= workload
ACTIVITY_SEED ?= 1
ACTIVITY_PERIOD_NS ?= 1.111

# The netlist simulation takes about a quarter of an hour and runs only for this SAIF. Another
# SAIF can be named, and IR_ACTIVITY= gives a report on a stated default activity.
REPORT_SAIF := $(REPORTS_WORK)/activity/workload.saif
IR_ACTIVITY ?= $(REPORT_SAIF)
IR_ACTIVITY_SCOPE := activity_bench/bench/dut
ACTIVITY_INPUTS := flow/report_activity.sh $(REPORT_NETLIST) tb/lart_tb.sv tb/lart_ref_pkg.sv \
  tb/lart_sram_fault_pkg.sv sim/ICGx1_ASAP7_75t_L.sv sim/fakeram7_128x64.sv $(PLATFORM_DIR)/manifest.txt

REPORT_ENV = env REPORTS_OUT=$(REPORTS_OUT) REPORTS_WORK=$(REPORTS_WORK) REPORT_DB=$(REPORT_DB) REPORT_SPEF=$(REPORT_SPEF)
IR_ENV = $(REPORT_ENV) IR_CORNER=$(IR_CORNER) IR_SUPPLY=$(IR_SUPPLY) IR_MACRO_MW=$(IR_MACRO_MW) \
  IR_ACTIVITY_SCOPE=$(IR_ACTIVITY_SCOPE)
REPORT_SETTINGS = VT_LIST REPORT_DB REPORT_SPEF REPORTS_OUT

.PHONY: reports check-reports-cases

reports:
	@for file in $(REPORT_DB) $(REPORT_SPEF) $(if $(filter $(REPORT_SAIF),$(IR_ACTIVITY)),$(REPORT_NETLIST),$(IR_ACTIVITY)); do \
	  test -f $$file || { echo "reports: $$file is missing" >&2; exit 1; }; done
	@mkdir -p $(REPORTS_OUT) $(REPORTS_WORK)
	$(if $(filter $(REPORT_SAIF),$(IR_ACTIVITY)),@$(REPORT_STAGE) report_activity --inputs $(ACTIVITY_INPUTS) \
	  --settings "$(call settings,VT_LIST ACTIVITY_TEST ACTIVITY_SEED ACTIVITY_PERIOD_NS)" --outputs $(REPORT_SAIF) \
	  -- env ACTIVITY_TEST=$(ACTIVITY_TEST) ACTIVITY_SEED=$(ACTIVITY_SEED) ACTIVITY_PERIOD_NS=$(ACTIVITY_PERIOD_NS) \
	       bash flow/report_activity.sh $(REPORT_NETLIST) $(dir $(REPORT_SAIF)))
	@$(REPORT_STAGE) report_ir --inputs flow/report_ir.tcl flow/report_picture.py $(LOADER) $(SDC_FUNC) \
	  $(REPORT_SDC_HELPERS) $(REPORT_DB) $(REPORT_SPEF) $(IR_ACTIVITY) $(PLATFORM_DIR)/manifest.txt \
	  --settings "$(call settings,$(REPORT_SETTINGS) IR_CORNER IR_SUPPLY IR_MACRO_MW IR_ACTIVITY)" \
	  --outputs $(REPORTS_OUT)/ir.txt $(REPORTS_OUT)/ir_VDD.png $(REPORTS_OUT)/ir_VSS.png \
	  -- bash -c '$(IR_ENV) IR_ACTIVITY=$(IR_ACTIVITY) $(OPENROAD) flow/report_ir.tcl && \
	     for rail in VDD VSS; do nominal=$$([ $$rail = VDD ] && echo $(IR_SUPPLY) || echo 0); \
	       $(PYTHON_EXE) flow/report_picture.py drop $(REPORTS_WORK)/ir_$$rail.csv $(REPORTS_WORK)/ir_outline.tsv \
	         $(REPORTS_OUT)/ir_$$rail.png --nominal $$nominal --supply $(IR_SUPPLY) \
	         --title "lart static IR drop on $$rail at $(IR_CORNER): flow/report_ir.tcl on $(REPORT_DB)" || exit 1; done'
	@for mode in func shift; do for corner in $(SIGNOFF_CORNER_SETUP) $(SIGNOFF_CORNER_HOLD); do \
	  $(REPORT_STAGE) report_timing_$${mode}_$$corner --inputs flow/report_timing.tcl flow/clock_report.tcl $(LOADER) \
	    $(SDC_FUNC) $(SDC_SHIFT) $(REPORT_SDC_HELPERS) $(REPORT_DB) $(REPORT_SPEF) $(PLATFORM_DIR)/manifest.txt \
	    --settings "$(call settings,$(REPORT_SETTINGS) SIGNOFF_CORNER_SETUP SIGNOFF_CORNER_HOLD CLOCK_SKEW_LIMIT_PS)" \
	    --outputs $(REPORTS_OUT)/timing_$${mode}_$$corner.txt \
	    -- $(REPORT_ENV) REPORT_MODE=$$mode REPORT_CORNER=$$corner $(OPENROAD) flow/report_timing.tcl \
	  || exit 1; done; done
	@$(REPORT_STAGE) report_layout --inputs flow/report_layout.py flow/report_picture.py $(REPORT_DB) \
	  --settings "$(call settings,REPORT_DB REPORTS_OUT MACRO_HALO)" \
	  --outputs $(REPORTS_OUT)/utilization.txt $(REPORTS_OUT)/layout_units.png \
	  -- bash -c 'openroad -no_init -exit -python flow/report_layout.py $(REPORT_DB) --halo $(MACRO_HALO) \
	       --utilization $(REPORTS_OUT)/utilization.txt --units $(REPORTS_WORK)/layout_units.tsv && \
	     $(PYTHON_EXE) flow/report_picture.py units $(REPORTS_WORK)/layout_units.tsv $(REPORTS_OUT)/layout_units.png \
	       --title "lart cells by top-level unit: flow/report_layout.py on $(REPORT_DB)"'

# Bad inputs: each step must stop on its case, for the reason given
check-reports-cases:
	@mkdir -p $(REPORTS_WORK)/cases
	@status=0; \
	expect() { \
	  name=$$1; reason=$$2; shift 2; log=$(REPORTS_WORK)/cases/$$name.log; \
	  if "$$@" > $$log 2>&1; then echo "FAIL  $$name: the step passed"; status=1; \
	  elif grep -q -- "$$reason" $$log; then echo "ok    $$name: stopped with '$$reason'"; \
	  else echo "FAIL  $$name: stopped for another reason, see $$log"; tail -3 $$log; status=1; fi; \
	}; \
	expect saif_without_design "has no nets under $(IR_ACTIVITY_SCOPE)" \
	  $(IR_ENV) IR_ACTIVITY=$(REPORT_CASES)/saif_without_design.saif $(OPENROAD) flow/report_ir.tcl; \
	expect saif_unparsed_line "unparsed line in $(REPORT_CASES)/saif_unparsed_line.saif" \
	  $(IR_ENV) IR_ACTIVITY=$(REPORT_CASES)/saif_unparsed_line.saif $(OPENROAD) flow/report_ir.tcl; \
	expect missing_database "$(REPORT_CASES)/missing.odb is missing" \
	  openroad -no_init -exit -python flow/report_layout.py $(REPORT_CASES)/missing.odb --halo $(MACRO_HALO) \
	    --utilization $(REPORTS_WORK)/cases/utilization.txt --units $(REPORTS_WORK)/cases/units.tsv; \
	expect units_without_pins "has no units, pins or macros" \
	  $(PYTHON_EXE) flow/report_picture.py units $(REPORT_CASES)/units_without_pins.tsv $(REPORTS_WORK)/cases/units.png \
	    --title case; \
	exit $$status
