# SCAN FLOPS
# Every DFFHQN becomes the SDFH of the same drive and threshold, under the same name. The
# two cells differ in pins, so the swap is a new instance rather than swapMaster. SI takes
# the D net until the chains are stitched after the first placement.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set excluded $::env(SCAN_EXCLUDE)

set swapped 0
set kept {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(L|R|SL)$} $master_name -> size vt]} {
        continue
    }
    set skip 0
    foreach pattern $excluded {
        if {[string match $pattern $name]} {
            set skip 1
        }
    }
    if {$skip} {
        lappend kept $name
        continue
    }

    set twin [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
    set data [[$inst findITerm D] getNet]
    set clock [[$inst findITerm CLK] getNet]
    set output [[$inst findITerm QN] getNet]

    $inst rename "${name}__swapped"
    set scan [odb::dbInst_create $block $twin $name]
    odb::dbInst_destroy $inst
    [$scan findITerm D] connect $data
    [$scan findITerm SI] connect $data
    [$scan findITerm CLK] connect $clock
    [$scan findITerm SE] connect $scan_enable
    if {$output ne "NULL"} {
        [$scan findITerm QN] connect $output
    }
    incr swapped
}

puts "Scan: $swapped flops swapped to SDFH, [llength $kept] left out: $kept"
