# ============================================================================
# pre_grt.tcl  Global-route capacity by layer, before the global route
# ============================================================================
#
# DWF_GRT_ADJUST lists layer and adjustment pairs ("M2 0.5 M3 0.4 ..."). The
# platform reserves 25% on every layer; a larger reserve on the lowest layers
# moves wires up and leaves the cells' pins room on M2 for the detailed route.
# Set here, after placement, so that the placer's routability estimate is
# unchanged.

if {![info exists ::env(DWF_GRT_ADJUST)] || [llength $::env(DWF_GRT_ADJUST)] % 2} {
  error "pre_grt: DWF_GRT_ADJUST must list layer and adjustment pairs"
}
foreach {layer adjustment} $::env(DWF_GRT_ADJUST) {
  set_global_routing_layer_adjustment $layer $adjustment
  puts "pre_grt: $layer adjustment $adjustment"
}

# Repair at global route: the global route's estimate of a wide local net
# misses most of its wire on M2 and M3 (0.35 ns at the far loads of an
# 80-load net whose estimate was under the 0.32 ns limit, run 012), so the
# repair keeps a slew margin and a fanout ceiling. Set here so that the
# placement's repair, keyed apart, is unchanged.
if {[info exists ::env(DWF_GRT_SLEW_MARGIN)]} {
  set ::env(SLEW_MARGIN) $::env(DWF_GRT_SLEW_MARGIN)
  puts "pre_grt: slew margin $::env(SLEW_MARGIN)%"
}
if {[info exists ::env(DWF_GRT_MAX_FANOUT)]} {
  set_max_fanout $::env(DWF_GRT_MAX_FANOUT) [current_design]
  puts "pre_grt: fanout ceiling $::env(DWF_GRT_MAX_FANOUT)"
}
