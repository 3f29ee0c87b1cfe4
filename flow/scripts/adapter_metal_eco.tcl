# -----------------------------------------------------------------------------
# adapter_metal_eco.tcl: spare-cell rewiring of the routed top
# -----------------------------------------------------------------------------

set platform $::env(FLOW_HOME)/platforms/asap7
foreach file [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_{R,L,SL}VT_SS_nldm_2*.lib*]] {
  read_liberty $file
}
read_liberty $::env(MODULE_VIEWS)/d2d_module_slow.lib
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_db $::env(LAYOUT_DB)
source $platform/setRC.tcl
set_extraction_rules_file $platform/rcx_patterns.rules

set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

proc find_instance { name } {
  set inst [$::block findInst $name]
  if { $inst eq "NULL" } {
    set inst [$::block findInst [string map { / \\/ [ \\[ ] \\] } $name]]
  }
  if { $inst eq "NULL" } {
    error "no instance $name"
  }
  return $inst
}

proc find_iterm { reference } {
  set cut [string last / $reference]
  set inst [find_instance [string range $reference 0 [expr { $cut - 1 }]]]
  set iterm [$inst findITerm [string range $reference [expr { $cut + 1 }] end]]
  if { $iterm eq "NULL" } {
    error "no pin $reference"
  }
  return $iterm
}

# =============================================================================
# Start state
# =============================================================================

# Every cell is fixed for the session, so that routing can move none, and
# its place, orientation and master are kept to compare at the end
set start {}
set status {}
foreach inst [$block getInsts] {
  dict set start [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
  dict set status [$inst getName] [$inst getPlacementStatus]
  $inst setPlacementStatus FIRM
}

# =============================================================================
# Connections
# =============================================================================

# Every source is read before the first change
set edits {}
set file [open $::env(REWIRE_TABLE)]
while { [gets $file line] >= 0 } {
  set line [string trim $line]
  if { $line eq "" || [string index $line 0] eq "#" } continue
  lassign $line name pin target
  set iterm [[find_instance $name] findITerm $pin]
  if { $iterm eq "NULL" } {
    error "no pin $name/$pin"
  }
  if { $target eq "-" } {
    set net ""
  } elseif { [string first / $target] >= 0 } {
    set net [[find_iterm $target] getNet]
    if { $net eq "NULL" } {
      error "$target is on no net"
    }
  } else {
    set net $target
  }
  lappend edits [list $iterm $net $name/$pin]
}
close $file

follow_edits

# The spares are dont_touch, which also bars their pins: each is released
# for its edit and held again after it
set touched {}
set lost {}
set created 0
foreach edit $edits {
  lassign $edit iterm net label
  set inst [$iterm getInst]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if { $old ne "NULL" } {
    dict set touched [$old getName] 1
    dict set lost [$old getName] 1
    $iterm disconnect
  }
  if { $net eq "" } {
    $inst setDoNotTouch $held
    continue
  }
  if { [string match eco21_* $net] } {
    set name $net
    set net [$block findNet $name]
    if { $net eq "NULL" } {
      set net [odb::dbNet_create $block $name]
      incr created
    }
  }
  $iterm connect $net
  dict set touched [$net getName] 1
  $inst setDoNotTouch $held
}

# Nets left without pins go; the others lose their wires to be routed again
set rerouted {}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if { [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0 } {
    if { [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
    odb::dbNet_destroy $net
    puts "Metal ECO: net $name left without pins, removed"
    continue
  }
  # A net that only gains pins may keep its wire (ECO_KEEP_WIRES), so that
  # only the branches to the new pins are drawn
  set keep [expr { [info exists ::env(ECO_KEEP_WIRES)] && $::env(ECO_KEEP_WIRES) && ![dict exists $lost $name] }]
  if { [$net getWire] ne "NULL" && !$keep } {
    odb::dbWire_destroy [$net getWire]
  }
  lappend rerouted $name
}
puts "Metal ECO: [llength $edits] pins rewired, $created nets created, [llength $rerouted] nets to route"

# =============================================================================
# Routing
# =============================================================================

# Each layer that a new wire touches is a mask to make again, so the ECO's
# nets may be held to the lower layers (ECO_TOP_LAYER)
if { [info exists ::env(ECO_TOP_LAYER)] && $::env(ECO_TOP_LAYER) ne "" } {
  set_net_routing -layers M2-$::env(ECO_TOP_LAYER) [get_nets $rerouted]
}
set result [follow_edits -detailed -extract_args [list -ext_model_file $platform/rcx_patterns.rules]]
global_route -end_incremental
puts "Metal ECO route: $result"

# =============================================================================
# Checks
# =============================================================================

set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $start $name] } {
    puts "Metal ECO: added cell $name"
    incr moved
    continue
  }
  if { [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]] ne [dict get $start $name] } {
    puts "Metal ECO: cell $name changed"
    incr moved
  }
  $inst setPlacementStatus [dict get $status $name]
}
if { [llength [$block getInsts]] != [dict size $start] } {
  puts "Metal ECO: [expr { [dict size $start] - [llength [$block getInsts]] }] cells removed"
  incr moved
}
if { $moved } {
  error "the ECO changed $moved cells"
}
puts "Metal ECO: every cell in its place, [dict size $start] cells"

extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
puts "Metal ECO timing ([file tail $::env(CONSTRAINTS_SDC)], slow):"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
foreach name $rerouted {
  puts "Metal ECO net $name"
}

write_db $::env(OUT_DB)
