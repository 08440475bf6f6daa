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
# Gates between column registers
# ----------------------------------------------------------------------------
# The RTL keeps some gates of a column's logic in rpe_cfg, such as the clamp
# enables and the idle terms. Placed with rpe_cfg at the west edge, a path
# from a spine register through them back to the same spine crossed the die
# four times (-1.3 ns). So a gate of no region whose connected cells lie
# mostly in one column region joins that region. Slice pins and nets of more
# than 40 pins, such as resets and enables, are not counted, and three passes
# let the choice run along short chains of gates.
set column_groups {}
foreach group [$block getGroups] {
  if { [regexp {^(narrow|relay|spine)[0-9]$} [$group getName]] } {
    lappend column_groups [$group getName]
  }
}
set joined 0
for { set pass 0 } { $pass < 3 } { incr pass } {
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] || [$master isSequential] || [$inst getGroup] != "NULL" } {
      continue
    }
    array unset votes
    set total 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net == "NULL" || [$net isSpecial] || [llength [$net getITerms]] > 40 } {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if { $neighbour == $inst || [[$neighbour getMaster] isBlock] } {
          continue
        }
        set group [$neighbour getGroup]
        incr total
        if { $group != "NULL" && [$group getName] in $column_groups } {
          incr votes([$group getName])
        }
      }
    }
    foreach name [array names votes] {
      if { 2 * $votes($name) > $total } {
        [$block findGroup $name] addInst $inst
        incr joined
        break
      }
    }
  }
}
utl::info FLW 24 "$joined gates of no region joined the column region of their neighbours"

# ----------------------------------------------------------------------------
# Cells of no column
# ----------------------------------------------------------------------------
# Global placement spread the cells of no region over the slices as well, and
# their nets then crossed the die. Hard blockages over the slices made it
# diverge at its first step (GPL-0304), and a region of several boxes is
# placed over their bounding box. So every remaining cell joins the region of
# one strip by its unit: the egress output at the east edge, the TAP and the
# reset synchronizer at the south edge, and the ingress, configuration and
# the rest at the west edge. A scan enable leaf buffer joins the region of
# the flops it drives.
set edge_units {
  east  {u_egress/*}
  south {u_tap/* u_reset_sync/*}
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
