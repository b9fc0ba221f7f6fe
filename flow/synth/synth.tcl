# Synthesis of one level: yosys -c flow/synth/synth.tcl, with LEVEL, OUT_DIR, GRADE_DIR and NUM_THREADS set
yosys -import
package require json

set level $::env(LEVEL)
set out_dir $::env(OUT_DIR)
source $::env(GRADE_DIR)/libs.tcl

# libraries
foreach lib [concat $grade_libs(slow) $grade_sram_libs] {
  read_liberty -lib -overwrite -setattr liberty_cell $lib
}

# Cells that no mapping may pick. DFFHQx4 has no scan twin, so the flops it would take could not be
# swapped for scan flops. Scan flops and clock gates come only from scan insertion and the RTL.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_* DFFASRHQNx1_ASAP7_75t_* SDF* ICG*}
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}

# design
set fd [open designs/$level.json]
set design [json::json2dict [read $fd]]
close $fd
set slang_args [list --top $level --ignore-assertions -j $::env(NUM_THREADS)]
foreach macro [dict get $design macros] {
  lappend slang_args --blackboxed-module $macro
}
set files {}
foreach pattern [dict get $design files] {
  lappend files {*}[lsort [glob $pattern]]
}
read_slang {*}$slang_args {*}$files
setattr -unset init
hierarchy -check -top $level

# register names
# Each register's output wire is marked, so that its net keeps the register's name rather than that
# of a port or a wire further on. The flops are named after these nets below.
yosys proc
setattr -set register_output 1 {t:$dff} {t:$sdff} {t:$dffe} {t:$sdffe} {t:$sdffce} {t:$adff} {t:$aldff} %% {%co1:+[Q]} {w:*} %i

# generic synthesis
# The level is flattened, so cells keep their instance path in their names. A hardened block below
# it stays a black box.
synth -top $level -flatten -noabc -run :fine
synth -top $level -flatten -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v -run fine:
opt -purge

# flops
# Each flop takes the name of the register bit that it drives, so that the equivalence and crossing
# checks find the RTL's registers by name.
splitnets
yosys rename -wire t:*DFF*
set flop_lib [lindex $grade_libs(slow) [lsearch -glob $grade_libs(slow) *SEQ_LVT*]]
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt

# logic, mapped for delay across the three flavours
setundef -zero
set liberty_args {}
foreach lib $grade_libs(slow) {
  lappend liberty_args -liberty $lib
}
set constraints $out_dir/abc.constr
set fd [open $constraints w]
puts $fd "set_driving_cell BUFx2_ASAP7_75t_L"
puts $fd "set_load 3.9"
close $fd
abc -script [file dirname [info script]]/abc_delay.script {*}$liberty_args {*}$dont_use_args -constr $constraints

# netlist
# A hardened block below this level keeps the parameters that read_slang gave its black box, which
# the block's abstract does not have.
foreach macro [dict get $design macros] {
  set dumped [tee -q -s result.string dump t:$macro]
  foreach {line name} [regexp -all -inline -line {^\s*parameter \\(\S+) } $dumped] {
    setparam -unset $name t:$macro
  }
}
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y
tee -o $out_dir/synth_check.txt check -mapped
tee -q -o $out_dir/synth_stat.json stat -json {*}$liberty_args
tee -o $out_dir/synth_stat.txt stat {*}$liberty_args
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $out_dir/1_synth.v
