# -----------------------------------------------------------------------------
# area_dump.tcl: the cells of one saved database, for area_breakdown.py
# -----------------------------------------------------------------------------

# Writes one line per instance: name, master, area in um2 and a kind
# (block for hard macros, spacer for fillers and decaps, cell otherwise).
# Then one line per signal net at a buffer: "net", its name, its driver and
# its loads, each as instance/pin or @port, the driver "-" where there is
# none. area_breakdown.py follows the hold buffers through these nets.
# Settings: LAYOUT_DB, DUMP (output file).

read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]

proc um { dbu } { ord::dbu_to_microns $dbu }

# Instances
set file [open $::env(DUMP) w]
set count 0
set buffer_nets {}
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
  if { [regexp {^(BUF|HB)} [$master getName]] } {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && [$net getSigType] eq "SIGNAL" } {
        dict set buffer_nets [$net getName] $net
      }
    }
  }
}

# Nets at buffers
dict for { name net } $buffer_nets {
  set driver -
  set loads {}
  foreach iterm [$net getITerms] {
    set term "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if { [$iterm isOutputSignal] } {
      set driver $term
    } else {
      lappend loads $term
    }
  }
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] eq "INPUT" } {
      set driver @[$bterm getName]
    } else {
      lappend loads @[$bterm getName]
    }
  }
  puts $file "net $name $driver [join $loads]"
}
close $file
puts "Area dump: $count instances and [dict size $buffer_nets] buffer nets of $::env(LAYOUT_DB) in $::env(DUMP)"
