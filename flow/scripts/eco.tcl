# ============================================================================
# eco.tcl
# Timing and slew repair on the routed database
# ============================================================================

# The routed database, with its fill cells, is the stage's input and stays
# as it is, so the ECO gives the same result when it runs again.
#
# ECO_INPUT      routed database to start from (default 5_3_fillcell.odb);
#                eco_extract.tcl must have extracted the same one
# ECO_SDC        constraints to repair against, instead of the flow's: the
#                top repairs against a sign-off mode's SDC, which times paths
#                that the flow's SDC leaves to other modes
# ECO_OUTPUT     databases to write (default 5_4_eco.odb)
# ECO_END_ITER   last round of the ECO's detailed route (default 64)
# ECO_FREE_PORTS PORT=VALUE pairs of ports whose case analysis the design
#                repair lifts (see below)
# ECO_SKIP_ROUTE 1: repair and legalize only, and write no database, to see
#                what a repair changes before an hour of routing
# ECO_REPAIR     0: no repair; only the nets of ECO_DRC_REPORT are routed
#                again (default 1)
# ECO_DRC_REPORT a detailed router's violation report: every net that it
#                names is routed again, from a new global route
# ECO_EDIT_TCL   a block's own netlist edits, sourced ahead of the repair
# ECO_GLOBAL_ROUTE 0: no incremental global route; the nets to route again
#                keep the guides of the route stage (default 1)
source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [file normalize [info script]]] route_args.tcl]
set ::clock_tree_built 1
set eco_input [expr { [env_var_exists_and_non_empty ECO_INPUT] ? $::env(ECO_INPUT) : "5_3_fillcell.odb" }]
if { [env_var_exists_and_non_empty ECO_SDC] } {
  # load_design reads its SDC from the results folder: a file there sources
  # the checkout's, which finds its pieces beside itself.
  set stream [open $::env(RESULTS_DIR)/5_4_eco_input.sdc w]
  puts $stream "# Written by flow/scripts/eco.tcl: the ECO's constraints"
  puts $stream "set ::clock_tree_built 1"
  puts $stream "source [file normalize $::env(ECO_SDC)]"
  close $stream
  load_design $eco_input 5_4_eco_input.sdc
  source $::env(BLOCK_SETUP)
} else {
  load_design $eco_input 5_route.sdc
  source $::env(BLOCK_SETUP)
  read_sdc $::env(BLOCK_SDC)
}
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)
set eco_outputs [expr { [env_var_exists_and_non_empty ECO_OUTPUT] ? $::env(ECO_OUTPUT) : "5_4_eco.odb" }]
set eco_end_iter [expr { [env_var_exists_and_non_empty ECO_END_ITER] ? $::env(ECO_END_ITER) : 64 }]
set eco_skip_route [env_var_equals ECO_SKIP_ROUTE 1]
set eco_repair [expr { ![env_var_equals ECO_REPAIR 0] }]
set eco_drc_report [expr { [env_var_exists_and_non_empty ECO_DRC_REPORT] ? $::env(ECO_DRC_REPORT) : "" }]
set eco_global_route [expr { ![env_var_equals ECO_GLOBAL_ROUTE 0] }]

source [file join [file dirname [file normalize [info script]]] drc_nets.tcl]
set eco_report_nets [expr { $eco_drc_report ne "" ? [eco_report_nets $eco_drc_report] : {} }]

# ----------------------------------------------------------------------------
# Extracted parasitics
# ----------------------------------------------------------------------------
# The routed wires are extracted in a session of their own
# (eco_extract.tcl), since an extraction in this session breaks its detailed
# route. Nets that the repair changes are estimated from placement, and every
# other net keeps its extracted parasitics, so the placement estimate is made
# first and the extraction read over it.
set spef $::env(RESULTS_DIR)/5_4_eco_input.spef
if { ![file exists $spef] } {
  utl::error FLW 606 "no extraction $spef: run eco_extract.tcl first"
}
proc eco_read_parasitics { spef } {
  estimate_parasitics -placement
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}
eco_read_parasitics $spef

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
# The flow's layer range, as its global-route step sets it (fastroute.tcl):
# without it the incremental router may lay the new nets' guides above the
# highest signal layer.
# ECO_GRT_TCL, where given, sets the block's own global-route layers and
# derates in their place, as its route stage does; the flow's layer range is
# set again before the detailed route.
proc eco_flow_layers { } {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}
if { [env_var_exists_and_non_empty ECO_GRT_TCL] } {
  source $::env(ECO_GRT_TCL)
} else {
  eco_flow_layers
}
remove_fillers
if { $eco_global_route } {
  global_route -start_incremental
}

# The edits leave the parasitics of the nets that they change out of date,
# which the resizer refuses (EST-0104), so the parasitics are read again;
# those nets keep the extraction of their old pins until they are routed.
if { [env_var_exists_and_non_empty ECO_EDIT_TCL] } {
  source $::env(ECO_EDIT_TCL)
  eco_read_parasitics $spef
}

# The resizer leaves a net alone whose value case analysis holds, so a
# port held in the repair's mode but switching in another keeps its slew
# and load until it is set free here: the top's scan_mode drove six slices
# and three gates across the die with no buffer, at 2.8 ns of slew.
# ECO_FREE_PORTS lists PORT=VALUE pairs, freed for the design repair only.
set eco_free_ports [expr { [env_var_exists_and_non_empty ECO_FREE_PORTS] ? $::env(ECO_FREE_PORTS) : {} }]
foreach pair $eco_free_ports {
  lassign [split $pair =] port value
  unset_case_analysis [get_ports $port]
}
if { $eco_repair } {
  repair_design_helper
}
foreach pair $eco_free_ports {
  lassign [split $pair =] port value
  set_case_analysis $value [get_ports $port]
}
# Buffer removal and pin swaps are left out, since they move routed pins of
# cells that the repair does not otherwise touch.
if { $eco_repair } {
  repair_timing_helper -setup -skip_buffer_removal -skip_pin_swap
  repair_timing_helper -hold -skip_buffer_removal -skip_pin_swap
}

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

# A net that the router's report names is routed again from a new global
# route: one of its pins is taken off and put back, which the incremental
# global router sees as a change of the net, and its wires are destroyed.
set eco_report_count 0
foreach name $eco_report_nets {
  set net [$block findNet $name]
  if { $net == "NULL" || [$net isSpecial] } {
    utl::warn FLW 609 "net $name of the violation report is not a signal net here"
    continue
  }
  set iterms [$net getITerms]
  if { [llength $iterms] > 0 } {
    set iterm [lindex $iterms 0]
    $iterm disconnect
    $iterm connect $net
  }
  set dirty($name) 1
  incr eco_report_count
}
utl::info FLW 610 "$eco_report_count nets of the violation report to route again"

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
if { $eco_global_route } {
  global_route -end_incremental -allow_congestion
}
eco_flow_layers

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
if { $eco_skip_route } {
  utl::info FLW 605 "after repair, on placement estimates for the changed nets; not routed"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_check_types -max_slew -max_capacitance -violators
  exit
}

detailed_route {*}[rpe_route_args $::env(REPORTS_DIR)/5_4_eco_drc.rpt $eco_end_iter]
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

if { ![design_is_routed] } {
  utl::error FLW 602 "unrouted nets after the ECO"
}

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------
# The databases are written before the closing extraction, which leaves
# them as the router wrote them.
foreach output $eco_outputs {
  orfs_write_db $::env(RESULTS_DIR)/$output
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/5_4_eco_output.spef
write_spef $spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
utl::info FLW 603 "after repair, on the ECO's extraction"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -violators
