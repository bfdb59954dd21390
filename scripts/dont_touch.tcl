# DON'T-TOUCH MARKS OF A LAYOUT DATABASE
# The DEF carries no don't-touch, so the spare report reads the marks from a list written here: each
# spare with its mark, every other marked instance and net, the reference registers that the mode's
# SDC chooses on this layout, and the counts last.
if { [info exists ::env(SPARE_SDC)] } {
  define_corners {*}$::env(SPARE_CORNERS)
  foreach corner $::env(SPARE_CORNERS) {
    foreach library $::env(SPARE_LIBS_$corner) {
      read_liberty -corner $corner $library
    }
  }
}
read_db $::env(SPARE_ODB)
set block [ord::get_db_block]
set stream [open $::env(SPARE_LIST) w]
puts $stream "design [$block getName]"

# INSTANCES
set instances 0
set marked 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set mark [$inst isDoNotTouch]
  incr instances
  incr marked $mark
  if { [string match spare_* $name] } {
    puts $stream "spare $name [[$inst getMaster] getName] $mark"
  } elseif { $mark } {
    puts $stream "instance $name [[$inst getMaster] getName]"
  }
}

# NETS
set nets 0
set marked_nets 0
foreach net [$block getNets] {
  incr nets
  if { [$net isDoNotTouch] } {
    incr marked_nets
    puts $stream "net [$net getName]"
  }
}

# REFERENCE REGISTERS
# The SDC chooses each clock's reference register by arrival when it is read, before any
# parasitics, as in the port reference session. Before the tree it chooses none.
if { [info exists ::env(SPARE_SDC)] } {
  if { $::env(SPARE_TREE) } {
    set ::clock_tree_built 1
  }
  read_sdc $::env(SPARE_SDC)
  foreach clock [all_clocks] {
    if { [$clock is_virtual] } { continue }
    set edge [at_mean_arrival [get_name $clock]]
    set pin none
    if { [llength $edge] == 4 } {
      set pin [get_full_name [lindex $edge 3]]
    }
    puts $stream "reference $::env(SPARE_MODE) [get_name $clock] $pin"
    puts "dont_touch: $::env(SPARE_MODE) reference [get_name $clock] $pin"
  }
}

puts $stream "count instances $instances $marked"
puts $stream "count nets $nets $marked_nets"
close $stream
puts "dont_touch: [$block getName] $instances instances, $marked marked; $nets nets, $marked_nets marked"
