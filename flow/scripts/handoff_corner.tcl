# Hand-off parasitics and timing model of one corner

set corner $::env(HANDOFF_CORNER)
set out $::env(HANDOFF_DIR)
read_db $::env(FINAL_ODB)
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
foreach lib $::env(HANDOFF_SRAM_LIBS) {
    read_liberty $lib
}

# extract with the kit's rules for the corner
# OpenRCX only warns where it finds no wires, so check that the SPEF was written.
set spef $out/ofdr_engine_$corner.spef
file delete $spef
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $::env(HANDOFF_RCX_RULES)
write_spef $spef
if {![file exists $spef]} {
    error "handoff: no parasitics extracted, as $::env(FINAL_ODB) has no detailed routing"
}
read_spef $spef

# Leave out the ports' driving cells, because write_timing_model would add
# the clock driver's delay to every arc of the model.
proc set_driving_cell {args} {}

# functional constraints on the built tree
# The SPEF is read again after the constraints, because OpenSTA times a load
# set after the parasitics wrongly until they are read anew.
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
set ::env(SIGNOFF_CORNER) $corner
unset -nocomplain ::env(SIGNOFF_ROLE)
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
read_spef $spef

# model
write_timing_model -library_name ofdr_engine_$corner -cell_name ofdr_engine $out/ofdr_engine_$corner.lib
report_worst_slack -max
report_worst_slack -min
