# Clock tree

# keep tie cells off their neighbours (npc.2 beside o21ai_0 and and3_1)
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
