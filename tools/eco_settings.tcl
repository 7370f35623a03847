# Router settings of the post-route ECO

# Keep the repairs from moving cells
# Unchanged cells must stay where they are, and the legaliser only holds them once the repair is done.
set ::eco_setup_options {-skip_cell_moves}

# Pad only the ends that miss the hold margin
# Without it the hold repair also pads ends that already meet the margin: on the partition it put 835 buffers where 10 ends missed.
set ::eco_hold_options {-skip_cell_moves -hold_missed_only}
