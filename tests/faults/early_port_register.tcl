# Deliberate test fault: the register is moved onto the root clock net.
read_db $::env(ODB_FILE)
set block [ord::get_db_block]
set register [$block findInst {u_fabric.fab_bcast_ready$_DFF_P_}]
set clock_pin [$register findITerm CLK]
$clock_pin disconnect
$clock_pin connect [[$block findBTerm clk] getNet]
write_db $::env(ODB_FILE)
