# -----------------------------------------------------------------------------
# adapter_inject_eco.tcl: CRC error injection added to the routed top
# -----------------------------------------------------------------------------

# The change is additive. New scan flops take the register names of the
# resynthesized RTL, the mapped added logic (DELTA_NETLIST) reads existing
# registers by their QN nets, and two existing D pins get a gate ahead of
# them. No existing cell is moved or removed: the script fails if one is.

set platform $::env(FLOW_HOME)/platforms/asap7
foreach file [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_{R,L,SL}VT_SS_nldm_2*.lib*]] {
  read_liberty $file
}
read_liberty $::env(MODULE_VIEWS)/d2d_module_slow.lib
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_db $::env(LAYOUT_DB)
source $platform/setRC.tcl
set_extraction_rules_file $platform/rcx_patterns.rules

set block [ord::get_db_block]
set db [ord::get_db]

proc instance { name } {
  set inst [[ord::get_db_block] findInst $name]
  if { $inst eq "NULL" } {
    error "no instance $name"
  }
  return $inst
}

# Names of the flat database escape the hierarchy separator and brackets
proc escaped { name } {
  regsub -all {([/\[\]])} $name {\\\1} name
  return $name
}

proc pin_net { inst pin } {
  set net [[$inst findITerm $pin] getNet]
  if { $net eq "NULL" } {
    error "[$inst getName]/$pin is not connected"
  }
  return $net
}

# Locations of every cell at the start, fillers aside
set start_places {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] eq "CORE_SPACER" } continue
  dict set start_places [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}
puts "ECO inject: [dict size $start_places] cells at the start, fillers aside"

set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
puts "ECO inject before:"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
follow_edits

# =============================================================================
# Ports of the added logic
# =============================================================================

# Existing registers read by the added logic, by their QN nets
set readers {
  mgmt_reset_qn       {u_clocks/mgmt_reset_n$_DFF_P_}
  link_reset_qn       {u_clocks/link_reset_n$_DFF_P_}
  access_state_qn[0]  {u_regs/access_state[0]$_DFFE_PP_}
  access_state_qn[1]  {u_regs/access_state[1]$_DFFE_PP_}
  req_qn              {u_regs/req_q$_DFF_P_}
  write_qn            {u_regs/write_q$_DFF_P_}
  wdata4_qn           {u_regs/wdata_q[4]$_DFF_P_}
  link_enable_qn      {u_regs/link_enable$_DFFE_PP_}
  link_state_qn[0]    {u_link/link_state[0]$_DFF_P_}
  link_state_qn[1]    {u_link/link_state[1]$_DFF_P_}
  flit_good_qn        {u_rx/u_check/rx_flit_good$_DFF_P_}
  flit_type_qn[0]     {u_rx/u_check/rx_flit_type[0]$_DFFE_PP_}
  flit_type_qn[1]     {u_rx/u_check/rx_flit_type[1]$_DFFE_PP_}
  plan_store_qn       {u_tx/u_sched/plan_store$_DFF_P_}
  plan_second_qn      {u_tx/u_sched/plan_second$_DFF_P_}
  nak_sent_qn         {u_tx/u_sched/nak_sent$_DFF_P_}
}
for { set bit 2 } { $bit <= 15 } { incr bit } {
  lappend readers "addr_qn\[$bit\]" "u_regs/addr_q\[$bit\]\$_DFF_P_"
}

# Existing registers whose next state changes: old D net in, new D net out
set changed {
  {u_regs/reg_rdata[4]$_DFFE_PP_}  rdata4_old  rdata4_new
  {u_tx/half_tx_data[32]$_DFF_P_}  half32_old  half32_new
}

# New registers: name, port stem, and an existing register of the same
# clock near the logic that it serves
set new_registers {
  {u_regs/inject_request$_DFF_P_}      inject_request    {u_regs/link_enable$_DFFE_PP_}
  {u_regs/inject_armed_q$_DFF_P_}      inject_armed_m    {u_regs/reg_rdata[4]$_DFFE_PP_}
  {u_tx/inject_reset_n_q$_DFF_P_}      inject_reset      {u_tx/u_sched/nak_sent$_DFF_P_}
  {u_tx/inject_seen_q$_DFF_P_}         inject_seen       {u_tx/u_sched/nak_sent$_DFF_P_}
  {u_tx/active_q$_DFF_P_}              active            {u_tx/u_sched/plan_store$_DFF_P_}
  {u_tx/partner_active_q$_DFFE_PP_}    partner_active    {u_tx/u_sched/plan_store$_DFF_P_}
  {u_tx/inject_armed$_DFF_P_}          inject_armed      {u_tx/u_sched/plan_second$_DFF_P_}
  {u_tx/inject_candidate_q$_DFF_P_}    inject_candidate  {u_tx/u_sched/plan_second$_DFF_P_}
}
set register_master [$db findMaster SDFHx1_ASAP7_75t_R]

# =============================================================================
# Scan chains of the top
# =============================================================================

# Each of the top's own chains is traced back from its scan_out port. A new
# register goes into the shortest chain that holds registers of its clock,
# so the chains stay balanced, ahead of the register of that clock and chain
# nearest to where it is placed. The clock tree of a register is told by the
# root net named in its leaf net (clknet_leaf_N_ROOT), or by its clock net
# where that is no leaf.
proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] eq "INPUT" } {
      return $bterm
    }
  }
  error "net [$net getName] has no driver"
}

proc clock_tree { inst } {
  set name [[pin_net $inst CLK] getName]
  if { [regexp {^clknet_leaf_\d+_(.+)$} $name -> root] } {
    return $root
  }
  return $name
}

set chain_flops {}
set chain_length {}
foreach bterm [$block getBTerms] {
  if { ![regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> chain] } continue
  set net [$bterm getNet]
  set flops {}
  while 1 {
    set driver [driver_of $net]
    if { [string match *dbBTerm $driver] } break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [string match SDFH* $master] } {
      lappend flops $inst
      set input SI
    } elseif { [regexp {^(DLL|DHL)} $master] } {
      set input D
    } elseif { [regexp {^(BUF|HB)} $master] } {
      set input A
    } elseif { $master eq "d2d_module" } {
      set flops {}
      break
    } else {
      error "chain $chain passes through [$inst getName] ($master)"
    }
    set net [pin_net $inst $input]
  }
  if { ![llength $flops] } continue
  dict set chain_flops $chain $flops
  dict set chain_length $chain [llength $flops]
}
puts "ECO inject: chains [join [lmap { chain length } $chain_length { format %s:%d $chain $length }] { }]"

# =============================================================================
# New registers
# =============================================================================

set port_nets {}
set added {}
foreach { name stem anchor_name } $new_registers {
  if { [$block findInst $name] ne "NULL" } {
    error "$name exists already"
  }
  set home [instance $anchor_name]
  set tree [clock_tree $home]
  lassign [$home getLocation] home_x home_y
  set best {}
  foreach chain [lsort -integer [dict keys $chain_flops]] {
    set same [lmap flop [dict get $chain_flops $chain] {
      expr { [clock_tree $flop] eq $tree ? $flop : [continue] }
    }]
    if { ![llength $same] } continue
    if { [llength $best] && [dict get $chain_length $chain] >= [dict get $chain_length [lindex $best 0]] } continue
    set best [list $chain $same]
  }
  if { ![llength $best] } {
    error "no chain holds registers of the clock tree $tree"
  }
  lassign $best chain same
  set anchor ""
  set nearest 0
  foreach flop $same {
    lassign [$flop getLocation] x y
    set distance [expr { abs($x - $home_x) + abs($y - $home_y) }]
    if { $anchor eq "" || $distance < $nearest } {
      set anchor $flop
      set nearest $distance
    }
  }
  dict incr chain_length $chain
  set anchor_name [$anchor getName]
  set inst [odb::dbInst_create $block $register_master [escaped $name]]
  lappend added $inst
  set qn [odb::dbNet_create $block "eco_inject_${stem}_qn"]
  set d [odb::dbNet_create $block "eco_inject_${stem}_d"]
  [$inst findITerm QN] connect $qn
  [$inst findITerm D] connect $d
  [$inst findITerm CLK] connect [pin_net $home CLK]
  [$inst findITerm SE] connect [pin_net $home SE]

  # Into the chain ahead of the anchor, which keeps its clock's order
  set scan_in [pin_net $anchor SI]
  [$anchor findITerm SI] disconnect
  [$inst findITerm SI] connect $scan_in
  [$anchor findITerm SI] connect $qn

  $inst setLocation $home_x $home_y
  $inst setPlacementStatus PLACED
  dict set port_nets "${stem}_qn" $qn
  dict set port_nets "${stem}_d" $d
  puts [format "ECO inject: %s in chain %d ahead of %s, %.1f um from %s, clock %s" $name $chain $anchor_name \
    [expr { $nearest / 1000.0 }] [$home getName] [[pin_net $home CLK] getName]]
}

foreach { port name } $readers {
  dict set port_nets $port [pin_net [instance $name] QN]
}

foreach { name old_port new_port } $changed {
  set inst [instance $name]
  set old [pin_net $inst D]
  set new [odb::dbNet_create $block "eco_inject_$new_port"]
  [$inst findITerm D] disconnect
  [$inst findITerm D] connect $new
  dict set port_nets $old_port $old
  dict set port_nets $new_port $new
  puts "ECO inject: $name/D now behind the added logic, was [$old getName]"
}

# =============================================================================
# Added logic from its mapped netlist
# =============================================================================

set channel [open $::env(DELTA_NETLIST)]
set text [read $channel]
close $channel

set gates 0
foreach { cell master name pins } [regexp -all -inline {\n\s*(\w+_ASAP7_75t_\w+)\s+(\S+)\s*\(([^;]*)\);} $text] {
  set inst [odb::dbInst_create $block [$db findMaster $master] "eco_inject_gate[string trim $name _]"]
  if { $inst eq "NULL" } {
    error "cell $master of the added logic not found"
  }
  lappend added $inst
  incr gates
  set placed {}
  foreach { connection pin net } [regexp -all -inline {\.(\w+)\(([^()]*)\)} $pins] {
    set net [string trim $net]
    if { [dict exists $port_nets $net] } {
      set db_net [dict get $port_nets $net]
    } elseif { [regexp {^_\d+_$} $net] } {
      set db_net [$block findNet "eco_inject_net[string trim $net _]"]
      if { $db_net eq "NULL" } {
        set db_net [odb::dbNet_create $block "eco_inject_net[string trim $net _]"]
      }
    } else {
      error "net $net of the added logic is neither a port nor a wire"
    }
    [$inst findITerm $pin] connect $db_net
  }
}
if { $gates == 0 } {
  error "no cells read from $::env(DELTA_NETLIST)"
}
foreach { port net } $port_nets {
  if { [llength [$net getITerms]] < 2 } {
    error "port $port of the added logic left unconnected"
  }
}
puts "ECO inject: [expr { [llength $new_registers] / 3 }] registers, $gates gates of added logic"

# Each gate starts at the centre of the cells that it connects to, and the
# placement of follow_edits then takes it to the nearest gap
proc centre_of { inst } {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" } continue
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if { $cell eq $inst || ![$cell isPlaced] } continue
      lassign [$cell getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if { ![llength $xs] } {
    return {}
  }
  return [list [expr { int([tcl::mathop::+ {*}$xs] / [llength $xs]) }] [expr { int([tcl::mathop::+ {*}$ys] / [llength $ys]) }]]
}

foreach round {1 2 3} {
  foreach inst $added {
    if { [[$inst getMaster] getName] eq "SDFHx1_ASAP7_75t_R" } continue
    set centre [centre_of $inst]
    if { [llength $centre] } {
      $inst setLocation {*}$centre
      $inst setPlacementStatus PLACED
    }
  }
}

global_connect

# =============================================================================
# Placement and routing of the changes
# =============================================================================

# Cells of the start are locked, so that only the new cells move
set statuses {}
foreach name [dict keys $start_places] {
  set inst [$block findInst $name]
  dict set statuses $name [$inst getPlacementStatus]
  $inst setPlacementStatus LOCKED
}
set result [follow_edits -detailed -extract_args [list -ext_model_file $platform/rcx_patterns.rules]]
puts "ECO inject: $result"
global_route -end_incremental
foreach { name status } $statuses {
  [$block findInst $name] setPlacementStatus $status
}

# No cell of the start may have moved or gone
set moved 0
foreach { name place } $start_places {
  set inst [$block findInst $name]
  if { $inst eq "NULL" } {
    puts "ECO inject: $name was removed"
    incr moved
  } elseif { [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]] ne $place } {
    puts "ECO inject: $name moved or changed"
    incr moved
  }
}
if { $moved } {
  error "$moved cells of the start moved, changed or were removed"
}

foreach inst $added {
  lassign [$inst getLocation] x y
  puts [format "ECO inject cell: %s %s %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
    [expr { $x / 1000.0 }] [expr { $y / 1000.0 }]]
}

extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
puts "ECO inject after:"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
foreach inst [concat [lmap { name stem anchor } $new_registers { instance $name }] \
                     [lmap { name old new } $changed { instance $name }]] {
  set pin [sta::find_pin "[$inst getName]/D"]
  puts [format "ECO inject slack: %s setup %.1f hold %.1f" [$inst getName] \
    [get_property $pin slack_max] [get_property $pin slack_min]]
}

write_db $::env(OUT_DB)
