source [file join [file dirname [info script]] read_constraints.tcl]

# clock wire estimate
# the tree is routed on M4 to M6, where the wire has about a third of the resistance that the
# platform's clock estimate takes
set_wire_rc -clock -layer M5

# memory clock pins
# the tree builder would give the memories a tree of their own, clocked far from the registers'
# tree, so their clock pins are taken off the net here and joined to the register tree once it
# is built
set ::sbc_memory_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "BLOCK" || [$master getName] in $::env(SBC_CTS_SINK_BLOCKS)} {
    continue
  }
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "is_clock==1"] {
    set iterm [$inst findITerm [get_property $pin lib_pin_name]]
    set net [$iterm getNet]
    lappend ::sbc_memory_clocks [list $iterm [$net getName]]
    $iterm disconnect
  }
}
puts "clock tree: [llength $::sbc_memory_clocks] memory clock pins taken off for the tree"
