# Global routing resources

source flow/scripts/pad_ties.tcl

# Derate the lower layers, where pins and rails take tracks, so that
# congestion shows before detailed routing; placement ran without this
foreach {layer share} $::env(ROUTING_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $share
}

# The repair on the global routes may keep a slew margin of its own
# (GRT_SLEW_MARGIN), which it reads from SLEW_MARGIN when it runs
if {[info exists ::env(GRT_SLEW_MARGIN)]} { set ::env(SLEW_MARGIN) $::env(GRT_SLEW_MARGIN) }
