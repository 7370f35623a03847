fconfigure stdout -buffersize 1000000
namespace eval ::so {}
set ::so::lefs [list "tests/cases/power_breakdown/broken_line/cells.lef"]
if {[catch {
