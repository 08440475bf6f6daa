# ============================================================================
# setup.tcl
# Floorplan geometry of rpe_top in microns
# ============================================================================

foreach library [glob -directory flow/lib *.tcl] {
  source $library
}

# ----------------------------------------------------------------------------
# Channels and strips
# ----------------------------------------------------------------------------
# The top's logic beside the slices' ports filled 12 um channels to 60% to 73%
# before any repair, and with the repeaters of the bus hops no placement of
# it was legal (runs/rpe_top_place_2.rst), so the column gaps are 18 um and
# the west strip holds the first column's narrows in 18 um beside its 10 um
# of edge logic. The spine is 40 um. At 20 um the ingress bus and the egress
# chain, which both cross every column beside it, needed about a quarter
# more horizontal tracks than the spine and the slices' M6 bands hold
# (runs/rpe_top_route_2.rst). At 30 um, with M2 to M5 derated as detailed
# routing needs, the global route still overflowed 6,216 to 13,142 times in
# the middle column, and at 40 um 1,345 times, none of them there
# (runs/rpe_top_route_5.rst).
set west_strip    28.0
set south_strip   12.0
set column_gap    18.0
set spine         40.0
set macro_grid_x  0.048
set macro_grid_y  0.064

# ----------------------------------------------------------------------------
# Bump array
# ----------------------------------------------------------------------------
# The array is centred on the slice columns and its middle row on the spine,
# so that the outer columns stand over the outer slice edges and both slice
# rows see the same bump rows. From 20 um and 22.8 um the first column lay in
# the west strip and the top row 40 um below the north slice edge, and the
# slice corners there were the farthest from their rail's bumps.
set bump_pitch    50.0
set bump_x0       33.8
set bump_y0       42.4
set bump_columns  15
set bump_rows     7

# ----------------------------------------------------------------------------
# Slice size from its abstract
# ----------------------------------------------------------------------------
set block        [ord::get_db_block]
set dbu          [$block getDefUnits]
set slice_master [[ord::get_db] findMaster rpe_slice]
if { $slice_master == "NULL" } {
  utl::error FLW 1 "rpe_slice abstract is not loaded"
}
set slice_width  [expr { [$slice_master getWidth] / double($dbu) }]
set slice_height [expr { [$slice_master getHeight] / double($dbu) }]

set die          [$block getDieArea]
set die_width    [expr { [$die xMax] / double($dbu) }]
set die_height   [expr { [$die yMax] / double($dbu) }]
set core         [$block getCoreArea]
set core_x0      [expr { [$core xMin] / double($dbu) }]
set core_y0      [expr { [$core yMin] / double($dbu) }]

# ----------------------------------------------------------------------------
# Slice origins, column c and row (0 north, 1 south)
# ----------------------------------------------------------------------------
# Steps are rounded down to the M5 and M6 track pitch, so that a channel is
# never wider than its nominal width.
proc snap_down { value grid } {
  return [expr { floor($value / $grid + 1e-6) * $grid }]
}

set column_step [snap_down [expr { $slice_width + $column_gap }] $macro_grid_x]
set row_step    [snap_down [expr { $slice_height + $spine }] $macro_grid_y]
set column_x0   [expr { ceil($west_strip / $macro_grid_x - 1e-6) * $macro_grid_x }]
set south_y0    [expr { ceil($south_strip / $macro_grid_y - 1e-6) * $macro_grid_y }]

for { set c 0 } { $c < 3 } { incr c } {
  set column_x($c) [expr { $column_x0 + $c * $column_step }]
}
set row_y(1) $south_y0
set row_y(0) [expr { $south_y0 + $row_step }]

# Spine and column gaps as boxes {x0 y0 x1 y1}
set spine_box [list $column_x(0) [expr { $row_y(1) + $slice_height }] \
                    [expr { $column_x(2) + $slice_width }] $row_y(0)]
for { set g 0 } { $g < 2 } { incr g } {
  set gap_box($g) [list [expr { $column_x($g) + $slice_width }] $row_y(1) \
                        $column_x([expr { $g + 1 }]) [expr { $row_y(0) + $slice_height }]]
}
set east_strip [expr { $die_width - $column_x(2) - $slice_width }]
set north_edge [expr { $die_height - $row_y(0) - $slice_height }]

if { $north_edge < 0 || $east_strip < 12.0 } {
  utl::error FLW 2 "slices do not fit the die: east strip $east_strip um, north edge $north_edge um"
}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
# The top's fourteen chains take scan_in[31:18], after the slices' eighteen.
# The TAP's registers run on tck and reset from trst_n, and the POWER register
# with its age count is always on, so neither joins a chain.
set ::flow_setup(scan_chains)        14
set ::flow_setup(scan_first_port)    18
set ::flow_setup(scan_enable)        scan_en
set ::flow_setup(scan_in)            scan_in
set ::flow_setup(scan_out)           scan_out
set ::flow_setup(scan_out_buffer)    BUFx2_ASAP7_75t_R
set ::flow_setup(scan_stripes)       upright
set ::flow_setup(sync_first_stage)   {(^|[./])meta(\$|$)}
set ::flow_setup(scan_exclude)       {u_tap/* u_cfg/clamp$* u_cfg/slice_reset* u_cfg/reset_age*}
set ::flow_setup(scan_enable_group)  48
set ::flow_setup(scan_enable_buffer) BUFx4_ASAP7_75t_R
