# -----------------------------------------------------------------------------
# scan_chains.tcl: scan chain lengths traced on a layout
# -----------------------------------------------------------------------------

# Each chain is traced from its scan_out port back to a scan_in port, through
# the scan inputs of the flops, lockup latches and buffers, and the lengths
# are printed as the stitching reports them. A chain that runs through a
# partition is left to the partition's own report. LAYOUT_DB, CHAIN_REPORT.

read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] eq "INPUT" } {
      return $bterm
    }
  }
  error "net [$net getName] has no driver"
}

set lines {}
set ports [lsort -dictionary [lmap bterm [$block getBTerms] {
  expr { [string match {scan_out*} [$bterm getName]] ? [$bterm getName] : [continue] }
}]]
if { ![llength $ports] } {
  error "no scan_out ports in $::env(LAYOUT_DB)"
}
foreach port $ports {
  regexp {\[(\d+)\]} $port -> chain
  set net [[$block findBTerm $port] getNet]
  set flops 0
  set latches 0
  set end ""
  set through_partition 0
  while 1 {
    set driver [driver_of $net]
    if { [string match *dbBTerm $driver] } {
      if { ![string match {scan_in*} [$driver getName]] } {
        error "chain $chain starts at port [$driver getName]"
      }
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [string match SDFH* $master] } {
      incr flops
      if { $end eq "" } {
        set end [$inst getName]
      }
      set input SI
    } elseif { [string match DLL* $master] || [string match DHL* $master] } {
      incr latches
      set input D
    } elseif { [regexp {^(BUF|HB|INV)} $master] } {
      # Timing repair may leave a pair of inverters on a scan link
      set input A
    } elseif { $master eq "d2d_module" } {
      set through_partition 1
      break
    } else {
      error "chain $chain passes through [$inst getName] ($master)"
    }
    set net [[$inst findITerm $input] getNet]
    if { $net eq "NULL" } {
      error "chain $chain is open at [$inst getName]/$input"
    }
  }
  if { $through_partition } continue
  lappend lines "Scan chain $chain: $flops flops, $latches lockup latches, ends at $end"
}
set channel [open $::env(CHAIN_REPORT) w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
puts "Scan chains traced: [llength $lines] of the top's own"
