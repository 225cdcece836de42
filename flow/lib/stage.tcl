lassign $argv build name
set command [lrange $argv 2 end]
file mkdir $build/logs $build/reports
set log $build/logs/$name.log

set start [clock seconds]
if {[catch {exec {*}$command > $log 2>@1} message]} {
    puts [exec tail -n 30 $log]
    puts stderr "stage $name failed, see $log"
    exit 1
}
set seconds [expr {[clock seconds] - $start}]

# one line a stage, replaced on each run
set times $build/reports/stage_times.txt
set lines {}
if {[file exists $times]} {
    set handle [open $times]
    foreach line [split [string trim [read $handle]] \n] {
        if {$line ne "" && [lindex $line 0] ne $name} {
            lappend lines $line
        }
    }
    close $handle
}
lappend lines "$name $seconds s"
set handle [open $times w]
puts $handle [join $lines \n]
close $handle
puts "stage $name done in $seconds s"
