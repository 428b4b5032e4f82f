# ----------------------------------------------------------------------
# extract.tcl
# Parasitics of the routed and filled layout
# ----------------------------------------------------------------------

# extract_parasitics drops the router's patches from the database in
# memory, so this session writes the SPEF and never the database.
source [file join [file dirname [info script]] corners.tcl]
read_db $::env(EXTRACT_ODB)
extract_parasitics -ext_model_file $rcx_rules
write_spef $::env(EXTRACT_SPEF)
