include = ["signoff/vologda_cfo_1g4.limits.toml", "signoff/power_sources.toml", "signoff/vologda_cfo_1g4_common.toml"]
name = "vologda_cfo_1g4-meco"
design = "$meco/design.json"

# The level's build folder, which make's MECO_BUILD names
[vars]
meco = "build/meco"

# The saturating error counters, made from the base's spare cells in metal alone
# files.synth is the saturating RTL synthesized on its own, the equivalence check's reference.
[files]
synth = "$meco/synth/vologda_cfo.v"
def = "$meco/flow/6_final.def"
gds = "$meco/flow/6_final.gds"

# Only wires and vias change
# The start is the base's routed DEF, since sign-off's OpenROAD reads no database of the layout tool's.
[frozen]
start = "build/eco/flow/6_final.def"
keep = ["base_layers", "pins", "pin_order", "outline"]
reason = "a metal-only ECO: every cell, fill included, keeps its master and place, and the ports keep their shapes, edges and order"

# The wrapping counters planted back into the level's patch must fail its saturation bench
[[fault]]
patch = "tests/faults/wrapping_counters.patch"
command = "make saturation"
says = "saturation: FAIL"
