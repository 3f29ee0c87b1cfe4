# -----------------------------------------------------------------------------
# module_pins_east.tcl: partition pin placement, east layout
# -----------------------------------------------------------------------------

set block  [ord::get_db_block]
set die    [$block getDieArea]
set width  [ord::dbu_to_microns [$die xMax]]
set height [ord::dbu_to_microns [$die yMax]]

# Port bits of a bus in index order, or a single port
proc port_bits { name } {
  set block [ord::get_db_block]
  set bits {}
  foreach bterm [$block getBTerms] {
    set port [$bterm getName]
    if { $port eq $name } {
      return [list $port]
    }
    if { [regexp "^[string map {[ \\[ ] \\]} $name]\\\[(\[0-9\]+)\\\]\$" $port -> index] } {
      lappend bits [list $index $port]
    }
  }
  if { ![llength $bits] } {
    error "no port is named $name"
  }
  return [lmap bit [lsort -integer -index 0 $bits] { lindex $bit 1 }]
}

# Nearest track of a horizontal layer to y, in um
proc track_y { layer y } {
  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  lassign [$grid getGridPatternY 0] origin count step
  set y [ord::microns_to_dbu $y]
  ord::dbu_to_microns [expr { $origin + round(double($y - $origin) / $step) * $step }]
}

# Spreads ports evenly over a span of a vertical edge at x, from south to
# north, cycling through the layers. Each pin goes on a track of its layer,
# so the top's wires into it stay on their grid.
proc place_column { ports x from to layers } {
  set pitch [expr { ($to - $from) / [llength $ports] }]
  set slot 0
  foreach port $ports {
    set layer [lindex $layers [expr { $slot % [llength $layers] }]]
    set y [track_y $layer [expr { $from + ($slot + 0.5) * $pitch }]]
    place_pin -pin_name $port -layer $layer -location [list $x $y] -force_to_die_boundary
    incr slot
  }
}

# =============================================================================
# East edge: PHY lanes in order from the south, valids at the centre
# =============================================================================

set rx [port_bits phy_rx_data]
set tx [port_bits phy_tx_data]
set lanes [expr { [llength $rx] / 4 }]
set phy_ports {}
for { set lane 0 } { $lane < $lanes } { incr lane } {
  if { $lane == $lanes / 2 } {
    lappend phy_ports phy_rx_valid phy_tx_valid
  }
  lappend phy_ports {*}[lrange $rx [expr { 4 * $lane }] [expr { 4 * $lane + 3 }]]
  lappend phy_ports {*}[lrange $tx [expr { 4 * $lane }] [expr { 4 * $lane + 3 }]]
}
place_column $phy_ports $width 0.5 [expr { $height - 0.5 }] {M4 M6}

# =============================================================================
# West edge: top-facing ports in the south 60%, clocks at the centre
# =============================================================================

set centre [expr { $height / 2 }]
place_pin -pin_name clk_link -layer M4 -location [list 0.0 [track_y M4 [expr { $centre - 0.24 }]]] -force_to_die_boundary
place_pin -pin_name scan_clk -layer M4 -location [list 0.0 [track_y M4 [expr { $centre + 0.24 }]]] -force_to_die_boundary

set west_ports {}
foreach name { scan_in scan_out scan_en scan_mode rst_link_n rst_cfg_n
               cfg_req cfg_write cfg_addr cfg_wdata cfg_ack cfg_rdata } {
  lappend west_ports {*}[port_bits $name]
}
foreach rx_bit [port_bits half_rx_data] tx_bit [port_bits half_tx_data] {
  lappend west_ports $rx_bit $tx_bit
}
foreach name { half_rx_valid half_tx_valid half_tx_mode
               ctl_clk_en ctl_div_sync ctl_phase ctl_dsk_arm ctl_dsk_go ctl_dsk_seen ctl_dsk_err } {
  lappend west_ports {*}[port_bits $name]
}

# The clock pins split the column, so each side gets its share of the
# ports. The column starts 2.5 um above the south edge: in the top the south
# corner of u_module2 meets the west end of the clock channel, and with pins
# from 0.5 um the router left 30 violations in that corner.
set south_from 2.5
set south_end  [expr { $centre - 0.8 }]
set north_from [expr { $centre + 0.8 }]
set north_end  [expr { 0.6 * $height - 0.2 }]
set south_span [expr { $south_end - $south_from }]
set north_span [expr { $north_end - $north_from }]
set south_count [expr { round([llength $west_ports] * $south_span / ($south_span + $north_span)) }]
place_column [lrange $west_ports 0 [expr { $south_count - 1 }]] 0.0 $south_from $south_end {M4 M6}
place_column [lrange $west_ports $south_count end] 0.0 $north_from $north_end {M4 M6}

set unplaced [lmap bterm [$block getBTerms] {
  if { [$bterm getFirstPinPlacementStatus] ne "NONE" } continue
  $bterm getName
}]
if { [llength $unplaced] } {
  error "ports without a place: [lrange $unplaced 0 9]"
}
