# -----------------------------------------------------------------------------
# adapter_post_cts.tcl: SRAM clocks, divider flops, matched top trees
# -----------------------------------------------------------------------------

# The top's four trees (its own clk_link registers, clk_flit, clk_mgmt and
# the partitions' clock pins) are built apart, and every pair of them meets
# at a crossing. After the tree the SRAMs join the flit tree, the divider
# flops move to the root of the link tree, and buffers ahead of each tree
# delay it until all arrive with the latest at the slow corner. A partition
# counts from its pin, plus the insertion delay of its own tree, which its
# timing view gives (max_clock_tree_path of clk_link). The partition has
# matched its half-rate tree to that link tree.

set block [ord::get_db_block]
set db    [ord::get_db]
set ::delay_master [$db findMaster BUFx4_ASAP7_75t_R]
set ::row [ord::microns_to_dbu 0.27]

source [file dirname [info script]]/adapter_tree_procs.tcl

# =============================================================================
# SRAM clock pins on the register tree
# =============================================================================

set flit_mux [instance u_clocks/u_flit_mux/u_mux]
set flit_root [output_net $flit_mux]

# Leaves of the flit tree: the nets at its registers' clock pins, each with
# the place of its driving buffer
set leaves {}
foreach pin [all_registers -clock [get_clocks clk_flit] -clock_pins] {
  set net_name [get_full_name [get_nets -of_objects $pin]]
  if { [dict exists $leaves $net_name] } continue
  set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  if { ![llength $driver] } continue
  set inst [$block findInst [get_full_name [get_cells -of_objects $driver]]]
  if { $inst eq "NULL" || ![string match BUF* [[$inst getMaster] getName]] } continue
  dict set leaves $net_name [list [$inst getLocation] $inst]
}
if { ![dict size $leaves] } {
  error "no buffered leaf on the clk_flit tree below [$flit_root getName]"
}

# Each SRAM gets a buffer of its own beside its clock pin, fed from the net
# ahead of the nearest leaf buffer. Hung on the leaf itself, three SRAMs and
# their wires on one leaf net gave its 33 registers a clock slew of 114 ps
# at the typical corner, against 60.
set sram_buffer_master [$db findMaster BUFx4f_ASAP7_75t_SL]
set sram_index 0
foreach entry $::sram_clock_pins {
  lassign $entry name old_net
  set pin [[instance $name] findITerm clk]
  lassign [$pin getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 1e18
  dict for { net_name leaf } $leaves {
    lassign [lindex $leaf 0] x y
    set distance [expr { abs($x - $pin_x) + abs($y - $pin_y) }]
    if { $distance < $best_distance } {
      set best $net_name
      set best_distance $distance
    }
  }
  set leaf_buffer [lindex [dict get $leaves $best] 1]
  set parent [[$leaf_buffer findITerm A] getNet]
  set buffer [odb::dbInst_create $block $sram_buffer_master sram_clock_buffer_$sram_index]
  set out [odb::dbNet_create $block sram_clock_buffer_${sram_index}_out]
  $out setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $out
  $pin connect $out
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  set_dont_touch [get_cells [$buffer getName]]
  puts [format "SRAM %s clock on its own buffer from %s, ahead of leaf %s %.1f um away" $name [$parent getName] $best [ord::dbu_to_microns $best_distance]]
  incr sram_index
}

# =============================================================================
# Divider flops at the root of the link tree
# =============================================================================

# flit_q and mgmt_q clock the flit and management trees through their
# multiplexers. Clocked at the root, they start those trees one link tree
# earlier, and the link registers are delayed instead. The path from the
# root to each tree is sped up with the fastest cells of its kind.
set link_mux [instance u_clocks/u_link_mux/u_mux]
set link_root [output_net $link_mux]
lassign [$link_mux getLocation] root_x root_y

set dividers {}
foreach { flop mux } { {u_clocks/flit_q$_DFF_P_} u_clocks/u_flit_mux/u_mux {u_clocks/mgmt_q$_DFF_P_} u_clocks/u_mgmt_mux/u_mux } {
  set flop [instance $flop]
  lappend dividers $flop
  [$flop findITerm CLK] disconnect
  [$flop findITerm CLK] connect $link_root
  $flop swapMaster [$db findMaster SDFHx4_ASAP7_75t_SL]
  set mux [instance $mux]
  $mux swapMaster [$db findMaster AO22x2_ASAP7_75t_SL]
  set inverter [[[$mux findITerm A1] getNet] getITerms]
  foreach iterm $inverter {
    if { [$iterm isOutputSignal] && [string match INV* [[[$iterm getInst] getMaster] getName]] } {
      [$iterm getInst] swapMaster [$db findMaster INVx4_ASAP7_75t_SL]
    }
  }
}
set divider_names [lmap flop $dividers { string map { \\ {} } [$flop getName] }]

# The link multiplexer on the root of the port's tree. The tree builder
# takes the multiplexer for one more sink of the port's net, beside the
# partitions' clock pins, and delays it to their insertion with a string of
# buffers (235 ps to the multiplexer in release 1.0, 274 ps in the first
# run of 1.1, where small buffers stood in the string). Every tree of the
# top starts behind that multiplexer, and the partitions were then matched
# up to the flit tree behind it: insertion reached 606 ps against 600 and
# the crossing skew between the partitions and clk_flit 109 ps against 100
# in flat timing. Fed from the root buffer of the port's tree instead, the
# top's trees start early, and the matching below delays whichever groups
# come first.
set bypassed 0
set port_net [[$block findBTerm clk_link] getNet]
set root_buffer ""
foreach iterm [$port_net getITerms] {
  if { [$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]] } {
    set root_buffer [$iterm getInst]
  }
}
if { $root_buffer eq "" } {
  error "no root buffer on the clk_link port's net"
}
set root_net [output_net $root_buffer]
foreach iterm [$link_mux getITerms] {
  if { ![$iterm isInputSignal] || [$iterm getNet] eq "NULL" } continue
  set net [$iterm getNet]
  if { $net eq $root_net } continue
  set driver [driver_of $net]
  if { $driver eq "NULL" || ![string match clkbuf_*_clk_link [$driver getName]] } continue
  $iterm disconnect
  $iterm connect $root_net
  incr bypassed
  # Buffers of the string that drive nothing now
  while { $driver ne "NULL" && ![llength [lmap load [[output_net $driver] getITerms] { if { [$load isOutputSignal] } continue; set load }]] } {
    set input_net [[$driver findITerm A] getNet]
    set dead_net [output_net $driver]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $dead_net
    set driver [driver_of $input_net]
    if { $driver ne "NULL" && ![string match clkbuf_*_clk_link [$driver getName]] } {
      set driver NULL
    }
  }
}
if { $bypassed != 1 } {
  error "the link multiplexer has $bypassed clock inputs on the port's tree, expected 1"
}
puts "Link multiplexer fed from [$root_buffer getName], the root of the clk_link port's tree"

# The flop behind a divider in its scan chain stays on the link tree, which
# now arrives one tree later, and the divider's output is a clock source that
# hold repair leaves alone. Each such link gets a lockup latch on the root
# clock, as the stitching gives every change of tree.
set lockup_master [$db findMaster DLLx1_ASAP7_75t_R]
set lockups 0
set root_loads $dividers
foreach flop $dividers {
  set data [[$flop findITerm QN] getNet]
  foreach iterm [$data getITerms] {
    if { [[$iterm getMTerm] getName] ne "SI" || [$iterm getInst] in $dividers } continue
    set latch [odb::dbInst_create $block $lockup_master scan_lockup_divider_$lockups]
    [$latch findITerm CLK] connect $link_root
    [$latch findITerm D] connect $data
    set latched [odb::dbNet_create $block scan_lockup_divider_${lockups}_q]
    [$latch findITerm Q] connect $latched
    $iterm disconnect
    $iterm connect $latched
    lassign [$flop getLocation] x y
    $latch setLocation $x [expr { $y + $::row }]
    $latch setPlacementStatus PLACED
    lappend root_loads $latch
    incr lockups
  }
}
global_connect
puts "Divider flops at the root of the link tree, $lockups lockup latches behind them"

# =============================================================================
# Groups of sinks
# =============================================================================

retime

# Every tenth register of a clock is enough for its mean arrival
proc register_sample { clock skip } {
  set pins {}
  set index 0
  foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
    set inst [get_cells -of_objects $pin]
    if { [get_property $inst is_macro] } continue
    if { [string map { \\ {} } [get_full_name $inst]] in $skip } continue
    if { $index % 10 == 0 } {
      lappend pins $pin
    }
    incr index
  }
  return $pins
}

set samples [dict create \
  clk_link [register_sample clk_link $divider_names] \
  clk_flit [register_sample clk_flit {}] \
  clk_mgmt [register_sample clk_mgmt {}]]

set partitions [lmap inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "d2d_module" } continue
  $inst getName
}]
set partitions [lsort $partitions]
set views [dict create slow $::env(MODULE_VIEWS)/d2d_module_slow.lib fast $::env(MODULE_VIEWS)/d2d_module_fast.lib]

proc latencies { corner } {
  upvar samples samples partitions partitions views views
  set found {}
  dict for { clock pins } $samples {
    dict set found $clock [mean_arrival $pins $clock $corner]
  }
  foreach name $partitions {
    set pin [get_pins $name/clk_link]
    dict set found $name [expr { [arrival $pin clk_link $corner] + \
      [internal_latency [dict get $views $corner] clk_link [pin_slew $pin $corner]] }]
  }
  return $found
}

# =============================================================================
# Delay ahead of the earlier trees
# =============================================================================

# Where each group's delay goes: the net that feeds it and its loads there
proc group_feed { group } {
  upvar link_root link_root root_loads root_loads block block tails tails
  if { [dict exists $tails $group] } {
    set net [dict get $tails $group]
    return [list $net [lmap iterm [$net getITerms] { if { [$iterm isOutputSignal] } continue; set iterm }]]
  }
  if { $group eq "clk_link" } {
    set loads [lmap iterm [$link_root getITerms] {
      if { [$iterm isOutputSignal] || [$iterm getInst] in $root_loads } continue
      set iterm
    }]
    return [list $link_root $loads]
  }
  if { $group in { clk_flit clk_mgmt } } {
    set mux [instance [dict get { clk_flit u_clocks/u_flit_mux/u_mux clk_mgmt u_clocks/u_mgmt_mux/u_mux } $group]]
    set net [output_net $mux]
    return [list $net [lmap iterm [$net getITerms] { if { [$iterm isOutputSignal] } continue; set iterm }]]
  }
  set pin [[instance $group] findITerm clk_link]
  return [list [$pin getNet] [list $pin]]
}

proc place_of { group } {
  if { $group in { clk_link clk_flit clk_mgmt } } {
    set mux [instance [dict get { clk_link u_clocks/u_link_mux/u_mux clk_flit u_clocks/u_flit_mux/u_mux clk_mgmt u_clocks/u_mgmt_mux/u_mux } $group]]
    return [$mux getLocation]
  }
  lassign [[[instance $group] findITerm clk_link] getAvgXY] found x y
  return [list $x [expr { $y + [ord::microns_to_dbu 0.54] }]]
}

set before [latencies slow]
puts "Tree match before: [join [lmap { group value } $before { format {%s %.1f} $group $value }] {, }]"

# The first round adds three quarters of the gap at a guessed stage delay,
# the later ones the rest at the delay measured per group
set stage_guess 30.0
set stages {}
set tails {}
set round 0
set current $before
while { $round < 3 } {
  set target [tcl::mathfunc::max {*}[dict values $current]]
  set added 0
  dict for { group latency } $current {
    set gap [expr { $target - $latency }]
    if { [dict exists $stages $group] && [dict get $stages $group] > 0 } {
      set per_stage [expr { max(10.0, ([dict get $before $group] < $latency ? ($latency - [dict get $before $group]) / [dict get $stages $group] : $stage_guess)) }]
    } else {
      set per_stage $stage_guess
    }
    set count [expr { int(floor(($round ? 1.0 : 0.75) * $gap / $per_stage + 0.25)) }]
    set count [expr { min($count, 16 - ([dict exists $stages $group] ? [dict get $stages $group] : 0)) }]
    if { $count <= 0 } continue
    lassign [group_feed $group] net loads
    lassign [place_of $group] x y
    set done [expr { [dict exists $stages $group] ? [dict get $stages $group] : 0 }]
    set name [string map { / _ } "clock_delay_${group}_r$round"]
    dict set tails $group [insert_delay $name $net $loads $count $x [expr { $y + ($done + 1) * $::row }]]
    dict incr stages $group $count
    incr added
  }
  if { !$added } break
  retime
  set current [latencies slow]
  puts "Tree match round $round: [join [lmap { group value } $current { format {%s %.1f} $group $value }] {, }]"
  incr round
}

# =============================================================================
# Both corners against clk_flit
# =============================================================================

# Matched at the slow corner alone, the other groups came out ahead of
# clk_flit at the fast corner by 40 to 60 ps, since the divider and the
# multiplexer ahead of clk_flit scale between corners unlike buffers: flat
# timing of adapter-route-7 read the crossing skew between u_module0 and
# clk_flit at 103.9 ps (SS) and 100.7 ps (FF) against 100, and clk_link to
# clk_flit at 76.6 ps (FF) against 80. Every crossing of the top is one with
# clk_flit, so each group that is ahead of it takes the number of further
# stages, at most three, that makes the larger of its two corners' gaps the
# smallest, as long as it stays no later than clk_flit at the slow corner.
# Without that bound one stage of about 40 ps on each partition put
# u_module0's register interface 7.1 ps short of setup at SS into the top's
# clk_flit registers (adapter-route-8).
proc stage_delay { corner } {
  set cells [lsort [lmap inst [[ord::get_db_block] getInsts] {
    if { ![string match clock_delay_* [$inst getName]] } continue
    $inst getName
  }]]
  foreach name $cells {
    if { ![catch { expr { [arrival [get_pins $name/Y] clk_link $corner] - [arrival [get_pins $name/A] clk_link $corner] } } delay] \
      && $delay > 0 } {
      return $delay
    }
  }
  return [dict get { slow 30.0 fast 16.0 } $corner]
}
# The estimate here reads each partition 14 to 24 ps closer to clk_flit at
# the slow corner than flat timing of adapter-route-9 did (the midpoints of
# the registers' arrivals there: partitions 492.1 to 497.9 ps, clk_flit
# 529.7 ps), so a group may come out up to late_allowance later than
# clk_flit by the estimate.
set ::late_allowance 25.0
set both [dict create slow [latencies slow] fast [latencies fast]]
set per_stage [dict create slow [stage_delay slow] fast [stage_delay fast]]
set extra {}
dict for { group latency } [dict get $both slow] {
  if { $group eq "clk_flit" } continue
  set gaps [lmap corner { slow fast } {
    expr { [dict get $both $corner clk_flit] - [dict get $both $corner $group] }
  }]
  set best 0
  set best_worst 1e9
  for { set count 0 } { $count <= 3 } { incr count } {
    if { [lindex $gaps 0] - $count * [dict get $per_stage slow] < -$::late_allowance } break
    set worst 0.0
    foreach corner { slow fast } gap $gaps {
      set worst [expr { max($worst, abs($gap - $count * [dict get $per_stage $corner])) }]
    }
    if { $worst < $best_worst - 0.5 } {
      set best $count
      set best_worst $worst
    }
  }
  puts [format "Tree match, both corners: %s behind clk_flit by %+.1f (slow) %+.1f (fast) ps, %d more stages" \
    $group {*}$gaps $best]
  if { $best == 0 } continue
  lassign [group_feed $group] net loads
  lassign [place_of $group] x y
  set done [expr { [dict exists $stages $group] ? [dict get $stages $group] : 0 }]
  set name [string map { / _ } "clock_delay_${group}_both"]
  dict set tails $group [insert_delay $name $net $loads $best $x [expr { $y + ($done + 1) * $::row }]]
  dict incr stages $group $best
  dict set extra $group $best
}
if { [dict size $extra] } {
  retime
}
puts [format "Tree match, both corners: stage %.1f ps (slow) %.1f ps (fast), stages added %s" \
  [dict get $per_stage slow] [dict get $per_stage fast] $extra]

# =============================================================================
# Delay ahead of the divided trees in shift mode
# =============================================================================

# In shift mode scan_clk enters the flit and management multiplexers
# directly, without the divider flop ahead of them, while the link tree and
# the partitions see it as in function. Each of those multiplexers gets the
# divider path as delay on its scan_clk input.
set scan_net [[$block findBTerm scan_clk] getNet]
# Held since the floorplan (adapter_post_pdn.tcl); freed while the delays
# are joined to it
$scan_net setDoNotTouch 0
if { [catch { expr { [arrival [get_pins u_clocks/u_flit_mux/u_mux/A1] clk_link slow] - \
  [arrival [get_pins {u_clocks/flit_q$_DFF_P_/CLK}] clk_link slow] } } divider_path] } {
  puts "Tree match: no divider path found ($divider_path), two stages assumed"
  set divider_path [expr { 2 * $stage_guess }]
}
set scan_stages [expr { int(round($divider_path / $stage_guess)) }]
foreach mux_name { u_clocks/u_flit_mux/u_mux u_clocks/u_mgmt_mux/u_mux } {
  set mux [instance $mux_name]
  lassign [$mux getLocation] x y
  insert_delay [string map { / _ } scan_delay_$mux_name] $scan_net [list [$mux findITerm B1]] $scan_stages \
    [expr { $x + [ord::microns_to_dbu 0.864] }] $y
}

detailed_placement
retime
puts [format "Tree match: divider path %.1f ps, %d scan_clk stages, delay stages %s" $divider_path $scan_stages $stages]
foreach corner { slow fast } {
  puts "Tree match at $corner: [join [lmap { group value } [latencies $corner] { format {%s %.1f} $group $value }] {, }]"
}

# =============================================================================
# Scan chains in order of clock arrival
# =============================================================================

source [file dirname [info script]]/adapter_scan_order.tcl
detailed_placement
retime

# =============================================================================
# Timing repair on the built tree
# =============================================================================

# scan_clk is held in mode func, so repair saw its bare net as a long
# constant wire and strung buffers along it to the partitions (the first
# partition's pin at 238 ps, the last at 580, from the port at the slow
# corner), ahead of the spine. The net is left to adapter_scan_tree.tcl.
$scan_net setDoNotTouch 1

source [file dirname [info script]]/post_cts.tcl
