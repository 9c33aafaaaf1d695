# Synthesis of one level: gatesyn tools/synth.tcl top=T files=F.f sdc=S out=DIR [boxes=..] [libs=..] ..

foreach word $argv {
    set at [string first = $word]
    set option([string range $word 0 [expr {$at - 1}]]) [string range $word [expr {$at + 1}] end]
}
set top $option(top)
set out $option(out)
file mkdir $out

set_thread_count $option(threads)

# libraries
# The standard cells come first, since the first Liberty sets the units.
foreach lib $option(libs) {
    read_liberty $lib
}
read_lef -tech $option(lef)

# Pads, physical-only cells, three-state drivers and hold delays belong to layout.
# Scan flops and clock gates are barred here but kept where the RTL instantiates
# them, and latches are left to the lockup stages of scan stitching.
set_dont_use -quiet {
    sg13g2_IOPad* sg13g2_antennanp sg13g2_decap_* sg13g2_fill_* sg13g2_sighold
    sg13g2_ebufn_* sg13g2_einvn_* sg13g2_dlygate* sg13g2_sdf* sg13g2_lgcp_* sg13g2_slgcp_*
    sg13g2_dlh* sg13g2_dll*
}
set_tie_cells -low {sg13g2_tielo L_LO} -high {sg13g2_tiehi L_HI}

# register rules for the check against the RTL
# Registers keep their names and polarity, and constant or equal ones stay,
# because the sign-off comparison pairs registers by name.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Units stay as modules so that cells can be counted per unit. The netlist is
# written flat, with each cell named after its unit.
set_keep_hierarchy -all -min_size 100

# sources
set includes {}
set defines {}
set sources {}
set list [open $option(files)]
foreach line [split [read $list] \n] {
    set line [string trim [regsub {//.*|#.*} $line {}]]
    if {$line eq ""} continue
    set line [regsub -all {\$\{?(\w+)\}?} $line {$::env(\1)}]
    set line [subst -nocommands -nobackslashes $line]
    if {[string match +define+* $line]} {
        foreach name [split [string trim [string range $line 8 end] +] +] {
            lappend defines -define $name
        }
    } elseif {[string match +incdir+* $line]} {
        lappend includes -include [string trimright [string range $line 8 end] +]
    } elseif {[string match -I* $line]} {
        lappend includes -include [string trim [string range $line 2 end]]
    } else {
        lappend sources $line
    }
}
close $list
set boxes {}
foreach box $option(boxes) {
    lappend boxes -blackbox $box
}
read_rtl -top $top {*}$includes {*}$defines {*}$boxes {*}$sources

# constraints
read_sdc -read_dir $option(sdc_dir) $option(sdc)

# Synthesis builds 5% slower than the sign-off derate, to leave room for scan
# muxes and placement.
set_timing_derate -late 1.10 -cell_delay

# build
synthesize -stages $out/stages

# reports
set report [open $out/synth.rpt w]
puts $report "level $top"
puts $report "cells [llength [get_cells *]]"
puts $report "worst_setup_slack_ns [worst_slack -max]"
puts $report "total_negative_slack_ns [total_negative_slack -max]"
close $report

# Cells counted by the instance path of their unit, at every level of kept modules.
set counts [dict create]
foreach cell [get_cells *] {
    set path [split [get_full_name $cell] /]
    set prefix {}
    foreach part [lrange $path 0 end-1] {
        lappend prefix $part
        dict incr counts [join $prefix /]
    }
    if {[llength $path] == 1} {
        dict incr counts (own)
    }
}
set report [open $out/cells_by_unit.rpt w]
puts $report [format "%-60s %8s" instance cells]
foreach path [lsort [dict keys $counts]] {
    puts $report [format "%-60s %8d" $path [dict get $counts $path]]
}
close $report

report_cell_usage > $out/cell_usage.rpt
report_checks -path_count 20 -format end > $out/timing_end.rpt
report_checks -path_count 3 > $out/timing_paths.rpt

write_netlist -flat -paths $out/synth.v
