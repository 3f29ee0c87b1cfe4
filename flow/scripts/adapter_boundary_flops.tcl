# -----------------------------------------------------------------------------
# adapter_boundary_flops.tcl: partition input flops placed by partition
# -----------------------------------------------------------------------------

# In the east layout the crossing nets of u_module2 and u_module3 share the
# channel beside the notch. Left to the placer, the flops of u_module3's
# half_tx inputs stood about 100 um south of its pins, beside the flit logic
# that feeds them with a whole clk_flit period, and their weak drivers then
# missed the crossing into the partition by up to 185 ps at global route
# (adapter-east-grt-4). So the flop that drives each input of a partition
# whose name matches ADAPTER_BOUNDARY_PINS, with the buffers and inverters
# between it and the pin, is moved beside the pin, just inside the arm or
# the channel, and a flop that feeds several partitions beside the middle of
# their pins. Detailed placement legalizes them with the rest. The ctl_,
# cfg_ and rst_ flops stay where the placer puts them: moved as well, their
# own input paths, with a clk_link period or less, missed by up to 85 ps
# (adapter-east-grt-2 and -3).
set block [ord::get_db_block]

# The soft blockages of the channels have done their work once global
# placement ends, so they are taken off before the flops move. The legalizer
# shifts no cell into a soft blockage: with them in place, half the flops of
# u_module2 and u_module3 and their inverters left the channel and stood
# just below the notch's foot, in rows up to 99% full, where the crossing
# nets fan out west (release 3.1 run).
set soft_blockages 0
foreach blockage [$block getBlockages] {
  if { [$blockage isSoft] } {
    odb::dbBlockage_destroy $blockage
    incr soft_blockages
  }
}
puts "Boundary flops: $soft_blockages soft blockages taken off"

# The flop behind a net and the cells between, or "" for any other driver
proc boundary_driver { net } {
  set chain {}
  while { 1 } {
    set drivers [lmap iterm [$net getITerms] { if { ![$iterm isOutputSignal] } continue; $iterm getInst }]
    if { [llength $drivers] != 1 } { return "" }
    set driver [lindex $drivers 0]
    set master [[$driver getMaster] getName]
    if { [regexp {^(SDFH|DFF)} $master] } { return [list $driver $chain] }
    if { ![regexp {^(BUF|INV|HB)} $master] } { return "" }
    lappend chain $driver
    set net [[$driver findITerm A] getNet]
  }
}

# Each flop goes beside its pin, in one of ADAPTER_BOUNDARY_COLUMNS columns
# ADAPTER_BOUNDARY_PITCH um apart, taken in turn up the edge. In a single
# column beside the pins the rows there were 60 to 100% full, and the pins'
# own nets had to cross it. No flop stands within ADAPTER_BOUNDARY_MOUTH um
# of the south edge of its partition, where the clock channel's nets turn
# west round the corner of u_module2.
set columns [expr { [info exists ::env(ADAPTER_BOUNDARY_COLUMNS)] ? $::env(ADAPTER_BOUNDARY_COLUMNS) : 1 }]
set column_pitch [ord::microns_to_dbu [expr { [info exists ::env(ADAPTER_BOUNDARY_PITCH)] ? $::env(ADAPTER_BOUNDARY_PITCH) : 0 }]]
set mouth [ord::microns_to_dbu [expr { [info exists ::env(ADAPTER_BOUNDARY_MOUTH)] ? $::env(ADAPTER_BOUNDARY_MOUTH) : 0 }]]

set pins_of {}
set cells_of {}
set skipped 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "d2d_module" } continue
  set edge_x [[$inst getBBox] xMin]
  set floor_y [expr { [[$inst getBBox] yMin] + $mouth }]
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if { ![$iterm isInputSignal] || ![regexp "^($::env(ADAPTER_BOUNDARY_PINS))" $pin] } continue
    set found [boundary_driver [$iterm getNet]]
    if { $found eq "" } {
      incr skipped
      continue
    }
    lassign $found flop chain
    lassign [$iterm getAvgXY] ok x y
    set name [$flop getName]
    dict lappend pins_of $name [list $edge_x [expr { max($y, $floor_y) }]]
    set prior [expr { [dict exists $cells_of $name] ? [dict get $cells_of $name] : "" }]
    dict set cells_of $name [concat $prior $chain]
  }
}

set targets {}
dict for { name pins } $pins_of {
  set sum_y 0
  set edge_x inf
  foreach pin $pins {
    lassign $pin x y
    incr sum_y $y
    set edge_x [expr { min($edge_x, $x) }]
  }
  lappend targets [list $name $edge_x [expr { $sum_y / [llength $pins] }]]
}

set moved 0
set farthest 0
set rank 0
foreach target [lsort -integer -index 2 $targets] {
  lassign $target name edge_x target_y
  set flop [$block findInst $name]
  set column [expr { $rank % $columns }]
  incr rank
  set target_x [expr { $edge_x - [ord::microns_to_dbu 2.0] - [[$flop getMaster] getWidth] - $column * $column_pitch }]
  lassign [$flop getLocation] x y
  set farthest [expr { max($farthest, abs($x - $target_x) + abs($y - $target_y)) }]
  foreach cell [lsort -unique [concat [list $flop] [dict get $cells_of $name]]] {
    $cell setLocation $target_x $target_y
    incr moved
  }
}
puts [format "Boundary flops: %d flops driving partition inputs, with %d cells in all, moved beside their pins in %d columns, the farthest by %.1f um; %d inputs driven otherwise" \
  [dict size $pins_of] $moved $columns [ord::dbu_to_microns $farthest] $skipped]
