# -----------------------------------------------------------------------------
# synth_delta.tcl: gatesyn mapping of an ECO's added logic
# -----------------------------------------------------------------------------
# gatesyn tools/synth_delta.tcl TOP SOURCE OUT_NETLIST

lassign $argv top source netlist
set platform $::env(FLOW_HOME)/platforms/asap7

# Libraries and cells as for the levels, RVT only: the added gates sit on
# paths with slack, beside cells of every flavour
set libs {}
foreach group {AO INVBUF OA SIMPLE} {
  lappend libs {*}[glob $platform/lib/NLDM/asap7sc7p5t_${group}_RVT_SS_nldm_*.lib.gz]
}
set dont_use {
  *x1p*_ASAP7* *xp*_ASAP7*
  SDF* ICG* DHL* DLL*
  DFFHQx4* DFFLQ* DFFASRHQN*
}
read_liberty -dont_use $dont_use {*}$libs
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef

read_rtl -top $top $source
set_flatten_separator /
set_tie_cells -per_port -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}
set_thread_count 1
synthesize

report_results
write_netlist $netlist
