# Layers and capacity of the global route, shared by the clock tree stage's trial route and the global route stage

# Signals stay on met1 to met4 and clocks on met3 and met4. Pin access takes much of met1 and met2, so the router
# keeps more of their capacity back than the stock 20%, and less of met3 and met4.
proc routing_setup {} {
  set_routing_layers -signal met1-met4 -clock met3-met4
  set_global_routing_layer_adjustment met1 0.45
  set_global_routing_layer_adjustment met2 0.35
  set_global_routing_layer_adjustment met3 0.15
  set_global_routing_layer_adjustment met4 0.10
}
