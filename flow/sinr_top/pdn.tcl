# Top-level power grid: M1-M6 in the standard-cell areas, M7-M9 over the whole die

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# tile straps, read from the first tile placed R0
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_y [[$block getCoreArea] yMin]
set tile_inst ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sinr_tile" && [$inst getOrient] eq "R0"} {
    set tile_inst $inst
    break
  }
}
if {$tile_inst eq ""} {
  error "no sinr_tile placed R0"
}
set tile_y [lindex [$tile_inst getLocation] 1]
set strap_y [dict create]
foreach mterm [[$tile_inst getMaster] getMTerms] {
  set type [$mterm getSigType]
  if {$type ni {POWER GROUND}} {
    continue
  }
  foreach mpin [$mterm getMPins] {
    foreach shape [$mpin getGeometry] {
      if {[[$shape getTechLayer] getName] eq "M6" && [$shape getDX] > [$shape getDY]} {
        dict lappend strap_y $type [expr {$tile_y + ([$shape yMin] + [$shape yMax]) / 2}]
      }
    }
  }
}
if {[dict size $strap_y] != 2} {
  error "sinr_tile has no M6 straps of both supplies"
}
set power_y [lsort -integer [dict get $strap_y POWER]]
set ground_y [lsort -integer [dict get $strap_y GROUND]]
set strap_pitch [expr {[lindex $power_y 1] - [lindex $power_y 0]}]
set power_phase [expr {([lindex $power_y 0] - $core_y) % $strap_pitch}]
set gap [expr {([lindex $ground_y 0] - [lindex $power_y 0]) % $strap_pitch}]

# M8 straps sit centred on the tile's straps (a strap's offset places its centre line). Their width is what the narrower of the two gaps
# between a power and a ground strap leaves after the 1 um spacing that wide M8 needs.
set m8_width [expr {min(1600, min($gap, $strap_pitch - $gap) - 1000)}]
if {$m8_width < 500} {
  error "tile straps [expr {$gap / double($dbu)}] um apart leave no room for M8 straps"
}
set m8_offset $power_phase
set m8_spacing [expr {$gap - $m8_width}]
puts [format "M8 straps: pitch %.3f, width %.3f, offset %.3f, spacing %.3f" \
  [expr {$strap_pitch / double($dbu)}] [expr {$m8_width / double($dbu)}] \
  [expr {$m8_offset / double($dbu)}] [expr {$m8_spacing / double($dbu)}]]

# core grid
define_pdn_grid -name top -voltage_domains CORE -starts_with POWER -pins {M9}
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# M7 at 9.6 um, so the via stacks on every tile strap stand at most 10 um apart
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 4.256 -pitch 9.6 -offset 2.0
add_pdn_stripe -grid top -layer M8 -width [expr {$m8_width / double($dbu)}] \
  -spacing [expr {$m8_spacing / double($dbu)}] -pitch [expr {$strap_pitch / double($dbu)}] \
  -offset [expr {$m8_offset / double($dbu)}]

# M9 at 8 um, so every 16 um bump covers two straps of its own rail
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 2.4 -pitch 8.0 -offset 1.0

# vias, with the cut pitches that the kit's spacing rules need above M6
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# tiles: M7 straps drop onto their M6 straps
define_pdn_grid -name tile_grid -voltage_domains CORE -macro -cells {sinr_tile} -halo 0
add_pdn_connect -grid tile_grid -layers {M6 M7} -cut_pitch 0.078

# SRAMs: an M5 grid over their M4 supply pins. Its halo stays inside the 2 um that the rows keep
# clear, so the rails at a row's end still reach a core strap.
define_pdn_grid -name sram_grid -voltage_domains CORE -macro -cells {fakeram_256x128 fakeram7_64x256} \
  -starts_with POWER -halo 1.0
add_pdn_stripe -grid sram_grid -layer M5 -width 0.12 -spacing 0.6 -pitch 2.16 -offset 1.0
add_pdn_connect -grid sram_grid -layers {M4 M5}
add_pdn_connect -grid sram_grid -layers {M5 M6}

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}
