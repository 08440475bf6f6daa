# ============================================================================
# slew_swap.tcl
# Slew repair on the routed database by threshold-voltage swap
# ============================================================================
# PRE_FINAL_REPORT_TCL. The flow repairs slew at placement and global route
# 20% inside the limit, yet on detailed wires a few nets still ended just over
# it (runs/rpe_slice_final_3.rst). This hook finds the drivers of every pin
# over SLEW_CHECK_SHARE of the limit on extracted wires (slew_check.tcl, in a
# session of its own) and moves each to the next faster threshold voltage of
# the same cell (RVT to LVT to SLVT). Flavours share their footprint and
# pins, so no wire changes. It runs up to two rounds and reports what is
# left; it stops the flow if the check does not finish.

set ::slew_check_script [file join [file dirname [file normalize [info script]]] slew_check.tcl]

proc slew_check_run { dir round } {
  set db_file $dir/slew_check.odb
  write_db $db_file
  write_sdc -no_timestamp $dir/slew_check.sdc
  set log $dir/slew_check_$round.log
  set command [list openroad -no_init -exit -threads 1 $::slew_check_script]
  if { [catch { exec env SLEW_CHECK_DIR=$dir {*}$command >& $log } error] } {
    utl::error FLW 711 "slew check round $round failed ($log): $error"
  }
  set drivers {}
  set over -1
  set stream [open $log]
  foreach line [split [read $stream] "\n"] {
    if { [regexp {^SLEW_DRIVER (\S+) (\S+) (\S+) (\S+)} $line -> inst pin slew limit] } {
      lappend drivers [list $inst $pin $slew $limit]
    } elseif { [regexp {^SLEW_PORT (\S+) (\S+) (\S+)} $line -> pin slew limit] } {
      utl::warn FLW 712 "slew $slew ps over $limit ps at $pin, driven from a port"
    } elseif { [regexp {^SLEW_CHECK_DONE (\d+)} $line -> over] } {
    }
  }
  close $stream
  if { $over < 0 } {
    utl::error FLW 713 "slew check round $round ended without its summary ($log)"
  }
  return [list $over $drivers]
}

# The next faster flavour of an ASAP7 cell: RVT (_R) to LVT (_L) to SLVT (_SL).
proc slew_faster_master { name } {
  set db [ord::get_db]
  foreach { from to } { _ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL } {
    if { [string match *$from $name] } {
      set faster [$db findMaster [string range $name 0 end-[string length $from]]$to]
      if { $faster != "NULL" } {
        return $faster
      }
      return ""
    }
  }
  return ""
}

set slew_dir $::env(OBJECTS_DIR)/slew_swap
file mkdir $slew_dir
set slew_block [ord::get_db_block]
set slew_swapped 0
for { set round 1 } { $round <= 2 } { incr round } {
  lassign [slew_check_run $slew_dir $round] over drivers
  utl::info FLW 710 "slew round $round: $over pins over [expr { 320 * $::env(SLEW_CHECK_SHARE) }] ps, [llength $drivers] drivers"
  if { $over == 0 } {
    break
  }
  if { $round == 2 } {
    break
  }
  foreach entry $drivers {
    lassign $entry name pin slew limit
    set inst [$slew_block findInst $name]
    if { $inst == "NULL" } {
      utl::error FLW 714 "slew driver $name is not in the database"
    }
    set master [[$inst getMaster] getName]
    set faster [slew_faster_master $master]
    if { $faster == "" } {
      utl::warn FLW 715 "no faster flavour of $master for $name ($pin, $slew ps)"
      continue
    }
    $inst swapMaster $faster
    incr slew_swapped
    utl::info FLW 716 "$name: $master to [$faster getName] ($pin, $slew ps)"
  }
  if { $slew_swapped == 0 } {
    break
  }
}
utl::info FLW 717 "slew repair: $slew_swapped drivers swapped"
