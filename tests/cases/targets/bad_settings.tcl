set_routing_layers -signal Metal1-TopMetal1 -clock Metal1-Metal5
