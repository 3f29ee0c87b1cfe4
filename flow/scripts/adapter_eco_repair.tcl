# -----------------------------------------------------------------------------
# adapter_eco_repair.tcl: repair round on the cells an ECO touched
# -----------------------------------------------------------------------------

# One corner and one mode a session (CORNER, CONSTRAINTS_SDC), setup
# (REPAIR=setup, SETUP_MARGIN) or hold (REPAIR=hold, HOLD_MARGIN). Only the
# cells that the ECO added (TOUCHED patterns) and the cells on their nets may
# change; every other cell and net is held, and no cell of the start moves.

set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(CORNER)
set corner_tag [dict get { slow SS typical TT fast FF } $corner]
foreach file [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_{R,L,SL}VT_${corner_tag}_nldm_2*.lib*]] {
  read_liberty $file
}
read_liberty $::env(MODULE_VIEWS)/d2d_module_$corner.lib
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_db $::env(LAYOUT_DB)
source $platform/setRC.tcl
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing

set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]
puts "Repair before ([file tail $::env(CONSTRAINTS_SDC)], $corner):"
report_worst_slack -min -digits 1
report_worst_slack -max -digits 1

if { [info exists ::env(HOLD_DELAY_CELLS)] && $::env(HOLD_DELAY_CELLS) ne "" } {
  foreach cell $::env(HOLD_DELAY_CELLS) {
    unset_dont_use [get_lib_cells */$cell]
  }
}

# Touched: the added cells, and every cell on one of their signal nets
set block [ord::get_db_block]
set added {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  foreach pattern $::env(TOUCHED) {
    if { [string match $pattern $name] } {
      lappend added $inst
      break
    }
  }
}
if { ![llength $added] } {
  error "no cell matches $::env(TOUCHED)"
}
set free_nets {}
set free_insts {}
foreach inst $added {
  dict set free_insts $inst 1
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL" } continue
    dict set free_nets $net 1
    foreach other [$net getITerms] {
      dict set free_insts [$other getInst] 1
    }
  }
}

# Cells of the start stay in place, those beside the added cells included,
# which may only be resized
set added_set {}
foreach inst $added {
  dict set added_set $inst 1
}
set held_insts {}
foreach inst [$block getInsts] {
  if { [dict exists $added_set $inst] || [[$inst getMaster] getType] eq "CORE_SPACER" } continue
  if { [string match spare_* [$inst getName]] } continue
  set touch [expr { ![dict exists $free_insts $inst] && ![$inst isDoNotTouch] }]
  lappend held_insts [list $inst [$inst getPlacementStatus] $touch]
  if { $touch } {
    $inst setDoNotTouch 1
  }
  $inst setPlacementStatus LOCKED
}
set held_nets {}
foreach net [$block getNets] {
  if { [dict exists $free_nets $net] || [$net isSpecial] || [$net isDoNotTouch] } continue
  $net setDoNotTouch 1
  lappend held_nets $net
}
puts "Repair: [llength $added] added cells, [dict size $free_insts] cells and [dict size $free_nets] nets free"

switch $::env(REPAIR) {
  setup {
    repair_routed_timing -rounds 1 -skip_hold -setup_margin $::env(SETUP_MARGIN) \
      -extract_args [list -ext_model_file $platform/rcx_patterns.rules]
  }
  hold {
    repair_routed_timing -rounds 1 -skip_design -hold_margin $::env(HOLD_MARGIN) \
      -extract_args [list -ext_model_file $platform/rcx_patterns.rules]
  }
  default {
    error "unknown REPAIR $::env(REPAIR)"
  }
}

foreach held $held_insts {
  lassign $held inst status touch
  if { $touch } {
    $inst setDoNotTouch 0
  }
  $inst setPlacementStatus $status
}
foreach net $held_nets {
  $net setDoNotTouch 0
}

extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
puts "Repair after ([file tail $::env(CONSTRAINTS_SDC)], $corner):"
report_worst_slack -min -digits 1
report_worst_slack -max -digits 1

write_db $::env(LAYOUT_DB)
