# Router settings of the top's later stages

# Turn off the buffering against crosstalk
# No limit asks for it, and at the top it put 7,541 buffers on nets over and into the partitions in the repair after global routing.
set_signoff_parts -noise_cures 0

# Bound the tree builder's skew and aim it at the libraries' pace
# Without a bound it spends skew on timing, which would move the port registers off the mean arrival. Without an aim
# it takes the clock-path slew limit, 80 ps, as its pace, and builds coarser trees than at the libraries' 37.5 ps.
set ::tree_builder_options {-max_skew 30 -max_slew 37.5}
