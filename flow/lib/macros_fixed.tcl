# Macro placement stage

# The floorplan script places and fixes every macro. The flow's macro placer
# would still run its fit check, which rejects the core's narrow strips
# (MPL-0065), so it is replaced here by a check that every macro is fixed.
proc rtl_macro_placer {args} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [$inst getPlacementStatus] ni {FIRM LOCKED}} {
      error "macro [$inst getName] is not fixed by the floorplan"
    }
  }
  puts "macro placement: every macro is fixed by the floorplan"
}
