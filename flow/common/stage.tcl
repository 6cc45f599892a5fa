# ==============================================================================
# stage.tcl : views, loading and saving for every layout stage
# ==============================================================================
# make hands each stage its level, stage names and file lists in the environment.

set level    $::env(LEVEL)
set stage    $::env(STAGE)
set results  $::env(RESULTS)
set reports  $results/reports

set_thread_count $::env(THREADS)

proc read_views {} {
  read_lef $::env(TECH_LEF)
  foreach lef $::env(CELL_LEFS) {
    read_lef $lef
  }
  foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
  }

  # Standard cells first: their units (ps, fF) are those of the constraints.
  # Stages time the slow corner; views name their own corner's libraries.
  set cell_libs $::env(SLOW_CELL_LIBS)
  if {[info exists ::env(CORNER_CELL_LIBS)]} {
    set cell_libs $::env(CORNER_CELL_LIBS)
  }
  foreach lib $cell_libs {
    read_liberty $lib
  }
  foreach lib $::env(MACRO_LIBS) {
    read_liberty $lib
  }
}

proc read_constraints {} {
  foreach sdc $::env(SDC_FILES) {
    read_sdc $sdc
  }
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_dont_use [get_lib_cells $::env(DONT_USE_CELLS)]
}

proc load_netlist {} {
  read_views
  read_verilog $::env(NETLIST)
  link_design $::env(LEVEL)
  read_constraints
}

proc load_stage {} {
  read_views
  read_db $::env(RESULTS)/$::env(PREVIOUS).odb
  read_constraints
}

proc save_stage {} {
  write_db $::env(RESULTS)/$::env(STAGE).odb
  write_def $::env(RESULTS)/$::env(STAGE).def
}

# Stops the stage, so that make stops with it
proc stage_error {message} {
  puts "Error: $message"
  exit 1
}
