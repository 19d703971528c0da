# Jackfruit-FP block abstract

source [file join [file dirname [info script]] session.tcl]

# write the abstract of the final layout
read_db $::env(HANDOFF_DB)
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_OUT)
say "wrote $::env(HANDOFF_OUT)"
