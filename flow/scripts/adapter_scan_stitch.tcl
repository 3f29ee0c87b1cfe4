# -----------------------------------------------------------------------------
# adapter_scan_stitch.tcl: top scan chains stitched by location
# -----------------------------------------------------------------------------

set block [ord::get_db_block]
set db    [ord::get_db]
set chain_count $::env(SCAN_CHAINS)
set first_port  $::env(SCAN_FIRST_PORT)

# =============================================================================
# Clock tree of each scan flop
# =============================================================================

# Each tree starts at its clock multiplexer in u_clocks and may pass buffers
# and inverters before the flops
set trees {
  clk_flit u_clocks/u_flit_mux/u_mux
  clk_link u_clocks/u_link_mux/u_mux
  clk_mgmt u_clocks/u_mgmt_mux/u_mux
}
set tree_of {}
foreach { tree root } $trees {
  set nets [list [[[$block findInst $root] findITerm Y] getNet]]
  while { [llength $nets] } {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } continue
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if { [string match SDFH* $master_name] && [[$iterm getMTerm] getName] eq "CLK" } {
        dict set tree_of [$inst getName] $tree
      } elseif { [regexp {^(BUF|INV|HB)} $master_name] } {
        foreach out [$inst getITerms] {
          if { [$out isOutputSignal] && [$out getNet] ne "NULL" } {
            lappend nets [$out getNet]
          }
        }
      }
    }
  }
}

set flops [lmap inst [$block getInsts] {
  if { ![string match SDFH* [[$inst getMaster] getName]] } continue
  set inst
}]
foreach flop $flops {
  if { ![dict exists $tree_of [$flop getName]] } {
    error "scan flop [$flop getName] is on none of the top's clock trees"
  }
}

# =============================================================================
# Chains by location
# =============================================================================

# Columns of equal flop count, west to east, one chain each. In a column the
# chain takes the clk_flit flops southward, the clk_link flops northward and
# the clk_mgmt flops southward again, in rows of 2 um that alternate
# direction, so it changes tree at most twice, each time at a lockup latch.
proc location { inst } {
  lassign [$inst getLocation] x y
  list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]
}

proc serpentine { flops southward } {
  set rows {}
  foreach flop $flops {
    lassign [location $flop] x y
    dict lappend rows [expr { int(floor($y / 2.0)) }] [list $x $flop]
  }
  set order {}
  set rows_sorted [lsort -integer [dict keys $rows]]
  if { $southward } {
    set rows_sorted [lreverse $rows_sorted]
  }
  set eastward 1
  foreach row $rows_sorted {
    set sorted [lsort -real -index 0 [dict get $rows $row]]
    if { !$eastward } {
      set sorted [lreverse $sorted]
    }
    lappend order {*}[lmap item $sorted { lindex $item 1 }]
    set eastward [expr { !$eastward }]
  }
  return $order
}

set by_x [lsort -real -index 0 [lmap flop $flops { list [lindex [location $flop] 0] $flop }]]
set total [llength $by_x]
set lockup_master [$db findMaster DLLx1_ASAP7_75t_R]

set lockups 0
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set port [expr { $first_port + $chain }]
  set first [expr { $chain * $total / $chain_count }]
  set last  [expr { ($chain + 1) * $total / $chain_count - 1 }]
  set column [lmap item [lrange $by_x $first $last] { lindex $item 1 }]

  set groups { clk_flit {} clk_link {} clk_mgmt {} }
  foreach flop $column {
    dict lappend groups [dict get $tree_of [$flop getName]] $flop
  }
  # A synchronizer's first stage must feed its second stage and nothing else
  # that the functional mode times: not the scan output port at a chain's
  # end, and not the lockup latch after the last flop of a tree's group,
  # whose input no case analysis masks as it masks a scan flop's SI
  # (crossings failed on u_clocks/u_mgmt_sync in adapter-route-7). The last
  # flop of the group that is no first stage moves to the group's end.
  set order {}
  foreach { tree southward } { clk_flit 1 clk_link 0 clk_mgmt 1 } {
    set group [serpentine [dict get $groups $tree] $southward]
    if { [llength $group] && [string match *first_stage* [[lindex $group end] getName]] } {
      set last [llength $group]
      while { [incr last -1] >= 0 && [string match *first_stage* [[lindex $group $last] getName]] } {}
      if { $last < 0 } {
        error "chain $chain: the $tree group holds only synchronizers' first stages"
      }
      set group [concat [lreplace $group $last $last] [list [lindex $group $last]]]
    }
    lappend order {*}$group
  }

  # Scan input to the first flop
  set scan_in_net [[$block findBTerm "scan_in\[$port\]"] getNet]
  [[lindex $order 0] findITerm SI] connect $scan_in_net

  # Flop to flop, through a lockup latch where the tree changes. The latch
  # opens on the low phase of the launching tree, so the capturing tree gets
  # half a period of hold margin.
  set previous [lindex $order 0]
  foreach flop [lrange $order 1 end] {
    set data [[$previous findITerm QN] getNet]
    if { [dict get $tree_of [$previous getName]] ne [dict get $tree_of [$flop getName]] } {
      set latch [odb::dbInst_create $block $lockup_master "scan_lockup_${port}_$lockups"]
      [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
      [$latch findITerm D] connect $data
      set data [odb::dbNet_create $block "scan_lockup_${port}_${lockups}_q"]
      [$latch findITerm Q] connect $data
      lassign [$previous getLocation] x y
      $latch setLocation $x $y
      $latch setPlacementStatus PLACED
      incr lockups
    }
    [$flop findITerm SI] connect $data
    set previous $flop
  }

  # Last flop to the scan output, whose tie cell goes
  set scan_out [$block findBTerm "scan_out\[$port\]"]
  set tied [$scan_out getNet]
  $scan_out disconnect
  foreach iterm [$tied getITerms] {
    set tie [$iterm getInst]
    if { ![string match TIELO* [[$tie getMaster] getName]] } {
      error "scan_out\[$port\] is driven by [$tie getName], not by a tie cell"
    }
    odb::dbInst_destroy $tie
  }
  odb::dbNet_destroy $tied
  $scan_out connect [[$previous findITerm QN] getNet]

  puts [format "Scan chain %d: %d flops (%d clk_flit, %d clk_link, %d clk_mgmt), ends at %s" \
    $port [llength $order] [llength [dict get $groups clk_flit]] [llength [dict get $groups clk_link]] \
    [llength [dict get $groups clk_mgmt]] [$previous getName]]
}
# The lockup latches join the supply nets
global_connect

puts "Scan stitching: $total flops in $chain_count chains, $lockups lockup latches"
