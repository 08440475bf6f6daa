# ============================================================================
# regions.tcl
# Placement regions of rpe_top and their cell-area budgets
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

# Members are instance name patterns, written without the brackets of
# generate blocks and buses (u_egress/g_packer0.*), or a pattern with the
# first and last index of a flattened bus. A region without members is not
# fenced. Fences are inclusive, so the strips also take the cells that belong
# to no column and the buffers that repair adds, and only the budget holds
# them. A fence on the west or east strip made global placement diverge at
# its first step (GPL-0304), so the edge registers are left to their pins
# there.
#
# The budget is the most cell area that may be placed in the region, members
# or not: 80% of the box area in a column, 75% elsewhere.
#
# Each narrow stands west of its slice, beside the slice's input pins, in one
# half of the column gap (the inner part of the west strip for column 0), so
# that its 577-bit entries and their selects stay within one block beside
# the slice. The ingress bus register of a column stands with the column's
# two narrows, half with each, at their spine ends, and the valid bit of each
# narrow stands with its half. The spine between a column's slices holds its
# packers, merge stages and clamps, next to the slices' drain pins, and the
# configuration registers that the RTL places at that column.
#
# Each reset copy of rpe_top stands in the region of the block that it
# clears. The copies have too few nets into their column for the column
# scoring of the floorplan to move them, and at the west edge a copy drove
# registers at the far end of the die. The east strip takes no members, so
# the output stage's copy stands in the last spine, next to the east strip.
# The reset synchronizer that feeds every copy stands in the middle spine.
# At the south edge beside rst_n, its path to the output stage's copy was
# the worst of run ae's sign-off at SS (-326.1 ps through four wire
# repeaters, runs/rpe_top_route_8.rst); from the middle of the die no copy
# is more than half the die's width away. rst_n is bounded to one period
# and has no hold relation (constraints/rpe_top/ports.sdc), so its longer
# route to the first stage costs nothing.

# ----------------------------------------------------------------------------
# Boxes {x0 y0 x1 y1} in microns from the floorplan geometry
# ----------------------------------------------------------------------------
set edge_logic 10.0
set north_y0   $row_y(0)
set north_y1   [expr { $row_y(0) + $slice_height }]
set south_y0   $row_y(1)
set south_y1   [expr { $row_y(1) + $slice_height }]

set narrow_x0(0) $edge_logic
set narrow_x1(0) $column_x(0)
for { set g 0 } { $g < 2 } { incr g } {
  set narrow_x0([expr { $g + 1 }]) [lindex $gap_box($g) 0]
  set narrow_x1([expr { $g + 1 }]) [lindex $gap_box($g) 2]
}

proc box_area { box } {
  lassign $box x0 y0 x1 y1
  return [expr { ($x1 - $x0) * ($y1 - $y0) }]
}

proc budget { box share } {
  return [expr { round($share * [box_area $box]) }]
}

# A column's bus register drives the entries of both its narrows, one in
# each row, so it stands at the spine end of its narrow boxes, and the
# farthest entry is one slice height away instead of two.
set relay_height 40.0
for { set c 0 } { $c < 3 } { incr c } {
  set north_relay($c) [list $narrow_x0($c) $north_y0 $narrow_x1($c) [expr { $north_y0 + $relay_height }]]
  set south_relay($c) [list $narrow_x0($c) [expr { $south_y1 - $relay_height }] $narrow_x1($c) $south_y1]
  set north_box($c) [list $narrow_x0($c) [expr { $north_y0 + $relay_height }] $narrow_x1($c) $north_y1]
  set south_box($c) [list $narrow_x0($c) $south_y0 $narrow_x1($c) [expr { $south_y1 - $relay_height }]]
  set spine_column($c) [list $column_x($c) $south_y1 [expr { $column_x($c) + $slice_width }] $north_y0]
}
set west_box  [list 0.0 0.0 $edge_logic $die_height]
set east_box  [list [expr { $die_width - $edge_logic }] 0.0 $die_width $die_height]
set south_box_strip [list $column_x(0) 0.0 [expr { $column_x(2) + $slice_width }] $row_y(1)]

# ----------------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------------
set rpe_top_regions {
  west {
    box        west_box
    members    {}
    share      0.75
  }
  narrow0 {
    box        north_box(0)
    members    {u_narrow0/* {narrow_rst_n* 0 0} {group_rst_n* 0 3}}
    share      0.8
  }
  relay0 {
    box        north_relay(0)
    members    {{u_ingress/bus_data* 0 255} {u_ingress/bus_valid* 0 0}}
    share      0.8
  }
  narrow3 {
    box        south_box(0)
    members    {u_narrow3/* {narrow_rst_n* 3 3} {group_rst_n* 12 15}}
    share      0.8
  }
  relay3 {
    box        south_relay(0)
    members    {{u_ingress/bus_data* 256 511} {u_ingress/bus_valid* 3 3}}
    share      0.8
  }
  narrow1 {
    box        north_box(1)
    members    {u_narrow1/* {narrow_rst_n* 1 1} {group_rst_n* 4 7}}
    share      0.8
  }
  relay1 {
    box        north_relay(1)
    members    {{u_ingress/bus_data* 512 767} {u_ingress/bus_valid* 1 1}}
    share      0.8
  }
  narrow4 {
    box        south_box(1)
    members    {u_narrow4/* {narrow_rst_n* 4 4} {group_rst_n* 16 19}}
    share      0.8
  }
  relay4 {
    box        south_relay(1)
    members    {{u_ingress/bus_data* 768 1023} {u_ingress/bus_valid* 4 4}}
    share      0.8
  }
  narrow2 {
    box        north_box(2)
    members    {u_narrow2/* {narrow_rst_n* 2 2} {group_rst_n* 8 11}}
    share      0.8
  }
  relay2 {
    box        north_relay(2)
    members    {{u_ingress/bus_data* 1024 1279} {u_ingress/bus_valid* 2 2}}
    share      0.8
  }
  narrow5 {
    box        south_box(2)
    members    {u_narrow5/* {narrow_rst_n* 5 5} {group_rst_n* 20 23}}
    share      0.8
  }
  relay5 {
    box        south_relay(2)
    members    {{u_ingress/bus_data* 1280 1535} {u_ingress/bus_valid* 5 5}}
    share      0.8
  }
  spine0 {
    box        spine_column(0)
    members    {u_clamp0/* u_clamp3/*
                u_egress/g_packer0.* u_egress/g_packer3.*
                u_egress/g_verdict0.* u_egress/g_verdict3.*
                u_egress/g_chain0.* u_egress/g_status0.*
                {packer_rst_n* 0 0} {packer_rst_n* 3 3}
                {verdict_rst_n* 0 0} {verdict_rst_n* 3 3}
                {chain_rst_n* 0 0} {status_rst_n* 0 0} {column_rst_n* 0 0}
                {u_ingress/bus_index* 0 5}
                {u_ingress/column_valid* 0 5} {u_ingress/bus_last* 0 0}
                {u_cfg/idle_q* 0 0} {u_cfg/idle_q* 3 3}
                {u_cfg/clamp_column* 0 0} {u_cfg/reset_column* 0 0}
                {u_cfg/column_valid* 0 5}}
    share      0.8
  }
  spine1 {
    box        spine_column(1)
    members    {u_clamp1/* u_clamp4/*
                u_egress/g_packer1.* u_egress/g_packer4.*
                u_egress/g_verdict1.* u_egress/g_verdict4.*
                u_egress/g_chain1.* u_egress/g_status1.*
                {packer_rst_n* 1 1} {packer_rst_n* 4 4}
                {verdict_rst_n* 1 1} {verdict_rst_n* 4 4}
                {chain_rst_n* 1 1} {status_rst_n* 1 1} {column_rst_n* 1 1}
                {u_ingress/bus_index* 6 11}
                {u_ingress/column_valid* 6 11} {u_ingress/bus_last* 1 1}
                {u_cfg/idle_q* 1 1} {u_cfg/idle_q* 4 4}
                {u_cfg/clamp_column* 1 1} {u_cfg/reset_column* 1 1}
                {u_cfg/column_valid* 6 11}
                {u_cfg/idle_relay* 2 2} {u_cfg/idle_relay* 5 5}
                u_reset_sync/*}
    share      0.8
  }
  spine2 {
    box        spine_column(2)
    members    {u_clamp2/* u_clamp5/*
                u_egress/g_packer2.* u_egress/g_packer5.*
                u_egress/g_verdict2.* u_egress/g_verdict5.*
                u_egress/g_chain2.* u_egress/g_status2.*
                {packer_rst_n* 2 2} {packer_rst_n* 5 5}
                {verdict_rst_n* 2 2} {verdict_rst_n* 5 5}
                {chain_rst_n* 2 2} {status_rst_n* 2 2} {column_rst_n* 2 2}
                output_rst_n*
                {u_ingress/bus_index* 12 17}
                {u_ingress/column_valid* 12 17} {u_ingress/bus_last* 2 2}
                {u_cfg/idle_q* 2 2} {u_cfg/idle_q* 5 5}
                {u_cfg/clamp_column* 2 2} {u_cfg/reset_column* 2 2}
                {u_cfg/column_valid* 12 17}}
    share      0.8
  }
  east {
    box        east_box
    members    {}
    share      0.75
  }
  south {
    box        south_box_strip
    members    {}
    share      0.75
  }
}

# ----------------------------------------------------------------------------
# Boxes and budgets in the form the floorplan and its checks read
# ----------------------------------------------------------------------------
dict for {name entry} $rpe_top_regions {
  set box [set [dict get $entry box]]
  dict set rpe_top_regions $name boxes [list $box]
  dict set rpe_top_regions $name budget_um2 [budget $box [dict get $entry share]]
}
