# Settings that the 800 MHz grade's export of release 1.0 takes from this commit, after its own
# config.mk: release 1.1's die, with the floorplan script of this commit, which sizes the core
# from the die instead of from the netlist
export DIE_WIDTH := 209.628
export DIE_HEIGHT := 104.760
export CORE_UTILIZATION_MAX := 0.55
FLOORPLAN_VARS := DIE_WIDTH DIE_HEIGHT CORE_UTILIZATION_MAX CORE_MARGIN MACRO_CHANNEL MACRO_HALO MACRO_ROW_GAP \
  TAP_CELL TAP_DISTANCE PIN_LAYER VT_LIST
