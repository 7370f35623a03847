# Global route preparation

source $::env(FLOW_SCRIPTS)/route_constraints.tcl

# Keep the upper clock nets on M5 and above
# Leaf nets, which reach the register clock pins, stay on the signal layers. The same range given before the tree was built gave a tree with 65 ps of slew on a trunk and 6 ps less hold slack.
set_routing_layers -clock $::env(CLOCK_ROUTING_LAYERS)

# Pad hold to a smaller margin than after the tree
# The repair after the tree leaves hundreds of ends at exactly its margin. On the routed estimate about half of them come out a picosecond or two short, and padding them again to the same margin cost a thousand buffers.
set ::env(HOLD_SLACK_MARGIN) $::env(ROUTE_HOLD_SLACK_MARGIN)
