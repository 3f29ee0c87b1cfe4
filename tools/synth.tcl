# -----------------------------------------------------------------------------
# synth.tcl: gatesyn synthesis of one level, mixed Vt
# -----------------------------------------------------------------------------
# gatesyn tools/synth.tcl TOP OUT_DIR SDC THREADS [MACRO_LIB ..]

lassign $argv top out_dir sdc threads
set macro_libs [lrange $argv 4 end]
set platform $::env(FLOW_HOME)/platforms/asap7
file mkdir $out_dir

# Libraries, slow corner
set libs {}
foreach vt {R L SL} {
  foreach group {AO INVBUF OA SIMPLE} {
    lappend libs {*}[glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib.gz]
  }
  lappend libs $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
}

# Small drives crowd the pin tracks, DFFHQx4 has no scan twin, and the scan
# flops, clock gates and latches are placed only by the flow or the RTL.
set dont_use {
  *x1p*_ASAP7* *xp*_ASAP7*
  SDF* ICG* DHL* DLL*
  DFFHQx4* DFFLQ* DFFASRHQN*
}
read_liberty -dont_use $dont_use {*}$libs {*}$macro_libs
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

# Design
set rtl [file normalize [file dirname [info script]]/../rtl]
if { [info exists ::env(SYNTH_RTL)] && $::env(SYNTH_RTL) ne "" } {
  set rtl [file normalize $::env(SYNTH_RTL)]
}
set sources [glob $rtl/common/d2d_pkg.sv]
if { $top eq "d2d_crc16" } {
  lappend sources $rtl/common/d2d_crc16.sv
  read_rtl -top $top $sources
} elseif { $top eq "d2d_module" } {
  foreach file [lsort [glob $rtl/common/*.sv]] {
    if { $file ni $sources } { lappend sources $file }
  }
  lappend sources {*}[lsort [glob $rtl/module/*.sv]]
  read_rtl -top $top $sources
} else {
  # The CRC units come as the fixed netlist of their own run (CRC_NETLIST),
  # so that a change of the top's text leaves their cells as they are.
  # CRC_IN_PLACE builds them inside this run instead, as release 1.1 did,
  # but kept as modules so that their cells can be compared.
  set crc_in_place [expr { [info exists ::env(CRC_IN_PLACE)] && $::env(CRC_IN_PLACE) }]
  foreach file [lsort [glob $rtl/common/*.sv]] {
    if { $file ni $sources && ($crc_in_place || [file tail $file] ne "d2d_crc16.sv") } { lappend sources $file }
  }
  lappend sources {*}[lsort [glob $rtl/adapter/*.sv]] $rtl/module/d2d_module.sv
  if { !$crc_in_place } {
    lappend sources $::env(CRC_NETLIST)
  }
  read_rtl -top $top -blackbox d2d_module -blackbox fakeram_256x128 $sources
  if { $crc_in_place } {
    set_keep_hierarchy -in_place d2d_crc16
  } else {
    set_keep_hierarchy -ports d2d_crc16
  }
}

# Netlist rules
set_flatten_separator /
set_register_policy keep
set_keep_registers
# The CRC unit is written byte by byte, and synthesis keeps that form as an
# XOR chain some 230 gates deep unless it rebuilds it as trees
set design_rules { -same_polarity }
if { $top eq "d2d_crc16" || ($top eq "d2d_adapter" && $crc_in_place) } {
  lappend design_rules -rebuild parities
}
set_design_rules {*}$design_rules
set_tie_cells -per_port -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}
set_port_buffer BUFx2_ASAP7_75t_R
set_thread_count $threads

# The constraints source the sign-off helper for port budgets
read_sdc -read_dir /opt/signoff $sdc
# An ECO's synthesis builds as the run that wrote SYNTH_LIKE, so that its
# netlist can be proved against that run's layout
set like {}
if { [info exists ::env(SYNTH_LIKE)] && $::env(SYNTH_LIKE) ne "" } {
  set like [list -like $::env(SYNTH_LIKE)]
}
synthesize -stages $out_dir/stages {*}$like
if { [info exists ::env(SYNTH_CHOICES)] && $::env(SYNTH_CHOICES) ne "" } {
  report_choices > $::env(SYNTH_CHOICES)
}

# Results
report_results
report_results > $out_dir/results.rpt
report_cell_usage -flat > $out_dir/cells.rpt
report_estimate > $out_dir/estimate.rpt
report_checks -path_count 20 > $out_dir/paths.rpt
write_netlist $out_dir/synth.v
