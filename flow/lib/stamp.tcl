lassign $argv out config
array set option {-vars {} -files {} -filevars {}}
array set option [lrange $argv 2 end]

namespace eval level { }
namespace eval level [list source $config]

set lines {}
foreach pattern $option(-vars) {
    foreach name [lsort [info vars level::$pattern]] {
        if {[array exists $name]} {
            lappend lines "[namespace tail $name]=[lsort -stride 2 -index 0 [array get $name]]"
        } else {
            lappend lines "[namespace tail $name]=[set $name]"
        }
    }
}

set patterns $option(-files)
foreach name $option(-filevars) {
    lappend patterns {*}[set level::$name]
}
set files {}
foreach pattern $patterns {
    set found [glob -nocomplain $pattern]
    if {![llength $found]} { error "stamp: nothing matches $pattern" }
    lappend files {*}$found
}
set files [lsort -unique $files]
if {[llength $files]} { lappend lines [exec sha256sum {*}$files] }

# the stamp is rewritten only when the digest changes, so its date moves with the content
set digest [lindex [exec sha256sum << [join [lsort -unique $lines] \n]] 0]
set old ""
if {[file exists $out]} {
    set handle [open $out]
    set old [string trim [read $handle]]
    close $handle
}
if {$digest ne $old} {
    file mkdir [file dirname $out]
    set handle [open $out w]
    puts $handle $digest
    close $handle
}
