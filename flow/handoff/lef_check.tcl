source $::env(LEVEL_CONFIG)

read_lef $TECH_LEF
read_lef $::env(HANDOFF_LEF)
set master ""
foreach lib [[ord::get_db] getLibs] {
    if {[$lib findMaster $DESIGN] ne "NULL"} {
        set master [$lib findMaster $DESIGN]
    }
}
if {$master eq ""} {
    error "$::env(HANDOFF_LEF): no macro $DESIGN"
}
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
puts [format "%s %s, %.3f by %.3f um" [$master getType] $DESIGN \
    [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]

# pins
puts "pin\tdirection\tuse\tshapes\tlayers"
foreach mterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$master getMTerms]] {
    set layers {}
    set shapes 0
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            lappend layers [[$box getTechLayer] getName]
            incr shapes
        }
    }
    if {!$shapes} {
        error "pin [$mterm getName] has no shape"
    }
    puts "[$mterm getName]\t[$mterm getIoType]\t[$mterm getSigType]\t$shapes\t[lsort -unique $layers]"
}

# obstructions
set closed {}
foreach box [$master getObstructions] {
    dict incr closed [[$box getTechLayer] getName]
}
puts "obstructions: $closed"

# every supply tap of the floorplan is a pin shape of its net
set handle [open $::env(HANDOFF_SOURCES)]
set taps [regexp -all -inline -line {^# (VDD|VSS) (north|south) ([0-9.]+) ([0-9.]+)$} [read $handle]]
close $handle
if {![llength $taps]} {
    error "$::env(HANDOFF_SOURCES): no taps read"
}
foreach {line net edge x y} $taps {
    set found 0
    foreach mpin [[$master findMTerm $net] getMPins] {
        foreach box [$mpin getGeometry] {
            if {[[$box getTechLayer] getName] eq $PDN_STRAP_LAYER
                    && [$box xMin] <= $x * $dbu && $x * $dbu <= [$box xMax]
                    && [$box yMin] <= $y * $dbu && $y * $dbu <= [$box yMax]} {
                set found 1
            }
        }
    }
    if {!$found} {
        error "no $PDN_STRAP_LAYER shape of $net at the $edge tap $x $y"
    }
}
puts "[expr {[llength $taps] / 5}] supply taps found on $PDN_STRAP_LAYER pins"
