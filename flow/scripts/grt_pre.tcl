# Global route settings

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Derate the lower layers, which carry the cell pins and the rails
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4-$::env(MAX_ROUTING_LAYER) 0.2

# Keep the pass-through bus on the upper layers
if { [info exists ::env(BUS_LAYER_HOOK)] } {
  source $::env(BUS_LAYER_HOOK)
}
