# -----------------------------------------------------------------------------
# module_pins.tcl: partition pin placement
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

# Spreads ports evenly over a span of one edge at y, cycling through the layers
proc place_row { ports y from to layers } {
  set count [llength $ports]
  set pitch [expr { ($to - $from) / $count }]
  set slot 0
  foreach port $ports {
    set x [expr { $from + ($slot + 0.5) * $pitch }]
    set layer [lindex $layers [expr { $slot % [llength $layers] }]]
    place_pin -pin_name $port -layer $layer -location [list $x $y] -force_to_die_boundary
    incr slot
  }
}

# =============================================================================
# South edge: PHY lanes in order, valids at the centre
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
place_row $phy_ports 0.0 0.5 [expr { $width - 0.5 }] {M5 M3}

# =============================================================================
# North edge: top-facing ports in the west 60%, clocks at the centre
# =============================================================================

set centre [expr { $width / 2 }]
place_pin -pin_name clk_link -layer M5 -location [list [expr { $centre - 0.24 }] $height] -force_to_die_boundary
place_pin -pin_name scan_clk -layer M5 -location [list [expr { $centre + 0.24 }] $height] -force_to_die_boundary

set north_ports {}
foreach name { scan_in scan_out scan_en scan_mode rst_link_n rst_cfg_n
               cfg_req cfg_write cfg_addr cfg_wdata cfg_ack cfg_rdata } {
  lappend north_ports {*}[port_bits $name]
}
foreach rx_bit [port_bits half_rx_data] tx_bit [port_bits half_tx_data] {
  lappend north_ports $rx_bit $tx_bit
}
foreach name { half_rx_valid half_tx_valid half_tx_mode
               ctl_clk_en ctl_div_sync ctl_phase ctl_dsk_arm ctl_dsk_go ctl_dsk_seen ctl_dsk_err } {
  lappend north_ports {*}[port_bits $name]
}

# The clock pins split the row, so each side gets its share of the ports
set west_end  [expr { $centre - 0.8 }]
set east_from [expr { $centre + 0.8 }]
set east_end  [expr { 0.6 * $width - 0.2 }]
set west_span [expr { $west_end - 0.5 }]
set east_span [expr { $east_end - $east_from }]
set west_count [expr { round([llength $north_ports] * $west_span / ($west_span + $east_span)) }]
place_row [lrange $north_ports 0 [expr { $west_count - 1 }]] $height 0.5 $west_end {M5 M3}
place_row [lrange $north_ports $west_count end] $height $east_from $east_end {M5 M3}

set unplaced [lmap bterm [$block getBTerms] {
  if { [$bterm getFirstPinPlacementStatus] ne "NONE" } continue
  $bterm getName
}]
if { [llength $unplaced] } {
  error "ports without a place: [lrange $unplaced 0 9]"
}
