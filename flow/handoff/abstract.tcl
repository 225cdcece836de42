source $::env(LEVEL_CONFIG)
set out $::env(HANDOFF_OUT)

read_db $::env(HANDOFF_DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

foreach name $::env(HANDOFF_CLOCKS) {
    [$block findBTerm $name] setSigType CLOCK
}
write_abstract_lef $out.raw

# The writer's pins are kept, and its obstructions are written again. Unbloated they leave gaps between
# the block's wires and still close most of TopMetal2, taps included, and bloated they close all of it.
# Every layer below the straps is closed over the whole die, not the core alone, since the pin routes
# of the west margin and the feed bars of the north and south margins lie outside the core.
set strap_layer [$tech findLayer $PDN_STRAP_LAYER]
set lower {}
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] < [$strap_layer getRoutingLevel]} {
        lappend lower [$layer getName]
    }
}

proc microns {rect} {
    return [join [lmap value $rect {format %.3f [expr {$value / double($::dbu)}]}] " "]
}

# parts of a rectangle outside another
proc subtract {rect cut} {
    lassign $rect x1 y1 x2 y2
    lassign $cut u1 v1 u2 v2
    if {$u1 >= $x2 || $u2 <= $x1 || $v1 >= $y2 || $v2 <= $y1} {
        return [list $rect]
    }
    set parts {}
    if {$v1 > $y1} { lappend parts [list $x1 $y1 $x2 $v1] }
    if {$v2 < $y2} { lappend parts [list $x1 $v2 $x2 $y2] }
    set bottom [expr {max($y1, $v1)}]
    set top [expr {min($y2, $v2)}]
    if {$u1 > $x1} { lappend parts [list $x1 $bottom $u1 $top] }
    if {$u2 < $x2} { lappend parts [list $u2 $bottom $x2 $top] }
    return $parts
}

# the block's own supply straps, less the tap pins at their ends
set straps {}
set taps {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq $PDN_STRAP_LAYER} {
                lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] eq $PDN_STRAP_LAYER} {
                    lappend taps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
    }
}
if {![llength $straps] || ![llength $taps]} {
    error "no $PDN_STRAP_LAYER straps or taps on the supply nets"
}
foreach tap $taps {
    set straps [concat {*}[lmap strap $straps {subtract $strap $tap}]]
}

set obstructions [list "  OBS"]
set outline [microns [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]]
foreach name $lower {
    lappend obstructions "    LAYER $name ;" "      RECT $outline ;"
}
lappend obstructions "    LAYER $PDN_STRAP_LAYER ;"
foreach strap [lsort -integer -index 0 $straps] {
    lappend obstructions "      RECT [microns $strap] ;"
}
lappend obstructions "  END"

set handle [open $out.raw]
set text [read $handle]
close $handle
set start [string first "\n  OBS\n" $text]
set end [string first "\nEND $DESIGN\n" $text]
if {$start < 0 || $end < 0} {
    error "$out.raw: no obstructions or no end of $DESIGN"
}
set text "[string range $text 0 $start][join $obstructions "\n"][string range $text $end end]"
set handle [open $out.tmp w]
puts -nonewline $handle $text
close $handle
file rename -force $out.tmp $out
file delete $out.raw
puts "abstract: [llength $lower] layers closed over $outline, [llength $straps] $PDN_STRAP_LAYER strap obstructions, [llength $taps] taps"
