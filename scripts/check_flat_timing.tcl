# Flat timing check across the levels

source [file join [file dirname [info script]] timing_design.tcl]
set tag "flat-timing: $design $::env(TIMING_MODE) $::env(TIMING_CORNER)"
set failures 0

# Report the parasitics of each level
if {[llength $parasitics_missing] > 0} {
  incr failures
  puts "$tag FAIL no extracted parasitics for [join $parasitics_missing {, }], whose wires are only estimated or left out"
}
set sources {}
foreach {path spef} $::env(TIMING_SPEF) {
  dict lappend sources $spef $path
}
dict for {spef paths} $sources {
  puts "$tag parasitics of [join $paths {, }]: $spef"
}

# Count the failing endpoints of one check
proc failing_endpoints {delay} {
  set count 0
  foreach path [find_timing_paths -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    incr count
  }
  return $count
}

# Report and judge setup and hold
foreach {check delay} {setup max hold min} {
  set worst [sta::worst_slack_cmd $delay]
  set total [sta::total_negative_slack_cmd $delay]
  set count [failing_endpoints $delay]
  set text [format "%s worst %s ps, total %s ps, %d failing endpoints" $check \
    [sta::format_time $worst 1] [sta::format_time $total 1] $count]
  if {$worst < 0} {
    incr failures
    puts "$tag FAIL $text"
  } else {
    puts "$tag PASS $text"
  }
}

# Report the worst paths from the input ports and to the output ports
# A port path's slack bounds the tolerance of the clock reference that the integration guide states.
foreach {check delay} {setup max hold min} {
  foreach {side ports} [list from [all_inputs] to [all_outputs]] {
    set paths [find_timing_paths -path_delay $delay -$side $ports -group_path_count 1 -endpoint_path_count 1]
    if {[llength $paths] == 0} {
      puts "$tag no $check path $side the ports"
      continue
    }
    set path [lindex $paths 0]
    puts [format "%s port paths %s the ports, %s worst %s ps, %s to %s" $tag $side $check \
      [sta::format_time [$path slack] 1] [get_full_name [$path startpoint]] [get_full_name [$path endpoint]]]
  }
}

# Write the worst paths for reading
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1 \
  > $::env(FLAT_PATHS)
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -digits 1 >> $::env(FLAT_PATHS)

if {$failures > 0} {
  puts "$tag FAIL"
  exit 1
}
puts "$tag PASS"
