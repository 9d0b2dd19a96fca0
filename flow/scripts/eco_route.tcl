# Detailed routing of the touched nets
# Every other net is held as fixed special wiring here, so the router
# routes the touched nets alone and moves no other wire.
set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1]
if {$::eco_route_iterations > 0} {
  lappend route_args -droute_end_iter $::eco_route_iterations
}
detailed_route {*}$route_args
