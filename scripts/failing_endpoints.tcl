# Every setup endpoint of one saved stage at the slow corner with less than
# ENDPOINT_SLACK_LIMIT ps of slack, with the startpoint of its worst path, one
# line each, for scripts/path_classes.py

source [file join [file dirname [info script]] .. flow setup.tcl]

estimate_parasitics -placement

set out [open $::env(ENDPOINTS_OUT) w]
set paths [find_timing_paths -path_delay max -corner slow -group_path_count 1000000 -endpoint_path_count 1 -slack_max $::env(ENDPOINT_SLACK_LIMIT)]
foreach path $paths {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  puts $out [format "endpoint %.2f %s %s" [get_property $path slack] [get_full_name $end] [get_full_name $start]]
}
puts $out [format "worst %.2f" [worst_slack -max -corner slow]]
puts $out [format "limit %s" $::env(ENDPOINT_SLACK_LIMIT)]
puts $out [format "total %d" [llength $paths]]
close $out
puts "failing_endpoints: [llength $paths] endpoints in $::env(ENDPOINTS_OUT)"
