# ==============================================================================
# placed_parasitics.tcl : netlist and estimated SPEF of a placed level
# ==============================================================================
# Both files come from one reading of the database, so that they match even
# while the level's own flow writes a new placement.

source flow/common/stage.tcl
source $::env(FLOW_SETTINGS)

set output $::env(PARASITICS_OUT)
file mkdir $output

read_views
read_db $results/$stage.odb

# The constraints stay unread, since the estimate would then leave out the
# clock nets and the nets that case analysis holds in their mode, which other
# modes time. Wires take the values that the level's placed timing takes.
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $routing_layer_min-$routing_layer_max -clock $clock_layer_min-$routing_layer_max
estimate_parasitics -placement -spef_file $output/$level.spef
write_verilog $output/$level.v

if {![file size $output/$level.spef] || ![file size $output/$level.v]} {
  stage_error "no estimated parasitics or netlist written for $level at $stage"
}
puts "Wrote $output/$level.v and $output/$level.spef from $results/$stage.odb"
