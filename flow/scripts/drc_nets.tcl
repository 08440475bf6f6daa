# ============================================================================
# drc_nets.tcl
# Nets named by a detailed router's violation report
# ============================================================================

# The report gives each violation as a "violation type:" line, then a
# "srcs:" line naming what meets (net:NAME, inst:NAME, ...), then its box.
# eco_report_nets returns the nets named, once each. A report that cannot be
# read, a violation without a srcs line, or violations that name no net
# end in an error, since a mend that found nothing to route would pass
# silently.
proc eco_report_nets { report } {
  if { ![file readable $report] } {
    error "drc_nets: $report cannot be read"
  }
  set nets {}
  set violations 0
  set sources 0
  set stream [open $report r]
  while { [gets $stream line] >= 0 } {
    if { [string match "*violation type:*" $line] } {
      incr violations
    } elseif { [regexp {^\s*srcs:} $line] } {
      incr sources
      foreach {all name} [regexp -all -inline {net:(\S+)} $line] {
        lappend nets $name
      }
    }
  }
  close $stream
  if { $sources != $violations } {
    error "drc_nets: $report has $violations violations and $sources srcs lines"
  }
  set nets [lsort -unique $nets]
  if { $violations > 0 && [llength $nets] == 0 } {
    error "drc_nets: $report has $violations violations and names no net"
  }
  puts "drc_nets: $report: $violations violations on [llength $nets] nets"
  return $nets
}

# Run alone (tclsh drc_nets.tcl REPORT) it prints the nets, one a line.
if { [info exists ::argv0] && [file tail $::argv0] eq "drc_nets.tcl" } {
  foreach net [eco_report_nets [lindex $::argv 0]] {
    puts $net
  }
}
