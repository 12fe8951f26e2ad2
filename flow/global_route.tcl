# Global routing settings

# Keep the setup margin of the clock-tree repair
set ::env(SETUP_SLACK_MARGIN) $::env(ROUTE_SETUP_MARGIN)

# Estimate wires with the layer figures fitted to sign-off's extraction
source $::env(FLOW_SCRIPTS)/layer_rc.tcl

source $::env(FLOW_SCRIPTS)/route_layers.tcl
