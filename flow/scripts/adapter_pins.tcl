# -----------------------------------------------------------------------------
# adapter_pins.tcl: top pin placement by side
# -----------------------------------------------------------------------------

# Needs the outline figures and the placed partitions of adapter_floorplan.tcl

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

# Spreads ports evenly over a span of a vertical edge at x, cycling layers.
# Away from the die's edge place_pin keeps the place as given, so each pin is
# put on the nearest track of its layer itself: off the tracks, the router
# left every wire into these pins off its grid.
proc adapter_place_column { ports x from to layers } {
  set pitch [expr { ($to - $from) / [llength $ports] }]
  set slot 0
  foreach port $ports {
    set layer [lindex $layers [expr { $slot % [llength $layers] }]]
    set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    lassign [$grid getGridPatternY 0] origin count step
    set y [ord::microns_to_dbu [expr { $from + ($slot + 0.5) * $pitch }]]
    set y [expr { $origin + round(double($y - $origin) / $step) * $step }]
    place_pin -pin_name $port -layer $layer -location [list $x [ord::dbu_to_microns $y]]
    incr slot
  }
}

# =============================================================================
# South edge: each PHY port right below its partition pin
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
      -location [list [um [expr { ([$box xMin] + [$box xMax]) / 2 }]] 0.0] -force_to_die_boundary
    incr phy_pins
  }
  incr module
}

# Link clock mid-south, in the clock channel between modules 1 and 2
set clock_x [expr { 2 * $partition_width + $clock_channel / 2 }]
place_pin -pin_name clk_link -layer M5 -location [list $clock_x 0.0] -force_to_die_boundary

# =============================================================================
# East edge of the arm, facing the notch: protocol side
# =============================================================================

# Transmit and receive bits alternate, so each bit slice of the datapath has
# its pins together. The handshakes sit in the middle.
set fdi_ports {}
foreach tx_bit [adapter_port_bits fdi_tx_data] rx_bit [adapter_port_bits fdi_rx_data] {
  lappend fdi_ports $tx_bit $rx_bit
}
set middle [expr { [llength $fdi_ports] / 2 }]
set fdi_ports [linsert $fdi_ports $middle fdi_tx_valid fdi_tx_ready fdi_rx_valid fdi_rx_ready fdi_phase]

# A pin on the inner edge lies just inside the arm, which place_pin allows away
# from the die boundary
adapter_place_column $fdi_ports [expr { $arm_width - 0.25 }] [expr { $notch_bottom + 0.5 }] [expr { $height - 0.5 }] {M4 M6}

# =============================================================================
# West edge of the arm: register port, resets and scan
# =============================================================================

# From south to north. The partitions' chains only pass through the top and
# run furthest, so they sit lowest, nearest the partitions, the farthest
# modules first. The register port, with the longest budget, sits highest.
set west_ports {}
set partition_chains [expr { [llength [adapter_port_bits scan_in]] - 8 }]
for { set module [expr { $partition_chains / 8 - 1 }] } { $module >= 0 } { incr module -1 } {
  for { set chain 0 } { $chain < 8 } { incr chain } {
    set bit [expr { 8 * $module + $chain }]
    lappend west_ports "scan_in\[$bit\]" "scan_out\[$bit\]"
  }
}
lappend west_ports scan_clk scan_mode scan_en rst_n rst_link_n rst_mgmt_n
for { set bit $partition_chains } { $bit < $partition_chains + 8 } { incr bit } {
  lappend west_ports "scan_in\[$bit\]" "scan_out\[$bit\]"
}
foreach name { reg_req reg_write reg_addr reg_wdata reg_ack reg_rdata reg_phase } {
  lappend west_ports {*}[adapter_port_bits $name]
}
set west_pitch [expr { ($height - $arm_bottom - 1.0) / [llength $west_ports] }]
set slot 0
foreach port $west_ports {
  set y [expr { $arm_bottom + 0.5 + ($slot + 0.5) * $west_pitch }]
  place_pin -pin_name $port -layer [lindex { M4 M6 } [expr { $slot % 2 }]] -location [list 0.0 $y] -force_to_die_boundary
  incr slot
}

set unplaced [lmap bterm [$block getBTerms] {
  if { [$bterm getFirstPinPlacementStatus] ne "NONE" || [$bterm getSigType] in { POWER GROUND } } continue
  $bterm getName
}]
if { [llength $unplaced] } {
  error "ports without a place: [lrange $unplaced 0 9]"
}
puts [format "Pins: %d PHY south, %d protocol on the arm's east edge, %d on the west edge" \
  $phy_pins [llength $fdi_ports] [llength $west_ports]]
