# CELLS
# The floorplan step sizes cells before placement, and the barred cells are not kept in the
# database, so they are named here.
set_dont_use $::env(DONT_USE_CELLS)

# CELL AREA
# Flops are counted at the area of their scan twin, because they are swapped right after
# the floorplan is made, so the starting utilization holds for the netlist that is placed.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(L|R|SL)$} $name -> size vt]} {
        set twin [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
        if {$twin ne "NULL"} {
            set master $twin
        }
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# OUTLINE
# The die is 4.5 times as wide as it is tall. The core keeps a margin of four rows on every
# side, and its height is a whole number of rows.
set utilization [expr {$::env(FLOORPLAN_UTILIZATION) / 100.0}]
set aspect $::env(FLOORPLAN_ASPECT)
set margin 1.08
set row_height 0.27
set site_width 0.054
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set a $aspect
set b [expr {2.0 * $margin * ($aspect - 1.0)}]
set core_height [expr {(-$b + sqrt($b * $b + 4.0 * $a * $core_area)) / (2.0 * $a)}]
set core_height [expr {round($core_height / $row_height) * $row_height}]
set core_width [expr {$core_area / $core_height}]
set core_width [expr {round($core_width / $site_width) * $site_width}]
set derived [format "%.2f x %.2f um" $core_width $core_height]
if {[info exists ::env(FLOORPLAN_CORE_SIZE)] && $::env(FLOORPLAN_CORE_SIZE) ne ""} {
    lassign $::env(FLOORPLAN_CORE_SIZE) core_width core_height
}
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
    [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
unset -nocomplain ::env(CORE_UTILIZATION)

puts [format "Outline: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um (derived %s), die %.2f x %.2f um, utilization %.1f%%" \
    $cell_area $macro_area $core_width $core_height $derived $die_width $die_height \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
