# Picture of global-route congestion over a placed DEF, for the run records
#
# The flow's databases open only in the layout tool, so the picture routes
# the placed DEF again in OpenROAD's own global router, with the flow's
# layers and no adjustment. The map shows where routes crowd, not the flow's
# exact figures.

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $::env(MACROS) {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(CONGESTION_DEF)
source $platform/openRoad/make_tracks.tcl

set_routing_layers -signal M2-M7 -clock M4-M7
global_route -allow_congestion
gui::set_heatmap Routing ShowLegend 1
gui::set_heatmap Routing rebuild

# The area is x0 y0 x1 y1 in um, or the whole die
set options [list -resolution 0.2 -display_option {{Heat Maps/Routing Congestion} true}]
if {[info exists ::env(CONGESTION_AREA)] && $::env(CONGESTION_AREA) ne ""} {
  lappend options -area $::env(CONGESTION_AREA)
}
save_image {*}$options $::env(CONGESTION_OUT)
