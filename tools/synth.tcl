lassign $argv out_dir sdc_file page_ways
set rtl_files [lrange $argv 3 end]
set platform $::env(FLOW_HOME)/platforms/asap7
set libs $platform/lib/NLDM

set_thread_count $::env(NUM_CORES)

# LIBERTY
# LVT comes first and sets the time unit (ps), the flops and the clock buffers. The SRAM
# views are in ns, so they are read last.
foreach vt {LVT RVT SLVT} {
    read_liberty $libs/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    read_liberty $libs/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $libs/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $libs/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
    read_liberty $libs/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_64x64} {
    read_liberty $libs/$macro.lib
}

# LEF AND WIRES
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_64x64} {
    read_lef $platform/lef/$macro.lef
}
flow_source $platform/setRC.tcl

# CELLS
# DFFHQx4 has no scan twin, and the scan flops and clock gates are placed by the flow or the
# RTL, never by synthesis. Flops stay in LVT. FAx1 is barred because its SN output is too weak
# for the parity and check-bit trees (690 ps of slew on 15 fF after placement).
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* FAx1* *DFF*_ASAP7_75t_R *DFF*_ASAP7_75t_SL}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L} -per_port

# REGISTERS
# Registers keep their names and polarity, so the sign-off RTL check and the equivalence
# check pair them with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
read_rtl -top belperite_tlb -parameter PAGE_WAYS=$page_ways -include [file dirname [lindex $rtl_files 0]] {*}$rtl_files
read_sdc -read_dir /opt/signoff $sdc_file

# SYNTHESIS
synthesize -stages $out_dir/stages

# RESULTS
write_netlist $out_dir/belperite_tlb.v
write_register_record $out_dir/registers.tsv
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_checks -path_count 10 -group_path_count 10 > $out_dir/paths.txt
report_estimate > $out_dir/estimate.txt
report_results
