# top grid
# the own area has the partition's lower grid and M9 straps across the die, and the M9 straps
# join the own area's M6 straps and the partitions' M6 pin straps by stacked vias

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# own area
# M6 crosses M9, so the own area's straps reach the mesh by stacked vias
set m6_pitch $::env(SBC_M6_PITCH)
set m6_width 0.288
set m9_width $::env(SBC_M9_WIDTH)
# the M9 straps are the block's supply pins, as the chip's bumps feed them from above. fed only
# at the partitions' M6 pin shapes, the static drop read 459%
define_pdn_grid -name core -voltage_domains CORE -pins M9 -starts_with GROUND
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $::env(SBC_M5_WIDTH) -spacing 0.072 -pitch $::env(SBC_M5_PITCH) \
  -offset $::env(SBC_M5_OFFSET)
add_pdn_stripe -grid core -layer M6 -width $m6_width -pitch $m6_pitch \
  -spacing [expr {$m6_pitch / 2 - $m6_width}] -offset $::env(SBC_M6_OFFSET)
# the M9 straps stand on the M7 bands' grid, with each strap's via stack in the middle of the free
# tracks between two reserved bands. at a 10.8 um pitch the stacks' 0.576 um M7 landings fell on
# the reserved bands, and only 29.6% of the M7 tracks stayed free for the chip's buses
set m7_grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer M7]]
set m7_tracks [$m7_grid getGridX]
set m7_pitch [expr {double([lindex $m7_tracks 1] - [lindex $m7_tracks 0]) / $dbu}]
set m7_origin [expr {double([lindex $m7_tracks 0]) / $dbu}]
set band_period [expr {$::env(SBC_M7_PERIOD_TRACKS) * $m7_pitch}]
set free_centre [expr {$m7_origin + ($::env(SBC_M7_BAND_TRACKS) + ($::env(SBC_M7_PERIOD_TRACKS) - $::env(SBC_M7_BAND_TRACKS)) / 2.0 - 0.5) * $m7_pitch}]
set m9_pitch [expr {$::env(SBC_M9_PERIODS) * $band_period}]
set m9_pair [expr {$::env(SBC_M9_PAIR_PERIODS) * $band_period}]
add_pdn_stripe -grid core -layer M9 -width $m9_width -pitch $m9_pitch \
  -spacing [expr {$m9_pair - $m9_width}] -offset [expr {$free_centre - $m9_width / 2}]
puts [format "M9 straps: %.3f um pitch, VDD %.3f um after VSS, the first at %.3f um" $m9_pitch $m9_pair $free_centre]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# the stack's V6 cuts stood 34 nm apart at a pitch of 0.078 um, against 45 nm
set stack_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M6 M9} -cut_pitch $stack_pitch

# partitions
# their M6 pin straps run parallel to M8, and a via joining the two needed an M7 landing as long as
# the partition (M7.W.2). they reach the M9 straps by the own area's stacked vias where M9 crosses
# them instead. no halo, because the strips beside them hold rows that need rails
define_pdn_grid -macro -name partitions -cells $::env(SBC_PARTITION) -voltage_domains CORE
add_pdn_connect -grid partitions -layers {M6 M9} -cut_pitch $stack_pitch

# corner-turn macros
# their M4 rails run across the M5 straps in R0 and MY, as the banks' do in the partition
set memories {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK" && [$master getName] ne $::env(SBC_PARTITION) \
      && [lsearch -exact $memories [$master getName]] < 0} {
    lappend memories [$master getName]
  }
}
define_pdn_grid -macro -name corner_turn -cells $memories -voltage_domains CORE \
  -halo "$::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y) $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)"
add_pdn_connect -grid corner_turn -layers {M4 M5}
