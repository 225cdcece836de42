lassign $argv config script
source $config
puts [eval $script]
