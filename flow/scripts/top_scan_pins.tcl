# scan pins beside the SRAM B of their path

# Chains 2k and 2k + 1 end on the scan outputs of partition k, which sit on its
# south edge above SRAM B k. Placed before stitching, the scan ports got no
# pull toward their partition and one sat 1.5 mm away, so each path's scan
# inputs go to the gap west of its SRAM B and its scan outputs to the gap east.
set die_bottom [expr {double([$die yMin]) / $dbu}]
foreach inst $srams {
  if {![regexp $sram_b_pattern [$inst getName] -> path]} continue
  set box [$inst getBBox]
  set west [expr {double([$box xMin]) / $dbu - $scan_pin_setback}]
  set east [expr {double([$box xMax]) / $dbu + $scan_pin_setback}]
  foreach chain [list [expr {2 * $path}] [expr {2 * $path + 1}]] offset {0.0 2.0} {
    place_pin -pin_name scan_in\[$chain\] -layer $pin_layer_vertical \
      -location [list [expr {$west - $offset}] $die_bottom] -force_to_die_boundary
    place_pin -pin_name scan_out\[$chain\] -layer $pin_layer_vertical \
      -location [list [expr {$east + $offset}] $die_bottom] -force_to_die_boundary
  }
}
