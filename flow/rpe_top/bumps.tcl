# ============================================================================
# bumps.tcl
# Bump map on the 50 um array
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

set pad_size 16.0

proc box_distance { x y box } {
  lassign $box x0 y0 x1 y1
  set dx [expr { max(0.0, max($x0 - $x, $x - $x1)) }]
  set dy [expr { max(0.0, max($y0 - $y, $y - $y1)) }]
  return [expr { max($dx, $dy) }]
}

# ----------------------------------------------------------------------------
# Top regions
# ----------------------------------------------------------------------------
set top_boxes [list $spine_box $gap_box(0) $gap_box(1) \
  [list 0.0 0.0 $column_x(0) $die_height] \
  [list [expr { $column_x(2) + $slice_width }] 0.0 $die_width $die_height] \
  [list 0.0 0.0 $die_width $row_y(1)]]

# ----------------------------------------------------------------------------
# Gap and strip feeders
# ----------------------------------------------------------------------------
# A column gap has no bump of its own, and fed from the spine alone its far
# end dropped 37 mV. So the supply site nearest to the middle of each gap
# half takes VDD, and a feeder box joins its pad to the gap on M8 and M9.
# The east strip lies beyond the last bump column and is fed the same way,
# after its far corner dropped 9.8%.
set feeders     {}
set feeder_boxes {}
set fed_boxes [list $gap_box(0) $gap_box(1) \
  [list [expr { $column_x(2) + $slice_width }] $row_y(1) $die_width [expr { $row_y(0) + $slice_height }]]]
foreach fed_box $fed_boxes {
  lassign $fed_box gap_x0 - gap_x1 -
  foreach row {0 1} {
    set middle_x [expr { ($gap_x0 + $gap_x1) / 2.0 }]
    set middle_y [expr { $row_y($row) + $slice_height / 2.0 }]
    set best {}
    set best_distance 1e9
    for { set j 0 } { $j < $bump_rows } { incr j } {
      for { set i 0 } { $i < $bump_columns } { incr i } {
        if { ($i + $j) % 2 == 1 } {
          continue
        }
        set x [expr { $bump_x0 + $i * $bump_pitch }]
        set y [expr { $bump_y0 + $j * $bump_pitch }]
        set distance [expr { hypot($x - $middle_x, $y - $middle_y) }]
        if { $distance < $best_distance } {
          set best [list $x $y]
          set best_distance $distance
        }
      }
    }
    lassign $best x y
    lappend feeders $best
    set half [expr { $pad_size / 2.0 }]
    if { $x > $gap_x1 } {
      lappend feeder_boxes [list $gap_x0 [expr { $y - $half }] [expr { $x + $half }] [expr { $y + $half }]]
    } else {
      lappend feeder_boxes [list [expr { $x - $half }] [expr { $y - $half }] $gap_x1 [expr { $y + $half }]]
    }
  }
}

# ----------------------------------------------------------------------------
# Rails
# ----------------------------------------------------------------------------
# Sites alternate between a supply and VSS. A supply site takes VDD when its
# pad reaches 4 um or more into the spine, a column gap or a strip, so that
# at least one M9 strap of VDD lies under it, or when it feeds a gap, and
# VDD_EC otherwise, since it then lies over a slice alone.
set bump_sites {}
set bump_map   {}
for { set j [expr { $bump_rows - 1 }] } { $j >= 0 } { incr j -1 } {
  set y [expr { $bump_y0 + $j * $bump_pitch }]
  set line ""
  for { set i 0 } { $i < $bump_columns } { incr i } {
    set x [expr { $bump_x0 + $i * $bump_pitch }]
    if { ($i + $j) % 2 == 1 } {
      set rail VSS
    } elseif { [lsearch -exact $feeders [list $x $y]] >= 0 } {
      set rail VDD
    } else {
      set nearest 1e9
      foreach box $top_boxes {
        set nearest [expr { min($nearest, [box_distance $x $y $box]) }]
      }
      set rail [expr { $nearest < $pad_size / 2.0 - 4.0 ? "VDD" : "VDD_EC" }]
    }
    lappend bump_sites [list $rail $x $y]
    append line [dict get {VDD " D" VDD_EC " E" VSS " S"} $rail]
  }
  lappend bump_map $line
}

utl::info FLW 30 "bump map, north at the top (D VDD, E VDD_EC, S VSS):"
foreach line $bump_map {
  puts $line
}
