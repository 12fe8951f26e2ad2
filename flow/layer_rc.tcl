# Global-route layer parasitics

# Fitted layer figures
# Made by scripts/rc_fit.py (make rc-fit) from release 1.3's routed layout of run t12 and
# sign-off's extraction of it: per layer, least squares of each signal net's total capacitance
# (coupling included) and resistance on its routed length. Units are kohm/um and fF/um.
# Run the fit again when the stack, the rules file or the routing layers change.
set_layer_rc -layer M2 -resistance 2.972E-02 -capacitance 1.379E-01
set_layer_rc -layer M3 -resistance 3.130E-02 -capacitance 1.469E-01
set_layer_rc -layer M4 -resistance 1.802E-02 -capacitance 1.376E-01
set_layer_rc -layer M5 -resistance 1.898E-02 -capacitance 1.609E-01
set_layer_rc -layer M6 -resistance 1.189E-02 -capacitance 1.513E-01
set_layer_rc -layer M7 -resistance 1.252E-02 -capacitance 1.699E-01

# Keep the platform's M1 figures
# No net is routed on M1, so the fit has nothing to say about it.
set_layer_rc -layer M1 -resistance 7.04175E-02 -capacitance 1e-10

# Set the cut resistances as the extraction sets them
# The fit reads 2 to 5% more per via than these, too little to change them.
set_layer_rc -via V1 -resistance 1.72E-02
set_layer_rc -via V2 -resistance 1.72E-02
set_layer_rc -via V3 -resistance 1.72E-02
set_layer_rc -via V4 -resistance 1.18E-02
set_layer_rc -via V5 -resistance 1.18E-02
set_layer_rc -via V6 -resistance 8.20E-03
set_layer_rc -via V7 -resistance 8.20E-03
set_layer_rc -via V8 -resistance 6.30E-03
