# ============================================================================
# macros.tcl
# Slice placement in two rows of three
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

# ----------------------------------------------------------------------------
# Place every rpe_slice by its index
# ----------------------------------------------------------------------------
# Slices 0 to 2 form the north row from west to east in R0, and 3 to 5 the
# south row in MX, so that every slice's pins face the spine.
set slices {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "rpe_slice" } {
    lappend slices $inst
  }
}
if { [llength $slices] != 6 } {
  utl::error FLW 10 "expected six rpe_slice instances, found [llength $slices]"
}

foreach inst $slices {
  if { ![regexp {u_slice([0-5])$} [$inst getName] -> index] } {
    utl::error FLW 11 "rpe_slice instance [$inst getName] has no slice index"
  }
  set column [expr { $index % 3 }]
  set row    [expr { $index / 3 }]
  set orient [expr { $row == 0 ? "R0" : "MX" }]
  place_macro -macro_name [$inst getName] \
    -location [list $column_x($column) $row_y($row)] -orientation $orient
}

# ----------------------------------------------------------------------------
# Check the channels as placed
# ----------------------------------------------------------------------------
foreach inst $slices {
  regexp {u_slice([0-5])$} [$inst getName] -> index
  set box [$inst getBBox]
  set placed_x($index) [expr { [$box xMin] / double($dbu) }]
  set placed_y($index) [expr { [$box yMin] / double($dbu) }]
  set placed_top($index) [expr { [$box yMax] / double($dbu) }]
  set placed_east($index) [expr { [$box xMax] / double($dbu) }]
  $inst setPlacementStatus FIRM
}

set spine_width [expr { $placed_y(0) - $placed_top(3) }]
set gap_west    [expr { $placed_x(1) - $placed_east(0) }]
set gap_east    [expr { $placed_x(2) - $placed_east(1) }]
utl::info FLW 12 [format "spine %.3f um, column gaps %.3f and %.3f um" \
  $spine_width $gap_west $gap_east]
foreach width [list $spine_width $gap_west $gap_east] nominal [list $spine $column_gap $column_gap] {
  if { $width > $nominal + 1e-6 } {
    utl::error FLW 13 [format "channel of %.3f um is wider than its %.1f um" $width $nominal]
  }
}
