# ==============================================================================
# 2_power_grid.tcl : tile supply rails, straps and M6 power pins
# ==============================================================================

source flow/common/stage.tcl
source flow/tile/settings.tcl

load_stage

# The tile's supply is VDD_TRK at the top, which joins it to these M6 pins;
# inside the tile the nets keep the kit's names VDD and VSS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid: M1 and M2 rails on every row, M5 and M6 straps, pins on M6
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing \
  -pitch $m5_strap_pitch -offset $m5_strap_offset
add_pdn_stripe -grid core -layer M6 -width $m6_strap_width -spacing $m6_strap_spacing \
  -pitch $m6_strap_pitch -offset $m6_strap_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAMs: the core's M5 straps run over them and drop onto their M4 supply bars
define_pdn_grid -name sram -voltage_domains CORE -macro -orient {R0 MY} \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo] -default
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

check_power_grid -net VDD
check_power_grid -net VSS

save_stage
