source [file join [file dirname [info script]] open.tcl]
set mode $::env(HANDOFF_MODE)
set out $::env(HANDOFF_OUT)

# the mode and the built tree as the sign-off command gives them to the SDC
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc $SDC
set_propagated_clock [all_clocks]
write_sdc -digits 4 $out.raw

# The port budgets count from a register that the sign-off's helper picks near the mean clock arrival.
# Plain STA has no such helper, so each referenced delay takes the mean arrival at this corner as a
# number instead, added to an input delay and taken from an output delay.
set handle [open $out.raw]
set lines [split [read $handle] "\n"]
close $handle
set pattern {^(set_(input|output)_delay) ([-0-9.]+) (-clock \[get_clocks \{([^\}]+)\}\].*) -reference_pin \[get_pins \{[^\}]+\}\](.*)$}
set means {}
set resolved {}
foreach line $lines {
    if {[regexp $pattern $line -> command kind delay head clock tail]} {
        if {![dict exists $means $clock]} {
            dict set means $clock [mean_clock_arrival $clock]
        }
        set shift [expr {$kind eq "input" ? [dict get $means $clock] : -[dict get $means $clock]}]
        set line [format "%s %.4f %s%s" $command [expr {$delay + $shift}] $head $tail]
    } elseif {[string match "*-reference_pin*" $line]} {
        error "$out.raw: reference left in: $line"
    }
    lappend resolved $line
}
if {![dict size $means]} {
    error "$out.raw: no delay with a reference pin"
}

set notes {}
dict for {clock mean} $means {
    lappend notes [format "# %s port delays below include %.4f ns, the mean propagated %s arrival at the registers at the %s corner" \
        $clock $mean $clock $corner]
}
set start [lsearch -regexp $resolved {^current_design }]
set resolved [linsert $resolved [expr {$start + 1}] {*}$notes]
set handle [open $out.tmp w]
puts -nonewline $handle [join $resolved "\n"]
close $handle
file rename -force $out.tmp $out
file delete $out.raw
puts [join $notes "\n"]
