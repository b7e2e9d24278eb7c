lassign $argv top out threads
if {$threads eq ""} {
    set threads 4
}
set_thread_count $threads
file mkdir $out

# libraries at the slow corner
# LVT comes first and the kit's cells set the units. The macros' views are in ns and pF, so they go last.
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
lappend libs $lib_dir/fakeram_256x64.lib $lib_dir/fakeram7_64x28.lib
read_liberty $libs

# cells left out
# DFFHQx4 has no scan twin, scan flops are swapped in by the layout flow, and the RTL places its own clock gates.
# Every register is a rising-edge flop with a synchronous reset. Flops stay LVT, like the scan flops and the tree.
set_dont_use [list *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DFFASRHQN* DHL* DLL* DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL]
unset_dont_use ICGx2_ASAP7_75t_L

# registers
# every register of the RTL keeps its name and its polarity, so the netlist pairs with the RTL register by register
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# sources
# they are read from a copy, so that the reference of the equivalence check is written from the same text
file mkdir $out/rtl
set rtl_files {}
foreach file [concat rtl/operand_store_pkg.sv [lsearch -all -inline -not [lsort [glob rtl/*.sv]] rtl/operand_store_pkg.sv]] {
    file copy -force $file $out/rtl
    lappend rtl_files $out/rtl/[file tail $file]
}
if {$top eq "operand_store"} {
    read_rtl -top $top -blackbox bank_partition $rtl_files
} else {
    read_rtl -top $top $rtl_files
}
link_design $top

# inputs of the equivalence check
set list [open $out/liberty.txt w]
puts $list [join $libs \n]
close $list
set list [open $out/sources.txt w]
puts $list [join $rtl_files \n]
close $list

# instantiated clock gates stay, also those whose enable is tied
set clock_gates [get_cells -hierarchical -filter {ref_name == ICGx2_ASAP7_75t_L}]
if {[llength $clock_gates]} {
    set_dont_touch $clock_gates
}

# The revision field's tie cells stay as placed in the RTL, the one with an open output too, so that a metal ECO
# can move a bit's net to the other cell of its pair.
set revision_cells [get_cells -hierarchical -filter {ref_name =~ TIE*x1_ASAP7_75t_R}]
if {[llength $revision_cells]} {
    set_dont_touch $revision_cells
}

read_sdc -read_dir /opt/signoff constraints/$top.func.sdc

# The top is mapped with 60 ps more setup uncertainty than the SDC gives. Its descriptor read into the error status
# crosses the arm at the layout's clock arrivals, and at the SDC's own margin the mapper left it a ripple compare
# 65 ps slower, for 17 fewer cells.
if {$top eq "operand_store"} {
    set_clock_uncertainty -setup 85 [get_clocks core_clk]
}

# port budgets count from the registers' mean clock arrival, so the tree's depth is charged only behind clock gates
set_clock_latency 1 [all_clocks]

synthesize -effort high -stages $out/stages

write_netlist $out/synth.v
write_register_record $out/registers.tsv
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
report_self_check > $out/self_check.txt

# figures for the run record
set cells [get_cells *]
set buffers [get_cells -filter {is_buffer == true}]
set ties [get_cells -filter {ref_name =~ TIE*}]
set flops [get_cells -filter {ref_name =~ DFF*}]
set inverters [get_cells -filter {is_inverter == true}]
set slvt [get_cells -filter {ref_name =~ *_ASAP7_75t_SL}]
set cell_area 0.0
set macro_area 0.0
foreach cell $cells {
    set area [get_property $cell area]
    if {$area eq ""} {
        continue
    } elseif {[get_property $cell is_macro]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set summary [open $out/summary.txt w]
puts $summary "cells [llength $cells]"
puts $summary "logic_cells [expr {[llength $cells] - [llength $buffers] - [llength $ties]}]"
puts $summary "buffers [llength $buffers]"
puts $summary "inverters [llength $inverters]"
puts $summary "flops [llength $flops]"
puts $summary "slvt_pct [format %.1f [expr {100.0 * [llength $slvt] / [llength $cells]}]]"
puts $summary "cell_area_um2 [format %.1f $cell_area]"
puts $summary "macro_area_um2 [format %.1f $macro_area]"
puts $summary "worst_slack_ideal_ps [format %.1f [worst_slack -max]]"
set estimate [open $out/estimate.txt]
if {[regexp {slack (-?[0-9.]+)} [read $estimate] -> slack]} {
    puts $summary "worst_slack_estimate_ps [format %.1f $slack]"
}
close $estimate
close $summary
