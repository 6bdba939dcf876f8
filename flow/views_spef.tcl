# Parasitics view

read_db $::env(VIEW_ODB)

# Extract one corner
# extract_parasitics drops the detailed router's patches from the database
# in memory, so this run writes no database.
define_process_corner -ext_model_index 0 $::env(VIEW_CORNER)
extract_parasitics -ext_model_file $::env(VIEW_RULES)
write_spef $::env(VIEW_OUT)
