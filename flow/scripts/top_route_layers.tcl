# Top final report preparation

source $::env(FLOW_SCRIPTS)/route_constraints.tcl

# Give the supply-only layers a resistance
# The platform gives M8 and M9 none, which stops the drop analysis of the final report. The values are those of the extraction rules, per micron of a minimum-width wire.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
