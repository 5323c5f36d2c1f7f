# Global routing resources

source flow/scripts/pad_ties.tcl

# Derate the lower layers, where pins and rails take tracks, so that
# congestion shows before detailed routing; placement ran without this
set_global_routing_layer_adjustment met1 0.6
set_global_routing_layer_adjustment met2 0.45
set_global_routing_layer_adjustment met3 0.2
set_global_routing_layer_adjustment met4 0.15
if {$::env(MAX_ROUTING_LAYER) eq "met5"} {
    set_global_routing_layer_adjustment met5 0.15
}
