// Build-time sizing of the translation buffer.
`ifndef BELPERITE_TLB_CONFIG_SVH
`define BELPERITE_TLB_CONFIG_SVH

// PAGE WAYS
// The testbench selects the way count by defining the macro, because parameters of the top are not overridden.
`ifndef BELPERITE_PAGE_WAYS
`define BELPERITE_PAGE_WAYS 8
`endif

`endif
