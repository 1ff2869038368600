# Flow settings for lart_900, the 900 MHz grade of lart, by stage. Releases 1.0 and 1.1 are
# rebuilt by the flows of their own commits.

export DESIGN := lart
export PLATFORM_DIR := $(abspath build/platform)
export FLOW_DIR := $(abspath build/flow-900)
export REPORTS_DIR := $(FLOW_DIR)/reports
export LOGS_DIR := $(FLOW_DIR)/logs

# Threads. The grade runs beside the releases' rebuilds, which keep their 8, within 15 cores.
export THREADS := 7
export YOSYS_MAX_THREADS := $(THREADS)

# Cell flavours: the first gives flops, clock gates, ties and repair buffers
export VT_LIST := LVT SLVT
export SLVT_MAX_PCT := 32
# Fractional-drive cells are left out for pin access, scan flops and clock gates come only
# by name, DFFHQx4 has no scan twin, and RVT serves only as the neighbours' driver
export DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_R

# Core clock and constraints
export CLOCK_PERIOD_PS := 1111
export SDC_FUNC := flow/lart_900_func.sdc
export SDC_SHIFT := flow/lart_900_shift.sdc
# Skew of clk over all its sinks at SS, registers and macro clock pins, as the clock report counts it
export CLOCK_SKEW_LIMIT_PS := 55

# The 800 MHz grade's sources: release 1.0's RTL, bench and models with the patches of eco/, in a copy
export ECO_SOURCE := build/eco
ECO_PATCHES := $(sort $(wildcard eco/*.patch))

# The 900 MHz grade's sources: the 800 MHz grade's with the patches of grade/
export GRADE_SOURCE := build/grade-900
GRADE_PATCHES := $(sort $(wildcard grade/*.patch))

# Release 1.0 and release 1.1, each rebuilt by its own commit's make (release 1.1's on release
# 1.0's folder), and the 800 MHz grade built by release 1.0's make in an export of its own
BASE_COMMIT := 46270c983abb44f21f8d004ef76dd9ffaea4a793
BASE_DIR := build/base-1.0
BASE_FLOW := $(abspath $(BASE_DIR))/build/flow
RELEASE_COMMIT := ba287bed88d08b1b4c2d6a98a36db23defb5566c
RELEASE_DIR := build/release-1.1
RELEASE_FLOW := $(abspath $(RELEASE_DIR))/build/flow
LART_DIR := build/lart-800

# Synthesis
export RTL_FILES := $(addprefix $(GRADE_SOURCE)/,rtl/lart_pkg.sv $(filter-out rtl/lart_pkg.sv,$(sort $(wildcard rtl/*.sv))))
export SYNTH_CORNER := SS
export SYNTH_CLOCK_PS := $(CLOCK_PERIOD_PS)
export SYNTH_ADDER_MAP := +/choices/kogge-stone.v
export ABC_DRIVER := BUFx2_ASAP7_75t_L
export ABC_LOAD_FF := 4
SYNTH_VARS := RTL_FILES SYNTH_CORNER SYNTH_CLOCK_PS SYNTH_ADDER_MAP \
  ABC_DRIVER ABC_LOAD_FF VT_LIST DONT_USE

# Floorplan. The grade keeps release 1.1's die and pins, so that it drops into the same chip
# floorplan, and its starting utilization follows from its netlist, up to 55%.
export DIE_WIDTH := 209.628
export DIE_HEIGHT := 104.760
export CORE_UTILIZATION_MAX := 0.55
export CORE_MARGIN := 2.16
export MACRO_CHANNEL := 10.0
export MACRO_HALO := 1.0
# Space between the two macro rows, rounded up to whole M4 pitches, for access to the pins
# next to the row edges
export MACRO_ROW_GAP := 1.0
export TAP_CELL := TAPCELL_ASAP7_75t_L
export TAP_DISTANCE := 25
export PIN_LAYER := M5
FLOORPLAN_VARS := DIE_WIDTH DIE_HEIGHT CORE_MARGIN MACRO_CHANNEL MACRO_HALO MACRO_ROW_GAP TAP_CELL TAP_DISTANCE \
  PIN_LAYER VT_LIST

# Power grid
export PDN_TRACK_SHARE_MAX := 0.25
# M5 every 5.4 um, so that each 8 um channel row between macros reaches both supplies
export PDN_M5_WIDTH := 0.12
export PDN_M5_PITCH := 5.4
export PDN_M6_WIDTH := 0.544
export PDN_M6_PITCH := 10.8
export PDN_M7_WIDTH := 0.544
export PDN_M7_PITCH := 10.8
export PDN_V6_CUT_PITCH := 0.078
PDN_VARS := PDN_TRACK_SHARE_MAX PDN_M5_WIDTH PDN_M5_PITCH PDN_M6_WIDTH PDN_M6_PITCH PDN_M7_WIDTH \
  PDN_M7_PITCH PDN_V6_CUT_PITCH MACRO_HALO

# Placement
export SCAN_FLOP := SDFHx1_ASAP7_75t_L
export PORT_BUFFER := BUFx4f_ASAP7_75t_L
# The cells and the scan ties need 0.56 of the free area; 0.70 lets logic gather at its pins
export PLACE_DENSITY := 0.70
# Free sites on each side of every cell, in global and detailed placement
export CELL_PAD_SITES := 0
export MIN_ROUTING_LAYER := M2
export MAX_ROUTING_LAYER := M7
# Detailed routing stops after this many passes, clean or not, so that a run ends in a
# bounded time; what is left is counted in the route report
export DRT_END_ITER := 10
# Repair on the routed database, legalized with every unchanged cell locked, then an
# incremental detailed route of the nets that changed
export ECO_REPAIR := 1
# Setup margin at SS, and the hold margin at FF that stays inside the block: its hold reads
# a few ps worse in the chip's flat timing than alone
export ECO_SETUP_MARGIN := 5
export ECO_HOLD_MARGIN := 8
# Vt-only setup repair after the ECO (flow/eco_vt.tcl): the slack that the routed database must
# keep on every setup path in the flow's own timing, the most endpoints a batch mends, and the
# most batches
export ECO_VT_MARGIN := 20
export ECO_VT_PATHS := 1000
export ECO_VT_BATCHES := 3
# Detailed routes of the ECO, each after freeing the nets at pins that had no access
export ECO_ROUTE_ATTEMPTS := 6
# A port whose buffer stands further than this from its pin (um) gets another at the pin
export ECO_PORT_REACH := 20
# Rounds of repair and route; a buffer placed at a far pin leaves a long new net that only
# the next round's extraction shows
export ECO_ROUNDS := 3
# Register clock pins slower than this at SS (ps) move to a copy of their leaf driver beside
# them; sign-off's limit is 60 ps at TT, where these pins read about 10% faster than at SS. The
# buffer is put in series only where the driver is a port or takes a clock trunk.
export ECO_CLOCK_PIN_SLEW := 50
export ECO_CLOCK_BUFFER := BUFx4f_ASAP7_75t_L
# Loads of a net over this share of their slew limit after the ECO move to a copy of the driver
# (eco-slew stage)
export ECO_SLEW_SHARE := 0.9
export SIGNOFF_CORNER_SETUP := SS
export SIGNOFF_CORNER_HOLD := FF
PLACE_VARS := SCAN_FLOP PORT_BUFFER PLACE_DENSITY CELL_PAD_SITES MIN_ROUTING_LAYER MAX_ROUTING_LAYER SIGNOFF_CORNER_SETUP \
  SIGNOFF_CORNER_HOLD DONT_USE VT_LIST THREADS

# Scan: chains per clock, serpentine bands, scan-enable tree
export SCAN_CHAINS_CLK := 8
export SCAN_CHAINS_PCLK := 1
# Eight rows (2.16 um) gave the shortest serpentine of bands from 2 to 24 rows
export SCAN_BAND_ROWS := 8
export SCAN_SYNC_FIRST := *_sync.first*
export SCAN_PORT_BUFFER := BUFx4f_ASAP7_75t_L
# Fanout and buffer from the leaves up; the last entry serves every higher level
export SCAN_ENABLE_FANOUT := 24 16 8
export SCAN_ENABLE_BUFFERS := BUFx4f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L
SCAN_VARS := SCAN_FLOP CELL_PAD_SITES SCAN_CHAINS_CLK SCAN_CHAINS_PCLK SCAN_BAND_ROWS SCAN_SYNC_FIRST SCAN_PORT_BUFFER \
  SCAN_ENABLE_FANOUT SCAN_ENABLE_BUFFERS SIGNOFF_CORNER_SETUP SIGNOFF_CORNER_HOLD DONT_USE VT_LIST THREADS
