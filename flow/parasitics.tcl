# Wire parasitics

# Keep the platform's layer figures up to the clock tree
# The tree builder prices its trunks by these. With the fitted figures, which give M7 16%
# more capacitance, it built 502 buffers where it had built 372 for the same 45 ps slew aim,
# and the trees drew 0.53 mW more. global_route.tcl replaces them with the fitted ones.
source $::env(PLATFORM_DIR)/setRC.tcl

# Estimate signal wires before routing
# The fit of all layers together, from the same layout and script.
set_wire_rc -signal -resistance 2.830E-02 -capacitance 1.523E-01

# Estimate clock wires on M5
# The trunk and branches run on M5 and above, and the tree builder was tuned with this layer.
set_wire_rc -clock -layer M5
