# Router settings of the partition's later stages

# Aim the tree at the libraries' pace
# Given the clock-path slew limit of 80 ps, the tree builder aims its leaves at 61.6 ps, and the partition's tree came
# out with 28.7 ps of skew and 40 ps of spread. At the libraries' pace of 37.5 ps it had 12.8 ps of skew.
set ::tree_builder_options {-max_slew 37.5}
