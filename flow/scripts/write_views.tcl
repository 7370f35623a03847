# Placed views for checks, pictures and the other level

# Write the DEF
read_db $::env(VIEW_ODB)
write_def $::env(VIEW_DEF)

# Write the abstract of a partition
if {[info exists ::env(VIEW_LEF)] && $::env(VIEW_LEF) != ""} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}
