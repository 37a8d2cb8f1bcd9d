# HOLD AFTER ROUTING
# On extracted wires hold into the upper-copy macros missed by up to 4 ps at FF, although
# repair at global route had left 5 ps everywhere. The routed repair mends hold on the
# extracted wires, again only at ends below the margin, and routes the changed nets again.
define_process_corner -ext_model_index 0 X
repair_routed_timing -hold_margin 3 -hold_args -hold_missed_only \
    -extract_args [list -ext_model_file $::env(RCX_RULES)]
