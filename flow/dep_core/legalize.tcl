# dep_core legalizer reach

# A buffer that the tree builder or the resizer puts over a slice must move
# to a channel or strip, further than the legalizer's default reach of 100
# rows (DPL-0036). The tree and global route stages call detailed_placement
# without arguments, so give it the placement stage's reach there.
if {[info commands legalize_in_default_reach] eq ""} {
  rename detailed_placement legalize_in_default_reach
  proc detailed_placement {args} {
    legalize_in_default_reach {*}$::env(LEGALIZER_REACH) {*}$args
  }
}
