# Global route capacity

# Derate M4 less than the other layers
# M4 holds the pins and most of the east-west traffic towards them. At the platform's 0.25 a
# dozen of its gcell edges stayed one or two tracks over, with free tracks left in each.
set_global_routing_layer_adjustment M4 0.20
