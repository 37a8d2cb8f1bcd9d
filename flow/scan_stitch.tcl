# SCAN CHAINS
# The scan flops are split by height into one band per chain with equal counts, and each
# chain runs west to east through its band, from scan_in on the west edge to scan_out on the
# east edge. SDFH has only QN, so every stage inverts.
set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)

proc port_net {block name} {
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

proc output_net {block inst name} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $iterm connect $net
    }
    return $net
}

set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lassign [$inst getLocation] x y
        lappend flops [list $inst $x $y]
    }
}
set flops [lsort -integer -index 2 [lsort -integer -index 1 $flops]]
set total [llength $flops]

set lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $total / $chains}]
    set last [expr {($chain + 1) * $total / $chains - 1}]
    set band [lsort -integer -index 1 [lrange $flops $first $last]]

    set previous [port_net $block "scan_in\[$chain\]"]
    set stage 0
    foreach entry $band {
        set inst [lindex $entry 0]
        set scan_input [$inst findITerm SI]
        $scan_input disconnect
        $scan_input connect $previous
        set previous [output_net $block $inst "scan_chain_${chain}_$stage"]
        incr stage
    }

    # The scan output was tied low in the RTL until the chain took it over.
    set out_net [port_net $block "scan_out\[$chain\]"]
    foreach iterm [$out_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set tie [$iterm getInst]
            $iterm disconnect
            set used 0
            foreach other [$tie getITerms] {
                if {[$other getNet] ne "NULL" && [$other getSigType] eq "SIGNAL"} {
                    set used 1
                }
            }
            if {!$used} {
                odb::dbInst_destroy $tie
            }
        }
    }
    set out_bterm [$block findBTerm "scan_out\[$chain\]"]
    $out_bterm disconnect
    $out_bterm connect $previous
    if {[llength [$out_net getITerms]] == 0 && [llength [$out_net getBTerms]] == 0} {
        odb::dbNet_destroy $out_net
    }
    lappend lengths [llength $band]
}

puts "Scan: $total flops in $chains chains of [join $lengths { }]"
