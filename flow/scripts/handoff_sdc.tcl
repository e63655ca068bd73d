# Hand-off constraints of one mode

set mode $::env(HANDOFF_MODE)
read_db $::env(FINAL_ODB)
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
foreach lib $::env(HANDOFF_SRAM_LIBS) {
    read_liberty $lib
}
read_spef $::env(HANDOFF_SPEF)

# resolve the project's constraints on the built tree at the slow corner
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
set ::env(SIGNOFF_CORNER) ss_100C_1v60
unset -nocomplain ::env(SIGNOFF_ROLE)
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(HANDOFF_SDC_OUT)
