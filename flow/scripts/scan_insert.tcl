# -----------------------------------------------------------------------------
# scan_insert.tcl: swap flops for scan flops
# -----------------------------------------------------------------------------

# The kit's scan flop SDFH has the pins of DFFHQN plus SE and SI, so each flop
# is rebuilt under its own name with the same nets. SI stays open until the
# chains are stitched by location after global placement.
set block [ord::get_db_block]
set db    [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { ![regexp {^DFFHQNx([0-9]+)_ASAP7_75t_([A-Z]+)$} $master_name -> drive vt] } {
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if { $scan_master eq "NULL" } {
    error "no scan flop for $master_name"
  }
  set name [$inst getName]
  set nets {}
  foreach pin { CLK D QN } {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  $inst rename "${name}__plain"
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  odb::dbInst_destroy $inst
  dict for { pin net } $nets {
    if { $net ne "NULL" } {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

set left [llength [lsearch -all -regexp [lmap inst [$block getInsts] { [$inst getMaster] getName }] {^DFF}]]
if { $left } {
  error "$left flops have no scan twin"
}
puts "Scan insertion: $swapped flops swapped for scan flops"
