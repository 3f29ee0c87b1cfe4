# -----------------------------------------------------------------------------
# adapter_abstract_notch.tcl: top abstract opened over the notch
# -----------------------------------------------------------------------------

# tclsh adapter_abstract_notch.tcl LEF ARM_WIDTH NOTCH_BOTTOM [NOTCH_EAST]
#
# The abstract writer covers the whole bounding box, so the notch, where the
# chip places the mesh stop, and the strip between the protocol pins and the
# arm's east edge came out obstructed on every layer, and the pins could not
# be reached. Obstructions are cut back to the arm's east edge above the
# notch's foot, and on each pin layer to one spacing west of the pins that
# face the notch. The file is rewritten in place.

lassign $argv lef_file arm_width notch_bottom notch_east
set spacing 0.024

# The east layout's notch lies west of NOTCH_EAST above its foot, and its
# protocol pins face the foot from the south. Its rectangles are read in a
# frame turned by 90 degrees (x' = y, y' = -x), in which that notch and its
# pins stand as the south layout's do, and turned back when written.
set turned [expr { $notch_east ne "" }]
if { $turned } {
  set arm_width $notch_bottom
  set notch_bottom [expr { -$notch_east }]
}
proc frame_in { x1 y1 x2 y2 } {
  if { !$::turned } { return [list $x1 $y1 $x2 $y2] }
  list $y1 [expr { -$x2 }] $y2 [expr { -$x1 }]
}
proc frame_out { x1 y1 x2 y2 } {
  if { !$::turned } { return [list $x1 $y1 $x2 $y2] }
  list [expr { -$y2 }] $x1 [expr { -$y1 }] $x2
}

set channel [open $lef_file]
set lines [split [read $channel] \n]
close $channel

# Pins that face the notch, by layer
set strip_from {}
set pin ""
set layer ""
set facing 0
foreach line $lines {
  if { [regexp {^\s*PIN\s+(\S+)} $line -> pin] } {
    set layer ""
  } elseif { $pin ne "" && [regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin } {
    set pin ""
  } elseif { $pin ne "" && [regexp {^\s*LAYER\s+(\S+)} $line -> layer] } {
  } elseif { $pin ne "" && $layer ne "" && $pin ni { VDD VSS } && [regexp {RECT\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)} $line -> x1 y1 x2 y2] } {
    # The supply pins are the M7 straps, which in the east layout end at
    # the notch's foot, and would otherwise count as pins facing it
    lassign [frame_in $x1 $y1 $x2 $y2] x1 y1 x2 y2
    if { $x2 > $arm_width - 0.5 && $x2 <= $arm_width + 1e-4 && $y1 >= $notch_bottom } {
      set from [expr { $x1 - $spacing }]
      if { ![dict exists $strip_from $layer] || $from < [dict get $strip_from $layer] } {
        dict set strip_from $layer $from
      }
      incr facing
    }
  }
}
if { !$facing } {
  error "no pin of $lef_file faces the notch at x = $arm_width um"
}

# Obstructions, each cut to what lies west of the open area or below it
set output {}
set in_obstruction 0
set cut 0
foreach line $lines {
  if { [regexp {^\s*OBS\s*$} $line] } {
    set in_obstruction 1
  } elseif { $in_obstruction && [regexp {^\s*END\s*$} $line] } {
    set in_obstruction 0
  } elseif { $in_obstruction && [regexp {^\s*LAYER\s+(\S+)} $line -> layer] } {
  } elseif { $in_obstruction && [regexp {^(\s*)RECT\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s*;} $line -> indent x1 y1 x2 y2] } {
    lassign [frame_in $x1 $y1 $x2 $y2] x1 y1 x2 y2
    set open_from [expr { [dict exists $strip_from $layer] ? [dict get $strip_from $layer] : $arm_width }]
    if { $x2 > $open_from && $y2 > $notch_bottom } {
      incr cut
      if { $x1 < $open_from } {
        lappend output [format "%sRECT  %.3f %.3f %.3f %.3f ;" $indent {*}[frame_out $x1 $y1 $open_from $y2]]
      }
      if { $y1 < $notch_bottom } {
        lappend output [format "%sRECT  %.3f %.3f %.3f %.3f ;" $indent {*}[frame_out [expr { max($x1, $open_from) }] $y1 $x2 $notch_bottom]]
      }
      continue
    }
  }
  lappend output $line
}

set channel [open $lef_file w]
puts -nonewline $channel [join $output \n]
close $channel
puts [format "Abstract notch[expr { $turned ? " (east, in the turned frame)" : "" }]: %d obstructions cut back from x = %.3f um above y = %.3f um, %d pins facing it, pin layers open from %s" \
  $cut $arm_width $notch_bottom $facing [join [lmap { layer from } $strip_from { format "%s %.3f" $layer $from }] {, }]]
