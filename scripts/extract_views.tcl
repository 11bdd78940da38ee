# Parasitics for the hand-off views

foreach lef $::env(VIEW_LEFS) {
  read_lef $lef
}
read_def $::env(VIEW_DEF)

# Set the cut resistances that sign-off extracts with, since the rules leave them out
foreach {layer ohms} {Cont 22 Via1 20 Via2 20 Via3 20 Via4 20 TopVia1 4 TopVia2 2.2} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# Extract the rules' only model, which every corner then scales
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(VIEW_SPEF)
puts "wrote $::env(VIEW_SPEF)"
