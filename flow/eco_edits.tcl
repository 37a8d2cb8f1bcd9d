# TIMING HELPERS
proc worst_paths {args} {
    find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack {*}$args
}

proc worst_slack {} {
    set path [lindex [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] 0]
    return [get_property $path slack]
}

proc endpoint_slack {pin} {
    set path [lindex [find_timing_paths -to $pin -path_delay max -group_path_count 1] 0]
    return [get_property $path slack]
}

proc summary {label} {
    set setup_ends [worst_paths -slack_max 0]
    set tns 0.0
    foreach path $setup_ends {
        set tns [expr {$tns + [get_property $path slack]}]
    }
    set hold [lindex [find_timing_paths -path_delay min -group_path_count 1 -sort_by_slack] 0]
    puts [format "ECO %s: setup WNS %.1f ps, TNS %.1f ps, %d ends; hold WNS %.1f ps" $label \
        [worst_slack] $tns [llength $setup_ends] [get_property $hold slack]]
}

# Ends below the setup target whose register or port matches one of the patterns.
proc late_ends {patterns} {
    set found {}
    foreach path [worst_paths -slack_max $::setup_target] {
        set pin [get_property $path endpoint]
        set name [get_full_name $pin]
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lappend found $pin
                break
            }
        }
    }
    return $found
}

# Output pins of the cells on the worst path to an end, with the delay of each stage, launch
# register included.
proc path_stages {pin} {
    set path [lindex [find_timing_paths -to $pin -path_delay max -group_path_count 1] 0]
    set stages {}
    set previous ""
    foreach point [get_property $path points] {
        set point_pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {$previous ne "" && [get_property $point_pin direction] eq "output" \
                && ![get_property $point_pin is_port]} {
            lappend stages [list $point_pin [expr {$arrival - $previous}]]
        }
        set previous $arrival
    }
    return [lsort -real -decreasing -index 1 $stages]
}

# EDIT HELPERS
set ::edited [dict create]
set ::edit_counts [dict create swap 0 size 0]

proc master_parts {master} {
    if {![regexp {^([A-Za-z0-9]+?)(x[0-9p]+[a-z]*)_ASAP7_75t_(L|R|SL)$} $master -> family drive vt]} {
        return {}
    }
    return [list $family $drive $vt]
}

proc has_cell {name} {
    return [expr {[[ord::get_db] findMaster $name] ne "NULL" && [llength [get_lib_cells -quiet */$name]] > 0}]
}

proc fixed_instance {inst} {
    set db_inst [[ord::get_db_block] findInst [get_full_name $inst]]
    return [expr {[$db_inst isDoNotTouch] || [$db_inst getPlacementStatus] in {FIRM LOCKED COVER}}]
}

proc hold_slack {inst} {
    set worst 1e9
    foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
        set slack [get_property $pin slack_min]
        if {$slack ne "" && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

# A change stays if hold at the cell keeps the margin, or loses nothing where it was already short.
proc keep_hold {inst before} {
    set after [hold_slack $inst]
    return [expr {$after >= $::hold_target || $after >= $before}]
}

proc note_edit {name kind old new} {
    dict set ::edited $name $kind
    dict incr ::edit_counts $kind
    puts "ECO $kind: $name $old -> $new"
}

proc eco_targets {args} {
    array set options $args
    set ::setup_target $options(-setup)
    set ::hold_target $options(-hold)
}

# Cells on the worst paths to the late ends go to a faster threshold, largest stage delay first,
# until each end meets the target or its path has no cell left to change.
proc eco_swap_vt {patterns {vt SL}} {
    set swapped 0
    foreach pin [late_ends $patterns] {
        foreach stage [path_stages $pin] {
            if {[endpoint_slack $pin] >= $::setup_target} break
            set inst [get_cells -of_objects [lindex $stage 0]]
            set master [get_property $inst ref_name]
            set parts [master_parts $master]
            if {$parts eq "" || [lindex $parts 2] eq $vt || [fixed_instance $inst]} continue
            set twin "[lindex $parts 0][lindex $parts 1]_ASAP7_75t_$vt"
            if {![has_cell $twin]} continue
            set hold_before [hold_slack $inst]
            set slack_before [endpoint_slack $pin]
            replace_cell $inst $twin
            if {![keep_hold $inst $hold_before] || [endpoint_slack $pin] <= $slack_before} {
                replace_cell $inst $master
                continue
            }
            note_edit [get_full_name $inst] swap $master $twin
            incr swapped
        }
    }
    puts "ECO: $swapped cells to $vt for [join $patterns { }]"
}

# Cells on the worst paths to the late ends take another drive of their family and threshold, where
# that gains the end at least a picosecond and the design's worst slack holds. Of the drives that
# come within a picosecond of the best, the smallest is taken, so no cell grows for nothing. A cell
# is sized once in a round.
proc eco_size {patterns} {
    set resized 0
    foreach pin [late_ends $patterns] {
        foreach stage [path_stages $pin] {
            if {[endpoint_slack $pin] >= $::setup_target} break
            set inst [get_cells -of_objects [lindex $stage 0]]
            set master [get_property $inst ref_name]
            set parts [master_parts $master]
            if {$parts eq "" || [fixed_instance $inst] || [get_property $inst is_sequential]
                    || [dict exists $::edited [get_full_name $inst]]} continue
            lassign $parts family drive vt
            set hold_before [hold_slack $inst]
            set worst_before [worst_slack]
            set slack_before [endpoint_slack $pin]
            set choices {}
            set drives [lsort -unique [lmap lib_cell [get_lib_cells -quiet */${family}x*_ASAP7_75t_$vt] {get_name $lib_cell}]]
            foreach candidate $drives {
                set lib_cell [lindex [get_lib_cells */$candidate] 0]
                if {$candidate eq $master || [get_property $lib_cell dont_use] || ![has_cell $candidate] \
                        || [lindex [master_parts $candidate] 0] ne $family} continue
                replace_cell $inst $candidate
                set slack [endpoint_slack $pin]
                if {$slack >= $slack_before + 1.0 && [keep_hold $inst $hold_before] \
                        && [worst_slack] >= min($worst_before, $::setup_target)} {
                    dict set choices $candidate [list $slack [get_property $lib_cell area]]
                }
            }
            set best $master
            if {[dict size $choices]} {
                set top [tcl::mathfunc::max {*}[lmap {name figures} $choices {lindex $figures 0}]]
                set best_area ""
                dict for {candidate figures} $choices {
                    lassign $figures slack area
                    if {$slack >= $top - 1.0 && ($best_area eq "" || $area < $best_area)} {
                        set best $candidate
                        set best_area $area
                    }
                }
            }
            replace_cell $inst $best
            if {$best ne $master} {
                note_edit [get_full_name $inst] size $master $best
                incr resized
            }
        }
    }
    puts "ECO: $resized cells resized for [join $patterns { }]"
}

# OUTLINE AND PINS
# A cell keeps its wires through a change of master only where both masters have the same
# outline and pin shapes.
proc same_outline {old new} {
    set db [ord::get_db]
    set old [$db findMaster $old]
    set new [$db findMaster $new]
    if {[$old getWidth] != [$new getWidth] || [$old getHeight] != [$new getHeight]} {
        return 0
    }
    foreach term [$old getMTerms] {
        set twin [$new findMTerm [$term getName]]
        if {$twin eq "NULL"} {
            return 0
        }
        set shapes {}
        foreach mterm [list $term $twin] {
            set boxes {}
            foreach mpin [$mterm getMPins] {
                foreach box [$mpin getGeometry] {
                    lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
            lappend shapes [lsort $boxes]
        }
        if {[lindex $shapes 0] ne [lindex $shapes 1]} {
            return 0
        }
    }
    return 1
}
