# ============================================================================
# slew_check.tcl
# Drivers of the pins over a share of their slew limit, on extracted wires
# ============================================================================
# Run by slew_swap.tcl in a session of its own, so that the extraction and
# the tighter limit stay out of the final report's session. It loads the
# database and SDC from SLEW_CHECK_DIR the way the flow's load_design does,
# extracts the routed wires with OpenRCX (written and read back as SPEF,
# since extraction alone does not annotate the timer), tightens every slew limit to
# SLEW_CHECK_SHARE of the library's, and prints one line for each driver of
# a pin over it, at any loaded corner:
#   SLEW_DRIVER <instance> <pin> <slew ps> <limit ps>
# and a last line SLEW_CHECK_DONE <pins over>. A missing line means that the
# check did not finish, and the caller stops.

source $::env(SCRIPTS_DIR)/load.tcl
set ::env(RESULTS_DIR) $::env(SLEW_CHECK_DIR)
load_design slew_check.odb slew_check.sdc
set_propagated_clock [all_clocks]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(SLEW_CHECK_DIR)/slew_check.spef
read_spef $::env(SLEW_CHECK_DIR)/slew_check.spef

# The library's limit is 320 ps on every ASAP7 pin. The limit set here is a
# share of it, so that the wires that sign-off extracts on its own also stay
# under the real one.
set share $::env(SLEW_CHECK_SHARE)
set_max_transition [expr { 320.0 * $share }] [current_design]

set report [sta::redirect_string_begin]
report_check_types -max_slew -violators
set report [sta::redirect_string_end]

set over 0
set drivers [dict create]
foreach line [split $report "\n"] {
  if { ![regexp {^\s*(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+) \(VIOLATED\)} \
          $line -> name limit slew slack] } {
    continue
  }
  incr over
  set pin [get_pins -quiet $name]
  if { $pin == "" } {
    # An output port's own net has no driving instance to swap.
    puts "SLEW_PORT $name $slew $limit"
    continue
  }
  set net [get_nets -of_objects $pin]
  set net_drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  if { $net_drivers == "" } {
    # A net driven from an input port has no instance to swap.
    puts "SLEW_PORT [get_full_name $pin] $slew $limit"
    continue
  }
  foreach driver $net_drivers {
    set inst [sta::sta_to_db_inst [$driver instance]]
    set inst_name [$inst getName]
    if { ![dict exists $drivers $inst_name] } {
      dict set drivers $inst_name 1
      puts "SLEW_DRIVER $inst_name [get_full_name $pin] $slew $limit"
    }
  }
}
puts "SLEW_CHECK_DONE $over"
