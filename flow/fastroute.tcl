# Global routing layers and capacity

# TopMetal2 belongs to the chip grid.
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1

# Metal2 carries the cell pins and the SRAM pins, so it gets the largest
# reduction to keep detailed routing out of it where it can.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
set_global_routing_layer_adjustment TopMetal1 0.15
