# -----------------------------------------------------------------------------
# adapter_notch_blockage.tcl: notch blockage taken off the routed top
# -----------------------------------------------------------------------------

# The hard placement blockage over the notch serves placement only. The GDS
# merge would draw it on a layer of its own, so it goes once the cells and
# wires are in place.
read_db $::env(LAYOUT_DB)

set block [ord::get_db_block]
set die   [$block getDieArea]
set removed 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if { [$blockage isSoft] || [$box yMax] != [$die yMax] } continue
  if { [$box xMax] != [$die xMax] && [$box xMin] != [$die xMin] } continue
  odb::dbBlockage_destroy $blockage
  incr removed
}
if { $removed > 1 } {
  error "$removed hard blockages at the die's north corners, expected the notch's one"
}
puts "Notch: $removed placement blockage taken off"

write_db $::env(LAYOUT_DB)
