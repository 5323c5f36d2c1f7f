# Global routing resources

source flow/scripts/pad_ties.tcl

# Derate the lower layers, where pins and rails take tracks, so that
# congestion shows before detailed routing; placement ran without this
foreach {layer share} $::env(ROUTING_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $share
}
