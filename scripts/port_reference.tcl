# REFERENCE REGISTERS OF THE TOP'S PORT BUDGETS
# Loads the top with the lanes as views, as the top's own sign-off does. Its SDC prints, for each
# clock, the register clock pin nearest the mean arrival of the top's registers, from which its
# port budgets count. A flat session reads them back, so that the lanes' registers don't move it.
set ::env(HST_SDC_PRINT_REFERENCE) 1
source [file join [file dirname [info script]] timing_load.tcl]
puts "port_reference: $::env(CHECK_MODE) read"
