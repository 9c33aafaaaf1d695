# pins by edge

set placed_ports {}
foreach {side patterns} $pin_sides {
  set ports {}
  foreach pattern $patterns {
    set matched [get_ports -quiet $pattern]
    if {[llength $matched] == 0} {
      error "no port matches $pattern"
    }
    foreach port $matched {
      lappend ports [get_name $port]
    }
  }
  set_io_pin_constraint -pin_names $ports -region $side:*
  set placed_ports [concat $placed_ports $ports]
}

foreach port [get_ports *] {
  if {[lsearch -exact $placed_ports [get_name $port]] < 0} {
    error "port [get_name $port] has no edge"
  }
}

# Ports never sit over an SRAM row, where the macro blocks the way down to the channel.
set excluded {}
if {$is_top} {
  foreach inst $srams {
    set box [$inst getBBox]
    set span [format "%.2f-%.2f" [expr {double([$box xMin]) / $dbu - 2.0}] [expr {double([$box xMax]) / $dbu + 2.0}]]
    if {[regexp $sram_a_pattern [$inst getName]]} {
      lappend excluded -exclude top:$span
    } else {
      lappend excluded -exclude bottom:$span
    }
  }
  set die_top [expr {double([$die yMax]) / $dbu}]
  # Where an SRAM of the north row spans mid-width, the pin goes to the nearer
  # end of its halo, since the macro blocks the way down to the channel.
  set centre_x $die_centre
  foreach inst $srams {
    if {![regexp $sram_a_pattern [$inst getName]]} continue
    set box [$inst getBBox]
    set west [expr {double([$box xMin]) / $dbu - $sram_halo}]
    set east [expr {double([$box xMax]) / $dbu + $sram_halo}]
    if {$centre_x > $west && $centre_x < $east} {
      set centre_x [expr {$centre_x - $west < $east - $centre_x ? $west : $east}]
      puts [format "%s at x %.2f, off mid-width by the SRAM %s" $centre_pin $centre_x [$inst getName]]
    }
  }
  place_pin -pin_name $centre_pin -layer $pin_layer_vertical -location [list $centre_x $die_top] \
    -force_to_die_boundary
}

# level's own pins at set places
if {[info exists pin_place_script]} {
  source [file join $flow_dir scripts $pin_place_script]
}

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
  -corner_avoidance 10 {*}$excluded
