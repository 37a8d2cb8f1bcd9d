# HOLD AFTER ROUTING
# The routed repair mends hold on extracted wires, only at ends below the margin, and routes
# the changed nets again. It annotates both corners from its own extraction, which laypnr times
# as it does a read_spef for each corner.
# The hold margin is ROUTED_HOLD_MARGIN of flow/config.mk, which the ECO rounds keep too. The
# setup margin is SETUP_SLACK_MARGIN of flow/config.mk, which the route stage does not see.
define_process_corner -ext_model_index 0 X
repair_routed_timing -setup_margin 10 -hold_margin $::env(ROUTED_HOLD_MARGIN) -hold_args -hold_missed_only \
    -extract_args [list -ext_model_file $::env(RCX_RULES)]
