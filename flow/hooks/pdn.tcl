# Power grid

# supplies
add_global_connection -net VPWR -inst_pattern .* -pin_pattern {^(VPWR|VPB|vccd1)$} -power
add_global_connection -net VGND -inst_pattern .* -pin_pattern {^(VGND|VNB|vssd1)$} -ground
global_connect
set_voltage_domain -name CORE -power VPWR -ground VGND

# core grid: met1 rails, met4 and met5 straps, the block's pins on met5
lassign $::env(PDN_MET5_STRAPS) strap_width strap_pitch strap_offset
define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width 1.6 -pitch 27.14 -offset 13.57
add_pdn_stripe -grid core -layer met5 -width $strap_width -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# SRAMs: met5 straps reach their met4 supply pins
set srams {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8}
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $srams -halo {2 2 2 2} \
  -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

# A turned SRAM has its met4 supply pins along its top and bottom edges,
# parallel to met5, where the core straps miss them. Lay one extra core strap
# right over a pin of each supply; the floorplan keeps one pin of each clear
# of the regular straps.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_bottom [expr {[[$block getCoreArea] yMin] / double($dbu)}]
set clearance [expr {$strap_width / 2.0 + 3.4 + 0.8}]
foreach inst [$block getInsts] {
  if {[lsearch $srams [[$inst getMaster] getName]] < 0} continue
  if {[$inst getOrient] ni {R90 R270 MXR90 MYR90}} continue
  foreach {pin net} {vccd1 VPWR vssd1 VGND} {
    set placed 0
    foreach geometry [[$inst findITerm $pin] getGeometries] {
      lassign $geometry layer box
      if {[$layer getName] ne "met4" || [$box dx] < [$box dy]} continue
      set center [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      set phase [expr {fmod($center - $core_bottom - $strap_offset, $strap_pitch / 2.0)}]
      if {$phase < 0} { set phase [expr {$phase + $strap_pitch / 2.0}] }
      if {$phase < $clearance || $strap_pitch / 2.0 - $phase < $clearance} continue
      add_pdn_stripe -grid core -layer met5 -width 1.6 -nets $net \
        -offset [expr {$center - $core_bottom}] -pitch 10000
      set placed 1
      break
    }
    if {!$placed} {
      error "pdn: [$inst getName] has no $pin pin clear of the met5 straps"
    }
  }
}
