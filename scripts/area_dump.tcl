# -----------------------------------------------------------------------------
# area_dump.tcl: the cells of one saved database, for area_breakdown.py
# -----------------------------------------------------------------------------

# Writes one line per instance: name, master, area in um2 and a kind
# (block for hard macros, spacer for fillers and decaps, cell otherwise).
# Settings: LAYOUT_DB, DUMP (output file).

read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]

proc um { dbu } { ord::dbu_to_microns $dbu }

set file [open $::env(DUMP) w]
set count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { [um [$master getWidth]] * [um [$master getHeight]] }]
  if { [$master isBlock] } {
    set kind block
  } elseif { [$master getType] eq "CORE_SPACER" } {
    set kind spacer
  } else {
    set kind cell
  }
  puts $file [format "%s %s %.6f %s" [$inst getName] [$master getName] $area $kind]
  incr count
}
close $file
puts "Area dump: $count instances of $::env(LAYOUT_DB) in $::env(DUMP)"
