yosys -import
source flow/top/config.tcl
file mkdir $REPORTS

# kit cells and macros as black boxes, the tile by its ports only
read_liberty -lib $CELL_LIB(slow)
foreach macro $SYNTH_MACROS {
    read_liberty -lib [macro_lib $macro slow]
}
set liberty_args [list -liberty $CELL_LIB(slow)]
read_slang --top $DESIGN --blackboxed-module $TILE {*}$::env(TOP_RTL) {*}$::env(TILE_RTL)
setattr -unset init
hierarchy -check -top $DESIGN

# the tile is linked by its views, which take no parameters
tee -q -o $BUILD_DIR/tile_cells.il dump t:$TILE
set handle [open $BUILD_DIR/tile_cells.il]
set text [read $handle]
close $handle
foreach {line name} [regexp -all -inline -line {^\s*parameter \\(\S+)} $text] {
    setparam -unset $name t:$TILE
}

# generic synthesis
synth -top $DESIGN -flatten
chformal -remove
delete {t:$print}

# flops take the names of their registers
splitnets
yosys rename -wire -move-to-cell -suffix _reg {t:$_*DFF*}

# reset flops, made scan flops in the floorplan
set dont_use {}
foreach cell [concat $DONT_USE $DONT_USE_SYNTH_FLOPS] {
    lappend dont_use -dont_use $cell
}
dfflibmap {*}$liberty_args {*}$dont_use
opt

# logic mapped for delay at the slow corner
set constraints [open $BUILD_DIR/abc.constr w]
puts $constraints "set_driving_cell $SYNTH_ABC_DRIVER"
puts $constraints "set_load $SYNTH_ABC_LOAD_FF"
close $constraints
abc {*}$liberty_args {*}$dont_use -constr $BUILD_DIR/abc.constr -D [expr {round($CLOCK_PERIOD * 1000)}]
setundef -zero

# netlist clean-up
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$TIE_HI -locell {*}$TIE_LO
insbuf -buf {*}$BUFFER_CELL

# reports
tee -o $REPORTS/synth_check.txt check
tee -o $REPORTS/synth_stat.txt stat {*}$liberty_args
tee -a $REPORTS/synth_stat.txt log "cells without buffers"
tee -a $REPORTS/synth_stat.txt stat {*}$liberty_args t:sg13g2_buf_* %n
check -assert -mapped

write_verilog -noattr -noexpr -nohex -nodec $BUILD_DIR/1_synth.v.tmp
file rename -force $BUILD_DIR/1_synth.v.tmp $BUILD_DIR/1_synth.v
