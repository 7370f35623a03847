# Picture of a placed level

# Read the libraries and the placed DEF
foreach lef $::env(IMAGE_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# Mark the cells that an ECO added or put into use, when named
if {[info exists ::env(IMAGE_HIGHLIGHT)]} {
  set group 0
  foreach pattern $::env(IMAGE_HIGHLIGHT) {
    select -type Inst -name $pattern -highlight $group
    incr group
  }
}

# Show cells, macros and pins without the supply wires, over the whole die or an area in microns
# A close view shows the cells without the signal wires
set area {}
if {[info exists ::env(IMAGE_AREA)]} {
  set area [list -area $::env(IMAGE_AREA) -display_option {Nets/Signal false} -display_option {Nets/Clock false}]
}
save_image -width $::env(IMAGE_WIDTH) {*}$area \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(IMAGE_FILE)

# Close the viewer's window, which marking needs
if {[info exists ::env(IMAGE_EXIT)]} {
  exit
}
