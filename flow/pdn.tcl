# Supply grid: met1 rails, met4 and met5 straps out to a core ring on met4 and met5, and the core's
# met5 straps across the SRAMs, whose met4 supply pins they meet

# supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VPB$}
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^vccd1$}
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VNB$}
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid and ring; the ring reaches the die edge, where it becomes the block's supply pins
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {met4 met5} -widths 5.0 -spacings 2.0 -core_offsets 2.0 -extend_to_boundary
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width 1.6 -pitch 27.14 -offset 13.57 -extend_to_core_ring
add_pdn_stripe -grid core -layer met5 -width 1.6 -pitch 27.2 -offset 13.6 -extend_to_core_ring
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# SRAMs: vias where the core's met5 straps cross their met4 supply pins
define_pdn_grid -name sram -voltage_domains CORE -macro -orient {R0 MY} -halo 2.0 -grid_over_boundary \
  -cells {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8}
add_pdn_connect -grid sram -layers {met4 met5}
