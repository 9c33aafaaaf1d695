source [file join [file dirname [info script]] common.tcl]
source [file join $flow_dir scripts clock_report.tcl]

set ::clock_tree_built 1
load_stage route_detail $timing_corners
layout_extraction_rules $platform/rcx_patterns.rules
set_propagated_clock [all_clocks]

# Test modes too, because routing moves the hold of the paths between clock
# trees that only shift and capture time.
set modes [add_test_modes $timing_corners]
set_propagated_clock [all_clocks]
apply_pin_window $modes
set scenes [lmap scene [sta::scenes] {$scene name}]
set block [ord::get_db_block]

# timing on the extracted wires
proc extract_for_timing {} {
  global platform results
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $results/eco.spef
  read_extracted_wires $results/eco.spef
}
extract_for_timing

# The port budgets' reference registers are picked again on the extracted
# wires, and the wires read again, since loads set after them are not timed
# until then.
reread_constraints $modes
read_extracted_wires $results/eco.spef
report_slack_figures eco_before $scenes

proc worst_slack {delay} {
  global scenes
  set worst {}
  foreach corner $scenes {
    foreach path [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1] {
      set slack [get_property $path slack]
      if {$worst eq {} || $slack < $worst} {
        set worst $slack
      }
    }
  }
  return [expr {$worst eq {} ? 1e9 : $worst}]
}

# Pins and places of every net, so that only the nets that the repair touched
# lose their wires.
proc net_signatures {} {
  global block
  set signatures {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [$inst getOrigin] [$inst getOrient]"
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

# A run may ask for more hold margin than the level's settings, to exercise the stage.
if {[info exists ::env(LAYOUT_ECO_HOLD_MARGIN)]} {
  set eco_hold_margin $::env(LAYOUT_ECO_HOLD_MARGIN)
}

# SRAM clock chains
# An SRAM's clock must lead its read registers (sram_clock_lead), but the tree
# ends every SRAM clock pin in buffers that drive nothing else, and three of
# them can put 0.39 ns ahead of a read clock, which then lags instead. The
# chain of a pin whose paths miss the stage's setup margin is taken out, and
# the pin joined to the net ahead of it. Other pins keep theirs, since every
# lead widens the clock's skew.
proc sram_clock_chains {margin} {
  global block is_top sram_master sram_clock_lead
  set chains {}
  if {!$is_top} {
    return $chains
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    foreach port [dict keys $sram_clock_lead] {
      set pin [$inst findITerm $port]
      set net [$pin getNet]
      set buffers {}
      while {$net ne "NULL" && [llength [$net getITerms]] == 2} {
        set driver {}
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
          }
        }
        if {$driver eq {} || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} break
        lappend buffers $driver
        set net [[$driver findITerm A] getNet]
      }
      if {[llength $buffers] == 0 || $net eq "NULL"} continue
      set slack {}
      foreach path [find_timing_paths -from [get_pins [$inst getName]/$port] -path_delay max -group_path_count 1] {
        set path_slack [get_property $path slack]
        if {$slack eq {} || $path_slack < $slack} {
          set slack $path_slack
        }
      }
      if {$slack ne {} && $slack < $margin} {
        puts [format "eco: %s/%s launches at %.3f ns of slack" [$inst getName] $port $slack]
        lappend chains [list $pin $buffers $net]
      }
    }
  }
  return $chains
}

proc remove_sram_clock_chains {chains} {
  foreach chain $chains {
    lassign $chain pin buffers head
    set names [lmap buffer $buffers {$buffer getName}]
    puts "eco: [[$pin getInst] getName]/[[$pin getMTerm] getName] joined to [$head getName], buffers taken out: $names"
    $pin disconnect
    foreach buffer $buffers {
      set net [[$buffer findITerm X] getNet]
      odb::dbInst_destroy $buffer
      if {$net ne "NULL" && [llength [$net getITerms]] == 0} {
        odb::dbNet_destroy $net
      }
    }
    $pin connect $head
  }
}

set chains [sram_clock_chains $eco_setup_margin]
set setup_before [worst_slack max]
set hold_before [worst_slack min]
puts [format "eco: worst setup %.3f ns, hold %.3f ns, targets %.3f and %.3f ns, %d SRAM clock chains" \
  $setup_before $hold_before $eco_setup_margin $eco_hold_margin [llength $chains]]

if {$setup_before >= $eco_setup_margin && $hold_before >= $eco_hold_margin && [llength $chains] == 0} {
  puts "eco: nothing to mend"
} else {
  set before [net_signatures]
  global_route -start_incremental
  remove_sram_clock_chains $chains
  estimate_parasitics -global_routing
  repair_area_price
  repair_timing -setup -setup_margin $eco_setup_margin
  repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $eco_setup_margin
  detailed_placement
  check_placement -verbose

  set touched 0
  dict for {name pins} [net_signatures] {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr touched
  }
  puts "eco: $touched nets to route again"
  global_route -end_incremental
  detailed_route -output_drc $results/eco.drc.rpt \
    -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer -verbose 1
  puts "eco: [detailed_route_num_drvs] router markers"
  extract_for_timing
  puts [format "eco: worst setup %.3f ns, hold %.3f ns after" [worst_slack max] [worst_slack min]]
}
check_antennas -report_file $results/eco.antenna.rpt
report_slack_figures eco $scenes

save_stage eco
