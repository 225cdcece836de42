# markers of a router DRC report, one list of type, layer, box and sources each
proc router_markers {report} {
    if {![file isfile $report]} {
        error "$report: no router report"
    }
    set handle [open $report]
    set lines [split [read $handle] \n]
    close $handle
    set number {(-?[0-9]+\.[0-9]+)}
    set location "^\\s+bbox = \\($number, $number\\) - \\($number, $number\\) on Layer (\\S+)\$"
    set markers {}
    set type ""
    set sources ""
    foreach line $lines {
        if {[string trim $line] eq ""} continue
        if {[regexp {^violation type: (\S.*)$} $line -> type]} {
            set sources ""
            continue
        }
        if {$type ne "" && [regexp {^\s+srcs:(.*)$} $line -> sources]} {
            set sources [string trim $sources]
            continue
        }
        if {$type ne "" && [regexp $location $line -> x1 y1 x2 y2 layer]} {
            lappend markers [list $type $layer $x1 $y1 $x2 $y2 $sources]
            set type ""
            continue
        }
        error "$report: unparsed line: $line"
    }
    if {$type ne ""} {
        error "$report: marker '$type' without a location"
    }
    return $markers
}

# The router checks the loaded database over the whole die, and any marker stops the stage. R31 took a
# Metal3 short to VSS through three repair passes into the GDS, so a stage never trusts a count that an
# earlier stage reported.
proc check_router_markers {name} {
    set report $::REPORTS/${name}_route_check.rpt
    set listing $::REPORTS/${name}_markers.txt
    file delete $report $listing
    drt::check_drc -output_file $report
    set markers [router_markers $report]
    set handle [open $listing w]
    puts $handle [format "router markers %d" [llength $markers]]
    foreach marker $markers {
        lassign $marker type layer x1 y1 x2 y2 sources
        puts $handle [format "%s on %s at (%s, %s) - (%s, %s): %s" $type $layer $x1 $y1 $x2 $y2 $sources]
    }
    close $handle
    set handle [open $listing]
    puts -nonewline [read $handle]
    close $handle
    if {[llength $markers]} {
        error "$name: [llength $markers] router markers, listed in $listing"
    }
}
