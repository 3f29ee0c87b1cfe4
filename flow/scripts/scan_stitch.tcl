# -----------------------------------------------------------------------------
# scan_stitch.tcl: scan chains stitched by location
# -----------------------------------------------------------------------------

set block [ord::get_db_block]
set db    [ord::get_db]
set chain_count $::env(SCAN_CHAINS)

# =============================================================================
# Clock tree of each scan flop
# =============================================================================

# Each tree starts at its clock multiplexer and may pass buffers and
# inverters before the flops.
set trees { clk_link u_link_mux/u_mux mod_half u_half_mux/u_mux }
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
    error "scan flop [$flop getName] is on neither clock tree"
  }
}

# =============================================================================
# Chains by location
# =============================================================================

# Columns of equal flop count, west to east, one chain each. In a column the
# chain runs south through the mod_half flops and back north through the
# clk_link flops, in rows of 2 um that alternate direction, so the chain
# changes trees once, at a lockup latch.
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
set port_buffer_master [$db findMaster BUFx2_ASAP7_75t_R]

set lockups 0
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set first [expr { $chain * $total / $chain_count }]
  set last  [expr { ($chain + 1) * $total / $chain_count - 1 }]
  set column [lmap item [lrange $by_x $first $last] { lindex $item 1 }]

  set half_flops {}
  set link_flops {}
  foreach flop $column {
    if { [dict get $tree_of [$flop getName]] eq "mod_half" } {
      lappend half_flops $flop
    } else {
      lappend link_flops $flop
    }
  }
  set order [concat [serpentine $half_flops 1] [serpentine $link_flops 0]]

  # The divider flop is clocked at the root of the link clock once the tree
  # is built, about 200 ps ahead of the registers around it, so it ends its
  # chain, where it launches into no other flop
  foreach flop $order {
    if { [string match {u_divider*half_q*} [$flop getName]] } {
      set order [concat [lsearch -all -inline -not -exact $order $flop] [list $flop]]
      break
    }
  }

  # A chain must not end on the first stage of a synchronizer
  if { [string match *first_stage* [[lindex $order end] getName]] } {
    set order [linsert [lrange $order 0 end-1] end-1 [lindex $order end]]
  }

  # Scan input to the first flop
  set scan_in_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  [[lindex $order 0] findITerm SI] connect $scan_in_net

  # Flop to flop, through a lockup latch where the tree changes. The latch
  # opens on the low phase of the launching tree, so the capturing tree gets
  # half a period of hold margin.
  set previous [lindex $order 0]
  foreach flop [lrange $order 1 end] {
    set data [[$previous findITerm QN] getNet]
    if { [dict get $tree_of [$previous getName]] ne [dict get $tree_of [$flop getName]] } {
      set latch [odb::dbInst_create $block $lockup_master "scan_lockup_$chain"]
      [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
      [$latch findITerm D] connect $data
      set data [odb::dbNet_create $block "scan_lockup_${chain}_q"]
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
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set tied [$scan_out getNet]
  $scan_out disconnect
  foreach iterm [$tied getITerms] {
    set tie [$iterm getInst]
    if { ![string match TIELO* [[$tie getMaster] getName]] } {
      error "scan_out\[$chain\] is driven by [$tie getName], not by a tie cell"
    }
    odb::dbInst_destroy $tie
  }
  odb::dbNet_destroy $tied

  # The last flop's output also feeds logic, so the port gets a buffer of
  # its own
  set port_buffer [odb::dbInst_create $block $port_buffer_master "scan_out_buffer_$chain"]
  set port_net [odb::dbNet_create $block "scan_out_buffer_${chain}_y"]
  [$port_buffer findITerm A] connect [[$previous findITerm QN] getNet]
  [$port_buffer findITerm Y] connect $port_net
  $scan_out connect $port_net
  lassign [$previous getLocation] x y
  $port_buffer setLocation $x $y
  $port_buffer setPlacementStatus PLACED

  puts [format "Scan chain %d: %d flops (%d mod_half, %d clk_link), ends at %s" \
    $chain [llength $order] [llength $half_flops] [llength $link_flops] [$previous getName]]
}
# The lockup latches and port buffers join the supply nets
global_connect

puts "Scan stitching: $total flops in $chain_count chains, $lockups lockup latches"
