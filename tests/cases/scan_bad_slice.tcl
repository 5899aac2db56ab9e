# Bad slice scan chains

# Swap two neighbours on chain 0, take a flop off chain 1 with its SI on its
# own QN, and give chain 2 a branch to a second scan input, then save a copy
# for the scan check
read_db $::env(DATABASE)
set block [ord::get_db_block]

proc chain_flop {chain position} {
  set handle [open $::env(CHAINS)]
  gets $handle
  while {[gets $handle line] >= 0} {
    lassign [split $line "\t"] number place name
    if {$number == $chain && $place == $position} {
      close $handle
      return [[ord::get_db_block] findInst $name]
    }
  }
  close $handle
  error "no flop at chain $chain position $position"
}

# Swap positions 10 and 11 of chain 0
set first [chain_flop 0 10]
set second [chain_flop 0 11]
set first_si [[$first findITerm SI] getNet]
set second_si [[$second findITerm SI] getNet]
[$first findITerm SI] disconnect
[$second findITerm SI] disconnect
[$first findITerm SI] connect $second_si
[$second findITerm SI] connect $first_si

# Loop position 20 of chain 1 on itself
set loose [chain_flop 1 20]
[$loose findITerm SI] disconnect
[$loose findITerm SI] connect [[$loose findITerm QN] getNet]

# Feed position 31 of chain 2 from position 29 as well as position 32
set source [chain_flop 2 29]
set branch [chain_flop 2 31]
[$branch findITerm SI] disconnect
[$branch findITerm SI] connect [[$source findITerm QN] getNet]

write_db $::env(BAD_DATABASE)
puts "bad scan: wrote $::env(BAD_DATABASE)"
