# Router commands of the flow's own steps, under names that the layout scripts call

# trial edits that the clock steps measure and then take back
proc layout_trial_begin {} {
  begin_trial
}

proc layout_trial_undo {} {
  end_trial -undo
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
proc layout_repair_routed {rules_file hold_margin} {
  repair_routed_timing -extract_args [list -ext_model_file $rules_file] -hold_margin $hold_margin
}
