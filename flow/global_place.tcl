# ============================================================================
# global_place.tcl
# Global placement hook: scan stitch and supply pins
# ============================================================================

source $::env(FLOW_DIR)/scan_stitch.tcl

# Buffers added by port buffering and timing-driven placement come without
# supply connections until the flow's final report, so they are joined here.
global_connect
