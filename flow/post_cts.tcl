proc signal_net {inst direction} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] eq $direction && [$iterm getSigType] ni {POWER GROUND}} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# REGISTER TREE
# The nets of the tree that are not behind a clock gate are found from the clock port through
# buffers and inverters. Leaves are those that clock registers.
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]
set tree_nets [list $clock_net]
set leaf_drivers {}
for {set index 0} {$index < [llength $tree_nets]} {incr index} {
    set net [lindex $tree_nets $index]
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV)} $master]} {
            set output [signal_net $inst OUTPUT]
            if {$output ne "NULL"} {
                lappend tree_nets $output
            }
        } elseif {[regexp {^(SDFH|DFF)} $master] && $index > 0} {
            foreach term [$net getITerms] {
                if {[$term getIoType] eq "OUTPUT"} {
                    dict set leaf_drivers [$net getName] [$term getInst]
                }
            }
        }
    }
}

# SRAM CLOCK PINS
# Each macro gets a buffer of its own, fed from the net that feeds the nearest leaf buffer, so
# it is clocked with the registers of that leaf without loading them with its 25 fF pin.
set buffer_master [[ord::get_db] findMaster $::env(SRAM_CLOCK_BUFFER)]
set count 0
foreach entry $::sram_clock_pins {
    lassign $entry inst_name pin_name
    set pin [[$block findInst $inst_name] findITerm $pin_name]
    set box [$pin getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]

    set nearest ""
    dict for {leaf driver} $leaf_drivers {
        lassign [$driver getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$nearest eq "" || $distance < $nearest_distance} {
            set nearest $driver
            set nearest_distance $distance
        }
    }

    set buffer [odb::dbInst_create $block $buffer_master "sram_clock_buffer_$count"]
    set net [odb::dbNet_create $block "sram_clock_$count"]
    $net setSigType CLOCK
    foreach iterm [$buffer getITerms] {
        switch [$iterm getIoType] {
            INPUT { $iterm connect [signal_net $nearest INPUT] }
            OUTPUT { $iterm connect $net }
        }
    }
    $pin connect $net
    $buffer setLocation $pin_x $pin_y
    $buffer setPlacementStatus PLACED
    incr count
}
puts "Clock: $count macro clock pins hung on [dict size $leaf_drivers] register leaves"
global_connect
detailed_placement

source $::env(PROJECT_ROOT)/flow/scan_restitch.tcl

# TIMING AFTER THE TREE
# Port budgets count from the mean clock arrival, which only exists once the tree is built,
# so the constraints are read again before repair.
set ::clock_tree_built 1
source $::env(PROJECT_SDC)
if {[info exists ::env(REPAIR_TIMING_TCL)]} {
    source $::env(REPAIR_TIMING_TCL)
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
