# TARGETS
# Setup is aimed 10 ps past the period, because the round is judged on the router's extraction
# and sign-off read the routed base up to 7 ps below it. Hold keeps the routed repair's margin,
# ROUTED_HOLD_MARGIN of flow/config.mk, or what a cell had where that was less.
eco_targets -setup 10 -hold $::env(ROUTED_HOLD_MARGIN)

# MISS QUEUE OFFER
# The leader, valid and closed flags select the offer through 14 to 18 gates, 480 to 575 ps of
# logic, and the offer registers are clocked up to 45 ps before the flags. Most of those gates are
# RVT. These are the worst ends of every base so far: at 2455283 two, at +7.8 and +8.1 ps.
eco_swap_vt {u_queue.offer_*}

# WIRE-BOUND ENDS
# On the bases at 18411bc and eacdbc3, built before the flow kept 10 ps of setup in hand, these
# ends were short by up to 7.6 ps and lost 100 to 180 ps in wire: the page word into the port
# response and error events, the stored word into the probe syndrome over a net that runs four
# times the distance of its pins, and the fill page number over 216 um of buffered wire. Their
# drivers are sized first.
eco_size {g_copy*.u_port.rsp_* g_copy*.u_port.event_* u_page.u_probe.syndrome* u_fill.fill_vpage*}

# OTHER ENDS
# Ends that are still short go to SLVT along their worst path.
eco_swap_vt {*}
