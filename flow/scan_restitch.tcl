# SCAN ORDER BY CLOCK LEAF
# The chains were stitched by location before the tree existed, so neighbours in a chain often
# sit on different leaves and every such hop needs hold buffers. Each chain keeps its flops and
# its ports, and is ordered again leaf by leaf, the leaves taken west to east by their mean x.
set block [ord::get_db_block]

proc scan_successors {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
            lappend found $inst
        } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
            set output [$inst findITerm Y]
            if {[$output getNet] ne "NULL"} {
                lappend found {*}[scan_successors [$output getNet]]
            }
        }
    }
    return $found
}

proc drives_port {net port} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq $port} { return 1 }
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
            set output [$inst findITerm Y]
            if {[$output getNet] ne "NULL" && [drives_port [$output getNet] $port]} { return 1 }
        }
    }
    return 0
}

set moved_hops 0
set leaf_hops_before 0
set leaf_hops_after 0
set buffer_master [[ord::get_db] findMaster BUFx3_ASAP7_75t_R]
set core [$block getCoreArea]
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
    set in_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set out_port "scan_out\[$chain\]"
    $in_net setDoNotTouch 0

    # Trace the chain
    set flops {}
    set net $in_net
    while {![drives_port $net $out_port] || [llength $flops] == 0} {
        set next [scan_successors $net]
        if {[llength $next] != 1} {
            error "scan chain $chain: [llength $next] successors after [llength $flops] flops"
        }
        set flop [lindex $next 0]
        lappend flops $flop
        set net [[$flop findITerm QN] getNet]
    }

    # Group by leaf
    set leaves [dict create]
    set previous_leaf ""
    foreach flop $flops {
        set leaf [[[$flop findITerm CLK] getNet] getName]
        if {$previous_leaf ne "" && $leaf ne $previous_leaf} { incr leaf_hops_before }
        set previous_leaf $leaf
        lassign [$flop getLocation] x y
        dict lappend leaves $leaf [list $flop $x]
    }
    set groups {}
    dict for {leaf members} $leaves {
        set sum 0
        foreach member $members { incr sum [lindex $member 1] }
        lappend groups [list [expr {$sum / [llength $members]}] [lsort -integer -index 1 $members]]
    }
    set order {}
    foreach group [lsort -integer -index 0 $groups] {
        foreach member [lindex $group 1] { lappend order [lindex $member 0] }
    }
    incr leaf_hops_after [expr {[dict size $leaves] - 1}]

    # Stitch again
    set source $in_net
    set in_loads [$in_net getITerms]
    if {[llength $in_loads] == 1} {
        set in_buffer [[lindex $in_loads 0] getInst]
        if {[string match BUF* [[$in_buffer getMaster] getName]]} {
            set source [[$in_buffer findITerm Y] getNet]
        }
    }
    foreach flop $order {
        set scan_input [$flop findITerm SI]
        if {[$scan_input getNet] ne $source} {
            $scan_input disconnect
            $scan_input connect $source
            incr moved_hops
        }
        set source [[$flop findITerm QN] getNet]
    }
    $in_net setDoNotTouch 1

    # Scan output buffer
    # The last flop also feeds functional logic, so scan_out gets a buffer of its own. The port
    # buffer is kept where it already follows the chain, and its net is kept from repair.
    set out_bterm [$block findBTerm $out_port]
    set out_net [$out_bterm getNet]
    $out_net setDoNotTouch 0
    set port_driver ""
    foreach iterm [$out_net getITerms] {
        if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            set port_driver [$iterm getInst]
        }
    }
    if {$out_net ne $source && $port_driver ne "" && [llength [$out_net getITerms]] == 1} {
        set port_input [$port_driver findITerm A]
        if {[$port_input getNet] ne $source} {
            $port_input disconnect
            $port_input connect $source
        }
    } else {
        set port_driver [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
        set out_net [odb::dbNet_create $block "scan_out_net_$chain"]
        $out_bterm disconnect
        $out_bterm connect $out_net
        [$port_driver findITerm A] connect $source
        [$port_driver findITerm Y] connect $out_net
        set box [$out_bterm getBBox]
        set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$buffer_master getWidth])}]
        set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$buffer_master getHeight])}]
        $port_driver setLocation $x $y
        $port_driver setPlacementStatus PLACED
    }
    $out_net setDoNotTouch 1
}
global_connect

# Buffers of the old order
# Buffers and inverter pairs that the placement repair put on the old hops now drive nothing,
# and go.
set removed 1
set buffers_removed 0
while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
        if {![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} continue
        set output [$inst findITerm Y]
        set net [$output getNet]
        if {$net ne "NULL" && [llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1} {
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
            incr buffers_removed
            set removed 1
        }
    }
}

puts "Scan: $moved_hops scan inputs moved, leaf changes along the chains $leaf_hops_before -> $leaf_hops_after,\
$buffers_removed buffers removed"
