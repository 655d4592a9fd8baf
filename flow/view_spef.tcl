# Parasitics of one routed level at one corner
# The extraction rules have one model, so the corner changes only the libraries that are linked.

read_db $::env(VIEW_DB)
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}

extract_parasitics -ext_model_file $::env(VIEW_RULES)
write_spef $::env(VIEW_OUT)
