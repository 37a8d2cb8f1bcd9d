# SETUP REPAIR AFTER PLACEMENT
# The stock flow repairs setup only after the clock tree. Repairing here already gives placed
# timing that the floorplan can be judged by. Hold waits for the tree. The barred cells are not
# kept in the database, so they are named again here.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_design
repair_timing -setup -repair_tns 100 -verbose
detailed_placement
improve_placement
check_placement -verbose
estimate_parasitics -placement
