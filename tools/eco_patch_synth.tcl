lassign $argv patch_rtl sdc out threads
if {$threads eq ""} {
    set threads 4
}
set_thread_count $threads
file mkdir $out

# libraries and cells as in the project's synthesis
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libs {}
foreach vt {LVT RVT SLVT} {
    lappend libs \
        $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $libs
set_dont_use [list *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DFFASRHQN* DHL* DLL* DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL]
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# the patched RTL's package and new modules, then the patch
read_rtl -top layout_patch $patch_rtl
link_design layout_patch
read_sdc $sdc

synthesize -effort high

write_netlist $out/patch.v
write_register_record $out/registers.tsv
report_cell_usage > $out/cells.txt
report_checks -path_count 5 > $out/paths.txt
