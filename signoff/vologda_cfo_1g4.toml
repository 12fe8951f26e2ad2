include = ["signoff/vologda_cfo_1g4.limits.toml", "signoff/power_sources.toml", "signoff/vologda_cfo_1g4_common.toml"]
design = "design.json"

# The base with its spare cells, from the flow and its repair of the routed database
[files]
synth = "build/flow/synth/vologda_cfo.v"
def = "build/eco/flow/6_final.def"
gds = "build/eco/flow/6_final.gds"
