# -----------------------------------------------------------------------------
# adapter_scan_order.tcl: top scan chains reordered by clock arrival
# -----------------------------------------------------------------------------

# The chains are stitched by location before the tree exists, so a link
# often joins two flops on different leaves of one tree, and the capturing
# flop's clock can arrive after the launching flop's. Once the tree is
# built, each run of flops between two lockup latches (or a chain end) is
# put in order of falling clock arrival at the fast corner, leaf by leaf.
# The first and last flop of each run stay, so every chain keeps its flops,
# its ends, its length and its lockup latches, and no run ends on another
# flop than before (no chain ends on a synchronizer's first stage). Spare
# flops are members like any other.

set block [ord::get_db_block]
set ::order_bin 5.0
set ::order_band 30.0

# =============================================================================
# Chains
# =============================================================================

proc scan_next { net } {
  set found {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } continue
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if { ([string match SDFH* $master_name] && $pin eq "SI") || ([string match DLL* $master_name] && $pin eq "D") } {
      lappend found $inst
    } elseif { [regexp {^(BUF|HB)} $master_name] } {
      lappend found {*}[scan_next [[$inst findITerm Y] getNet]]
    }
  }
  return $found
}

# Runs of flops, each a list of instances, over all chains
set runs {}
set chained 0
foreach bterm [$block getBTerms] {
  if { ![string match {scan_in*} [$bterm getName]] } continue
  set net [$bterm getNet]
  set run {}
  while { $net ne "NULL" } {
    set next [scan_next $net]
    if { [llength $next] != 1 } break
    set cell [lindex $next 0]
    if { [string match DLL* [[$cell getMaster] getName]] } {
      lappend runs $run
      set run {}
      set net [[$cell findITerm Q] getNet]
      continue
    }
    lappend run $cell
    incr chained
    set net [[$cell findITerm QN] getNet]
  }
  lappend runs $run
}
set flop_count [llength [lmap inst [$block getInsts] { if { ![string match SDFH* [[$inst getMaster] getName]] } continue; set inst }]]
if { $chained != $flop_count } {
  error "$chained of $flop_count scan flops found in the chains"
}

# =============================================================================
# Clock arrival at each flop
# =============================================================================

# Rising edge of whichever clock reaches the pin, midway between early and
# late, at the fast corner
proc flop_arrival { inst } {
  with_output_to_variable text { report_arrival -scene fast [get_pins [get_full_name [get_cells [$inst getName]]]/CLK] }
  if { ![regexp {\(\S+ \^\) r ([0-9.-]+):([0-9.-]+)} $text -> early late] } {
    error "no rising clock at [$inst getName]/CLK"
  }
  expr { ($early + $late) / 2.0 }
}

proc flop_place { inst } {
  $inst getLocation
}

proc distance { from to } {
  lassign $from x0 y0
  lassign $to x1 y1
  expr { abs($x1 - $x0) + abs($y1 - $y0) }
}

# Nearest first from a place, through a list of { place item } pairs
proc nearest_order { start items } {
  set order {}
  set here $start
  while { [llength $items] } {
    set best 0
    set best_distance 1e18
    for { set i 0 } { $i < [llength $items] } { incr i } {
      set length [distance $here [lindex $items $i 0]]
      if { $length < $best_distance } {
        set best $i
        set best_distance $length
      }
    }
    lassign [lindex $items $best] here item
    lappend order $item
    set items [lreplace $items $best $best]
  }
  return $order
}

# =============================================================================
# Order within each run
# =============================================================================

# The flops that share the first flop's leaf come first and those that
# share the last flop's leaf come last, next to the fixed ends. The other
# leaves go by bands of order_band um from the first flop towards the last,
# and in a band from the latest to the earliest in bins of order_bin ps,
# nearest first within a bin, the flops of a leaf nearest first. A link
# then has its capturing clock at most one bin after its launching clock,
# mostly on the same leaf, where only the leaf's wire differs. Only the
# links at the ends' leaves and between bands can have more. Without the
# bands the bins took a chain over the whole run several times, and 22
# links came out longer than 50 um (236 um at most), against 3 stitched by
# location; with bands of 30 um there were 6, and the chains' wire grew
# from 21.3 to 23.0 mm.
proc leaf_of { flop } {
  [[$flop findITerm CLK] getNet] getName
}

proc run_order { run } {
  set first [lindex $run 0]
  set last [lindex $run end]
  set head_leaf [leaf_of $first]
  set tail_leaf [leaf_of $last]
  set head {}
  set tail {}
  set leaves {}
  foreach flop [lrange $run 1 end-1] {
    set leaf [leaf_of $flop]
    if { $leaf eq $head_leaf } {
      lappend head [list [flop_place $flop] $flop]
    } elseif { $leaf eq $tail_leaf } {
      lappend tail [list [flop_place $flop] $flop]
    } else {
      dict lappend leaves $leaf $flop
    }
  }

  # Leaves by band and bin, each with its centre
  set y_first [lindex [flop_place $first] 1]
  set direction [expr { [lindex [flop_place $last] 1] < $y_first ? -1 : 1 }]
  set band_height [ord::microns_to_dbu $::order_band]
  set groups {}
  dict for { leaf flops } $leaves {
    set sum 0.0
    set x 0
    set y 0
    foreach flop $flops {
      set sum [expr { $sum + [flop_arrival $flop] }]
      lassign [flop_place $flop] flop_x flop_y
      incr x $flop_x
      incr y $flop_y
    }
    set count [llength $flops]
    set x [expr { $x / $count }]
    set y [expr { $y / $count }]
    set band [expr { int(floor($direction * ($y - $y_first) / double($band_height))) }]
    set bin [expr { int(floor($sum / $count / $::order_bin)) }]
    dict lappend groups [list $band $bin] [list [list $x $y] $flops]
  }

  set order [concat [list $first] [nearest_order [flop_place $first] $head]]
  set here [flop_place [lindex $order end]]
  foreach key [lsort -index 0 -integer [lsort -index 1 -integer -decreasing [dict keys $groups]]] {
    foreach flops [nearest_order $here [dict get $groups $key]] {
      set order [concat $order [nearest_order $here [lmap flop $flops { list [flop_place $flop] $flop }]]]
      set here [flop_place [lindex $order end]]
    }
  }
  set order [concat $order [lreverse [nearest_order [flop_place $last] $tail]] [list $last]]
  return $order
}

# =============================================================================
# Stitching again
# =============================================================================

set moved 0
set old_nets {}
set links_before 0
set links_after 0
foreach run $runs {
  if { [llength $run] < 4 } continue
  set order [run_order $run]
  if { [llength $order] != [llength $run] || [lsort $order] ne [lsort $run] } {
    error "reordered run of [llength $run] flops holds other flops"
  }
  foreach previous [lrange $run 0 end-1] flop [lrange $run 1 end] {
    if { [[$previous findITerm CLK] getNet] ne [[$flop findITerm CLK] getNet] } {
      incr links_before
    }
  }
  foreach previous [lrange $order 0 end-1] flop [lrange $order 1 end] {
    if { [[$previous findITerm CLK] getNet] ne [[$flop findITerm CLK] getNet] } {
      incr links_after
    }
    set si [$flop findITerm SI]
    set data [[$previous findITerm QN] getNet]
    if { [$si getNet] eq $data } continue
    lappend old_nets [[$si getNet] getName]
    $si disconnect
    $si connect $data
    incr moved
  }
}

# Buffers of the old links that drive nothing now
set removed 0
while { [llength $old_nets] } {
  set old_nets [lassign $old_nets name]
  set net [$block findNet $name]
  if { $net eq "NULL" || [llength [$net getBTerms]] } continue
  set driver NULL
  set loads 0
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if { $loads || $driver eq "NULL" || [$driver isDoNotTouch] || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]] } continue
  lappend old_nets [[[$driver findITerm A] getNet] getName]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  incr removed
}

puts "Scan order: $chained flops in [llength $runs] runs, $moved scan inputs moved, $removed buffers left idle removed,\
  links between leaves $links_before before and $links_after after"
