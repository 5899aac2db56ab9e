# dep_core power grid

# Connect every supply pin
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Mesh of the core's own grid: rails on M1 and M2, M5 straps in the strips and
# channels, and M8 and M9 straps over the whole die that are the core's supply
# pins. The M8 and M9 straps carry the whole core's current, so they are wide
# and 20 um apart for each net, to keep the core's own drop within its 1.4%.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 5.28 -pitch 10.8 -offset 1.2
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 8.4 -pitch 20.0 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 8.4 -pitch 20.0 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# Space the V6 cuts of the stack, which the default array puts too close
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.078 0.078}
# Space the V8 cuts, which the default array puts too close
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Drop the M8 straps onto the slices' M5 supply pins
define_pdn_grid -name slices -voltage_domains CORE -macro -cells dep_slice \
  -halo {1.0 1.0 1.0 1.0}
# Space the V6 cuts of the stack, which the default array puts too close
add_pdn_connect -grid slices -layers {M5 M8} -cut_pitch {0.078 0.078}

# The upright SRAMs have their supply pins on M4, so M5 straps cross them and
# join the M8 straps
define_pdn_grid -name srams -voltage_domains CORE -macro \
  -cells fakeram7_64x256 -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 2.58 -pitch 5.4 -offset 1.2
add_pdn_connect -grid srams -layers {M4 M5}
# Space the V6 cuts of the stack, which the default array puts too close
add_pdn_connect -grid srams -layers {M5 M8} -cut_pitch {0.078 0.078}
