source flow/top/config.tcl
read_db $BUILD_DIR/6_final.odb
set block [ord::get_db_block]

# tiles
set tiles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $TILE} {
        lappend tiles $inst
    }
}

# The top holds each tile as its abstract, so the SRAMs are copied from the tile's own database into this
# session's top, each at its place in the tile turned by the tile instance's orientation. Nothing is written.
read_lef [macro_lef [lindex $SYNTH_MACROS 0]]
set tile_db [odb::dbDatabase_create]
odb::read_db $tile_db [file dirname $TILE_GDS]/6_final.odb
set srams {}
foreach tile $tiles {
    foreach macro [[[$tile_db getChip] getBlock] getInsts] {
        if {![[$macro getMaster] isBlock]} {
            continue
        }
        set master [[ord::get_db] findMaster [[$macro getMaster] getName]]
        set sram [odb::dbInst_create $block $master [$tile getName]/[$macro getName]]
        set transform [$macro getTransform]
        $transform concat [$tile getTransform]
        $sram setTransform $transform
        $sram setPlacementStatus FIRM
        lappend srams $sram
    }
}
if {![llength $tiles] || ![llength $srams]} {
    error "[llength $tiles] tiles and [llength $srams] SRAMs found for the picture"
}

# clock trunk, traced back from the tiles' clock pins to the clock port
set pins {}
foreach tile $tiles {
    lappend pins [$tile findITerm $CTS_TILE_PIN]
}
set trunk {}
set port {}
while {[llength $pins]} {
    set pins [lassign $pins pin]
    set net [$pin getNet]
    if {$net in $trunk} {
        continue
    }
    lappend trunk $net
    if {[llength [$net getBTerms]]} {
        set port [[lindex [$net getBTerms] 0] getName]
        continue
    }
    foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} {
            continue
        }
        foreach input [[$driver getInst] getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getNet] getSigType] eq "CLOCK"} {
                lappend pins $input
            }
        }
    }
}
if {$port eq ""} {
    error "the clock trunk from the tiles' $CTS_TILE_PIN pins reaches no port"
}
puts "clock trunk from port $port: [llength $trunk] nets"

# SRAMs in cyan (highlight group 2), the trunk's nets and drivers in red (group 4), tile names
foreach sram $srams {
    gui::highlight_inst [$sram getName] 2
}
foreach net $trunk {
    gui::highlight_net [$net getName] 4
    foreach driver [$net getITerms] {
        if {[$driver isOutputSignal]} {
            gui::highlight_inst [[$driver getInst] getName] 4
        }
    }
}
set units [$block getDbUnitsPerMicron]
foreach tile $tiles {
    set box [$tile getBBox]
    set centre [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]]
    add_label -position $centre -anchor center -color white -size 20 [$tile getName]
}

# Every routing and cut layer is hidden, which leaves out the supply straps and the tile abstracts' obstructions
# and draws cells as outlines. Fill cells and the placement blockages over the tiles would cover the rest.
set hidden {}
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] in {ROUTING CUT}} {
        lappend hidden -display_option [list Layers/[$layer getName] false]
    }
}

# Highlights are drawn only in a session started with -gui, and there save_image needs the area.
set die [$block getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {double($value) / $units}}]
set image $REPORTS/tvd_top_routed.png
file delete $image
save_image -area $area -width $IMAGE_WIDTH {*}$hidden -display_option {{Instances/Physical/Fill cell} false} \
    -display_option {Blockages/Placement false} -display_option {Misc/Instances/Names false} \
    -display_option {Misc/Instances/Pins false} $image

# save_image only warns when it cannot write
if {![file exists $image]} {
    error "no picture written to $image"
}
