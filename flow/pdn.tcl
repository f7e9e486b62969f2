# Power grid

# Supplies
# Join the banks' array supply to VDD.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# The TopMetal1 straps are the block's supply pins. Nothing is drawn on TopMetal2.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins

# Run the Metal5 straps east-west over the whole core, every 10 rows and each midway
# between two rails. pdngen builds no via stack from a rail to TopMetal1 through a
# strap, even one of the same net, so a strap over a rail would cut that rail off.
# The 37.8 um pitch puts a VDD strap across each bank's 47 um band of short VDD! pins.
add_pdn_stripe -grid core -layer Metal5 -width 2.0 -pitch 37.8 -spacing 16.9 -offset 5.67 \
  -starts_with POWER
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 75.6 -spacing 33.8 -offset 13.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# Bank grid
# Join each bank's Metal4 supply pins to the Metal5 straps that cross them.
define_pdn_grid -name bank -macro -cells RM_IHPSG13_2P_512x32_c2_bm_bist -voltage_domains CORE
add_pdn_connect -grid bank -layers {Metal4 Metal5}
