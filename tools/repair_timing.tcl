# HOLD REPAIR
# laypnr's hold repair also pads ends that already meet the margin. At global route that
# took about 2,200 of 2,500 hold buffers and crowded the bands, so only the ends below the
# margin are repaired.
if {[info procs repair_timing_helper_flow] eq ""} {
    rename repair_timing_helper repair_timing_helper_flow
}
proc repair_timing_helper {args} {
    repair_timing_helper_flow {*}$args -hold_missed_only
}
