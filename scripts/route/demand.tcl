# ============================================================================
# demand.tcl
# Net end points and horizontal track capacity of a placed top, for
# demand.py: which buses cross a vertical cut line beside the spine
# ============================================================================
# Environment: DEMAND_DB (database), DEMAND_OUT (text file), DEMAND_CUTS
# (x of each cut in um), DEMAND_Y (lowest and highest y in um of the
# window), DEMAND_LAYERS (horizontal routing layers).
#
# Lines written:
#   I name master                       one per instance
#   N name driver load ...              one per signal net; an end point is
#                                       instance|x|y or PORT:name|x|y
#   C x layer tracks free               tracks in the window at cut x, and
#                                       those not under a slice obstruction
#                                       or a supply strap of that layer

foreach variable {DEMAND_DB DEMAND_OUT DEMAND_CUTS DEMAND_Y DEMAND_LAYERS} {
  if { ![info exists ::env($variable)] } {
    puts stderr "demand.tcl: $variable is not set"
    exit 1
  }
}
read_db $::env(DEMAND_DB)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDefUnits]
set out   [open $::env(DEMAND_OUT) w]

proc point { iterm_or_bterm name } {
  global dbu
  set box [$iterm_or_bterm getBBox]
  return [format "%s|%.3f|%.3f" $name \
    [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }] \
    [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]]
}

foreach inst [$block getInsts] {
  puts $out "I [$inst getName] [[$inst getMaster] getName]"
}
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} } {
    continue
  }
  set driver "-"
  set loads {}
  foreach iterm [$net getITerms] {
    set p [point $iterm [[$iterm getInst] getName]]
    if { [$iterm isOutputSignal] } { set driver $p } else { lappend loads $p }
  }
  foreach bterm [$net getBTerms] {
    set p [point $bterm PORT:[$bterm getName]]
    if { [$bterm getIoType] eq "INPUT" } { set driver $p } else { lappend loads $p }
  }
  puts $out "N [$net getName] $driver [join $loads { }]"
}

# ----------------------------------------------------------------------------
# Track capacity across each cut
# ----------------------------------------------------------------------------
lassign $::env(DEMAND_Y) y_low y_high
foreach x_um $::env(DEMAND_CUTS) {
  set x [expr { round($x_um * $dbu) }]
  foreach name $::env(DEMAND_LAYERS) {
    set layer [$tech findLayer $name]
    set grid  [$block findTrackGrid $layer]
    if { $layer eq "NULL" || $grid eq "NULL" } {
      puts stderr "demand.tcl: no tracks on layer $name"
      exit 1
    }
    set ys {}
    for { set i 0 } { $i < [$grid getNumGridPatternsY] } { incr i } {
      lassign [$grid getGridPatternY $i] origin count step
      for { set k 0 } { $k < $count } { incr k } {
        set y [expr { $origin + $k * $step }]
        if { $y >= $y_low * $dbu && $y <= $y_high * $dbu } {
          lappend ys $y
        }
      }
    }
    set ys [lsort -integer -unique $ys]
    # Blocked spans: the macros' obstructions on the layer (R0 or MX) and
    # the supply straps, each widened by one spacing.
    set spans {}
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if { ![$master isBlock] } {
        continue
      }
      set box    [$inst getBBox]
      set height [$master getHeight]
      set mirror [expr { [$inst getOrient] eq "MX" }]
      if { [$inst getOrient] ni {R0 MX} } {
        puts stderr "demand.tcl: [$inst getName] has orientation [$inst getOrient]"
        exit 1
      }
      foreach obs [$master getObstructions] {
        if { [[$obs getTechLayer] getName] ne $name } {
          continue
        }
        if { $x < [$box xMin] + [$obs xMin] || $x > [$box xMin] + [$obs xMax] } {
          continue
        }
        if { $mirror } {
          lappend spans [list [expr { [$box yMin] + $height - [$obs yMax] }] [expr { [$box yMin] + $height - [$obs yMin] }]]
        } else {
          lappend spans [list [expr { [$box yMin] + [$obs yMin] }] [expr { [$box yMin] + [$obs yMax] }]]
        }
      }
    }
    foreach net [$block getNets] {
      if { [$net getSigType] ni {POWER GROUND} } {
        continue
      }
      foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
          if { [$wire isVia] || [[$wire getTechLayer] getName] ne $name } {
            continue
          }
          if { $x >= [$wire xMin] && $x <= [$wire xMax] } {
            lappend spans [list [$wire yMin] [$wire yMax]]
          }
        }
      }
    }
    set spacing [$layer getSpacing]
    set free 0
    foreach y $ys {
      set open 1
      foreach span $spans {
        lassign $span low high
        if { $y > $low - $spacing && $y < $high + $spacing } {
          set open 0
          break
        }
      }
      incr free $open
    }
    puts $out [format "C %s %s %d %d" $x_um $name [llength $ys] $free]
  }
}
close $out
