# ============================================================================
# pdn.tcl : power grid from the M1 rails to the M8 and M9 mesh
# ============================================================================

source flow/setup.tcl

load_stage 2_scan

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# The M8 and M9 mesh carries the supply in and is the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -pitch $m5_pitch -offset $m5_offset \
    -spacing [expr {$m5_pitch / 2 - $m5_width}]
add_pdn_stripe -grid core -layer M6 -width $m6_width -pitch $m6_pitch -offset $m6_offset \
    -spacing [expr {$m6_pitch / 2 - $m6_width}]

# Mesh
# Each M8 strap runs along the middle of a gap between M6 straps, so that the
# via stack from every M5 strap it crosses meets no M6 strap. Offsets count
# to the middle of the first strap, which is VSS.
set m8_offset [expr {$m6_offset + $m6_pitch / 4}]
add_pdn_stripe -grid core -layer M8 -width $mesh_width -pitch $mesh_pitch -offset $m8_offset \
    -spacing [expr {$m6_pitch / 2 - $mesh_width}]
add_pdn_stripe -grid core -layer M9 -width $mesh_width -pitch $mesh_pitch -offset $m8_offset \
    -spacing [expr {$mesh_pitch / 2 - $mesh_width}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Cuts above M6 are spread wider than the via rule's default, since the
# kit's spacing rule for V6 and V8 cuts is wider than pdngen assumes. The
# stack from M5 to M8 keeps four rows of cuts, because its M6 landing under
# a full-width M8 strap would be 1.5 um tall, over the 640 nm that the
# rules allow for M6.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.114 -max_rows 4
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM grid
# The core's M5 straps cross every SRAM and take its M4 supply pins.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_master -halo $sram_halo
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# Check
# Every supply net reaches its pins and every cell's supply pins.
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 3_pdn
