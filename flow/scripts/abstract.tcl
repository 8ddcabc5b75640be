# timing views of a routed level, one corner a session
# with several corners loaded every view would get the slow corner's clock to output
foreach lib $::env(SBC_LIBS) {
  read_liberty $lib
}
read_db $::env(SBC_DB)
set ::clock_tree_built 1
read_sdc $::env(SBC_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SBC_SPEF)

# the model carries the level's own clock latency, not the source latency of the level above
set_clock_latency -source 0 [all_clocks]
set design [[ord::get_db_block] getName]
write_timing_model -library_name ${design}_$::env(SBC_CORNER) $::env(SBC_LIB_OUT)
# supply pins in pieces
# the top's drop analysis feeds a block's current into the middle of each of its supply pin
# shapes, so the partition's 69 mW entered each M6 pin strap at one point, and the top read a drop
# of 5.86% there in release-1. the partition's cells draw their current along the strap, through
# the straps below that cross it, so each supply pin strap is written as one piece for each strap
# of its net on SBC_SEGMENT_FEED_LAYER, cut midway between them. the metal is unchanged. the pieces
# overlap by SBC_SEGMENT_OVERLAP on either side of a cut: with abutting pieces the top's grid put
# a narrowed via stack on one piece wherever an M9 strap crossed a cut
proc feed_centres {net layer} {
  set centres {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $layer} { continue }
      lappend centres [expr {([$box xMin] + [$box xMax]) / 2}]
    }
  }
  lsort -integer -unique $centres
}

if {[info exists ::env(SBC_SEGMENT_FEED_LAYER)]} {
  set block [ord::get_db_block]
  set feed_layer [[ord::get_db_tech] findLayer $::env(SBC_SEGMENT_FEED_LAYER)]
  set pieces 0
  set overlap [expr {round($::env(SBC_SEGMENT_OVERLAP) * [$block getDbUnitsPerMicron])}]
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} { continue }
    set centres [feed_centres $net $feed_layer]
    if {[llength $centres] < 2} {
      utl::error FLW 947 "[$net getName] has [llength $centres] straps on $::env(SBC_SEGMENT_FEED_LAYER)"
    }
    set cuts {}
    foreach a [lrange $centres 0 end-1] b [lrange $centres 1 end] {
      lappend cuts [expr {($a + $b) / 2}]
    }
    foreach bterm [$net getBTerms] {
      set shapes {}
      set pins [$bterm getBPins]
      foreach bpin $pins {
        foreach box [$bpin getBoxes] {
          lappend shapes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        set status [$bpin getPlacementStatus]
      }
      foreach bpin $pins { odb::dbBPin_destroy $bpin }
      foreach shape $shapes {
        lassign $shape layer x0 y0 x1 y1
        set edges [list $x0]
        # only pins that run along x are cut
        if {$x1 - $x0 > $y1 - $y0} {
          foreach cut $cuts {
            if {$cut > $x0 && $cut < $x1} { lappend edges $cut }
          }
        }
        lappend edges $x1
        foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
          set pin [odb::dbBPin_create $bterm]
          if {$left > $x0} { set left [expr {$left - $overlap}] }
          if {$right < $x1} { set right [expr {$right + $overlap}] }
          odb::dbBox_create $pin $layer $left $y0 $right $y1
          $pin setPlacementStatus $status
          incr pieces
        }
      }
    }
  }
  puts "supply pins: $pieces pieces"
}

if {[info exists ::env(SBC_LEF_OUT)]} {
  write_abstract_lef -bloat_occupied_layers $::env(SBC_LEF_OUT)
}
