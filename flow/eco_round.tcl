source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set round $::env(ECO_ROUND)
set report_dir $::env(REPORTS_DIR)

# DATABASE AND PARASITICS
# Each corner reads the extraction of the round before, so the edits are judged on routed wires.
read_db $::env(ECO_START_DB)
source $::env(LAYER_PARASITICS_FILE)
set ::parasitics $::env(ECO_START_SPEF)
foreach {corner spef} $::parasitics {
    read_spef -corner $corner $spef
}

# CONSTRAINTS
source $::env(PROJECT_ROOT)/flow/eco_constraints.tcl
set_dont_use $::env(DONT_USE_CELLS)

# ROUND COMMANDS
# The round file calls eco_targets, eco_swap_vt and eco_size, which note each edit in ::edited.
source $::env(PROJECT_ROOT)/flow/eco_edits.tcl

# SNAPSHOT
remove_fillers
set block [ord::get_db_block]
set places [dict create]
foreach inst [$block getInsts] {
    dict set places [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}
summary before
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end -digits 1 \
    > $report_dir/eco_before_ends.txt

# EDITS
global_route -start_incremental
source $::env(ECO_ROUND_TCL)
summary edited

# LEGALIZATION
# Only the edited cells may move, so every other cell is locked while they are legalized.
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $::edited [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# NETS TO ROUTE AGAIN
# A Vt swap keeps the cell's outline and pins, so its nets keep their wires. Every other edit
# takes the wires off the nets on the cell's pins.
set touched [dict create]
dict for {name kind} $::edited {
    set inst [$block findInst $name]
    if {[dict exists $places $name]} {
        lassign [dict get $places $name] location orient master
        if {$location eq [$inst getLocation] && $orient eq [$inst getOrient] \
                && [same_outline $master [[$inst getMaster] getName]]} continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
            dict set touched [$net getName] $net
        }
    }
}
set destroyed 0
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
}
set rerouted [dict keys $touched]
if {[info exists ::patch_rerouted]} {
    set rerouted [concat $rerouted [dict keys $::patch_rerouted]]
}
set channel [open $report_dir/eco_rerouted_nets.txt w]
puts $channel [join [lsort -unique $rerouted] "\n"]
close $channel
puts "ECO: [dict size $::edited] cells edited ([join [lmap {kind count} $::edit_counts {format "%s %d" $kind $count}] {, }]),\
[dict size $touched] nets to route again, $destroyed wires taken off"

# ROUTING
global_route -end_incremental -congestion_report_file $report_dir/eco_congestion.rpt
set drc_report $report_dir/eco_route_drc.rpt
set route_args [list -output_drc $drc_report -verbose 1]
if {[catch {detailed_route {*}$route_args} message]} {
    # A pin that the router finds no way into stops the route (DRT-1231), also on nets that the
    # edits did not touch. Those nets lose their wires too, and the route runs again.
    if {![string match *DRT-1231* $message]} {
        error $message
    }
    set blocked [regexp -all -inline {net ([^ ]+)} $message]
    foreach {match name} $blocked {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "ECO: DRT-1231 on [expr {[llength $blocked] / 2}] nets, routed again"
    detailed_route {*}$route_args
}

# ANTENNAS
set antenna_rounds 0
while {[check_antennas] > 0 && $antenna_rounds < 3} {
    repair_antennas
    detailed_route {*}$route_args
    incr antenna_rounds
}
check_antennas -report_file $report_dir/eco_antennas.log

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# RESULTS
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $::env(RESULTS_DIR)/6_1_fill.sdc $::env(RESULTS_DIR)/6_final.sdc

set markers 0
if {[file exists $drc_report]} {
    set channel [open $drc_report]
    foreach line [split [read $channel] "\n"] {
        if {[string match "violation type*" $line]} {
            incr markers
        }
    }
    close $channel
}
if {$markers > 0 || ![design_is_routed]} {
    error "ECO round $round: $markers router markers, or nets left unrouted"
}
