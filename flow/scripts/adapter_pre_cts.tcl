# -----------------------------------------------------------------------------
# adapter_pre_cts.tcl: clock wires, SRAM clock pins off the tree
# -----------------------------------------------------------------------------

source [file dirname [info script]]/adapter_clock_wires.tcl

# The tree builder puts macros on a tree of their own, which clocks the SRAMs
# well ahead of the flops that they exchange data with. Their clock pins are
# taken off the net here, and adapter_post_cts.tcl hangs each one on the
# nearest leaf of the register tree.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] getName] ne "fakeram_256x128" } continue
  set pin [$inst findITerm clk]
  lappend ::sram_clock_pins [list [$inst getName] [[$pin getNet] getName]]
  $pin disconnect
}
puts "SRAM clock pins taken off the tree: [llength $::sram_clock_pins]"
