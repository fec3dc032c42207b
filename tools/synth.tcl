# usage: gatesyn tools/synth.tcl NETLIST STAGES_DIR PARITY_STAGES [FILE_LIST [SDC]]
lassign $argv netlist stages_dir parity_stages file_list sdc
if {$file_list eq ""} {
    set file_list rtl/files.f
}
if {$sdc eq ""} {
    set sdc constraints/cibch_tx_func.sdc
}
set report_dir [file dirname $netlist]
file mkdir $report_dir

set_thread_count 4

# libraries
# slow corner in three flavours, register files last because the first file sets the units
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libraries {}
foreach flavour {RVT LVT SLVT} {
    lappend libraries \
        $lib_dir/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib \
        $lib_dir/asap7sc7p5t_INVBUF_${flavour}_SS_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_SIMPLE_${flavour}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_AO_${flavour}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_OA_${flavour}_SS_nldm_211120.lib.gz
}
lappend libraries $lib_dir/fakeregfile_128x64.lib $lib_dir/fakeregfile_64x64.lib
read_liberty $libraries
set library_list [open $report_dir/libraries.txt w]
puts $library_list [join $libraries \n]
close $library_list

# the platform bars the fractional-drive cells, scan flops and clock gates
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}
# DFFHQx4 and DFFASRHQNx1 have no scan twin for the scan swap in layout. The release 1.6 RTL
# (SYNTH_ASYNC_FLOPS=1) takes DFFASRHQNx1 for the handshake's joint reset alone, and the layout
# puts a scan multiplexer at its data input. The other RTL keeps the list unchanged, because
# any change to it moves the synthesis of the whole design.
if {[info exists ::env(SYNTH_ASYNC_FLOPS)] && $::env(SYNTH_ASYNC_FLOPS) eq "1"} {
    set_dont_use {DFFHQx4_ASAP7*}
} else {
    set_dont_use {DFFHQx4_ASAP7* DFFASRHQNx1_ASAP7*}
}

# sources
set sources {}
set list_file [open $file_list]
foreach line [split [read $list_file] \n] {
    set line [string trim [regsub {//.*$|#.*$} $line {}]]
    if {$line ne ""} {
        lappend sources $line
    }
}
close $list_file
read_rtl -top cibch_tx -parameter PARITY_STAGES=$parity_stages $sources

set_reset_inputs {rst_n hresetn}

# register rules
# registers keep their names and polarity and none is merged, so the netlist pairs with the rtl register by register
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff $sdc
# a late derate 5% above the sign-off one leaves room for placement and wires
set_timing_derate -late 1.10 -cell_delay
set_timing_derate -late 1.10 -net_delay

# instantiated clock gates stay even where an enable folds to a constant
set clock_gates [get_cells -hierarchical *u_icg]
set_dont_touch $clock_gates

synthesize -effort high -stages $stages_dir

report_results
report_results > $report_dir/synth_results.txt
report_cell_usage -flat > $report_dir/synth_cells.txt
report_estimate -path_count 4 > $report_dir/synth_estimate.txt
report_self_check > $report_dir/synth_self_check.txt
write_netlist $netlist
