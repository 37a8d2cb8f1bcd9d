# FUNCTIONAL PATCH
# Read by flow/eco_round.tcl in place of a timing round. The edit list (PATCH_EDITS, written by
# scripts/patch_cone.py) holds the fan-in cone of each changed register as the fixed netlist has
# it. The cone goes in as new cells, each register's data pin moves to the new cone, and the
# cells that then drive nothing are removed.
source $::env(PATCH_EDITS)
set db [ord::get_db]
set block [ord::get_db_block]

proc patch_net {name kind} {
    set block [ord::get_db_block]
    if {$kind eq "port"} {
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL"} {
            error "patch: no port $name"
        }
        return [$bterm getNet]
    }
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "patch: no net $name"
    }
    return $net
}

proc unplaced {inst} {
    return [expr {[$inst getPlacementStatus] in {NONE UNPLACED}}]
}

# NEW NETS AND CELLS
foreach pair $::patch_nets {
    odb::dbNet_create $block [lindex $pair 1]
}
set new_cells {}
foreach cell $::patch_cells {
    lassign $cell name master source connections
    set master_db [$db findMaster $master]
    if {$master_db eq "NULL"} {
        error "patch: no cell $master"
    }
    set inst [odb::dbInst_create $block $master_db $name]
    foreach connection $connections {
        lassign $connection pin net kind
        [$inst findITerm $pin] connect [patch_net $net [expr {$kind eq "port" ? "port" : "net"}]]
    }
    lappend new_cells $inst
    note_edit $name add "" $master
}

# DATA PINS
set dropped {}
foreach pair $::patch_registers {
    lassign $pair register net
    set inst [$block findInst $register]
    if {$inst eq "NULL"} {
        error "patch: no register $register"
    }
    set data [$inst findITerm D]
    lappend dropped [$data getNet]
    $data disconnect
    $data connect [patch_net $net net]
    puts "PATCH data pin: $register from [[lindex $dropped end] getName] to $net"
}

# DEAD CELLS
# A combinational cell whose outputs drive nothing is removed, and the nets on its inputs are
# looked at in turn. Every net that loses a pin loses its wires, so that it is routed again.
set ::patch_removed {}
set ::patch_rerouted [dict create]
proc has_loads {net} {
    if {[llength [$net getBTerms]] > 0} {
        return 1
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return 1
        }
    }
    return 0
}

proc drop_wire {net} {
    if {[$net getSigType] ni {SIGNAL CLOCK}} {
        return
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    dict set ::patch_rerouted [$net getName] 1
}

set pending $dropped
while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[has_loads $net]} {
        drop_wire $net
        continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "" || [[$driver getMaster] getType] ne "CORE"
            || [regexp {^(DFF|SDF|ICG|DHL|DLL|TAPCELL|FILLER|DECAP|TIE)} [[$driver getMaster] getName]]} {
        drop_wire $net
        continue
    }
    set live 0
    foreach iterm [$driver getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [has_loads [$iterm getNet]]} {
            set live 1
        }
    }
    if {$live} {
        drop_wire $net
        continue
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
        set pin_net [$iterm getNet]
        if {$pin_net ne "NULL" && [$iterm isInputSignal]} {
            lappend inputs $pin_net
        }
    }
    lappend ::patch_removed [list [$driver getName] [[$driver getMaster] getName] [$driver getLocation]]
    puts "PATCH removed: [$driver getName] [[$driver getMaster] getName] at [$driver getLocation]"
    foreach iterm [$driver getITerms] {
        set pin_net [$iterm getNet]
        if {$pin_net ne "NULL"} {
            drop_wire $pin_net
        }
    }
    odb::dbInst_destroy $driver
    foreach candidate $inputs {
        lappend pending $candidate
    }
}

# Nets left with no pins at all go too.
dict for {name flag} $::patch_rerouted {
    set net [$block findNet $name]
    if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
        dict unset ::patch_rerouted $name
    }
}

# PLACES
# Each new cell starts at the mean place of the placed cells on its nets, leaves first, and the
# legalization of the round then finds it a free site with every other cell fixed.
for {set pass 0} {$pass < 4} {incr pass} {
    foreach inst $new_cells {
        if {![unplaced $inst] && $pass < 3} continue
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
            foreach other [$net getITerms] {
                set other_inst [$other getInst]
                if {$other_inst eq $inst || [unplaced $other_inst]} continue
                lassign [$other_inst getLocation] x y
                lappend xs $x
                lappend ys $y
            }
        }
        if {[llength $xs] == 0} continue
        set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
        set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
}
foreach inst $new_cells {
    if {[unplaced $inst]} {
        error "patch: [$inst getName] has no placed neighbour"
    }
}
puts "PATCH: [llength $new_cells] cells added, [llength $::patch_removed] removed,\
[dict size $::patch_rerouted] nets losing a pin routed again"
