# ==============================================================================
# corners.tcl : sessions timed at several corners
# ==============================================================================
# Stages from the clock tree on time the slow and the fast corner together.
# Corner names are slow, typical and fast; each takes the cell libraries that
# make exports as SLOW_CELL_LIBS, TYPICAL_CELL_LIBS or FAST_CELL_LIBS. The
# SRAM views are typical only, so every corner reads the same ones.

proc corner_cell_libs {corner} {
  set variable "[string toupper $corner]_CELL_LIBS"
  if {![info exists ::env($variable)]} {
    stage_error "no $variable for the $corner corner"
  }
  return $::env($variable)
}

proc read_corner_views {corners} {
  define_corners {*}$corners
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }

  # Standard cells first: their units (ps, fF) are those of the constraints
  foreach corner $corners {
    foreach lib [corner_cell_libs $corner] {
      read_liberty -corner $corner $lib
    }
    foreach lib $::env(MACRO_LIBS) {
      read_liberty -corner $corner $lib
    }
  }
}

# Constraints after the tree: port budgets follow its mean arrival, and the
# clock wires take the values of the layer that the tree is routed on
proc read_constraints_on_tree {clock_layer} {
  set ::clock_tree_built 1
  read_constraints
  set_propagated_clock [all_clocks]
  set_wire_rc -clock -layer $clock_layer
}

proc load_stage_at_corners {corners {clock_layer ""}} {
  read_corner_views $corners
  read_db $::env(RESULTS)/$::env(PREVIOUS).odb
  if {$clock_layer eq ""} {
    read_constraints
  } else {
    read_constraints_on_tree $clock_layer
  }
}

# Extracted wires for every corner: one rules file serves them all
proc extract_wires {spef} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
}

# Worst slacks of every corner, one line each
proc report_corner_slacks {corners} {
  foreach corner $corners {
    puts [format "Corner %-8s setup worst %8.1f  TNS %10.1f  hold worst %8.1f  TNS %10.1f" $corner \
      [sta::worst_slack -max -scene $corner] [sta::total_negative_slack -max -scene $corner] \
      [sta::worst_slack -min -scene $corner] [sta::total_negative_slack -min -scene $corner]]
  }
}
