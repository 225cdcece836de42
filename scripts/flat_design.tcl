# both levels from their netlists, every tile copy with the tile's own parasitics
read_liberty $::env(FLAT_CELL_LIB)
read_liberty $::env(FLAT_SRAM_LIB)
read_verilog $::env(FLAT_TILE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design tvd_top

read_spef $::env(FLAT_TOP_SPEF)
foreach tile $::env(FLAT_TILES) {
    read_spef -path $tile $::env(FLAT_TILE_SPEF)
}

# mode constraints
set ::env(SIGNOFF_MODE) $::env(FLAT_MODE)
set ::clock_tree_built $::env(FLAT_TREE)
read_sdc $::env(FLAT_SDC)

# drivers of loaded nets without parasitics
# The report lists each unannotated driver on a line of its own, indented once, and under a partly annotated
# driver its unannotated loads, indented twice. A driver whose net has no load (an unused Q_N) carries no wire.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated 0
set partial 0
set section none
foreach line [split $annotation \n] {
    if {[regexp {^Found \d+ unannotated drivers} $line]} {
        set section whole
        continue
    }
    if {[regexp {^Found \d+ partially unannotated drivers} $line]} {
        set section partial
        continue
    }
    if {![regexp {^ (\S+)$} $line -> name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        set net [get_nets -quiet $name]
    } else {
        set net [get_nets -quiet -of_objects $pin]
    }
    if {$net eq "" || $net eq "NULL"} continue
    set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
    incr loads [llength [get_ports -quiet -of_objects $net]]
    if {$loads == 0} continue
    if {$section eq "whole"} {
        incr unannotated
    } elseif {$section eq "partial"} {
        incr partial
    }
    if {$unannotated + $partial <= 3} {
        puts "FLAT unannotated_driver $section $name"
    }
}
puts "FLAT annotation $unannotated $partial"
