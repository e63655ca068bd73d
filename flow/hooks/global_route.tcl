# Global routing

# Route the clock nets on the signal layers here too. With met5 open to the
# clocks, the router also took it for signal nets at the chirp tables'
# SRAMs (run 7), whose routes then crossed the macros below. The trunks'
# guides are lifted to met4 and met5 afterwards (signal_guides.tcl).
set signal_layers $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $signal_layers -clock $signal_layers

# Reserve more of the lower layers for the detailed router. The placer would
# read these figures too, so they are set only here.
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1

# keep tie cells off their neighbours (npc.2 beside o21ai_0 and and3_1)
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
