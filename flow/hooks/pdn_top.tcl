# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CELL RAILS, TOP STRAPS AND SUPPLY PINS
# TopMetal2 runs across the die over the lanes and is the block's supply pin layer. The top's
# own TopMetal1 straps stop at the lanes, whose TopMetal1 straps are their supply pins.
define_pdn_grid -name top -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid top -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid top -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6
add_pdn_stripe -grid top -layer TopMetal2 -width 6.0 -pitch 60.0 -offset 20.0
add_pdn_connect -grid top -layers {Metal1 TopMetal1}
add_pdn_connect -grid top -layers {TopMetal1 TopMetal2}

# MAP AND QUEUE
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} -halo 0
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 21.0 -offset 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# LANES
# A lane is joined only where the top's TopMetal2 straps cross its TopMetal1 supply pins.
define_pdn_grid -name lane -macro -cells {hst_lane} -halo 0
add_pdn_connect -grid lane -layers {TopMetal1 TopMetal2}
