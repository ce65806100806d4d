# Flow settings that the floorplan check must reject: signals allowed up to
# M8, which the specification keeps for the power grid (item routing_layers).
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M8
