# The trunk's layers and length bound are given again for detailed routing.
source $::env(PLAN_TCL)
if { [info exists ::env(PNR_TRUNK_TCL)] } {
  source $::env(PNR_TRUNK_TCL)
}
