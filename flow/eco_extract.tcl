# Extraction for the hold ECO's load check

read_db $::env(ECO_EXTRACT_DB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ECO_EXTRACT_SPEF)
puts "eco_extract: wrote $::env(ECO_EXTRACT_SPEF)"
