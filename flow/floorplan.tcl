# ============================================================================
# floorplan.tcl
# Floorplan hook: macros, ports and scan flops
# ============================================================================

source $::env(FLOW_DIR)/macros.tcl
source $::env(FLOW_DIR)/pins.tcl
source $::env(FLOW_DIR)/scan_replace.tcl
