# -----------------------------------------------------------------------------
# adapter_eco.tcl: hold repair on the routed top, one corner and mode a session
# -----------------------------------------------------------------------------

# The flow repairs the routed top at both corners in one session, in mode
# func with scan_en free, and leaves two kinds of miss that sign-off finds:
#
# - design: scan_mode and scan_en are constant in every mode, and under
#   case analysis the repair reads no slew on their nets, where sign-off
#   reads the real one (a BUFx2 into u_module1/scan_mode, whose view gives
#   it 20 fF: 291 ps against 266). This session takes their case analysis
#   off, so that the design repair sees those nets, and repairs slew and
#   capacitance without hold.
# - hold: the scan_clk spine is built after the flow's repair, so no
#   repair has seen shift mode on its tree. This session repairs hold alone.
#
# Each session loads one corner (CORNER: slow, typical or fast) and one
# mode's constraints (CONSTRAINTS_SDC), repairs on the extracted routes
# (ECO_KIND design or hold, HOLD_MARGIN in ps), routes the changes and
# saves the routed database in place, ahead of the fillers.

set platform $::env(FLOW_HOME)/platforms/asap7
set corner   $::env(CORNER)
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
puts "ECO before ([file tail $::env(CONSTRAINTS_SDC)], $corner):"
report_worst_slack -min -digits 1
report_worst_slack -max -digits 1

switch $::env(ECO_KIND) {
  design {
    unset_case_analysis [get_ports { scan_mode scan_en }]
    with_output_to_variable text { report_check_types -max_slew -max_capacitance -violators }
    puts $text
    set nets {}
    foreach { line pin } [regexp -all -line -inline {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $text] {
      set net [get_full_name [get_nets -of_objects [get_pins $pin]]]
      if { $net ni $nets } {
        lappend nets $net
      }
    }
    puts "ECO design: [llength $nets] nets over a limit: [join $nets {, }]"
    if { [llength $nets] } {
      # The design repair would also take up every limit of its own on the
      # other nets (at one trial, 3,600 buffers and setup down from +20 to
      # +0.5 ps), so all other signal nets are held while it runs
      set block [ord::get_db_block]
      set freed {}
      foreach net [$block getNets] {
        if { [$net isSpecial] || [$net isDoNotTouch] || [$net getName] in $nets } continue
        $net setDoNotTouch 1
        lappend freed $net
      }
      repair_routed_timing -skip_hold \
        -extract_args [list -ext_model_file $platform/rcx_patterns.rules]
      foreach net $freed {
        $net setDoNotTouch 0
      }
    }
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
    report_check_types -max_slew -max_capacitance -violators
  }
  hold {
    repair_routed_timing -hold_margin $::env(HOLD_MARGIN) -skip_design \
      -extract_args [list -ext_model_file $platform/rcx_patterns.rules]
  }
  default {
    error "unknown ECO_KIND $::env(ECO_KIND)"
  }
}

extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
puts "ECO after ([file tail $::env(CONSTRAINTS_SDC)], $corner):"
report_worst_slack -min -digits 1
report_worst_slack -max -digits 1

write_db $::env(LAYOUT_DB)
