# SCAN FLOPS
# Each flop takes its scan twin, with the scan enable joined to scan_en. Scan data stays open
# until the chains are stitched by location after global placement.
set block [ord::get_db_block]
set db [ord::get_db]
set twins {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}
set scan_enable [[$block findBTerm scan_en] getNet]
if { $scan_enable == "NULL" } {
  utl::error FLW 9131 "scan_en drives no net"
}
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { ![dict exists $twins $master] } { continue }
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" } {
      lappend nets [[$iterm getMTerm] getName] $net
    }
  }
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  set region [$inst getRegion]
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block [$db findMaster [dict get $twins $master]] $name]
  foreach {pin net} $nets {
    [$twin findITerm $pin] connect $net
  }
  [$twin findITerm SCE] connect $scan_enable
  if { $region != "NULL" } {
    $region addInst $twin
  }
  incr swapped
}
if { $swapped == 0 } {
  utl::error FLW 9132 "no flop found to swap for a scan flop"
}
puts "scan: $swapped flops swapped for scan flops"
