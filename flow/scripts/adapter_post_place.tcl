# -----------------------------------------------------------------------------
# adapter_post_place.tcl: after the top's global placement
# -----------------------------------------------------------------------------

# Timing-driven placement buffers the nets of a placement that is still
# spreading and keeps what it adds: 1,905 um2 of buffers at the top (21,137
# cells, 17% of the top's cells) in the release run, while setup after the
# tree had 77 ps in hand and the repair after the tree took a fifth of them
# out again. They are taken out here, once the cells stand where the
# buffered nets put them. The design repair of the next step buffers the
# long wires and slew again, and the repair after the tree buffers for
# setup. Placing without them from the start (the placer's
# -keep_resize_below_overflow 0) gave the same area, but the cells stood
# otherwise and global routing overflowed three times as much (runs
# area-a2 and area-a4).
set block [ord::get_db_block]
set names {}
foreach inst [$block getInsts] {
  if { [regexp {^rebuffer\d+$} [$inst getName]] } {
    lappend names [$inst getName]
  }
}
# remove_buffers without names would strip every buffer, the ports' too
if { [llength $names] } {
  remove_buffers {*}$names
}
puts "Placement: [llength $names] buffers of timing-driven placement removed"

if { [info exists ::env(ADAPTER_BOUNDARY_PINS)] && $::env(ADAPTER_BOUNDARY_PINS) ne "" } {
  source [file join [file dirname [info script]] adapter_boundary_flops.tcl]
}

source [file join [file dirname [info script]] adapter_scan_stitch.tcl]
