# ==============================================================================
# clock_slew_limit.sdc    Functional constraints with an unmeetable clock slew
# ==============================================================================
# No clock edge in the kit is this sharp, so every tree pin is over the limit.

source [file join [file dirname [info script]] .. .. .. constraints wetherby_func.sdc]

set_max_transition 5 -clock_path [all_clocks]
