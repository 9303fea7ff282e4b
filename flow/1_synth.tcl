# ============================================================================
# 1_synth.tcl  Yosys synthesis of ctb to ASAP7 LVT cells
# ============================================================================

source [file dirname [info script]]/config.tcl
yosys -import

set netlist    $build_dir/1_synth.v
set dont_use   {}
foreach pattern $synth_dont_use {
  lappend dont_use -dont_use $pattern
}
set liberty_args {}
foreach lib $synth_libs {
  lappend liberty_args -liberty $lib
}

# Cells and macros as black boxes
foreach lib [concat $synth_libs $macro_libs] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# RTL. read_slang elaborates at read time, where chparam can no longer
# reach the top, so a PEERS override is passed as a top-level parameter.
set top_parameters {}
if {[info exists ::env(CTB_PEERS)] && $::env(CTB_PEERS) ne ""} {
  lappend top_parameters -G PEERS=$::env(CTB_PEERS)
}
read_slang -D SYNTHESIS --keep-hierarchy --ignore-assertions --top $design_name \
  {*}$top_parameters {*}$::env(CTB_RTL)
setattr -unset init
hierarchy -check -top $design_name

# Generic synthesis, flat
# The stock adder map (FAx1, HAxp5) is slow here, so adders go through ABC
# with a Kogge-Stone carry unit instead.
synth -top $design_name -flatten -noabc \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
chformal -remove
delete t:\$print

# Register names from the wires they drive
yosys rename -wire -suffix _reg t:\$_*DFF* t:\$_*DLATCH*
opt -purge

# Flops
dfflibmap {*}$liberty_args {*}$dont_use
opt

# Logic, mapped for delay at the clock period
set constraint_file $build_dir/abc.constr
set channel [open $constraint_file w]
puts $channel "set_driving_cell BUFx2_ASAP7_75t_L"
puts $channel "set_load 3.898"
close $channel

setundef -zero
abc -script "+strash;dch;map -B 0.9;topo;stime -c;buffer -c;upsize -c;dnsize -c" \
  {*}$liberty_args {*}$dont_use -constr $constraint_file -D $synth_period_ps

# Netlist clean-up
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y

# Reports
tee -o $report_dir/1_synth_check.txt check -assert -mapped
set stat_args {}
foreach lib [concat $synth_libs $macro_libs] {
  lappend stat_args -liberty $lib
}
tee -o $report_dir/1_synth_stat.txt stat {*}$stat_args

write_verilog -noexpr -noattr -nohex -nodec $netlist
