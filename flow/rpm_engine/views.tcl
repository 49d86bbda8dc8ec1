# Hand-off views of the routed top for the chip: abstract, and a timing model of one corner a session

source $::env(ENGINE_SCRIPTS)/setup.tcl
set corner $::env(VIEW_CORNER)
set views $::env(VIEW_DIR)
file mkdir $views
read_db $results/final.odb

# Func constraints less set_driving_cell, which the model would count into every arc
set source [open $::env(ENGINE_SDC)]
set sdc $views/rpm_engine_views_$corner.sdc
set out [open $sdc w]
foreach line [split [read $source] "\n"] {
  if {![string match "set_driving_cell*" [string trim $line]]} { puts $out $line }
}
close $source
close $out
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

source $platform/setRC.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views/rpm_engine_$corner.spef
read_spef $views/rpm_engine_$corner.spef

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/rpm_engine.lef
  write_verilog $views/rpm_engine.v
  file copy -force $::env(ENGINE_SDC) $views/rpm_engine_func.sdc
  file copy -force $::env(ENGINE_SHIFT_SDC) $views/rpm_engine_shift.sdc
}
write_timing_model -library_name rpm_engine_$corner -cell_name rpm_engine $views/rpm_engine_$corner.lib

# Insertion delay of the core tree at this corner, which the chip's clock plan needs
report_clock_latency -digits 1 > $views/clock_$corner.rpt
