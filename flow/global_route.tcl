# Global routing settings

# Keep the setup margin of the clock-tree repair
set ::env(SETUP_SLACK_MARGIN) $::env(ROUTE_SETUP_MARGIN)

# Route the clock trunks on M6 and M7
# These layers apply to clock nets that reach no register or macro pin, so the
# leaf nets stay on the signal layers.
set_routing_layers -clock M6-M7
