# SETUP REPAIR AFTER PLACEMENT
# The stock flow repairs setup only after the clock tree. Repairing here already gives placed
# timing that the floorplan can be judged by. Hold waits for the tree. The barred cells are not
# kept in the database, so they are named again here.
set_dont_use $::env(DONT_USE_CELLS)

# PORT BUFFERS
# Port buffering in global placement passes over some ports (fab_bcast_valid, whose gate also
# loads fab_bcast_ready), so every port that still meets logic without a buffer or inverter
# between gets a buffer here. The port nets are then kept as they are, so that no later repair
# can leave a port wired straight to logic.
set block [ord::get_db_block]
set port_buffer_master [[ord::get_db] findMaster BUFx3_ASAP7_75t_R]
set core [$block getCoreArea]
set port_buffers 0
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    set bterm [$block findBTerm [get_full_name $port]]
    set net [$bterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] == 0} continue

    set direct 0
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {![regexp {^(BUF|INV)} [$master getName]] || ([$iterm isInputSignal] && [$bterm getIoType] eq "OUTPUT")} {
            set direct 1
        }
    }
    if {$direct} {
        set buffer [odb::dbInst_create $block $port_buffer_master "port_buffer_$port_buffers"]
        set inner [odb::dbNet_create $block "port_net_$port_buffers"]
        if {[$bterm getIoType] eq "INPUT"} {
            foreach iterm [$net getITerms] {
                $iterm disconnect
                $iterm connect $inner
            }
            [$buffer findITerm A] connect $net
            [$buffer findITerm Y] connect $inner
        } else {
            $bterm disconnect
            $bterm connect $inner
            [$buffer findITerm A] connect $net
            [$buffer findITerm Y] connect $inner
            set net $inner
        }
        set box [$bterm getBBox]
        set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$port_buffer_master getWidth])}]
        set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$port_buffer_master getHeight])}]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        incr port_buffers
    }
    $net setDoNotTouch 1
}
puts "Ports: $port_buffers buffers added"
global_connect
estimate_parasitics -placement
repair_design
repair_timing -setup -repair_tns 100 -verbose
detailed_placement
improve_placement
check_placement -verbose
estimate_parasitics -placement
