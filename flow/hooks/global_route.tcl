# Global routing

# Reserve more of the lower layers for the detailed router. The placer would
# read these figures too, so they are set only here.
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1

# keep tie cells off their neighbours (npc.2 beside o21ai_0 and and3_1)
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
