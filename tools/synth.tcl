lassign $argv top out sdc
set sources {}
set options {}
set resets {}
foreach word [lrange $argv 3 end] {
    if {[info exists pending] && $pending eq "-reset"} {
        lappend resets $word
        unset pending
    } elseif {[info exists pending]} {
        lappend options $pending $word
        unset pending
    } elseif {$word in {-blackbox -parameter -reset}} {
        set pending $word
    } else {
        lappend sources $word
    }
}
file mkdir $out

set threads 4
if {[info exists ::env(SYNTH_THREADS)]} {
    set threads $::env(SYNTH_THREADS)
}
set_thread_count $threads

# libraries
# the ram's view comes last, since the first library sets the units
read_liberty $::env(CELL_LIB_SLOW)
read_liberty $::env(SRAM_LIB_SLOW)
read_lef $::env(TECH_LEF)

# the platform's barred cells, less the clock gate that the rtl instantiates
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# registers
# registers keep their names and polarity so that sign-off's register by
# register comparison with the RTL can pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# design
if {[llength $resets]} {
    set_reset_inputs $resets
}
read_rtl -top $top {*}$options $sources
read_sdc -read_dir /opt/signoff $sdc

# build
synthesize -stages $out/stages -removed $out/removed.txt

# reports
report_results > $out/results.txt
report_estimate > $out/estimate.txt
report_cell_usage > $out/cells.txt
report_checks -path_count 20 > $out/paths.txt

write_netlist $out/synth.v
