# ==============================================================================
# synth.tcl : gatesyn script for either level
# ==============================================================================
# Invoked by tools/tools.mk with the level's settings in the environment.

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set top         [setting SYNTH_TOP]
set out_dir     [setting SYNTH_OUT]
set netlist     [setting SYNTH_NETLIST $out_dir/[setting SYNTH_TOP].v]
set sdc_file    [setting SYNTH_SDC]
set rtl_files   [setting SYNTH_RTL]
set parameters  [setting SYNTH_PARAMETERS]
set blackboxes  [setting SYNTH_BLACKBOXES]
set cell_libs   [setting SYNTH_CELL_LIBS]
set macro_libs  [setting SYNTH_MACRO_LIBS]
set dont_use    [setting SYNTH_DONT_USE]
set threads     [setting SYNTH_THREADS 4]
set effort      [setting SYNTH_EFFORT medium]
set leak_price  [setting SYNTH_LEAK_PRICE 0.2]
set keep_modules [setting SYNTH_KEEP_MODULES]

file mkdir $out_dir

# Libraries
# The first library sets the units (ps, fF), so the macros' views in ns come last
foreach lib $cell_libs {
  read_liberty $lib
}
foreach lib $macro_libs {
  read_liberty $lib
}
set_dont_use $dont_use
set_thread_count $threads

# Registers
# Every register stays under its own name and polarity, so that the layout's
# scan swap and the equivalence check pair them one to one
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Constant outputs (the unstitched scan outputs) get one tie cell each
set_tie_cells -per_port

# A higher price on the leakiest twin of each cell keeps SLVT well under a
# quarter of the cells; 0.2 gave 1 to 3% on the tile
set_layout_estimate -figures [list leak_price $leak_price]

# Cells keep their unit's name in the flat netlist, for counts by unit; logic
# is still optimised across the units' borders
set_keep_hierarchy -all -across

# The level's kept modules hold their ports and cells, each place built with
# the times of the whole design, so that the layout finds their gates by name
if {[llength $keep_modules] > 0} {
  set_keep_hierarchy -in_place $keep_modules
}

# Sources
set read_options [list -top $top]
foreach parameter $parameters {
  lappend read_options -parameter $parameter
}
foreach module $blackboxes {
  lappend read_options -blackbox $module
}
read_rtl {*}$read_options {*}$rtl_files

foreach module $keep_modules {
  set_dont_touch [get_cells -hierarchical -filter "ref_name == $module"]
}

read_sdc -read_dir /opt/signoff $sdc_file

# Synthesis
file delete -force $out_dir/stages
synthesize -effort $effort -stages $out_dir/stages

# Results
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cell_usage.txt
report_estimate > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/paths.txt
write_netlist -flat -paths $netlist
