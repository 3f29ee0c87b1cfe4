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

# Delay cells that hold repair may use beside those it takes anyway
if { [info exists ::env(HOLD_DELAY_CELLS)] && $::env(HOLD_DELAY_CELLS) ne "" } {
  foreach cell $::env(HOLD_DELAY_CELLS) {
    unset_dont_use [get_lib_cells */$cell]
  }
}

switch $::env(ECO_KIND) {
  scan {
    # The scan_clk tree is matched at the clock tree step on placement
    # estimates, which read the partitions up to 53 ps early against the
    # top's registers once routed (u_module0 at the slow corner). In shift
    # mode an early partition fails output hold at the PHY ports, and the
    # hold buffers that mend it lengthen the same ports' paths in func. Each
    # partition that is early on the extracted routes gets whole delay
    # stages ahead of its scan_clk pin, to end at most half a stage off a
    # point SCAN_LEAD ps after the top's registers. A late partition fails
    # input hold at the PHY ports the same way (u_module2 and u_module3
    # came 32 and 29 ps after that point in release 1.1, which cost 409 hold
    # buffers on phy2_rx_data and phy3_rx_data), so it loses whole stages
    # of the scan tree ahead of its pin instead, down to the one that
    # drives the pin.
    source [file join [file dirname [info script]] adapter_tree_procs.tcl]
    set ::delay_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
    set ::row [ord::microns_to_dbu 0.27]
    set module_view $::env(MODULE_VIEWS)/d2d_module_$corner.lib
    set sample {}
    set index 0
    foreach pin [all_registers -rise_clock [get_clocks scan_clk] -edge_triggered -clock_pins] {
      if { [get_property [get_cells -of_objects $pin] is_macro] } continue
      if { $index % 10 == 0 } {
        lappend sample $pin
      }
      incr index
    }
    set top [mean_arrival $sample scan_clk ""]
    set stage_delay $::env(SCAN_STAGE_PS)

    # Delay stages of the scan tree next to a partition's pin, taken out
    # from the pin back; returns how many went. The first stage stays, so
    # that the pin keeps its driver beside it.
    proc remove_stages { partition count } {
      set pin [$partition findITerm scan_clk]
      set removed 0
      while { $removed < $count } {
        set net [$pin getNet]
        set stage [driver_of $net]
        if { $stage eq "NULL" || ![regexp {^scan_(delay|trim)_} [$stage getName]] \
          || [llength [$net getITerms]] != 2 } break
        set feed [[$stage findITerm A] getNet]
        set before [driver_of $feed]
        if { $before eq "NULL" || ![regexp {^scan_(delay|trim)_} [$before getName]] } break
        $stage setDoNotTouch 0
        $pin disconnect
        odb::dbInst_destroy $stage
        odb::dbNet_destroy $net
        $pin connect $feed
        incr removed
      }
      return $removed
    }

    follow_edits
    set added {}
    foreach inst [get_cells -filter "ref_name == d2d_module" *] {
      set name [get_full_name $inst]
      set pin [get_pins $name/scan_clk]
      set latency [expr { [arrival $pin scan_clk ""] + [internal_latency $module_view scan_clk [pin_slew $pin ""]] }]
      set count [expr { int(floor(($top + $::env(SCAN_LEAD) - $latency) / $stage_delay + 0.5)) }]
      if { $count < 0 } {
        set count [expr { -[remove_stages [instance $name] [expr { -$count }]] }]
      }
      puts [format "ECO scan: %s at %.1f ps against the top's %.1f ps, %+d stages" $name $latency $top $count]
      if { $count == 0 } continue
      lappend added $name $count
      if { $count < 0 } continue
      set iterm [[instance $name] findITerm scan_clk]
      lassign [$iterm getAvgXY] found x y
      insert_delay scan_trim_$name [$iterm getNet] [list $iterm] $count $x [expr { $y + [ord::microns_to_dbu 1.08] }]
    }
    if { [llength $added] } {
      follow_edits -detailed -extract_args [list -ext_model_file $platform/rcx_patterns.rules]
    }
    global_route -end_incremental
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
    foreach inst [get_cells -filter "ref_name == d2d_module" *] {
      set pin [get_pins [get_full_name $inst]/scan_clk]
      puts [format "ECO scan after: %s at %.1f ps" [get_full_name $inst] \
        [expr { [arrival $pin scan_clk ""] + [internal_latency $module_view scan_clk [pin_slew $pin ""]] }]]
    }
    puts [format "ECO scan after: top registers at %.1f ps" [mean_arrival $sample scan_clk ""]]
  }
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
  setup {
    # The flow's repair on the routed top works at both corners in one
    # session and aims at zero. Here the slow corner alone in func is
    # repaired towards SETUP_MARGIN ps, for the few paths that end far below
    # their peers (a single-drive flop on a long net to u_module3, +4.8 ps
    # against +63 ps for the next). The hold session that follows sees
    # shift mode, and the final report reads func hold at the fast corner.
    # Port buffers held, as in the repair after the clock tree
    set port_buffers {}
    foreach port [get_ports -filter "direction == input"] {
      foreach pin [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port] -filter "direction == input"] {
        set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
        if { $inst ne "NULL" && [string match BUF* [[$inst getMaster] getName]] && ![$inst isDoNotTouch] } {
          $inst setDoNotTouch 1
          lappend port_buffers $inst
        }
      }
    }
    repair_routed_timing -skip_hold -skip_design -setup_margin $::env(SETUP_MARGIN) \
      -extract_args [list -ext_model_file $platform/rcx_patterns.rules]
    foreach inst $port_buffers {
      $inst setDoNotTouch 0
    }
  }
  hold {
    # In shift mode a scan flop captures its SI pin, and the functional
    # paths into D pins and into the partitions' top-facing inputs are also
    # timed in func, where the func repair sees their setup at the slow
    # corner. Hold buffers put on them here, in a session that sees no func
    # setup, once took slow setup from +12 to -212 ps (1,345 buffers for 40
    # endpoints), so they are held out of this repair. The PHY inputs of the
    # partitions come straight from ports and stay in. Sign-off still times
    # every path in shift.
    set functional_pins {}
    foreach pin [all_registers -edge_triggered -data_pins] {
      if { [get_property $pin lib_pin_name] eq "D" } {
        lappend functional_pins $pin
      }
    }
    foreach inst [get_cells -filter "ref_name == d2d_module" *] {
      foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
        if { ![string match scan_* [get_property $pin lib_pin_name]] && ![string match phy_* [get_property $pin lib_pin_name]] } {
          lappend functional_pins $pin
        }
      }
    }
    # The registers behind the protocol and register inputs are not held
    # out: their func budgets of 800 and 1,960 ps leave those paths hundreds
    # of ps of setup, and held at 2 ps they kept the shift hold of
    # fdi_tx_data at +2.1 to +2.7 ps in the east layout and at +1.6 ps in
    # the south one, against a capture clock 45 to 49 ps after the mean
    # arrival that the ports' delays start from
    set protocol_ends {}
    foreach pin [get_fanout -from [get_ports {fdi_tx_data[*] fdi_tx_valid fdi_rx_ready reg_*}] -endpoints_only] {
      dict set protocol_ends [get_full_name $pin] 1
    }
    set functional_pins [lmap pin $functional_pins {
      if { [dict exists $protocol_ends [get_full_name $pin]] } continue
      set pin
    }]
    puts "ECO hold: [dict size $protocol_ends] endpoints of the protocol and register inputs repaired at the full margin"
    set_false_path -hold -to $functional_pins
    puts "ECO hold: [llength $functional_pins] functional data pins held out"
    repair_routed_timing -hold_margin $::env(HOLD_MARGIN) -skip_design \
      -extract_args [list -ext_model_file $platform/rcx_patterns.rules]

    # Then every path at a margin of 2 ps, which leaves the functional paths
    # only the delay that their own hold in shift needs
    unset_path_exceptions -hold -to $functional_pins
    repair_routed_timing -hold_margin 2 -skip_design \
      -extract_args [list -ext_model_file $platform/rcx_patterns.rules]
  }
  phy_hold {
    # The partitions' PHY inputs come from the ports through one input
    # buffer, and their func hold at FF rests on the flow's repair on the
    # extracted routes, at 5 ps in hand. On the east layout's trial
    # east-fix-3 that repair read +4.0 ps, and sign-off -1.2 ps on 53 of
    # them (phy1_rx_data[74] into u_module1). This session, in func at the
    # fast corner, repairs those endpoints alone at HOLD_MARGIN and holds
    # every other endpoint out.
    # The partitions count as registers, since their views have timing
    # checks, so their PHY pins are taken out of the register data pins
    set held {}
    foreach pin [all_registers -data_pins] {
      if { [get_property [get_property $pin instance] ref_name] eq "d2d_module" && \
           [string match phy_* [get_property $pin lib_pin_name]] } continue
      lappend held $pin
    }
    foreach inst [get_cells -filter "ref_name == d2d_module" *] {
      foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
        if { ![string match phy_* [get_property $pin lib_pin_name]] } {
          lappend held $pin
        }
      }
    }
    foreach inst [get_cells -hierarchical -filter "ref_name == fakeram_256x128" *] {
      foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
        lappend held $pin
      }
    }
    set_false_path -hold -to $held
    set_false_path -hold -to [all_outputs]
    puts "ECO PHY hold: [llength $held] endpoints and the output ports held out"
    repair_routed_timing -hold_margin $::env(HOLD_MARGIN) -skip_design \
      -extract_args [list -ext_model_file $platform/rcx_patterns.rules]
    unset_path_exceptions -hold -to $held
    unset_path_exceptions -hold -to [all_outputs]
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
