# OWN CHECKS
# $(1) file list, $(2) testbench top
simulation_command = poppy sim -f $(1) --top $(2) --seed 1 -nospecify --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS)

# $(1) database, $(2) Verilog netlist
netlist_command = ODB_FILE=$(1) VERILOG_FILE=$(2) $(LAYPNR) -no_splash -threads $(CHECK_THREADS) -exit flow/write_verilog.tcl

# $(1) corner (SS, TT or FF), $(2) database, $(3) constraints
port_clocks_command = CORNER=$(1) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 ODB_FILE=$(2) SDC_FILE=$(3) \
	LAYER_RC_FILE=flow/layer_rc.tcl $(LAYPNR) -no_splash -threads $(CHECK_THREADS) -exit scripts/port_clocks.tcl

# $(1) database, rewritten in place by $(2)
database_edit_command = ODB_FILE=$(1) $(LAYPNR) -no_splash -threads $(CHECK_THREADS) -exit $(2)
