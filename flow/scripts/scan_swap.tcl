# scan flops in place of plain ones, enable joined, scan data held on the own output until stitching

set db [ord::get_db]
set enable_port [$block findBTerm $scan_enable_port]
if {$enable_port eq "NULL" || [$enable_port getNet] eq "NULL"} {
  error "scan enable port $scan_enable_port is missing or unconnected"
}
set enable_net [$enable_port getNet]

set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $scan_twins $master_name]} continue
  set name [$inst getName]
  if {[scan_excluded $name]} {
    incr kept
    continue
  }

  set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_twins $master_name]] ${name}_scan]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$iterm isSpecial]} {
      [$twin findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  [$twin findITerm SCE] connect $enable_net
  set output [[$twin findITerm Q] getNet]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block ${name}_scan_q]
    [$twin findITerm Q] connect $output
  }
  [$twin findITerm SCD] connect $output

  # A destroyed flop leaves its region's group, so its twin joins in its place.
  set group [$inst getGroup]
  if {$group ne "NULL"} {
    $group addInst $twin
  }
  odb::dbInst_destroy $inst
  $twin rename $name
  incr swapped
}
puts "scan swap: $swapped flops replaced, $kept left out by pattern"
