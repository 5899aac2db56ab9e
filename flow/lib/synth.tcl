# Synthesis of one level

yosys -import

proc env_list {name} {
  if {[info exists ::env($name)]} { return $::env($name) }
  return {}
}

set top $::env(DESIGN_NAME)
set netlist $::env(SYNTH_NETLIST)
set reports [file dirname $netlist]

# Read the cells and macros as black boxes
foreach lib $::env(LIB_FILES) {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# Read the RTL, with macros and hardened levels left as black boxes
set slang_args [list -D SYNTHESIS --top $top --ignore-assertions]
foreach module [concat [env_list SYNTH_MACROS] [env_list SYNTH_BLACKBOXES]] {
  lappend slang_args --blackboxed-module $module
}
foreach parameter [env_list SYNTH_PARAMETERS] {
  lappend slang_args -G $parameter
}
read_slang {*}$slang_args {*}$::env(SYNTH_FILES)
hierarchy -check -top $top

# Drop the parameters of black-box instances, which a netlist reader rejects;
# they hold only the defaults, since no level overrides them
foreach module [env_list SYNTH_BLACKBOXES] {
  set cells [tee -q -s result.string dump t:$module]
  foreach {match name} [regexp -all -inline {parameter \\(\S+)} $cells] {
    setparam -unset $name t:$module
  }
}

# Map the operators for speed
set operator_args [list -booth -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]
synth -top $top -flatten -run :fine {*}$operator_args
synth -top $top -run fine: -noabc {*}$operator_args
chformal -remove
delete t:\$print

# Name every register after the RTL signal that it drives
yosys rename -wire
opt -purge

# Map flops to DFFHQN only, because the scan swap needs a twin with the same pins
set dont_use {}
foreach cell $::env(DONT_USE_CELLS) {
  lappend dont_use -dont_use $cell
}
dfflibmap -liberty $::env(DFF_LIB_FILE) {*}$dont_use
opt
setundef -zero

# Map the logic against the period
set liberty_args {}
foreach lib $::env(LIB_FILES) {
  lappend liberty_args -liberty $lib
}
set constraints [file join $reports abc.constr]
set handle [open $constraints w]
puts $handle "set_driving_cell $::env(ABC_DRIVER_CELL)"
puts $handle "set_load $::env(ABC_LOAD_IN_FF)"
close $handle
abc -script $::env(ABC_SCRIPT) {*}$liberty_args {*}$dont_use \
  -constr $constraints -D $::env(CLOCK_PERIOD_PS)

# Tidy the netlist
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# Report and write
tee -o [file join $reports synth_check.txt] check
tee -o [file join $reports synth_stat.txt] stat {*}$liberty_args
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $netlist
