# -----------------------------------------------------------------------------
# adapter_worst_paths.tcl: worst placed paths per clock, start and end
# -----------------------------------------------------------------------------

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach file [glob $lib_dir/asap7sc7p5t_*_{R,L,SL}VT_SS_nldm_2*.lib*] {
  read_liberty $file
}
foreach file $::env(MACRO_LIBS) {
  read_liberty $file
}
read_db $::env(LAYOUT_DB)
read_sdc $::env(CONSTRAINTS_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

# Register paths of each clock, then paths to the ports and partition pins
set out [open $::env(REPORT_DIR)/worst_paths.rpt w]
foreach clock { clk_link clk_flit clk_mgmt } {
  puts $out "$clock, register paths"
  set ends {}
  foreach pin [all_registers -clock $clock -data_pins] {
    if { ![get_property [get_cells -of_objects $pin] is_macro] } { lappend ends $pin }
  }
  with_output_to_variable text {
    report_checks -path_delay max -to $ends -group_path_count 12 -endpoint_path_count 1 -format summary -digits 1
  }
  puts $out $text
}
puts $out "ports and partition pins, functional mode"
with_output_to_variable text {
  report_checks -path_delay max -to [concat [all_outputs] [get_pins -hierarchical u_module*/*]] -group_path_count 12 \
    -endpoint_path_count 1 -format summary -digits 1
}
puts $out $text
close $out
