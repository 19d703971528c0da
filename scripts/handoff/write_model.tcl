# Jackfruit-FP block timing model

source [file join [file dirname [info script]] session.tcl]

# read the corner's views and the final layout with sign-off's extraction
say "reading [llength $::env(HANDOFF_LIBERTY)] cell and macro views"
foreach view $::env(HANDOFF_LIBERTY) { read_liberty $view }
say "reading $::env(HANDOFF_DB), $::env(HANDOFF_SDC) and $::env(HANDOFF_SPEF)"
read_db $::env(HANDOFF_DB)
read_sdc $::env(HANDOFF_SDC)
read_spef $::env(HANDOFF_SPEF)

# write the model of the routed tree
# write_timing_model would add the clocks' source latency to every arc.
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
write_timing_model $::env(HANDOFF_OUT)
say "wrote $::env(HANDOFF_OUT)"
