# SUPPLY NETS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# MACRO ROW EXTENT
# M6 is the only signal layer along the strip over the macro row, so M6 straps stay in the
# bands north and south of it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set row_y0 $core_y1
set row_y1 $core_y0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        set row_y0 [expr {min($row_y0, [$box yMin] / double($dbu))}]
        set row_y1 [expr {max($row_y1, [$box yMax] / double($dbu))}]
    }
}
set m6_pitch 5.4
set south_straps [expr {int(($row_y0 - $core_y0 - 2.0) / $m6_pitch)}]
set north_offset [expr {$row_y1 - $core_y0 + 2.0}]
set north_straps [expr {int(($core_y1 - $row_y1 - 2.0) / $m6_pitch)}]

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
if {$south_straps > 0} {
    add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $m6_pitch -offset 1.0 \
        -number_of_straps $south_straps
}
if {$north_straps > 0} {
    add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $m6_pitch -offset $north_offset \
        -number_of_straps $north_straps
}

# The long-axis current runs in M8, so its straps are wide and close. M9 takes it across to
# the bumps.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.8 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 2.4 -pitch 25.2 -offset 4.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Vias through V6 and V8 are spread to the deck's spacing, which pdngen's default arrays break.
add_pdn_connect -grid core -layers {M6 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACRO GRIDS
# M5 straps over each macro take its M4 supply pins up to the M8 mesh.
define_pdn_grid -name macros -voltage_domains CORE -macro -default -orient {R0 MY} -halo {1.0 1.0}
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.6
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M8} -cut_pitch 0.078
