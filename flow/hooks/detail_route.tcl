# Detailed routing around the clock trunks

# Route the trunks first, alone on the trunk layers (trunk_route.tcl), then
# hold them out of the main pass: their shapes become obstructions, widened
# by the rule's extra spacing, and their pins are disconnected.
# detail_route_release.tcl puts the trunks' wires and pins back. The shapes
# come from a Python session, which alone can walk a wire.
set hooks [file dirname [info script]]
set trunk_odb $::env(RESULTS_DIR)/5_2_trunks.odb
set trunk_def $::env(RESULTS_DIR)/5_2_trunks.def
set shapes_file $::env(RESULTS_DIR)/5_2_trunks.shapes
set grt_odb $::env(RESULTS_DIR)/5_1_grt_trunk_in.odb
write_db $grt_odb
exec env TRUNK_ODB=$grt_odb TRUNK_ODB_OUT=$trunk_odb TRUNK_DEF=$trunk_def \
  TRUNK_DRC=$::env(REPORTS_DIR)/5_2_trunks_drc.rpt \
  openroad -no_init -no_splash -exit -threads $::env(NUM_CORES) $hooks/trunk_route.tcl >@ stdout 2>@ stderr
exec openroad -no_init -no_splash -exit -threads 1 -python $hooks/trunk_shapes.py $trunk_odb $trunk_def $shapes_file \
  >@ stdout 2>@ stderr

source $hooks/trunk_hold.tcl
