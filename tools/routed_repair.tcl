# HOLD AFTER ROUTING
# On extracted wires hold into the upper-copy macros missed by up to 4 ps at FF, although
# repair at global route had left 5 ps everywhere. The routed repair mends hold on the
# extracted wires, again only at ends below the margin, and routes the changed nets again.
# The margin is 8 ps because sign-off's extraction reads hold on scan hops about 4 ps lower
# than laypnr's own, and a 3 ps margin left such a hop at -0.8 ps.
define_process_corner -ext_model_index 0 X
repair_routed_timing -hold_margin 8 -hold_args -hold_missed_only \
    -extract_args [list -ext_model_file $::env(RCX_RULES)]
