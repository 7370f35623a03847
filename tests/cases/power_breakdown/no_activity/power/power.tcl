fconfigure stdout -buffersize 1000000
namespace eval ::so {}
set ::so::libs [list "tests/cases/power_breakdown/no_activity/cells.lib"]
set ::so::odb "tests/cases/power_breakdown/no_activity/layout/final.odb"
set ::so::spef "tests/cases/power_breakdown/no_activity/parasitics/TT.spef"
set ::so::annotate "tests/cases/power_breakdown/no_activity/activity/activity.tcl"
if {[catch {
