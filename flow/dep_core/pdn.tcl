# dep_core power grid

# Connect every supply pin
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid, with the M9 straps as the core's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# Place M5 straps in the strips and channels as closely as in the slices
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 2.58 -pitch 5.4 -offset 1.2

# Cross the slices' M5 pins with M8 every 5 um for each net. A slice feeds
# its pins along their whole length, so the drop along a pin grows with the
# square of the distance between stacks, and most of it lay in the pins' end
# segments (up to 9.2 um from the last stack at a pitch of 10). The 1.0 um
# spacing is M8.S.8's for long edges; the 0.6 um offset puts a strap of each
# net within 3.2 um of every slice pin's ends (plan, Power grid).
add_pdn_stripe -grid core -layer M8 -width 1.5 -spacing 1.0 -pitch 5.0 -offset 0.6
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 8.4 -pitch 20.0 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# Limit each stack from M5 to M8 to 7 rows of cuts at a 78 nm pitch. Its M6
# and M7 pads are then 0.522 um tall, inside M6's 640 nm width limit, and the
# end cuts keep 11 nm of V7 enclosure. An array across the whole 1.6 um strap
# makes pads as tall as the strap (M6.W.2) with no end enclosure (V7.M7.EN.1).
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows 7

# Space the V8 cuts 114 nm apart, since the default array breaks their spacing
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Stack every M8 strap onto each slice supply pin that it crosses
define_pdn_grid -name slices -voltage_domains CORE -macro -cells dep_slice \
  -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid slices -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows 7

# Cross the upright SRAMs' M4 supply pins with M5 straps
define_pdn_grid -name srams -voltage_domains CORE -macro \
  -cells fakeram7_64x256 -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 2.58 -pitch 5.4 -offset 1.2
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows 7
