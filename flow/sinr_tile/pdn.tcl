# Tile power grid: M1 and M2 rails, M5 and M6 straps, M6 straps as supply pins

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M6 straps: VDD on the core's horizontal centre line and every 5.4 um from
# it, VSS halfway between (an offset places a strap's centre line). Both sets
# are then symmetric about the centre line, so the top's M8 straps meet the
# same nets over R0 and MX tiles.
set strap_pitch 5.4

# M5 straps at half the M6 pitch. At the full issue rate a 5.4 um pitch left
# 0.73% of static drop on VSS, against the tile's 0.5%, most of it along the
# M1 and M2 rails between straps and at the busy port cells by the south edge.
set m5_pitch 2.7
set m6_width 0.288
set core [[ord::get_db_block] getCoreArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core_height [expr {([$core yMax] - [$core yMin]) / double($dbu)}]
set centre_offset [expr {fmod($core_height / 2.0, $strap_pitch)}]

define_pdn_grid -name core -voltage_domains CORE -starts_with POWER -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.192 -pitch $m5_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing [expr {$strap_pitch / 2.0 - $m6_width}] \
  -pitch $strap_pitch -offset $centre_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

pdngen
