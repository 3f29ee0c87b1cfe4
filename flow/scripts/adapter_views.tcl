# -----------------------------------------------------------------------------
# adapter_views.tcl: top timing view, parasitics and abstract
# -----------------------------------------------------------------------------

# One corner per session (CORNER: slow, typical or fast), because with
# several corners loaded every view would get the slow clock-to-output. The
# slow session also writes the abstract and the routed netlist.

set platform    $::env(FLOW_HOME)/platforms/asap7
set corner      $::env(CORNER)
set view_dir    $::env(VIEW_DIR)
set constraints [file normalize [file dirname [info script]]/../../constraints]

set corner_tag [dict get { slow SS typical TT fast FF } $corner]
foreach file [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_{R,L,SL}VT_${corner_tag}_nldm_2*.lib*]] {
  read_liberty $file
}
read_liberty $::env(MODULE_VIEWS)/d2d_module_$corner.lib
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_db $::env(LAYOUT_DB)

# =============================================================================
# Parasitics
# =============================================================================

# Without -for_timing the timer, and with it the timing view, would see no
# wires from this extraction
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
if { $corner ne "typical" } {
  write_spef $view_dir/d2d_adapter_$corner.spef
}

# =============================================================================
# Constraints of both modes, without drivers
# =============================================================================

set ::abstract_views 1
set ::clock_tree_built 1
read_sdc $constraints/d2d_adapter_func.sdc
read_sdc $constraints/d2d_adapter_views.sdc
set_propagated_clock [all_clocks]

# =============================================================================
# Timing view
# =============================================================================

set lib_file $view_dir/d2d_adapter_$corner.lib
write_timing_model -library_name d2d_adapter_$corner -cell_name d2d_adapter $lib_file

set file [open $lib_file]
set text [read $file]
close $file
set related {}
foreach { match pin } [regexp -all -inline {related_pin\s*:\s*"?([A-Za-z_]+)} $text] {
  dict incr related $pin
}
foreach clock { clk_link scan_clk } {
  if { ![dict exists $related $clock] } {
    error "the $corner view has no arc related to $clock"
  }
}
puts "View $corner: $lib_file, arcs related to [join [lmap { pin count } $related { format "%s %d" $pin $count }] {, }]"

if { $corner ne "slow" } {
  exit
}

# =============================================================================
# Abstract and netlist
# =============================================================================

write_abstract_lef $view_dir/d2d_adapter.lef
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $view_dir/d2d_adapter.v
puts "View abstract: $view_dir/d2d_adapter.lef, netlist $view_dir/d2d_adapter.v"
