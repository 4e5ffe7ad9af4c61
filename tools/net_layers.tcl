# Routing layers of chosen nets

proc route_nets_on_layers {nets layers} {
    # Keep the nets' wires on a range of layers in the global and detailed router and in repairs;
    # the way into each pin may leave the range
    set_net_routing -layers $layers [get_nets $nets]
}
