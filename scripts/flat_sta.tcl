# ============================================================================
# flat_sta.tcl
# Flat timing of rpe_top with every slice copy
# ============================================================================

# Run with sta from the project's root, one corner and one mode a session:
#   FLAT_CORNER          slow or fast
#   FLAT_MODE            func, func_off, shift or mbist
#   FLAT_TOP_NETLIST     FLAT_TOP_SPEF      the top's netlist and parasitics
#   FLAT_SLICE_NETLIST   FLAT_SLICE_SPEF    the slice's, read for each copy
# A negative slack, a missing input or a figure that cannot be read ends with
# exit status 1.

set flat_failures 0

proc result {ok item figure} {
  global flat_failures
  if {!$ok} {
    incr flat_failures
  }
  puts [format "%s  %-26s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $figure]
}

proc finish {} {
  global flat_failures
  if {$flat_failures} {
    puts "FLAT STA FAIL: $flat_failures items"
    exit 1
  }
  puts "FLAT STA PASS"
  exit 0
}

# ============================================================================
# Inputs
# ============================================================================
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set corner         [setting FLAT_CORNER slow]
set mode           [setting FLAT_MODE func]
set top_netlist    [setting FLAT_TOP_NETLIST build/rpe_top/results/6_final.v]
set top_spef       [setting FLAT_TOP_SPEF build/rpe_top/results/6_final.spef]
set slice_netlist  [setting FLAT_SLICE_NETLIST build/rpe_slice/results/6_final.v]
set slice_spef     [setting FLAT_SLICE_SPEF build/rpe_slice/results/6_final.spef]
set platform       [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7
set constraints    constraints/rpe_top

set corner_tags {slow SS fast FF}
if {![dict exists $corner_tags $corner]} {
  result 0 input "unknown corner $corner"
  finish
}
if {$mode ni {func func_off shift mbist}} {
  result 0 input "unknown mode $mode"
  finish
}
foreach path [list $top_netlist $top_spef $slice_netlist $slice_spef $constraints/$mode.sdc] {
  if {![file readable $path]} {
    result 0 input "missing $path"
  }
}
if {$flat_failures} {
  finish
}
puts "corner $corner, mode $mode"
puts "top $top_netlist, $top_spef"
puts "slice $slice_netlist, $slice_spef"

# ============================================================================
# Design
# ============================================================================
# Timing groups on output ports
suppress_msg 1212

# The SRAM has a typical view only, which serves both corners.
set tag [dict get $corner_tags $corner]
foreach library [glob $platform/lib/NLDM/asap7sc7p5t_*_{LVT,RVT,SLVT}_${tag}_nldm_2*.lib*] {
  read_liberty $library
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib

read_verilog $slice_netlist
read_verilog $top_netlist
if {[catch {link_design -no_black_boxes rpe_top} message]} {
  result 0 link "rpe_top does not link: $message"
  finish
}

set slices [lsort [lmap cell [get_cells u_slice*] {get_full_name $cell}]]
if {[llength $slices] != 6} {
  result 0 slices "[llength $slices] slice copies in the top netlist, 6 expected"
  finish
}

# Each copy gets the slice's parasitics under its own path. A net or pin
# that the netlist does not have fails.
sta::redirect_string_begin
set code [catch {
  read_spef $top_spef
  foreach slice $slices {
    read_spef -path $slice $slice_spef
  }
} message]
set spef_log [sta::redirect_string_end]
puts -nonewline $spef_log
if {$code} {
  result 0 spef "parasitics do not read: $message"
  finish
}
set spef_warnings [regexp -all -line {^Warning} $spef_log]
if {$spef_warnings} {
  result 0 spef "$spef_warnings warnings while reading the parasitics"
}

# ============================================================================
# Constraints
# ============================================================================
set ::clock_tree_built 1
sta::redirect_string_begin
set code [catch {read_sdc $constraints/$mode.sdc} message]
set sdc_log [sta::redirect_string_end]
puts -nonewline $sdc_log
if {$code} {
  result 0 sdc "$mode.sdc does not read: $message"
  finish
}

# A constraint that matches nothing fails.
set dropped {}
foreach line [split $sdc_log "\n"] {
  if {[regexp {^Warning} $line]} {
    lappend dropped $line
  }
}
if {[llength $dropped]} {
  result 0 sdc "[llength $dropped] warnings, first: [lindex $dropped 0]"
}

# The top's SDC carries no derate for the SRAM inside the slices, so the
# slice's own twice-the-OCV derate on its typical-only view is added here.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# The slice's MBIST select is held in each copy, as the slice's own modes
# hold it: idle in the functional modes, running in mbist. In shift the
# select is left free, as in the slice's shift mode.
source constraints/registers.tcl
set mbist_state [dict get {func 0 func_off 0 mbist 1 shift {}} $mode]
if {$mbist_state ne ""} {
  foreach slice $slices {
    hold_register $slice/u_mbist.state\[0\]* $mbist_state
    hold_register $slice/u_mbist.state\[1\]* 0
  }
}

# ============================================================================
# Slack
# ============================================================================
report_parasitic_annotation
report_checks -path_delay max -group_path_count 1 -digits 1
report_checks -path_delay min -group_path_count 1 -digits 1

foreach {check min_max} {setup max hold min} {
  set slack [worst_slack -$min_max]
  if {![string is double -strict $slack] || $slack > 1e20} {
    result 0 $check/$corner/$mode "no constrained path"
    continue
  }
  result [expr {$slack >= 0}] $check/$corner/$mode [format "worst slack %.1f ps" $slack]
}

# ============================================================================
# Clock at the registers
# ============================================================================
# Late arrivals of the rising clock edge at every flip-flop, grouped by
# level, give the flat insertion delay and the skew of the slices against
# the top.
set arrivals(top) {}
foreach slice $slices {
  set arrivals($slice) {}
}
# A flip-flop whose clock pin is constant sits behind a clock gate that the
# mode holds off (the narrows' entries in func_off), and is counted apart.
set unclocked 0
set held_off 0
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e9} {
    if {[sta::pin_sim_logic_value $pin] in {0 1}} {
      incr held_off
    } else {
      incr unclocked
    }
    continue
  }
  set name [get_full_name $pin]
  set level top
  foreach slice $slices {
    if {[string match $slice/* $name]} {
      set level $slice
      break
    }
  }
  lappend arrivals($level) $arrival
}

if {$held_off} {
  puts "clock  $held_off flip-flops with their clock held off in $mode"
}
if {$unclocked} {
  result 0 clock/unclocked "$unclocked flip-flops without a clk arrival"
}

set levels [concat top $slices]
foreach level $levels {
  if {![llength $arrivals($level)]} {
    result 0 clock/$level "no flip-flop reached by clk"
    continue
  }
  set earliest($level) [tcl::mathfunc::min {*}$arrivals($level)]
  set latest($level)   [tcl::mathfunc::max {*}$arrivals($level)]
  set mean($level)     [expr {[::tcl::mathop::+ {*}$arrivals($level)] / [llength $arrivals($level)]}]
}
if {[llength [array names mean]] == [llength $levels]} {
  foreach level $levels {
    puts [format "clock  %-9s %6d flip-flops %8.1f to %8.1f ps, mean %8.1f ps, %+7.1f ps from the top's mean" \
      $level [llength $arrivals($level)] $earliest($level) $latest($level) $mean($level) \
      [expr {$mean($level) - $mean(top)}]]
  }
  set low  [tcl::mathfunc::min {*}[lmap level $levels {set earliest($level)}]]
  set high [tcl::mathfunc::max {*}[lmap level $levels {set latest($level)}]]
  puts [format "clock  flat insertion %.1f to %.1f ps, skew %.1f ps" $low $high [expr {$high - $low}]]
}

finish
