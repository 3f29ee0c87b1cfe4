# -----------------------------------------------------------------------------
# module_post_cts.tcl: link tree matched to the half-rate tree
# -----------------------------------------------------------------------------

# The half-rate registers are clocked through the divider flop and its clock
# multiplexer, about 170 ps at the slow corner, so their tree comes late
# against the link tree and every gearbox crossing sees that skew. The divider
# is moved to the root of the link clock, and buffers between that root and
# the link tree delay the link registers until both trees arrive together.
# scan_clk gets as much delay on its way into the half-rate multiplexer, so
# the two trees also arrive together in shift mode.

set block [ord::get_db_block]
set db    [ord::get_db]
set ::delay_master [$db findMaster BUFx4_ASAP7_75t_R]

proc instance { name } {
  set inst [[ord::get_db_block] findInst $name]
  if { $inst eq "NULL" } {
    error "no instance $name"
  }
  return $inst
}

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return NULL
}

# Mean latency of a clock's registers at a corner, in ps
proc mean_latency { clock corner } {
  set found [::clock_arrival::sinks $clock]
  ::clock_arrival::mean [dict get $found $corner]
}

# Rising arrival of the link clock at a pin, late, at the slow corner, in ps
proc link_arrival { pin } {
  with_output_to_variable text { report_arrival -scene slow $pin }
  if { ![regexp {\(clk_link \^\) r [0-9.-]+:([0-9.-]+)} $text -> late] } {
    error "no rising clk_link arrival at [get_full_name $pin]"
  }
  return $late
}

# Buffer between a net and the loads that it has taken over
proc insert_delay { name net loads x y } {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $::delay_master $name]
  set out [odb::dbNet_create $block ${name}_out]
  $out setSigType CLOCK
  foreach load $loads {
    $load disconnect
    $load connect $out
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $out
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $out
}

proc retime { } {
  set ::clock_tree_built 1
  read_sdc $::env(CONSTRAINTS_SDC)
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
}

# =============================================================================
# Divider at the root of the link clock
# =============================================================================

set link_mux [instance u_link_mux/u_mux]
set half_mux [instance u_half_mux/u_mux]
set root [[$link_mux findITerm Y] getNet]
set divider [instance {u_divider/half_q$_DFF_P_}]
set divider_out [[$divider findITerm QN] getNet]

[$divider findITerm CLK] disconnect
[$divider findITerm CLK] connect $root

# The divider, the inverter behind it and the half-rate multiplexer go beside
# the link multiplexer, and legalizing finds their rows
lassign [$link_mux getLocation] root_x root_y
set row [ord::microns_to_dbu 0.27]
set moved [list $divider $half_mux]
set divided_input ""
foreach iterm [$half_mux getITerms] {
  if { ![$iterm isInputSignal] || [$iterm getNet] eq "NULL" } continue
  set source [driver_of [$iterm getNet]]
  if { $source ne "NULL" && [[$source findITerm A] getNet] eq $divider_out } {
    lappend moved $source
    set divided_input [$iterm getMTerm]
  }
}
if { $divided_input eq "" } {
  error "the divider does not reach u_half_mux/u_mux through an inverter"
}
# The divider path is as much extra delay on every link register, so its
# cells get the fastest drive of their kind
foreach { inst master_name } [list $divider SDFHx4_ASAP7_75t_SL [lindex $moved 2] INVx4_ASAP7_75t_SL $half_mux AO22x2_ASAP7_75t_SL] {
  $inst swapMaster [$db findMaster $master_name]
}

set slot 1
foreach inst $moved {
  $inst setLocation $root_x [expr { $root_y + $slot * $row }]
  incr slot
}

# =============================================================================
# Delay ahead of the link tree
# =============================================================================

retime
set divider_pin [get_pins -of_objects [get_cells [$divider getName]] -filter "name == CLK"]
set half_input [get_pins u_half_mux/u_mux/[$divided_input getName]]
set divider_path [expr { [link_arrival $half_input] - [link_arrival $divider_pin] }]

set tail $root
set gap [expr { [mean_latency mod_half slow] - [mean_latency clk_link slow] }]
set gaps [list $gap]
set stages 0
while { $gap > 0 && $stages < 12 } {
  set loads [lmap iterm [$tail getITerms] {
    if { [$iterm isOutputSignal] || [$iterm getInst] eq $divider } continue
    set iterm
  }]
  set tail [insert_delay link_delay_$stages $tail $loads $root_x [expr { $root_y - ($stages + 1) * $row }]]
  incr stages
  retime
  set next [expr { [mean_latency mod_half slow] - [mean_latency clk_link slow] }]

  # The last stage is kept only if it brings the trees closer
  if { -$next > $gap } {
    set buffer [instance link_delay_[expr { $stages - 1 }]]
    set input [[$buffer findITerm A] getNet]
    foreach iterm [$tail getITerms] {
      if { [$iterm isOutputSignal] } continue
      $iterm disconnect
      $iterm connect $input
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $tail
    set tail $input
    incr stages -1
    retime
    break
  }
  set gap $next
  lappend gaps $gap
}
set stage_delay [expr { $stages ? ([lindex $gaps 0] - $gap) / $stages : 40.0 }]

# =============================================================================
# Delay ahead of the half-rate tree in shift mode
# =============================================================================

# In shift mode scan_clk reaches the link tree through the multiplexer and
# the delay above, and the half-rate tree through its own multiplexer. The
# half-rate branch gets the delay of the divider path instead.
set scan_net [[$block findBTerm scan_clk] getNet]
set scan_input ""
foreach iterm [$half_mux getITerms] {
  if { [$iterm getNet] eq $scan_net } {
    set scan_input $iterm
  }
}
if { $scan_input eq "" } {
  error "scan_clk does not reach u_half_mux/u_mux"
}
lassign [$half_mux getLocation] half_x half_y
set scan_stages [expr { round($divider_path / $stage_delay) }]
set scan_tail $scan_net
for { set stage 0 } { $stage < $scan_stages } { incr stage } {
  set scan_tail [insert_delay scan_half_delay_$stage $scan_tail [list $scan_input] \
    [expr { $half_x + ($stage + 1) * [ord::microns_to_dbu 0.432] }] $half_y]
}

foreach inst [$block getInsts] {
  if { [string match link_delay_* [$inst getName]] || [string match scan_half_delay_* [$inst getName]] } {
    set_dont_touch [get_cells [$inst getName]]
  }
}
detailed_placement
retime

puts [format "Tree match: divider path %.1f ps, %d link delay stages of %.1f ps, half-rate less link %s ps, %d scan_clk stages" \
  $divider_path $stages $stage_delay [join [lmap value $gaps { format %.1f $value }] " > "] $scan_stages]
foreach corner { slow fast } {
  puts [format "Tree match at %s: clk_link %.1f ps, mod_half %.1f ps" $corner \
    [mean_latency clk_link $corner] [mean_latency mod_half $corner]]
}

# =============================================================================
# Timing repair on the built tree
# =============================================================================

source [file dirname [info script]]/post_cts.tcl
