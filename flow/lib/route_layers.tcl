# Detailed routing time grows with crowding on the lower layers. Metal1 carries the cell pins
# and the rails of every row, so it is cut as much as Metal2.
set_global_routing_layer_adjustment Metal1 0.65
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
