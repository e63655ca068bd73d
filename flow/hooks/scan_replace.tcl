# Scan flip-flops

# Every flip-flop becomes its scan twin of the same drive. Enable flops take
# sedfxtp, which keeps the enable mux inside the cell. SCE goes to scan_en, and
# SCD stays open until the chains are stitched after global placement.
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set twins {dfxtp sdfxtp dfrtp sdfrtp dfstp sdfstp edfxtp sedfxtp}
set swapped [dict create]

foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^sky130_fd_sc_hd__(e?df[a-z]*|dl[rx][a-z]*)_([0-9]+)$} $master -> kind size]} {
    continue
  }
  if {![dict exists $twins $kind]} {
    error "scan_replace: [$inst getName] ($master) has no scan twin"
  }
  set twin [[ord::get_db] findMaster sky130_fd_sc_hd__[dict get $twins $kind]_$size]
  if {$twin eq "NULL"} {
    error "scan_replace: the kit has no [dict get $twins $kind]_$size for [$inst getName]"
  }

  # note the connections and place, then rebuild the cell under its own name
  set name [$inst getName]
  set nets [dict create]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  set placed [$inst isPlaced]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SCE] connect $scan_enable
  if {$placed} {
    $scan setOrient $orient
    $scan setLocation {*}$location
    $scan setPlacementStatus $status
  }
  dict incr swapped "$master -> [$twin getName]"
}

# report the swap
set total 0
dict for {pair count} $swapped {
  puts "scan_replace: $count $pair"
  incr total $count
}
puts "scan_replace: $total flip-flops swapped, SCE on [$scan_enable getName]"
