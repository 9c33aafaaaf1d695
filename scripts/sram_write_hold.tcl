# Worst hold into the SRAM write-data pins of a routed top, on sign-off's database,
# SPEF and cell library copy at the fast corner, one mode a session:
#   B=. MODE=func LEVEL=ics_top openroad -no_splash -threads 2 -exit scripts/sram_write_hold.tcl
# B: the root of a checkout whose build holds the routed top and its sign-off run.
# LEVEL: ics_top (two-port, SRAM A's write port) or ics_top_sp (single-port, both SRAMs).
set B [file normalize $::env(B)]
set mode $::env(MODE)
set level [expr {[info exists ::env(LEVEL)] && $::env(LEVEL) ne "" ? $::env(LEVEL) : "ics_top"}]
set sram [dict get {ics_top RM_IHPSG13_2P_512x32_c2_bm_bist ics_top_sp RM_IHPSG13_1P_512x32_c2_bm_bist} $level]
set sdc [dict get {func ics_top.sdc shift ics_top_shift.sdc capture ics_top_capture.sdc} $mode]
foreach lib [list $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${sram}_fast_1p32V_m55C.lib $B/build/ics_canceller/layout/ics_canceller_fast.lib] { read_liberty $lib }
read_db $B/build/signoff/$level/layout/final.odb
set spef $B/build/signoff/$level/parasitics/fast_1p32V_m40C.spef
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /
# constraints of the mode, as the flat timing check reads them
set ::clock_tree_built 1
if {$mode eq "func"} {
  set ::HOLD_TEST_INPUTS 1
}
read_sdc $B/constraints/$sdc
set_propagated_clock [all_clocks]
# write-data pins: SRAM A alone in the base, both SRAMs in the single-port top
set rows [dict get {ics_top a ics_top_sp {a b}} $level]
set pins {}
foreach row $rows {
  lappend pins {*}[get_pins u_delay_line*.u_sram_${row}.u_macro/A_DIN*]
}
if {[llength $pins] != 128 * [llength $rows]} {
  error "expected [expr {128 * [llength $rows]}] write-data pins of SRAM [join [string toupper $rows] { and }], found [llength $pins]"
}
set paths [find_timing_paths -path_delay min -to $pins -group_path_count 1]
if {[llength $paths] == 0} {
  error "no hold path into the SRAM write-data pins"
}
foreach path $paths {
  puts [format "PROBE %s %s SRAM %s write data hold %.3f ns at %s" $level $mode [string toupper [join $rows { and }]] \
    [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}
