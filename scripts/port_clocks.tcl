# LIBRARIES FOR ONE CORNER
set corner $::env(CORNER)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach lib [lsort [glob $lib_dir/asap7sc7p5t_{AO,OA,INVBUF,SIMPLE,SEQ}_{LVT,RVT,SLVT}_${corner}_nldm_*.lib*]] {
    read_liberty $lib
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_64x64} {
    read_liberty $lib_dir/$macro.lib
}

# DESIGN
read_db $::env(ODB_FILE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(LAYER_RC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# PORT REGISTERS
# Registers and macros are found by walking the netlist from each lookup, walk and fabric port
# through combinational cells, forward from inputs and backward from outputs.
proc sequential {inst} {
    return [regexp {^(SDFH|DFF|fakeram|fakeregfile)} [[$inst getMaster] getName]]
}

set block [ord::get_db_block]
set registers [dict create]
set visited [dict create]
foreach bterm [$block getBTerms] {
    if {![regexp {^(ins|opd|walk|fab)_} [$bterm getName]]} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    set forward [expr {[$bterm getIoType] eq "INPUT"}]
    set nets [list $net]
    while {[llength $nets] > 0} {
        set net [lindex $nets end]
        set nets [lrange $nets 0 end-1]
        foreach iterm [$net getITerms] {
            if {$forward != ([$iterm getIoType] eq "INPUT")} continue
            set inst [$iterm getInst]
            if {[sequential $inst]} {
                dict set registers [$inst getName] 1
                continue
            }
            if {[regexp {^ICG} [[$inst getMaster] getName]] || [dict exists $visited $forward,[$inst getName]]} continue
            dict set visited $forward,[$inst getName] 1
            foreach other [$inst getITerms] {
                set other_net [$other getNet]
                if {$other_net eq "NULL" || [$other getSigType] in {POWER GROUND}} continue
                if {$forward == ([$other getIoType] eq "OUTPUT")} {
                    lappend nets $other_net
                }
            }
        }
    }
}

# CLOCK ARRIVALS
proc clock_pin {inst} {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] in {CLK clk}} {
            return [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        }
    }
    return ""
}

proc summary {values} {
    set total 0.0
    foreach value $values {
        set total [expr {$total + $value}]
    }
    set mean [expr {$total / [llength $values]}]
    return [list $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

set arrivals [dict create]
foreach name [dict keys $registers] {
    set pin [clock_pin [$block findInst $name]]
    if {$pin ne ""} {
        dict set arrivals $name [get_property $pin arrival_max_rise]
    }
}
set every_register {}
foreach inst [$block getInsts] {
    if {[regexp {^(SDFH|DFF)} [[$inst getMaster] getName]]} {
        set pin [clock_pin $inst]
        lappend every_register [get_property $pin arrival_max_rise]
    }
}

# WINDOW
# On ASAP7 the window is 5% of the period or 30 ps, whichever is smaller.
set period [get_property [get_clocks clk] period]
set window [expr {min(0.05 * $period, 30.0)}]
lassign [summary [dict values $arrivals]] mean earliest latest
lassign [summary $every_register] all_mean all_earliest all_latest

set outside {}
dict for {name arrival} $arrivals {
    if {abs($arrival - $mean) > $window} {
        lappend outside [list $name [format %.1f [expr {$arrival - $mean}]]]
    }
}
set outside [lsort -real -decreasing -index 1 [lmap entry $outside {list [lindex $entry 0] [expr {abs([lindex $entry 1])}]}]]

puts [format "INFO  %s insertion delay: port registers mean %.1f ps, min %.1f, max %.1f; all %d registers mean %.1f, min %.1f, max %.1f" \
    $corner $mean $earliest $latest [llength $every_register] $all_mean $all_earliest $all_latest]
if {[llength $outside] == 0} {
    puts [format "PASS  %s port clocks: %d port registers within %.1f ps of their mean arrival (spread %.1f ps)" \
        $corner [dict size $arrivals] $window [expr {$latest - $earliest}]]
} else {
    puts [format "FAIL  %s port clocks: %d of %d port registers more than %.1f ps from their mean arrival, worst %s" \
        $corner [llength $outside] [dict size $arrivals] $window [lrange $outside 0 4]]
    exit 1
}
