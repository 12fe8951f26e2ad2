# Global-route layers

# Route the clock trunks on M6 and M7
# These layers apply to clock nets that reach no register or macro pin, so the
# leaf nets stay on the signal layers.
set_routing_layers -clock M6-M7

# Cut M6 by 20%, not the platform's 25%
# A global-route cell of 0.57 um holds 8 or 9 M6 tracks at the 64 nm pitch, and a 25% cut
# rounds both down to 6, so M6 keeps 67% of its tracks where M3 to M5 keep about 75%. Over
# the delay-line macros, whose obstructions reach M4, M6 is the only horizontal layer, and
# the wires that cross a back-to-back pair or turn at its pin edges overflowed it by one track.
set_global_routing_layer_adjustment M6 0.20
