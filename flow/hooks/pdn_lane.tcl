# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CELL RAILS AND SUPPLY PINS
# TopMetal1 carries no lane signal, so its straps are wide; they are the lane's supply pins,
# which the top joins from TopMetal2.
define_pdn_grid -name lane -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid lane -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid lane -layer TopMetal1 -width 4.0 -pitch 50.4 -offset 10.0
add_pdn_connect -grid lane -layers {Metal1 TopMetal1}

# BANKS
# The banks' supply pins run upright on Metal4; Metal5 straps cross them and rise to TopMetal1.
# The pitch puts at least two straps of each net over the 47 um periphery strip of VDD!.
define_pdn_grid -name bank -macro -cells {RM_IHPSG13_2P_512x32_c2_bm_bist} -halo 0
add_pdn_stripe -grid bank -layer Metal5 -width 2.0 -pitch 21.0 -offset 4.0
add_pdn_connect -grid bank -layers {Metal4 Metal5}
add_pdn_connect -grid bank -layers {Metal5 TopMetal1}
