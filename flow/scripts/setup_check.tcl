# ============================================================================
# setup_check.tcl
# Threshold-voltage swaps for setup and hold on extracted wires
# ============================================================================
# Run by setup_swap.tcl in a session of its own, so that the extraction and
# the swaps stay out of the final report's session. It loads the database
# from SETUP_CHECK_DIR with the constraints that setup_check.sdc names (the
# functional mode, as sign-off reads it), extracts the routed wires with
# OpenRCX and reads them at every corner, and then swaps cells between
# threshold-voltage flavours alone, which keep every cell's footprint and
# pins, so that no wire changes:
#   - setup: each combinational RVT cell on a path that misses setup goes
#     to its LVT twin, unless one of its pins is within SETUP_HOLD_GUARD ps
#     (20) of a hold miss; up to SETUP_ROUNDS rounds (4);
#   - hold: each combinational LVT cell on a path that misses hold, and the
#     path's launching flip-flop, goes to its RVT twin, unless one of its
#     pins is within HOLD_SETUP_GUARD ps (40) of a setup miss; up to
#     HOLD_ROUNDS rounds (2). The flip-flop's slower clock to output serves
#     where the path's own cells are RVT already.
# It prints the slack before and after, and one line for each round and
# each cell that changed:
#   SETUP_SLACK <when> <setup ps> <setup total ps> <hold ps> <hold total ps>
#   SETUP_ROUND <round> <paths> <cells swapped> <cells kept for hold>
#   HOLD_ROUND <round> <paths> <cells swapped> <cells kept for setup>
#   SETUP_SWAP <instance> <new master>
# and a last line SETUP_CHECK_DONE <cells changed>. A missing line means that
# the check did not finish, and the caller stops.
#
# The resizer's own repair cannot run here: its swap calls the global
# router, which has no routes loaded in this session (a crash in
# GlobalRouter::addDirtyNet). Paths are read from the report's text, since
# path objects kept across a swap point into a timing graph that the swap
# has rebuilt, and a swapped cell's nets lose their extracted parasitics in
# the timer, so the unchanged wires are read again after each round.

source $::env(SCRIPTS_DIR)/load.tcl
set ::env(RESULTS_DIR) $::env(SETUP_CHECK_DIR)
set ::clock_tree_built 1
load_design setup_check.odb setup_check.sdc
set_propagated_clock [all_clocks]

proc env_or { name default } {
  if { [info exists ::env($name)] && $::env($name) ne "" } {
    return $::env($name)
  }
  return $default
}
set hold_guard   [env_or SETUP_HOLD_GUARD 20.0]
set setup_guard  [env_or HOLD_SETUP_GUARD 40.0]
set setup_rounds [env_or SETUP_ROUNDS 4]
set hold_rounds  [env_or HOLD_ROUNDS 2]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(SETUP_CHECK_DIR)/setup_check.spef
write_spef $spef

proc read_wires { } {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::spef
  }
}
read_wires

proc setup_slack_line { when } {
  puts [format "SETUP_SLACK %s %.1f %.1f %.1f %.1f" $when \
    [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min]]
}

# The twin of a cell in another flavour, or "" when the library has none.
proc flavour_twin { name from to } {
  if { [regsub "_ASAP7_75t_$from\$" $name "_ASAP7_75t_$to" twin] } {
    set cell [get_lib_cells -quiet */$twin]
    if { $cell ne "" } {
      return [lindex $cell 0]
    }
  }
  return ""
}

# A cell by its full name; brackets in a name are not a pattern here.
proc named_cell { name } {
  set cell [get_cells -quiet [string map {[ \\[ ] \\]} $name]]
  if { [llength $cell] != 1 } {
    error "cell $name found [llength $cell] times"
  }
  return $cell
}

# 1 when a pin of the cell has a slack (slack_max or slack_min) under guard.
proc guarded { cell property guard } {
  foreach pin [get_pins -quiet -of_objects $cell] {
    set slack [get_property $pin $property]
    if { [string is double -strict $slack] && $slack < $guard } {
      return 1
    }
  }
  return 0
}

# The failing paths of one kind (max or min) as report text, and the number
# of paths in it.
proc failing_paths { kind } {
  sta::redirect_string_begin
  report_checks -path_delay $kind -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max 0.0 -format full
  set text [sta::redirect_string_end]
  return [list $text [regexp -all -line {^Startpoint: } $text]]
}

# The combinational cells of a flavour named on the paths of a report, and
# with launch set, the flip-flops that start those paths.
proc path_cells { text flavour {launch 0} } {
  set starts [regexp -all -inline -line {^Startpoint: (\S+)} $text]
  set cells [dict create]
  foreach line [split $text "\n"] {
    if { ![regexp {\s(\S+)/[^/\s]+ \((\S+_ASAP7_75t_(R|L|SL))\)\s*$} $line -> name master found] } {
      continue
    }
    if { $found ne $flavour } {
      continue
    }
    if { [regexp {^(SDF|DFF|ICG|DHL|DLL|ASYNC)} $master] } {
      if { !$launch || [lsearch -exact $starts $name] < 0 || ![regexp {^(SDF|DFF)} $master] } {
        continue
      }
    }
    dict set cells $name $master
  }
  return $cells
}

# One round: swap the cells of one flavour on the failing paths of one kind
# to their twin, except those guarded; prints the round's line and returns
# the number swapped.
proc swap_round { label round kind from to guard_property guard } {
  lassign [failing_paths $kind] text path_count
  if { $path_count == 0 } {
    puts [format "%s %d 0 0 0" $label $round]
    return 0
  }
  set chosen [dict create]
  set kept 0
  dict for {name master} [path_cells $text $from [expr { $kind eq "min" }]] {
    set twin [flavour_twin $master $from $to]
    if { $twin eq "" } {
      continue
    }
    if { [guarded [named_cell $name] $guard_property $guard] } {
      incr kept
    } else {
      dict set chosen $name $twin
    }
  }
  dict for {name twin} $chosen {
    replace_cell [named_cell $name] $twin
  }
  if { [dict size $chosen] > 0 } {
    read_wires
  }
  puts [format "%s %d %d %d %d" $label $round $path_count [dict size $chosen] $kept]
  return [dict size $chosen]
}

set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

setup_slack_line before
for { set round 1 } { $round <= $setup_rounds } { incr round } {
  if { [swap_round SETUP_ROUND $round max R L slack_min $hold_guard] == 0 } {
    break
  }
}
setup_slack_line setup
for { set round 1 } { $round <= $hold_rounds } { incr round } {
  if { [swap_round HOLD_ROUND $round min L R slack_max $setup_guard] == 0 } {
    break
  }
}
setup_slack_line after
report_checks -path_delay max -format full_clock_expanded
report_checks -path_delay min -format full_clock_expanded

set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if { ![dict exists $before $name] } {
    puts "SETUP_NEW $name $master"
    continue
  }
  if { [dict get $before $name] ne $master } {
    puts "SETUP_SWAP $name $master"
    incr changed
  }
}
puts "SETUP_CHECK_DONE $changed"
