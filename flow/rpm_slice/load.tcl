# Libraries, the design of the previous stage and the constraints

# With no corners named, the slow libraries alone are read.
proc load_design {input {corners {}}} {
  global tech_lef cell_lefs macro_lefs slow_libs corner_libs dont_use delay_cells flow_sdc platform
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
  if {$corners eq ""} {
    foreach lib $slow_libs { read_liberty $lib }
  } else {
    define_corners {*}$corners
    foreach corner $corners {
      foreach lib [dict get $corner_libs $corner] { read_liberty -corner $corner $lib }
    }
  }
  if {[string match *.v $input]} {
    read_verilog $input
    link_design rpm_slice
  } else {
    read_db $input
  }
  read_constraints
  source $platform/setRC.tcl
  set_dont_use $dont_use
  unset_dont_use $delay_cells
}

proc read_constraints {} {
  global flow_sdc
  read_sdc $flow_sdc
  # Leave the scan controls free, so that shift paths get hold repair; sign-off holds them by mode.
  unset_case_analysis [get_ports {scan_en test_mode}]
}

proc save_stage {name} {
  global results
  write_db $results/$name.odb
  write_def $results/$name.def
}
