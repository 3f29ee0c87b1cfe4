# -----------------------------------------------------------------------------
# adapter_partition_lef.tcl: partition abstract with its edge pins reachable
# -----------------------------------------------------------------------------

# Usage: tclsh adapter_partition_lef.tcl ABSTRACT COPY [EDGE_METAL] [east]
#
# The partition's abstract merges the metal along its north and south edges
# into obstructions that cover its own pins there, and the router finds no
# access to some of them. This copy cuts each obstruction on a pin layer
# back from each edge to one minimum spacing beyond the deepest pin that
# ends on it. Those strips hold the pins' own stubs, and the top's router
# enters them only to reach them.

lassign $argv source_file copy_file metal_file layout
set spacing 0.024

# The east layout's partition has its top-facing pins on the west edge and
# its PHY pins on the east edge. Its rectangles are read in a frame turned
# so that those edges stand where the south layout's north and south edges
# do (x' = y, y' = width - x), and turned back when written.
set east [expr { $layout eq "east" }]
proc frame_in { x1 y1 x2 y2 } {
  if { !$::east } { return [list $x1 $y1 $x2 $y2] }
  list $y1 [expr { $::width - $x2 }] $y2 [expr { $::width - $x1 }]
}
proc frame_out { x1 y1 x2 y2 } {
  if { !$::east } { return [list $x1 $y1 $x2 $y2] }
  list [expr { $::width - $y2 }] $x1 [expr { $::width - $y1 }] $x2
}

# On the south edge the band reaches 0.1 um past the pins. With one spacing
# only, the abstract kept the partition's own wire above each PHY pin as an
# obstruction 24 nm beyond the band, and the top's wire that ended in the
# pin broke the M3 end-of-line keep-out against it (8 markers at sign-off,
# adapter-route-16). That wire belongs to the pin's own net.
set south_spacing 0.1

set channel [open $source_file]
set lines [split [read $channel] \n]
close $channel

# =============================================================================
# Outline and pins
# =============================================================================

set top ""
foreach line $lines {
  if { [regexp {^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $line -> width top] } break
}
if { $top eq "" } {
  error "no SIZE in $source_file"
}
set edge_length $top
if { $east } {
  set top $width
}

set floor {}
set ceiling {}
set north {}
set south {}
set pin ""
set layer ""
foreach line $lines {
  if { [regexp {^\s*PIN\s+(\S+)} $line -> pin] } {
    set layer ""
  } elseif { $pin ne "" && [regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin } {
    set pin ""
  } elseif { $pin ne "" && [regexp {^\s*LAYER\s+(\S+)} $line -> layer] } {
  } elseif { $pin ne "" && $layer ne "" && [regexp {RECT\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)} $line -> x1 y1 x2 y2] } {
    lassign [frame_in $x1 $y1 $x2 $y2] x1 y1 x2 y2
    if { abs($y2 - $top) < 1e-4 } {
      dict lappend north $layer [list [expr { $x1 - $spacing }] [expr { $x2 + $spacing }]]
      set low [expr { $y1 - $spacing }]
      if { ![dict exists $floor $layer] || $low < [dict get $floor $layer] } {
        dict set floor $layer $low
      }
    }
    if { abs($y1) < 1e-4 } {
      dict lappend south $layer [list [expr { $x1 - $spacing }] [expr { $x2 + $spacing }]]
      set high [expr { $y2 + $south_spacing }]
      if { ![dict exists $ceiling $layer] || $high > [dict get $ceiling $layer] } {
        dict set ceiling $layer $high
      }
    }
  }
}

# =============================================================================
# Obstructions cut back from the edge
# =============================================================================

# The partition's own metal inside the opened bands, from its layout
# (partition_edge_metal.py), goes back in as obstructions: a top M5 wire that
# ended at the north edge between two pins broke the M5 end-to-end spacing
# against a partition wire 31 nm inside the edge (adapter-route-3). Closing
# the bands between the pins as whole strips instead, 48 nm deep on M5 or
# deeper on M3 and at the south edge, shut pins in (adapter-route-4).
set strips {}
if { $metal_file ne "" } {
  set channel [open $metal_file]
  foreach line [split [read $channel] \n] {
    if { [string match "#*" $line] || [string trim $line] eq "" } continue
    if { ![regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)$} [string trim $line] -> strip_layer x1 y1 x2 y2] } {
      error "unparsed line in $metal_file: $line"
    }
    lappend strips $strip_layer [list $x1 $y1 $x2 $y2]
  }
  close $channel
}

# The abstract holds no cut layers. In the east layout the top's router put
# its V5 cuts on an M5 track 36 nm inside the PHY edge, 24 nm from the
# partition's own V5 cuts on the next track (38 markers of V5.S.1-2-3), and
# an M3 wire inside the west edge broke the M3 corner spacing to the
# partition's own (2 of M3.S.6; release 3.0 run). The layers that carry no
# pin on those edges are closed in a band along each of them, so that the
# top reaches the pins on their own layers and changes layer outside.
set guard_layers [expr { $east ? { M2 M3 M5 } : {} }]
set guard_depth 0.1

set output {}
set in_obstruction 0
set layer ""
set cut 0
foreach line $lines {
  if { [regexp {^\s*OBS\s*$} $line] } {
    set in_obstruction 1
  } elseif { $in_obstruction && [regexp {^\s*END\s*$} $line] } {
    set in_obstruction 0
    foreach { strip_layer box } $strips {
      lappend output "    LAYER $strip_layer ;"
      lappend output [format "      RECT  %.4f %.4f %.4f %.4f ;" {*}$box]
    }
    foreach guard_layer $guard_layers {
      lappend output "    LAYER $guard_layer ;"
      foreach { low high } [list 0.0 $guard_depth [expr { $top - $guard_depth }] $top] {
        lappend output [format "      RECT  %.4f %.4f %.4f %.4f ;" {*}[frame_out 0.0 $low $edge_length $high]]
      }
    }
  } elseif { $in_obstruction && [regexp {^\s*LAYER\s+(\S+)} $line -> layer] } {
  } elseif { $in_obstruction && ([dict exists $floor $layer] || [dict exists $ceiling $layer]) && \
             [regexp {^(\s*)RECT\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s*;} $line -> indent x1 y1 x2 y2] } {
    lassign [frame_in $x1 $y1 $x2 $y2] x1 y1 x2 y2
    set low  [expr { [dict exists $floor $layer] ? [dict get $floor $layer] : $top }]
    set high [expr { [dict exists $ceiling $layer] ? [dict get $ceiling $layer] : 0.0 }]
    if { $y2 > $low || $y1 < $high } {
      incr cut
      set y1 [expr { max($y1, $high) }]
      set y2 [expr { min($y2, $low) }]
      if { $y2 > $y1 } {
        lappend output [format "%sRECT  %.3f %.3f %.3f %.3f ;" $indent {*}[frame_out $x1 $y1 $x2 $y2]]
      }
      continue
    }
  }
  lappend output $line
}

set channel [open $copy_file w]
puts -nonewline $channel [join $output \n]
close $channel
puts "Partition abstract[expr { $east ? " (east, in the turned frame)" : "" }]: obstructions cut back below y = [join [lmap { layer low } $floor { format {%.3f on %s} $low $layer }] {, }]\
  and above y = [join [lmap { layer high } $ceiling { format {%.3f on %s} $high $layer }] {, }], $cut cut,\
  [expr { [llength $strips] / 2 }] rectangles of edge metal, [llength $guard_layers] layers closed along the pin edges, written to $copy_file"
