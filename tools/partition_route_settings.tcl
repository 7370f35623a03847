# Router settings of the partition's later stages

# Aim the tree at the libraries' pace
# Given the clock-path slew limit of 80 ps, the tree builder aims its leaves at 61.6 ps, and the partition's tree came
# out with 28.7 ps of skew and 40 ps of spread. At the libraries' pace of 37.5 ps it had 12.8 ps of skew.
set ::tree_builder_options {-max_slew 37.5}

# Bound the tree builder's skew where the level's settings give a bound (TREE_MAX_SKEW, ps)
# Without a bound it spends skew on timing: the 1.3 GHz grade's partition came out with a spread of 50.7 ps.
if {[info exists ::env(TREE_MAX_SKEW)]} {
  lappend ::tree_builder_options -max_skew $::env(TREE_MAX_SKEW)
}
