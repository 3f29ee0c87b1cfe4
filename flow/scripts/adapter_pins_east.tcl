# -----------------------------------------------------------------------------
# adapter_pins_east.tcl: east layout's top pins by side
# -----------------------------------------------------------------------------

# Needs the outline figures and the placed partitions of adapter_floorplan_east.tcl

# Port bits of a bus in index order, or a single port
proc adapter_port_bits { name } {
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set port [$bterm getName]
    if { $port eq $name } {
      return [list $port]
    }
    set prefix "$name\["
    if { [string first $prefix $port] == 0 && [regexp {\[([0-9]+)\]$} $port -> index] } {
      lappend bits [list $index $port]
    }
  }
  if { ![llength $bits] } {
    error "no port is named $name"
  }
  lmap bit [lsort -integer -index 0 $bits] { lindex $bit 1 }
}

# Nearest track of a layer to a place (um), in x for a vertical layer
proc track_near { layer value axis } {
  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  if { $axis eq "x" } {
    lassign [$grid getGridPatternX 0] origin count step
  } else {
    lassign [$grid getGridPatternY 0] origin count step
  }
  set value [ord::microns_to_dbu $value]
  ord::dbu_to_microns [expr { $origin + round(double($value - $origin) / $step) * $step }]
}

# The arm's M5 straps (adapter_pdn.tcl: 0.12 um wide, 0.072 apart, 5.4 um
# pitch) would run into an M5 pin at the arm's edges, so a pin whose slot
# falls within 0.1 um of a strap pair goes on M3
proc pin_layer { x layers } {
  set phase [expr { fmod($x - $::env(ADAPTER_M5_OFFSET) + 5.4, 5.4) }]
  if { [lindex $layers 0] eq "M5" && ($phase > 5.24 || $phase < 0.352) } {
    return M3
  }
  return [lindex $layers 0]
}

# Spreads ports evenly along a horizontal edge at y, from x_from towards
# x_to (either way), cycling layers
proc adapter_place_row { ports y x_from x_to layers boundary } {
  set pitch [expr { ($x_to - $x_from) / [llength $ports] }]
  set slot 0
  foreach port $ports {
    set x [expr { $x_from + ($slot + 0.5) * $pitch }]
    set layer [pin_layer $x [lrange $layers [expr { $slot % [llength $layers] }] end]]
    set x [track_near $layer $x x]
    if { $boundary } {
      place_pin -pin_name $port -layer $layer -location [list $x $y] -force_to_die_boundary
    } else {
      place_pin -pin_name $port -layer $layer -location [list $x $y]
    }
    incr slot
  }
}

# =============================================================================
# East edge: each PHY port beside its partition pin
# =============================================================================

set phy_pins 0
set module 0
foreach partition $partitions {
  foreach iterm [$partition getITerms] {
    set pin [[$iterm getMTerm] getName]
    if { ![string match phy_* $pin] } continue
    set port [string map [list phy_ phy${module}_] $pin]
    set box [$iterm getBBox]
    set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
    place_pin -pin_name $port -layer [$layer getName] \
      -location [list $width [um [expr { ([$box yMin] + [$box yMax]) / 2 }]]] -force_to_die_boundary
    incr phy_pins
  }
  incr module
}

# Link clock mid-east, in the clock channel between modules 1 and 2
set clock_y [track_near M4 [expr { $core_bottom + 2 * $partition_height + $clock_channel / 2 }] y]
place_pin -pin_name clk_link -layer M4 -location [list $width $clock_y] -force_to_die_boundary

# =============================================================================
# North edge of the arm, facing the notch: protocol side
# =============================================================================

# Transmit and receive bits alternate, so each bit slice of the datapath has
# its pins together, bit 0 at the east end. The handshakes sit in the middle.
set fdi_ports {}
foreach tx_bit [adapter_port_bits fdi_tx_data] rx_bit [adapter_port_bits fdi_rx_data] {
  lappend fdi_ports $tx_bit $rx_bit
}
set middle [expr { [llength $fdi_ports] / 2 }]
set fdi_ports [linsert $fdi_ports $middle fdi_tx_valid fdi_tx_ready fdi_rx_valid fdi_rx_ready fdi_phase]
adapter_place_row $fdi_ports [expr { $notch_bottom - 0.25 }] [expr { $notch_east - 0.5 }] 0.5 {M5 M3} 0

# =============================================================================
# South edge of the arm: register port, resets and scan
# =============================================================================

# From east to west. The partitions' chains only pass through the top and
# run furthest, so they sit nearest the partitions, the farthest modules
# first. The register port, with the longest budget, sits furthest west.
set south_ports {}
set partition_chains [expr { [llength [adapter_port_bits scan_in]] - 8 }]
for { set module [expr { $partition_chains / 8 - 1 }] } { $module >= 0 } { incr module -1 } {
  for { set chain 0 } { $chain < 8 } { incr chain } {
    set bit [expr { 8 * $module + $chain }]
    lappend south_ports "scan_in\[$bit\]" "scan_out\[$bit\]"
  }
}
lappend south_ports scan_clk scan_mode scan_en rst_n rst_link_n rst_mgmt_n
for { set bit $partition_chains } { $bit < $partition_chains + 8 } { incr bit } {
  lappend south_ports "scan_in\[$bit\]" "scan_out\[$bit\]"
}
foreach name { reg_req reg_write reg_addr reg_wdata reg_ack reg_rdata reg_phase } {
  lappend south_ports {*}[adapter_port_bits $name]
}
adapter_place_row $south_ports 0.0 [expr { $arm_width - 0.5 }] 0.5 {M5 M3} 1

set unplaced [lmap bterm [$block getBTerms] {
  if { [$bterm getFirstPinPlacementStatus] ne "NONE" || [$bterm getSigType] in { POWER GROUND } } continue
  $bterm getName
}]
if { [llength $unplaced] } {
  error "ports without a place: [lrange $unplaced 0 9]"
}
puts [format "Pins: %d PHY east, %d protocol on the arm's north edge, %d on the south edge" \
  $phy_pins [llength $fdi_ports] [llength $south_ports]]
