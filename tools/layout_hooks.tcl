# Router commands of the flow's own steps, under names that the layout scripts call

# trial edits that the clock steps measure and then take back
proc layout_trial_begin {} {
  begin_trial
}

proc layout_trial_undo {} {
  end_trial -undo
}

proc layout_trial_keep {} {
  end_trial -keep
}

# extraction rules for the repairs' estimates on routed wires
proc layout_extraction_rules {file} {
  set_extraction_rules_file $file
}

# Repairs would otherwise buffer nets against crosstalk, which no limit asks for.
proc layout_no_noise_repair {} {
  set_signoff_parts -noise_cures 0
}

# congestion estimate of a placement
proc layout_routability_report {file} {
  check_routability -allow_congestion -report_file $file
}

# failing paths of the current mode, as JSON
proc layout_failing_paths {file} {
  report_failing_paths -slack_max 0 -max_count 50 -file $file
}

# timing and limits repaired on extracted wires, with the changed nets routed again
proc layout_repair_routed {rules_file hold_margin {setup_margin 0}} {
  repair_routed_timing -extract_args [list -ext_model_file $rules_file] -hold_margin $hold_margin \
    -setup_margin $setup_margin
}

# Clock trees from the given root nets, or from the clocks' sources where
# none are given. Options: -nets, -cluster_size, -cluster_diameter (0: none),
# -max_skew and -max_sink_slew (ns), -latency_as_skew (pin latencies built as
# skew), -no_tree_waits (no tree delayed for another's hold).
proc layout_clock_trees {args} {
  set settings [dict create -nets {} -cluster_size 8 -cluster_diameter 0 -max_skew 0 -max_sink_slew 0 \
    -latency_as_skew 0 -no_tree_waits 0]
  foreach {name value} $args {
    if {![dict exists $settings $name]} {
      error "layout_clock_trees: unknown option $name"
    }
    dict set settings $name $value
  }
  set options [list -sink_clustering_size [dict get $settings -cluster_size] \
    -max_skew [dict get $settings -max_skew] -max_sink_slew [dict get $settings -max_sink_slew]]
  if {[dict get $settings -cluster_diameter] > 0} {
    lappend options -sink_clustering_max_diameter [dict get $settings -cluster_diameter]
  }
  if {[dict get $settings -nets] ne {}} {
    lappend options -clk_nets [dict get $settings -nets]
  }
  if {[dict get $settings -latency_as_skew]} {
    lappend options -latency_as_skew
  }
  if {[dict get $settings -no_tree_waits]} {
    lappend options -no_tree_balance
  }
  clock_tree_synthesis {*}$options
}

# count of open, short and unrouted nets of the routed database
proc layout_wiring_faults {} {
  return [check_wiring]
}

# share of area, in percent, that setup repair may spend for 1 % of the period
proc layout_repair_area_per_period {percent} {
  set_opt_config -area_per_period $percent
}
