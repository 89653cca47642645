# Synthesis of one level, hierarchy kept
yosys -import
source $::env(FLOW_DIR)/platform.tcl
source $::env(FLOW_DIR)/config.tcl

set design $cfg(DESIGN_NAME)
set out $cfg(LEVEL_DIR)
set blackboxes $cfg(SYNTH_BLACKBOXES)

# libraries
foreach lib [concat $slow_libs $sram_libs] {
  read_liberty -lib -overwrite $lib
}

# sources, with the bank partition a black box at the top
set slang_args [list --keep-hierarchy --ignore-assertions --top $design]
foreach module $blackboxes {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
setattr -unset init

# read_slang hands a black box's generate variables to its instances as
# parameters, which the bank does not have: take them off.
foreach module $blackboxes {
  set text [tee -q -s result.string dump t:$module]
  foreach {line name} [regexp -all -inline -line {^\s*parameter \\(\S+)} $text] {
    setparam -unset $name t:$module
  }
}
hierarchy -check -top $design

# coarse synthesis, no flattening and no internal ABC
synth -top $design -noabc
opt -purge

# Name every flop after the register it drives, before mapping hides the wire.
splitnets
yosys rename -wire -suffix _reg {t:$_*DFF*}

# flops, with the platform's exclusions and DFFHQx4
set dont_use {}
foreach cell $dont_use_cells {
  lappend dont_use -dont_use $cell
}
dfflibmap -liberty $dff_lib {*}$dont_use
opt

setundef -zero

# logic, mapped for delay over all three thresholds
set constr $out/abc.constr
set handle [open $constr w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_L"
puts $handle "set_load 3.898"
close $handle

# Run-time copies of the SLVT Liberty with raised areas, for ABC alone
file mkdir $out/synth_libs
set abc_libs {}
foreach lib $slow_libs {
  if {![string match *_SLVT_* $lib]} {
    lappend abc_libs $lib
    continue
  }
  set handle [open $lib rb]
  set text [read $handle]
  close $handle
  if {[string match *.gz $lib]} {
    set text [zlib gunzip $text]
  }
  set copy $out/synth_libs/[file rootname [file tail [string map {.gz {}} $lib]]].lib
  set scaled {}
  set start 0
  foreach {match value} [regexp -all -inline -indices {\marea : ([0-9.]+)} $text] {
    lassign $value first last
    append scaled [string range $text $start [expr {$first - 1}]]
    append scaled [format %.6f [expr {[string range $text $first $last] * $synth_slvt_area_factor}]]
    set start [expr {$last + 1}]
  }
  append scaled [string range $text $start end]
  set handle [open $copy w]
  puts -nonewline $handle $scaled
  close $handle
  lappend abc_libs $copy
}
set liberty_args {}
foreach lib $abc_libs {
  lappend liberty_args -liberty $lib
}
set abc_dont_use $dont_use
foreach cell $synth_dont_use_cells {
  lappend abc_dont_use -dont_use $cell
}
abc -script $::env(FLOW_DIR)/yosys/abc.script {*}$liberty_args {*}$abc_dont_use -constr $constr -D $cfg(ABC_CLOCK_PS)

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_hi -locell {*}$tie_lo
insbuf -buf {*}$min_buffer

# reports
tee -o $out/reports/synth_check.txt check
check -assert -mapped
set stat_args {}
foreach lib [concat $slow_libs $sram_libs] {
  lappend stat_args -liberty $lib
}
tee -o $out/reports/synth_stat.txt stat -top $design {*}$stat_args

write_verilog -noattr -noexpr -nohex -nodec $out/synth.v
