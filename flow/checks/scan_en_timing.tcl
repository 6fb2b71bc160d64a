source [file join [file dirname [info script]] .. handoff load.tcl]

# SCAN ENABLE
# The SDC read here leaves scan_en free, so that its own paths are timed against the shift clock with
# the test port budget. Setup is judged at the slow corner and hold at the fast one.
set corner $::env(CORNER)
set side [dict get {slow max fast min} $corner]
set check [dict get {max setup min hold} $side]
set ends [find_timing_paths -from [get_ports scan_en] -path_delay $side -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
if {![llength $ends]} {
    refuse "no $check path from scan_en"
}
set worst [get_property [lindex $ends 0] slack]
set failing [find_timing_paths -from [get_ports scan_en] -path_delay $side -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]
puts [format "scan_en: %s %s worst %.1f ps at %s, %d endpoints below zero" $corner $check $worst \
    [get_full_name [get_property [lindex $ends 0] endpoint]] [llength $failing]]
foreach path [lrange $failing 0 9] {
    puts [format "scan_en: %s %s %.1f ps at %s" $corner $check [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}
puts "scan_en: $corner [expr {[llength $failing] ? "FAIL" : "PASS"}]"
