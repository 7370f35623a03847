fconfigure stdout -buffersize 1000000
namespace eval ::so {}
set ::so::libs [list "tests/cases/power_breakdown/broken_line/cells.lib"]
set ::so::odb "tests/cases/power_breakdown/broken_line/layout/final.odb"
set ::so::spef "tests/cases/power_breakdown/broken_line/parasitics/TT.spef"
set ::so::annotate "tests/cases/power_breakdown/broken_line/activity/activity.tcl"
if {[catch {
