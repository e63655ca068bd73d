# Global routing

# Reserve more of the lower layers for the detailed router. The placer would
# read these figures too, so they are set only here.
# With the clock trunks held to met4 and met5, met1 overflowed in 348 to 367
# places at 0.45 and at 0.3; 0.15 routed clean.
set_global_routing_layer_adjustment met1 0.15
set_global_routing_layer_adjustment met2 0.3
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1

# keep tie cells off their neighbours (npc.2 beside o21ai_0 and and3_1)
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
