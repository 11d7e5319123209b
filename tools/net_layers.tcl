# Layer range of chosen nets, for the layout tool's global and detailed router

proc hold_net_layers {nets layers} {
    set_net_routing -layers $layers [get_nets $nets]
}
