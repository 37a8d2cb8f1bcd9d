tb/macros/tlb_inject_pkg.sv
tb/macros/fakeram_256x64.sv
tb/macros/fakeram_256x128.sv
tb/macros/fakeregfile_64x64.sv
tb/tlb_ref_model.sv
tb/tb.sv
