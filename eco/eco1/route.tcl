# eco1, second session: the touched nets are routed alone.
#
# The session starts from the patched DEF, in which only the touched nets
# have no wiring. Global routing then has only those nets to route, and the
# detailed router loads every other wire as it stands. The next step compares
# every untouched net with the patched DEF and fails on any difference.
#
# Environment: ECO_LEVEL, ECO_DIR, ECO_PARTITION_LEF (top only), PLATFORM_DIR,
# PDK_ROOT, LAYOUT_HOOKS, ECO_LAYERS (the change's lowest and highest routing
# layer) and ECO_LEVEL_TOP_LAYER.

set out [file normalize $::env(ECO_DIR)]
set platform $::env(PLATFORM_DIR)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
if {$::env(ECO_LEVEL) eq "ics_top"} {
  read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
  read_lef $::env(ECO_PARTITION_LEF)
}
read_def $out/patch.def

# the router's own commands, which the tools' hook file names
source $::env(LAYOUT_HOOKS)
set touched [split [string trim [read [open $out/patch.nets]]] \n]

# Global routing keeps the level's own layers, since the partitions' pins at
# the top lie on Metal4, but takes no capacity above the change's top layer.
lassign $::env(ECO_LAYERS) bottom top
set_routing_layers -signal $bottom-$::env(ECO_LEVEL_TOP_LAYER)
set tech [ord::get_db_tech]
set above 0
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  if {$above} {
    set_global_routing_layer_adjustment [$layer getName] 1.0
  }
  if {[$layer getName] eq $top} {
    set above 1
  }
  if {[$layer getName] eq $::env(ECO_LEVEL_TOP_LAYER)} break
}
layout_net_layers $touched $bottom $top
global_route -verbose
# The detailed router keeps the level's layers too, or it routes anew every
# net with wire above its top layer.
detailed_route -bottom_routing_layer $bottom -top_routing_layer $::env(ECO_LEVEL_TOP_LAYER) -verbose 1 \
  -output_drc $out/route.drc.rpt

set markers [detailed_route_num_drvs]
set faults [layout_wiring_faults]
puts "eco1 route: $markers router markers, $faults wiring faults"
if {$markers > 0 || $faults > 0} {
  error "the routed change has $markers router markers and $faults wiring faults"
}

write_db $out/final.odb
write_def $out/final.def
write_verilog $out/final.v

# parasitics for the checks that run before sign-off has extracted
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/final.spef
