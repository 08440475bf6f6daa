# ============================================================================
# floorplan.tcl
# Placement regions for the column and edge logic
# ============================================================================

source [file join [file dirname [info script]] regions.tcl]

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# Names are matched without their escapes and brackets, so g_packer\[0\]
# reads as g_packer0.
set all_insts [$block getInsts]

set slice_boxes {}
foreach inst $all_insts {
  if { [[$inst getMaster] getName] == "rpe_slice" } {
    lappend slice_boxes [$inst getBBox]
  }
}

# ----------------------------------------------------------------------------
# One region and group per entry
# ----------------------------------------------------------------------------
# The regions are inclusive: members stay inside, while buffers added later
# and unlisted cells may still use the free rows in them.
dict for {name entry} $rpe_top_regions {
  if { [dict get $entry members] == {} } {
    continue
  }
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  set box_area 0.0
  foreach box [dict get $entry boxes] {
    lassign $box x0 y0 x1 y1
    lassign [lmap value $box { expr { round($value * $dbu) } }] left bottom right top
    foreach slice $slice_boxes {
      if { $left < [$slice xMax] && $right > [$slice xMin] &&
           $bottom < [$slice yMax] && $top > [$slice yMin] } {
        utl::error FLW 22 "region $name box {$box} overlaps a slice"
      }
    }
    odb::dbBox_create $region $left $bottom $right $top
    set box_area [expr { $box_area + ($x1 - $x0) * ($y1 - $y0) }]
  }
  set group [odb::dbGroup_create $region $name]

  set count 0
  set member_area 0.0
  foreach member [dict get $entry members] {
    lassign $member pattern first last
    foreach inst $all_insts {
      set inst_name [string map {\\ {} \[ {} \] {}} [$inst getName]]
      if { ![string match $pattern $inst_name] || [[$inst getMaster] isBlock] } {
        continue
      }
      if { $first != "" } {
        regexp {\[([0-9]+)\\?\]} [$inst getName] -> index
        if { $index < $first || $index > $last } {
          continue
        }
      }
      $group addInst $inst
      incr count
      set master [$inst getMaster]
      set member_area [expr { $member_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu) }]
    }
  }
  if { $count == 0 } {
    utl::error FLW 20 "region $name has no members"
  }
  utl::info FLW 21 [format "region %-8s %6d cells %8.0f um2 in %8.0f um2 (%4.1f%%), budget %6.0f um2" \
    $name $count $member_area $box_area [expr { 100.0 * $member_area / $box_area }] \
    [dict get $entry budget_um2]]
}

# ----------------------------------------------------------------------------
# Cells that serve one column
# ----------------------------------------------------------------------------
# The RTL keeps some of a column's logic outside the units of its regions:
# the inverter after each bus register's QN, the clamp enables and idle terms
# in rpe_cfg, and the reset copies of each column in rpe_top. Placed at the
# west edge by unit, a bus bit ran from its register at the spine to the west
# strip and back (-477 ps). So a cell of no region whose nets lead mostly
# into one column joins the region of that column that they reach most.
# Each net scores the share of its other pins in each region, clock pins and
# slice pins are not counted, and three passes let the choice run along
# short chains of cells.
set column_of {}
foreach group [$block getGroups] {
  if { [regexp {^(narrow|relay)([0-5])$} [$group getName] -> kind index] } {
    dict set column_of [$group getName] [expr { $index % 3 }]
  } elseif { [regexp {^spine([0-2])$} [$group getName] -> index] } {
    dict set column_of [$group getName] $index
  }
}
set joined 0
for { set pass 0 } { $pass < 3 } { incr pass } {
  # Pins of each net, in all and by column region
  array unset net_pins
  array unset net_regions
  foreach net [$block getNets] {
    if { [$net isSpecial] } {
      continue
    }
    set name [$net getName]
    set pins 0
    set regions {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { [[$inst getMaster] isBlock] } {
        continue
      }
      incr pins
      set group [$inst getGroup]
      if { $group != "NULL" && [dict exists $column_of [$group getName]] } {
        dict incr regions [$group getName]
      }
    }
    set net_pins($name) $pins
    set net_regions($name) $regions
  }

  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] || [$inst getGroup] != "NULL" } {
      continue
    }
    array unset score
    array unset column_score
    set nets 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net == "NULL" || [$net isSpecial] || [[$iterm getMTerm] getSigType] == "CLOCK" } {
        continue
      }
      set others [expr { $net_pins([$net getName]) - 1 }]
      if { $others <= 0 } {
        continue
      }
      incr nets
      dict for {name count} $net_regions([$net getName]) {
        set share [expr { double($count) / $others }]
        set score($name) [expr { [info exists score($name)] ? $score($name) + $share : $share }]
        set column [dict get $column_of $name]
        set column_score($column) [expr { [info exists column_score($column)] ? $column_score($column) + $share : $share }]
      }
    }
    set best_column ""
    foreach column [array names column_score] {
      if { 2 * $column_score($column) >= $nets && ($best_column == "" || $column_score($column) > $column_score($best_column)) } {
        set best_column $column
      }
    }
    if { $best_column == "" } {
      continue
    }
    set best ""
    foreach name [array names score] {
      if { [dict get $column_of $name] == $best_column && ($best == "" || $score($name) > $score($best)) } {
        set best $name
      }
    }
    [$block findGroup $best] addInst $inst
    incr joined
  }
}
utl::info FLW 24 "$joined cells of no region joined the column that their nets lead to"

# ----------------------------------------------------------------------------
# Configuration unit
# ----------------------------------------------------------------------------
# The configuration unit writes the registers of every slice. In the west
# strip it stood at the spine's mouth with the ingress registers and their
# hold buffers, where the first detailed route of the 40 um spine kept most
# of its last violations (runs/rpe_top_route_6.rst). Its cells that no
# column took join the spine of column 0, whose west half held nothing.
set cfg_group [$block findGroup spine0]
set cfg_count 0
foreach inst [$block getInsts] {
  if { [$inst getGroup] == "NULL" && [string match u_cfg/* [$inst getName]] } {
    $cfg_group addInst $inst
    incr cfg_count
  }
}
utl::info FLW 25 "$cfg_count cells of the configuration unit joined spine0"

# ----------------------------------------------------------------------------
# Cells of no column
# ----------------------------------------------------------------------------
# Global placement spread the cells of no region over the slices as well, and
# their nets then crossed the die. Hard blockages over the slices made it
# diverge at its first step (GPL-0304), and a region of several boxes is
# placed over their bounding box. So every remaining cell joins the region of
# one strip by its unit: the egress output at the east edge, the TAP at the
# south edge, and the ingress, configuration and the rest at the west edge.
# The reset synchronizer is a member of the middle spine (regions.tcl). A
# scan enable leaf buffer joins the region of the flops it drives.
set edge_units {
  east  {u_egress/*}
  south {u_tap/*}
  west  {*}
}
dict for {name patterns} $edge_units {
  set region [odb::dbRegion_create $block edge_$name]
  $region setRegionType INCLUSIVE
  lassign [lmap value [lindex [dict get $rpe_top_regions $name boxes] 0] { expr { round($value * $dbu) } }] \
    left bottom right top
  odb::dbBox_create $region $left $bottom $right $top
  set edge_group($name) [odb::dbGroup_create $region edge_$name]
}

set leaves 0
set count 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] || [$inst getGroup] != "NULL" } {
    continue
  }
  set group ""
  if { [string match scan_enable_leaf_* [$inst getName]] } {
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      set load_group [[$iterm getInst] getGroup]
      if { $load_group != "NULL" } {
        set group $load_group
        incr leaves
        break
      }
    }
  }
  if { $group == "" } {
    dict for {name patterns} $edge_units {
      foreach pattern $patterns {
        if { [string match $pattern [$inst getName]] } {
          set group $edge_group($name)
          break
        }
      }
      if { $group != "" } {
        break
      }
    }
  }
  $group addInst $inst
  incr count
}
utl::info FLW 23 "$count cells of no column placed by edge region, $leaves scan enable leaves with their flops"
