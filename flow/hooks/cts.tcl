# Clock tree

# keep tie cells off their neighbours (npc.2 beside o21ai_0 and and3_1)
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Hold the SRAM clock pins off the tree while it is built. The tree builder
# puts macros on a tree of their own, clocked apart from the registers that
# capture their data. cts_repair.tcl gives each macro a leaf buffer at the
# depth of those registers. A macro behind a clock gate of its own is held off
# at the gate's clock pin, and the gate takes the leaf buffer.
global sram_clocks
set sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal]} continue
    if {![sta::is_clock [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]]} continue
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [string match sky130_fd_sc_hd__sdlclkp_* [[[$driver getInst] getMaster] getName]]} {
      set iterm [[$driver getInst] findITerm CLK]
      set net [$iterm getNet]
    }
    lappend sram_clocks [$inst getName] [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$net getName]
    $iterm disconnect
  }
}
puts "cts: [expr {[llength $sram_clocks] / 4}] SRAM clock pins held off the tree"
