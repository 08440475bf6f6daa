# ============================================================================
# eco.tcl
# Timing and slew repair on the routed database
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
source $::env(BLOCK_SETUP)

set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(BLOCK_SDC)
set_dont_use $::env(DONT_USE_CELLS)

# ----------------------------------------------------------------------------
# Extracted parasitics
# ----------------------------------------------------------------------------
# Nets that the repair changes are estimated from placement, and every other
# net keeps its extracted parasitics, so the placement estimate is made first
# and the extraction read over it.
estimate_parasitics -placement
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/5_4_eco_input.spef
write_spef $spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}

utl::info FLW 600 "before repair"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -violators

# ----------------------------------------------------------------------------
# Netlist before the repair
# ----------------------------------------------------------------------------
# Each cell is recorded with its master and place, and each pin with its
# net. A cell that moves or changes its footprint afterwards has all its nets
# routed again, and a pin that changes its net has both nets routed again.
# A swap to another threshold voltage keeps the layout of the pins.
proc cell_place { inst } {
  set master [$inst getMaster]
  regsub {_ASAP7_75t_(R|L|SL)$} [$master getName] {} footprint
  return [list $footprint [$inst getLocation] [$inst getOrient]]
}

proc pin_nets { inst } {
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && ![$net isSpecial] } {
      dict set pins [[$iterm getMTerm] getName] [$net getName]
    }
  }
  return $pins
}

array set before_place {}
array set before_pins {}
foreach inst [$block getInsts] {
  set before_place([$inst getName]) [cell_place $inst]
  set before_pins([$inst getName]) [pin_nets $inst]
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Buffer removal and pin swaps are left out, since they move routed pins of
# cells that the repair does not otherwise touch.
remove_fillers
global_route -start_incremental

repair_design_helper
repair_timing_helper -setup -skip_buffer_removal -skip_pin_swap
repair_timing_helper -hold -skip_buffer_removal -skip_pin_swap

# Only new and resized cells move during legalization.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [info exists before_place($name)] && [$inst getPlacementStatus] == "PLACED" &&
       [lindex $before_place($name) 0] == [lindex [cell_place $inst] 0] } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ----------------------------------------------------------------------------
# Nets to route again
# ----------------------------------------------------------------------------
array set dirty {}
set changed_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set pins [pin_nets $inst]
  if { ![info exists before_place($name)] || $before_place($name) != [cell_place $inst] } {
    incr changed_cells
    foreach net [dict values $pins] {
      set dirty($net) 1
    }
    if { [info exists before_pins($name)] } {
      foreach net [dict values $before_pins($name)] {
        set dirty($net) 1
      }
    }
    continue
  }
  dict for {pin net} $pins {
    if { ![dict exists $before_pins($name) $pin] || [dict get $before_pins($name) $pin] != $net } {
      set dirty($net) 1
      if { [dict exists $before_pins($name) $pin] } {
        set dirty([dict get $before_pins($name) $pin]) 1
      }
    }
  }
}
foreach name [array names before_place] {
  if { [$block findInst $name] == "NULL" && $before_pins($name) != {} } {
    incr changed_cells
    foreach net [dict values $before_pins($name)] {
      set dirty($net) 1
    }
  }
}

set rerouted 0
foreach name [array names dirty] {
  set net [$block findNet $name]
  if { $net == "NULL" } {
    continue
  }
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
utl::info FLW 601 "$changed_cells cells changed, $rerouted nets to route again"

# Reloaded from the guides, the slice's global route shows overflow.
# Without -allow_congestion the incremental router then rips up every net
# that crosses an overflowed cell and destroys its wires.
global_route -end_incremental -allow_congestion

set unrouted 0
foreach net [$block getNets] {
  if { [$net getSigType] ni {SIGNAL CLOCK} || [$net isSpecial] } {
    continue
  }
  if { [$net getWire] == "NULL" && [$net getTermCount] > 1 } {
    incr unrouted
  }
}
utl::info FLW 604 "$unrouted nets without wires before detailed routing"

# ----------------------------------------------------------------------------
# Routing and fill
# ----------------------------------------------------------------------------
set_propagated_clock [all_clocks]
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt \
  -droute_end_iter 64 -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

if { ![design_is_routed] } {
  utl::error FLW 602 "unrouted nets after the ECO"
}

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
utl::info FLW 603 "after repair"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -violators

orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
