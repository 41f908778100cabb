# laypnr's routers keep the nets to the layers given, from global route on
proc keep_net_layers {layers nets} {
  set_net_routing -layers $layers $nets
}
