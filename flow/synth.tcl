yosys -import

set block $::env(BLOCK)
set out $::env(BLOCK_DIR)
set period $::env(CLOCK_PERIOD_PS)

# LIBRARIES
# Kit cells instantiated in the RTL (clock gates) and the macros stay
# black boxes, read from their Liberty.
foreach lib [concat $::env(SYNTH_LIBS) $::env(MACRO_LIBS)] {
  read_liberty -lib $lib
}

# ELABORATION
set slang_args [list -D SYNTHESIS --ignore-assertions --top $block]
foreach module $::env(SYNTH_BLACKBOXES) {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $block

# A black box keeps no parameters, because its netlist view has none.
foreach module $::env(SYNTH_BLACKBOXES) {
  set cells [tee -q -s result.string dump t:$module]
  foreach name [lsort -unique [regexp -all -inline -line {^\s*parameter \\(\S+)} $cells]] {
    if {[string match parameter* [string trim $name]]} continue
    setparam -unset $name t:$module
  }
}

# GENERIC SYNTHESIS
# Register arrays are mapped to flops before synth, whose memory passes
# would otherwise widen and rename them, so that the flops keep the
# RTL's array names.
yosys proc
memory_map
synth -flatten -noabc -top $block
chformal -remove

# REGISTER NAMES
# Flops are named after the signal they drive, so equivalence and
# crossing checks can match them to the RTL.
splitnets
yosys rename -wire -move-to-cell {t:$_*DFF*}

# MAPPING
set dont_use {}
foreach pattern $::env(DONT_USE) {
  lappend dont_use -dont_use $pattern
}
dfflibmap -liberty $::env(FLOP_LIB) {*}$dont_use
opt

set lib_args {}
foreach lib $::env(SYNTH_LIBS) {
  lappend lib_args -liberty $lib
}
set constraints [open $out/abc.constr w]
puts $constraints "set_driving_cell $::env(ABC_DRIVER)"
puts $constraints "set_load $::env(ABC_LOAD_FF)"
close $constraints
abc -D $period -constr $out/abc.constr {*}$lib_args {*}$dont_use

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIE_HIGH) -locell {*}$::env(TIE_LOW)
setundef -zero

# REPORTS
tee -o $out/synth_check.txt check -mapped
set area_args $lib_args
foreach lib $::env(MACRO_LIBS) {
  lappend area_args -liberty $lib
}
tee -o $out/synth_stat.txt stat {*}$area_args
check -assert -mapped

write_verilog -noattr -noexpr -nohex -nodec $out/synth.v
