# Yosys synthesis of arjuno_spe for ASAP7, flat netlist or per-unit count
yosys -import

set top arjuno_spe
set kit_dir $::env(KIT_DIR)
set out_dir $::env(OUT_DIR)
set hierarchical [expr {[info exists ::env(SYNTH_HIERARCHY)] && $::env(SYNTH_HIERARCHY)}]
source $kit_dir/kit.tcl

# sources
set design_json [expr {[info exists ::env(DESIGN_JSON)] ? $::env(DESIGN_JSON) : "design.json"}]
set files [exec python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv\[1\]))\['files'\]))" $design_json]
if {[info exists ::env(SYNTH_TOP)]} {
  set top $::env(SYNTH_TOP)
}

# cells and macros as black boxes
set lvt_libs [lsearch -all -inline -glob $kit_libs_slow *_LVT_*]
foreach lib [concat $lvt_libs $kit_macro_libs_slow] {
  read_liberty -lib $lib
}

# Every memory of the design is a macro, so unpacked arrays stay registers. Inferred as
# memories, arrays written per lane came out as decoders and multiplexers.
read_slang -D SYNTHESIS --keep-hierarchy --ignore-assertions --no-implicit-memories \
  --top $top {*}$files
setattr -unset init
hierarchy -check -top $top

# keep clock gates
select -set clock_gates t:ICG*
setattr -set keep 1 @clock_gates
select -clear

# The divider stays a module of its own, so that its flops keep the u_clock_div prefix by
# which the scan swap leaves them out, and its clock gate output is u_clock_div/u_gate/GCLK.
setattr -mod -set keep_hierarchy 1 spe_clock_div*

# coarse
if {$hierarchical} {
  synth -top $top -run :fine -noabc -latches error
} else {
  scratchpad -set flatten.separator /
  synth -top $top -flatten -run :fine -noabc -latches error
}

# fine, with a parallel-prefix carry chain
synth -top $top -run fine: -noabc -latches error -extra-map +/choices/kogge-stone.v
opt -purge

# flops
yosys rename -wire -suffix _reg t:*DFF*
# DFFHQx4 is the only positive-edge flop with Q, and it has no scan twin. We bar it so every
# flop maps to DFFHQN, which the placement stage swaps for SDFH.
set seq_lib [lsearch -inline -glob $lvt_libs *SEQ_*]
set dont_use_args {}
foreach pattern $kit_dont_use {
  lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty $seq_lib {*}$dont_use_args
opt
setundef -zero

# logic
# ABC maps with LVT alone, and repair spends SLVT (at most a quarter of the cells) only on
# the paths that need it after placement.
set liberty_args {}
foreach lib $lvt_libs {
  lappend liberty_args -liberty $lib
}
set constraints $out_dir/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell BUFx2_ASAP7_75t_L"
puts $channel "set_load 3.898"
close $channel

# Yosys keeps merged libraries in a cache under /tmp across runs and users; we read the
# Liberty files afresh so that a stale merge never maps the design.
libcache -scl -disable
abc -script [file dirname [info script]]/abc_delay.script {*}$liberty_args {*}$dont_use_args \
  -constr $constraints

splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y

# reports
set libs_and_macros [concat $liberty_args [lmap lib $kit_macro_libs_slow {list -liberty $lib}]]
if {$hierarchical} {
  tee -o $out_dir/synth_units.txt stat -top $top {*}[join $libs_and_macros]
  tee -q -o $out_dir/synth_units.json stat -json -top $top {*}[join $libs_and_macros]
} else {
  tee -o $out_dir/synth_check.txt check
  tee -o $out_dir/synth_stat.txt stat {*}[join $libs_and_macros]
  check -assert -mapped
  write_verilog -noattr -noexpr -nohex -nodec $out_dir/synth.v
}
