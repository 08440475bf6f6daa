# ============================================================================
# eco_edits.tcl
# Clock-pin moves of rpe_top's timing ECO (ECO_EDIT_TCL of eco.tcl)
# ============================================================================

# Two register clock pins of run an's routed top missed sign-off's clock
# checks (runs/rpe_top_route_15.rst, section 8):
#
# - u_ingress/config_data[425] hung on clknet_3_1__leaf_clk_tap_WN_R_clk, the
#   net that drives its tap's leaf buffers, one buffer level above its
#   neighbours, and so took its clock 48.1 ps before the mean of the port
#   registers at SS, against at most 47.05 ps.
# - u_cfg/idle_q[4] sat 70 um from the other four loads of its leaf net
#   clknet_leaf_54_clk_tap_C1M_R_clk, whose 20 fF of wire gave it 77.8 ps
#   of clock slew at TT, against at most 60 ps.
#
# The port register is moved to the nearest leaf buffer of its own tap (a
# buffer named clkbuf_leaf_<n>_<tap>), which keeps it on the tap's balanced
# latency. The status register, whose paths have over 400 ps of slack, is
# moved to the nearest leaf buffer of any of clk's taps. Neither takes the
# buffer that drives it now.
# Only the register's clock pin changes net, and eco.tcl routes both nets
# again. Instance names carry the database's escaped brackets. A missing
# instance, or no other leaf buffer to move to, stops the ECO.

proc rpe_eco_tap_of { net_name } {
  if { ![regexp {(clk_tap_[A-Za-z0-9_]+_clk)$} $net_name -> tap] } {
    utl::error FLW 620 "eco_edits: net $net_name belongs to no clock tap"
  }
  return $tap
}

proc rpe_eco_move_clock_pin { inst_name scope } {
  set block [ord::get_db_block]
  set inst [$block findInst $inst_name]
  if { $inst == "NULL" } {
    utl::error FLW 621 "eco_edits: no instance $inst_name"
  }
  set iterm [$inst findITerm CLK]
  set old_net [$iterm getNet]
  set tap [rpe_eco_tap_of [$old_net getName]]
  set pattern [expr { $scope eq "tap" ? "clkbuf_leaf_*_$tap" : "clkbuf_leaf_*_clk_tap_*_clk" }]
  lassign [$inst getLocation] x y
  set best ""
  set best_distance 0
  foreach candidate [$block getInsts] {
    set name [$candidate getName]
    if { ![string match $pattern $name] } {
      continue
    }
    set output [$candidate findITerm Y]
    set net [$output getNet]
    if { $net == "NULL" || $net == $old_net } {
      continue
    }
    lassign [$candidate getLocation] cx cy
    set distance [expr { abs($cx - $x) + abs($cy - $y) }]
    if { $best eq "" || $distance < $best_distance } {
      set best $candidate
      set best_distance $distance
    }
  }
  if { $best eq "" } {
    utl::error FLW 622 "eco_edits: no other leaf buffer ($pattern) for $inst_name"
  }
  set new_net [[$best findITerm Y] getNet]
  $iterm disconnect
  $iterm connect $new_net
  utl::info FLW 623 [format "eco_edits: %s/CLK moved from %s to %s (driver %s, %.1f um away)" \
    $inst_name [$old_net getName] [$new_net getName] [$best getName] \
    [expr { $best_distance / double([$block getDbUnitsPerMicron]) }]]
}

rpe_eco_move_clock_pin {u_ingress/config_data\[425\]$_DFF_P_} tap
rpe_eco_move_clock_pin {u_cfg/idle_q\[4\]$_SDFF_PN0_} clock
