yosys -import
source $::env(LEVEL_CONFIG)
set out $::env(BUILD_DIR)
set reports $out/reports
file mkdir $reports

# kit cells and macros as black boxes
read_liberty -lib $CELL_LIB(slow)
set liberty_args [list -liberty $CELL_LIB(slow)]
foreach macro $MACROS {
    read_liberty -lib [macro_lib $macro slow]
}

# elaboration
set sources {}
foreach pattern $RTL_FILES {
    lappend sources {*}[lsort [glob $pattern]]
}
set parameters {}
foreach {name value} $RTL_PARAMS {
    lappend parameters -G $name=$value
}
read_slang --top $DESIGN {*}$parameters {*}$sources
# initial values mean nothing in silicon and stop the flop mapping
setattr -unset init
hierarchy -check -top $DESIGN

# generic synthesis
synth -top $DESIGN -flatten
chformal -remove
delete {t:$print}

# flops take the names of their registers
splitnets
yosys rename -wire -move-to-cell -suffix _reg {t:$_*DFF*}

# flops
set dont_use {}
foreach cell [concat $DONT_USE $DONT_USE_SYNTH_FLOPS] {
    lappend dont_use -dont_use $cell
}
dfflibmap {*}$liberty_args {*}$dont_use
opt

# logic mapped for delay at the clock period
set constraints [open $out/abc.constr w]
puts $constraints "set_driving_cell $SYNTH_ABC_DRIVER"
puts $constraints "set_load $SYNTH_ABC_LOAD_FF"
close $constraints
# structural choices and gate mapping give faster logic here than the &nf script that abc -D runs by default
set abc_script "+strash;dch;map,{D},-B,0.9;topo;stime,-c;buffer,-c;upsize,-c;dnsize,-c"
abc {*}$liberty_args {*}$dont_use -constr $out/abc.constr -D [expr {round($CLOCK_PERIOD * 1000)}] -script $abc_script
setundef -zero

# netlist clean-up
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$TIE_HI -locell {*}$TIE_LO
insbuf -buf {*}$BUFFER_CELL

# reports
foreach macro $MACROS {
    lappend liberty_args -liberty [macro_lib $macro slow]
}
tee -o $reports/synth_check.txt check
tee -o $reports/synth_stat.txt stat {*}$liberty_args
tee -a $reports/synth_stat.txt log "cells without buffers"
tee -a $reports/synth_stat.txt stat {*}$liberty_args t:sg13g2_buf_* %n
check -assert -mapped

write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v.tmp
file rename -force $out/1_synth.v.tmp $out/1_synth.v
