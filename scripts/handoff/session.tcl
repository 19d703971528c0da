# Jackfruit-FP hand-off session

fconfigure stdout -buffering line
set level $::env(HANDOFF_LEVEL)
set mode [expr {[info exists ::env(HANDOFF_MODE)] ? $::env(HANDOFF_MODE) : ""}]
set corner [expr {[info exists ::env(HANDOFF_CORNER)] ? $::env(HANDOFF_CORNER) : ""}]
proc say {message} { puts "handoff: [join [concat $::level $::mode $::corner]]: $message" }

# An empty list means that the platform's settings could not be read.
if {[info exists ::env(HANDOFF_LIBERTY)] && ![llength $::env(HANDOFF_LIBERTY)]} { error "handoff: no cell views were listed" }
