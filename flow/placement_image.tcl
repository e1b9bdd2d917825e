# ============================================================================
# placement_image.tcl
# Placement picture of a database for the run records
# ============================================================================

read_db $::env(FLOW_ODB)
set die [[ord::get_db_block] getDieArea]

# Cells, macros and ports only: the M9 straps would hide everything else
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Nets/*" visible false
# FLOW_IMAGE_NETS names the net type shown (Signal by default, or Clock)
set net_type Signal
if {[info exists ::env(FLOW_IMAGE_NETS)] && $::env(FLOW_IMAGE_NETS) ne ""} {
  set net_type $::env(FLOW_IMAGE_NETS)
}
gui::set_display_controls "Nets/$net_type" visible true

# FLOW_IMAGE_ROUTING=1 draws the routed wires of those nets as well
if {[info exists ::env(FLOW_IMAGE_ROUTING)] && $::env(FLOW_IMAGE_ROUTING) eq "1"} {
  gui::set_display_controls "Shape Types/Routing/*" visible true
}
gui::set_display_controls "Shape Types/Pins" visible true
gui::set_display_controls "Misc/Scale bar" visible true

# save_image fails without an explicit area when run under xvfb
save_image -area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]] \
  -width 720 $::env(FLOW_IMAGE)
exit
