# top grid
# the own area has the partition's lower grid and M9 straps across the die; each row of
# partitions gets M8 straps laid over that row's own M6 pin straps, because the south row is
# mirrored and its straps fall elsewhere, and the M8 straps meet the M9 straps above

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
set m8_width $::env(SBC_M8_WIDTH)
set m9_width $::env(SBC_M9_WIDTH)
set m9_pitch $::env(SBC_M9_PITCH)
# the M9 straps are the block's supply pins, as the chip's bumps feed them from above. fed only
# at the partitions' M6 pin shapes, the static drop read 459%
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width $m6_width -pitch $m6_pitch \
  -spacing [expr {$m6_pitch / 2 - $m6_width}] -offset $::env(SBC_M6_OFFSET)
add_pdn_stripe -grid core -layer M9 -width $m9_width -pitch $m9_pitch \
  -spacing [expr {$m9_pitch / 2 - $m9_width}] -offset [expr {$m9_pitch / 4}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# the stack's V6 cuts stood 34 nm apart at a pitch of 0.078 um, against 45 nm
add_pdn_connect -grid core -layers {M6 M9} -cut_pitch {0.34 0.08}

# partition rows
# the first VDD strap of the partition's M6 pins, seen from the bottom of each placed copy
proc first_supply_strap {inst net_name} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set master [$inst getMaster]
  set height [$master getHeight]
  set mirrored [expr {[$inst getOrient] in {MX R180}}]
  set lowest ""
  foreach mpin [[$master findMTerm $net_name] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] ne "M6"} { continue }
      set centre [expr {([$box yMin] + [$box yMax]) / 2.0}]
      if {$mirrored} { set centre [expr {$height - $centre}] }
      if {$lowest eq "" || $centre < $lowest} { set lowest $centre }
    }
  }
  return [expr {$lowest / $dbu}]
}

set rows [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(SBC_PARTITION)} {
    dict lappend rows [$inst getOrient] $inst
  }
}
dict for {orient insts} $rows {
  set names [lmap inst $insts {$inst getName}]
  set pattern "^([join $names |])\$"
  set vdd [first_supply_strap [lindex $insts 0] VDD]
  set vss [first_supply_strap [lindex $insts 0] VSS]
  set first [expr {min($vdd, $vss)}]
  set starts [expr {$vdd < $vss ? "POWER" : "GROUND"}]
  puts [format "partition row %s: %s, M8 from %.3f um above each copy's edge, %s first" $orient $names $first $starts]
  # the halo spans half of each channel, which has no rows. it stops at the partition's outer
  # edge, because the rows along the die edge hold the ingress credit registers and need rails
  set side [expr {$::env(SBC_CHANNEL) / 2}]
  set halo [list $side 0 $side 0]
  define_pdn_grid -macro -name row_$orient -instances $pattern -voltage_domains CORE -halo $halo
  add_pdn_stripe -grid row_$orient -layer M8 -width $m8_width -pitch $m6_pitch -starts_with $starts \
    -spacing [expr {$m6_pitch / 2 - $m8_width}] -offset $first
  add_pdn_connect -grid row_$orient -layers {M6 M8} -cut_pitch 0.078
  add_pdn_connect -grid row_$orient -layers {M8 M9} -cut_pitch 0.114
}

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
