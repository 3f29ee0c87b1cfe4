# -----------------------------------------------------------------------------
# adapter_tracks.tcl: rows and tracks of the top's inset core
# -----------------------------------------------------------------------------

# The top's core lies inside its die by ADAPTER_CORE_INSET at the south and
# north edges, so that the rails of the edge rows, the straps' via stacks and
# the cells in those rows end inside the bounding box. The cells' shapes
# reach 22 nm past their rows and the M5 via stacks on the rails 23 nm; with
# the core on the die's edges the top's GDS stood up to 23 nm outside its box.
#
# initialize_floorplan starts rows on the die's grid of row heights, so the
# rows are laid again here from the core's own edge, alternately upright and
# mirrored as it lays them. The platform's tracks count from the die's edge
# and fit the rows' pin grid, so they are made with every y offset moved by
# the inset; the x offsets stay, so the M3 and M5 tracks of the partitions'
# pins are those of the die.

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set inset [ord::microns_to_dbu $::env(ADAPTER_CORE_INSET)]
lassign $::env(DIE_AREA) die_x0 die_y0 die_x1 die_y1
lassign $::env(CORE_AREA) core_x0 core_y0 core_x1 core_y1

if { abs($core_y0 - $die_y0 - $::env(ADAPTER_CORE_INSET)) > 1e-6 || abs($die_y1 - $core_y1 - $::env(ADAPTER_CORE_INSET)) > 1e-6 } {
  error "CORE_AREA $::env(CORE_AREA) is not DIE_AREA $::env(DIE_AREA) inset by $::env(ADAPTER_CORE_INSET) um south and north"
}

set rows [$block getRows]
set site [[lindex $rows 0] getSite]
set row_height [$site getHeight]
set site_width [$site getWidth]
set first_x [lindex [[lindex $rows 0] getOrigin] 0]
set sites [[lindex $rows 0] getSiteCount]
foreach row $rows {
  odb::dbRow_destroy $row
}
set bottom [ord::microns_to_dbu $core_y0]
set count [expr { ([ord::microns_to_dbu $core_y1] - $bottom) / $row_height }]
for { set index 0 } { $index < $count } { incr index } {
  odb::dbRow_create $block ROW_$index $site $first_x [expr { $bottom + $index * $row_height }] \
    [expr { $index % 2 ? "MX" : "R0" }] HORIZONTAL $sites $site_width
}
if { $bottom + $count * $row_height != [ord::microns_to_dbu $core_y1] } {
  error "the core's height is no whole number of rows"
}
# The core area that the later steps read is stored apart from the rows
$block setCoreArea [odb::new_Rect $first_x $bottom [expr { $first_x + $sites * $site_width }] [ord::microns_to_dbu $core_y1]]
set core [$block getCoreArea]
if { [$core yMin] != $bottom || [$core yMax] != [ord::microns_to_dbu $core_y1] } {
  error "the core area was not set to the rows"
}

# The platform's tracks, with the y offsets moved by the inset
set file [open $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl]
set text [read $file]
close $file
set made 0
foreach line [split $text \n] {
  if { ![regexp {^\s*make_tracks\s} $line] } continue
  if { ![regexp -- {-y_offset\s+([0-9.]+)} $line -> y_offset] } {
    error "a platform track line without -y_offset: $line"
  }
  set moved [format %.4f [expr { $y_offset + $::env(ADAPTER_CORE_INSET) }]]
  eval [regsub -- {-y_offset\s+[0-9.]+} $line "-y_offset $moved"]
  incr made
}

# The M2 tracks must lie on the rows' pin grid: one of them 45 nm above the
# first row, as on the die's edge before
set grid [$block findTrackGrid [$tech findLayer M2]]
set on_grid 0
for { set pattern 0 } { $pattern < [$grid getNumGridPatternsY] } { incr pattern } {
  lassign [$grid getGridPatternY $pattern] origin
  if { ($origin - $bottom) % $row_height == [ord::microns_to_dbu 0.045] } {
    set on_grid 1
  }
}
if { !$on_grid } {
  error "no M2 track pattern lies 45 nm above a row"
}
puts [format "Tracks: %d rows from y = %.3f to %.3f um, %d track patterns moved by %.3f um" \
  $count $core_y0 $core_y1 $made $::env(ADAPTER_CORE_INSET)]
