# Routed wire extraction

# Read the routed layout
foreach lef $::env(EXTRACT_LEFS) {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# Give each cut layer the resistance of the layout's own database
# The kit's LEF gives the cuts none, and the extractor takes each via's resistance from its layer.
foreach {layer ohms} $::env(EXTRACT_CUTS) {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# Extract with the kit's single model
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(EXTRACT_SPEF)
