# LIBRARIES
# CHECK_LIBS_<corner> lists the cell, macro and (for a level alone) lane views of each corner.
define_corners {*}$::env(CHECK_CORNERS)
foreach corner $::env(CHECK_CORNERS) {
  foreach library $::env(CHECK_LIBS_$corner) {
    read_liberty -corner $corner $library
  }
}

# NETLISTS
foreach netlist $::env(CHECK_NETLISTS) {
  read_verilog $netlist
}
# A lane's SPEF names the nets that leave it by its ports, which read_spef -path takes only in a
# hierarchical link.
link_design -hier $::env(CHECK_TOP)

# CONSTRAINTS
# With a built tree the SDC places its port budgets at the mean clock arrival.
set check_tree $::env(CHECK_TREE)
if { $check_tree } {
  set ::clock_tree_built 1
}
read_sdc $::env(CHECK_SDC)
if { $check_tree } {
  set_propagated_clock [all_clocks]
}

# PARASITICS
# CHECK_SPEFS holds triples of corner, instance path (- for the level itself) and file. The
# SPEF is read after the SDC, since a load set after it is timed wrongly.
set check_spefs $::env(CHECK_SPEFS)
foreach {corner path spef} $check_spefs {
  if { ![file exists $spef] } {
    error "no parasitics $spef"
  }
  if { $path eq "-" } {
    read_spef -corner $corner $spef
  } else {
    read_spef -corner $corner -path $path $spef
  }
}
