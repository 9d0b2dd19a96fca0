# Hand-off views of a final database: Liberty for one corner per session,
# and with the slow corner also LEF, netlist and SPEF
read_db $::env(VIEW_DB)
foreach library $::env(VIEW_LIBS) {
  read_liberty $library
}

# Timing model
# The views SDC leaves out the ports' driving cells, since write_timing_model
# would count the clock port's driver into every arc.
rename set_driving_cell set_driving_cell_unused
proc set_driving_cell {args} {}
read_sdc $::env(VIEW_SDC)
read_spef $::env(VIEW_SPEF)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name landfall_mpl_$::env(VIEW_CORNER) $::env(VIEW_OUT)/landfall_mpl_$::env(VIEW_CORNER).lib

if {$::env(VIEW_CORNER) eq $::env(VIEW_MAIN_CORNER)} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_OUT)/landfall_mpl.lef
  write_verilog $::env(VIEW_OUT)/landfall_mpl.v
  file copy -force $::env(VIEW_SPEF) $::env(VIEW_OUT)/landfall_mpl.spef
}
