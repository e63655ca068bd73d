# Clock insertion delay and skew of one corner

set corner $::env(HANDOFF_CORNER)
set out $::env(HANDOFF_DIR)
read_db $::env(FINAL_ODB)
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
foreach lib $::env(HANDOFF_SRAM_LIBS) {
    read_liberty $lib
}
read_spef $out/ofdr_engine_$corner.spef

# functional constraints on the built tree, with the grade's derates
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
set ::env(SIGNOFF_CORNER) $corner
unset -nocomplain ::env(SIGNOFF_ROLE)
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
read_spef $out/ofdr_engine_$corner.spef

# report every clock at the registers and the SRAM clock pins
foreach clock {core_clk smp_clk ring_clk} {
    set sinks [llength [all_registers -clock $clock -clock_pins]]
    puts "handoff clocks: $clock at $corner, $sinks clock pins"
}
puts "handoff clocks: with the grade's derates"
report_clock_latency -digits 3
report_clock_skew -setup -digits 3
report_clock_skew -hold -digits 3

# Report the latency again without derates, as the chip balances its tree.
# report_clock_skew crashes once the derates are unset, so it is left out.
unset_timing_derate
puts "handoff clocks: without derates"
report_clock_latency -digits 3
