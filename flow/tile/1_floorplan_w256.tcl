# ==============================================================================
# 1_floorplan_w256.tcl : derivative tile outline, macros, pins and taps
# ==============================================================================

source flow/common/stage.tcl
source flow/tile/settings.tcl
source flow/common/floorplan.tcl
source flow/common/scan.tcl

load_netlist

# ------------------------------------------------------------------------------
# Outline from the netlist's area
# ------------------------------------------------------------------------------

set block      [ord::get_db_block]
set macro_area [macro_area $block]
set cell_area  [expr {[standard_cell_area $block] + [scan_swap_growth $block $scan_skip_pattern]}]

# Taps and the buffers of placement's repairs add about 2% to the netlist's area
set core_side [expr {sqrt(($cell_area + $macro_area) * $placement_growth / $core_utilization)}]

# Every macro is a fakeram7_64x256: the banks sit in the gather, the kernel
# SRAMs in the kernel store. A bank column sets the least height.
set macros  [macros_of_master $block fakeram7_64x256]
proc macros_in {macros pattern} {
  set found [dict create]
  foreach inst $macros {
    if {[string match $pattern [$inst getName]]} {
      dict set found [$inst getName] $inst
    }
  }
  return [lmap name [lsort -dictionary [dict keys $found]] {dict get $found $name}]
}
set banks   [macros_in $macros *u_gather*]
set kernels [macros_in $macros *u_kernel_store*]
if {[llength $banks] != 2 * $bank_column_size || [llength $kernels] != 2} {
  stage_error "expected [expr {2 * $bank_column_size}] banks and 2 kernel macros, found [llength $banks] and [llength $kernels]"
}
set master        [[lindex $macros 0] getMaster]
set bank_width    [microns [$master getWidth]]
set bank_height   [microns [$master getHeight]]
set kernel_width  $bank_width
set kernel_height $bank_height

set column_height [expr {$bank_column_size * $bank_height + ($bank_column_size - 1) * $bank_gap}]
set core_side [expr {max($core_side, $column_height)}]

set die_side [expr {round(($core_side + 2 * $core_margin) / $die_step) * $die_step}]
if {$fixed_die_side > 0} {
  set die_side $fixed_die_side
}
lassign $frozen_die frozen_width frozen_height
if {abs($die_side - $frozen_width) > 0.001 || abs($die_side - $frozen_height) > 0.001} {
  stage_error "die $die_side um square differs from the frozen outline $frozen_die"
}
set core_low  $core_margin
set core_high [expr {$die_side - $core_margin}]

puts [format "Standard cells %.0f um2, macros %.0f um2, die %.2f um square" \
  $cell_area $macro_area $die_side]

initialize_floorplan \
  -die_area [list 0 0 $die_side $die_side] \
  -core_area [list $core_low $core_low $core_high $core_high] \
  -site asap7sc7p5t
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# Banks 0 to 3 in the west column and 4 to 7 in the east column, north to
# south, each turned so that its pins (the kit puts them on the west side)
# face the centre; kernel SRAMs 0 and 1 north of the middle, pins facing
# each other across the channel in which the SAD array's operands run
set middle [expr {$die_side / 2.0}]

for {set row 0} {$row < $bank_column_size} {incr row} {
  set y [expr {$core_high - $bank_height - $row * ($bank_height + $bank_gap)}]
  place_macro_snapped [lindex $banks $row] $core_low $y MY
  place_macro_snapped [lindex $banks [expr {$row + $bank_column_size}]] [expr {$core_high - $bank_width}] $y R0
}

set kernel_y [expr {$core_high - $kernel_top_gap - $kernel_height}]
place_macro_snapped [lindex $kernels 0] [expr {$middle - $kernel_channel / 2 - $kernel_width}] $kernel_y MY
place_macro_snapped [lindex $kernels 1] [expr {$middle + $kernel_channel / 2}] $kernel_y R0

# ------------------------------------------------------------------------------
# Keep-outs, rows and taps
# ------------------------------------------------------------------------------

foreach bank $banks {
  add_pin_strip $block $bank $macro_halo $bank_pin_strip
}
foreach kernel $kernels {
  add_pin_strip $block $kernel $macro_halo $kernel_pin_strip $kernel_strip_below
}

tapcell \
  -distance $tap_distance \
  -tapcell_master $::env(TAP_CELL) \
  -endcap_master $::env(TAP_CELL) \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

# Signal pins stand between the bank columns. Scan ports of the clk_core
# chains sit over the middle of their chain's strip.
set pin_low  [expr {$core_low + $bank_width + $macro_halo + $bank_pin_strip + $pin_column_clearance}]
set pin_high [expr {$core_high - $bank_width - $macro_halo - $bank_pin_strip - $pin_column_clearance}]

set fixed {}
set strip_width [expr {($pin_high - $pin_low) / ($scan_chains - 1)}]
for {set chain 0} {$chain < $scan_chains - 1} {incr chain} {
  set centre [expr {$pin_low + ($chain + 0.5) * $strip_width}]
  dict set fixed "scan_in\[$chain\]" [expr {$centre - $pin_pitch}]
  dict set fixed "scan_out\[$chain\]" [expr {$centre + $pin_pitch}]
}

set ports [ordered_ports $pin_groups [dict keys $fixed]]
set count [expr {[llength $ports] + [dict size $fixed]}]
set slots [pin_slots $count $pin_low $pin_high $pin_pitch]

foreach {port x} [assign_pin_slots $ports $fixed $slots] {
  place_pin -pin_name $port -layer $pin_layer \
    -location [list $x [expr {$pin_length / 2}]] \
    -pin_size [list 0.024 $pin_length]
}

check_unplaced_pins $block

save_stage
