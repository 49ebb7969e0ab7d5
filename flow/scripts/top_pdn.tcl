# SUPPLY NETS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2 and upright M5 straps feed the top's cells in the strip and columns. Upright M7 straps
# cross the whole die and carry level M8 and upright M9 straps above them. The M9 straps are the supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.512 -pitch 10.8 -offset 2.0
# M8 and M9 straps are 2.0 um wide, the layers' widest, and a pair stands every 10.8 um: with 1.6 um straps
# every 21.6 um the drop from the bumps to the slices was 2.4% against the top's 2%, most of it in M8 and M9
# beside the slices.
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 2.0 -pitch 10.8 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 2.0 -pitch 10.8 -offset 4.0
add_pdn_connect -grid core -layers { M1 M2 }
add_pdn_connect -grid core -layers { M2 M5 }
add_pdn_connect -grid core -layers { M5 M6 }

# The kit's deck wants wider via spacing above M6 than pdngen's default arrays give.
add_pdn_connect -grid core -layers { M6 M7 } -cut_pitch 0.078
add_pdn_connect -grid core -layers { M7 M8 }
add_pdn_connect -grid core -layers { M8 M9 } -cut_pitch 0.114

# SLICE GRID
# A slice's supply pins are its level M6 straps, which the top's M7 straps cross.
define_pdn_grid -name slice -voltage_domains CORE -macro -cells pf_slice -halo { 0 0 0 0 }
add_pdn_connect -grid slice -layers { M6 M7 } -cut_pitch 0.078
