read_db $::env(SBC_DB)
set block [ord::get_db_block]

# netlists
# the logic netlist leaves out fill, taps and decaps, the one with supplies keeps every cell
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals == 0} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(SBC_NETLIST_OUT)
write_verilog -include_pwr_gnd $::env(SBC_PG_NETLIST_OUT)

# abstract
if {[info exists ::env(SBC_LEF_OUT)]} {
  write_abstract_lef -bloat_occupied_layers $::env(SBC_LEF_OUT)
}

if {[info exists ::env(SBC_OPEN_LAYER)]} {
  # reserved bands of the open layer
  # the bloated abstract closes the whole layer. the bands that the floorplan kept free for the
  # chip are opened again, and only the supply shapes that stand in them stay closed
  set layer [[ord::get_db_tech] findLayer $::env(SBC_OPEN_LAYER)]
  set layer_name [$layer getName]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set bands {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $layer && [$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax]} {
      lappend bands [list [$box xMin] [$box xMax]]
    }
  }
  set bands [lsort -integer -index 0 $bands]
  if {![llength $bands]} {
    error "no reserved band on $layer_name in the database"
  }

  set closed {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        if {[$shape isVia]} {
          set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getBlockVia]}]
          if {[$via getTopLayer] ne $layer && [$via getBottomLayer] ne $layer} {
            continue
          }
        } elseif {[$shape getTechLayer] ne $layer} {
          continue
        }
        foreach band $bands {
          lassign $band x0 x1
          if {[$shape xMax] > $x0 && [$shape xMin] < $x1} {
            lappend closed [list [expr {max($x0, [$shape xMin])}] [$shape yMin] [expr {min($x1, [$shape xMax])}] [$shape yMax]]
          }
        }
      }
    }
  }

  set rects {}
  set x [$die xMin]
  foreach band $bands {
    lassign $band x0 x1
    if {$x0 > $x} {
      lappend rects [list $x [$die yMin] $x0 [$die yMax]]
    }
    set x [expr {max($x, $x1)}]
  }
  if {$x < [$die xMax]} {
    lappend rects [list $x [$die yMin] [$die xMax] [$die yMax]]
  }
  set rects [concat $rects $closed]

  set lines [list "    LAYER $layer_name ;"]
  foreach rect $rects {
    lappend lines [format "     RECT  %s ;" [join [lmap value $rect {expr {double($value) / $dbu}}] " "]]
  }

  # the layer's block in OBS is replaced by the open one
  set file [open $::env(SBC_LEF_OUT)]
  set text [read $file]
  close $file
  set obs [string first "\n  OBS\n" $text]
  set start [string first "\n    LAYER $layer_name ;\n" $text $obs]
  if {$obs < 0 || $start < 0} {
    error "the abstract closes no $layer_name"
  }
  set end [string first "\n    LAYER " $text [expr {$start + 1}]]
  set tail [string first "\n  END" $text [expr {$start + 1}]]
  if {$end < 0 || $tail < $end} {
    set end $tail
  }
  set text "[string range $text 0 $start][join $lines \n][string range $text $end end]"
  set file [open $::env(SBC_LEF_OUT) w]
  puts -nonewline $file $text
  close $file
  puts [format "%s: %d reserved bands open, %d supply shapes in them stay closed" $layer_name [llength $bands] [llength $closed]]
}
