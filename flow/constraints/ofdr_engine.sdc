# ofdr_engine constraints

# Sign-off names the mode (func or shift) in SIGNOFF_MODE. Without it the flow
# runs func with scan_en and test_mode free, so that shift paths get hold repair.
if {[info exists ::SIGNOFF_MODE]} {
    set sdc_mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set sdc_mode $::env(SIGNOFF_MODE)
} else {
    set sdc_mode flow
}
if {$sdc_mode ni {func shift flow}} {
    error "ofdr_engine.sdc: unknown mode '$sdc_mode'"
}

# clocks
if {$sdc_mode eq "shift"} {
    set core_period 50.0
    set sample_period 50.0
} else {
    set core_period 11.764
    set sample_period 16.0
}
set ring_period 50.0
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name smp_clk -period $sample_period [get_ports smp_clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 0.35 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__clkbuf_8 -pin X [get_ports {core_clk smp_clk ring_clk}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs -no_clocks]
set_load 0.020 [all_outputs]

# test mode
if {$sdc_mode eq "func"} {
    # Hold scan_en and test_mode low, as functional use never raises them.
    set_case_analysis 0 [get_ports {scan_en test_mode}]
} elseif {$sdc_mode eq "shift"} {
    # Hold scan_en and test_mode high, as the tester keeps both up over the shift.
    set_case_analysis 1 [get_ports {scan_en test_mode}]
}

# long-life grade
source [file join [file dirname [file normalize [info script]]] .. grade long_life.tcl]

# port references at the mean clock arrival
source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival core_clk]
set sample_reference [at_mean_arrival smp_clk]
set ring_reference [at_mean_arrival ring_clk]

proc port_budget {reference delay inputs outputs} {
    if {[llength $inputs]} {
        set_input_delay {*}$reference -max $delay [get_ports $inputs]
        set_input_delay {*}$reference -min 0.0 [get_ports $inputs]
    }
    if {[llength $outputs]} {
        set_output_delay {*}$reference -max $delay [get_ports $outputs]
        set_output_delay {*}$reference -min 0.0 [get_ports $outputs]
    }
}

# scan chains 0 to 5 on core_clk, 6 on smp_clk, 7 on ring_clk
set core_scan_in {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}
set core_scan_out {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}

if {$sdc_mode eq "shift"} {
    # every port at the tester's budget
    port_budget $core_reference 22.5 [concat {core_rst_n spec_ready scan_en test_mode} $core_scan_in] \
        [concat {spec_valid spec_last spec_data[*]} $core_scan_out]
    port_budget $sample_reference 22.5 {smp_rst_n smp_valid smp_start smp_data[*] scan_in[6]} {scan_out[6]}
    port_budget $ring_reference 22.5 {ring_rst_n ring_in_valid ring_in_data[*] scan_in[7]} \
        {ring_out_valid ring_out_data[*] scan_out[7]}
} else {
    # samples
    port_budget $sample_reference 6.4 {smp_rst_n smp_valid smp_start smp_data[*]} {}

    # spectrum stream and core reset
    # core_rst_n has no budget of its own in func: it is bounded below by
    # set_max_delay alone, since after the tree an input delay would count
    # from the mean clock arrival and leave the bound no room.
    port_budget $core_reference 5.9 {spec_ready} {spec_valid spec_last spec_data[*]}

    # configuration ring
    port_budget $ring_reference 22.5 {ring_rst_n ring_in_valid ring_in_data[*]} {ring_out_valid ring_out_data[*]}

    if {$sdc_mode eq "flow"} {
        # The flow leaves scan_en free, so time the scan ports from the clock
        # edge there, and the ends of the chains still get hold repair.
        port_budget $core_reference 0.0 $core_scan_in $core_scan_out
        port_budget $sample_reference 0.0 {scan_in[6]} {scan_out[6]}
        port_budget $ring_reference 0.0 {scan_in[7]} {scan_out[7]}
    } else {
        # In func the scan ports have no budget. scan_en is held low, so the
        # scan inputs reach no flop. The scan outputs carry the last flop of
        # each chain, which nothing outside samples outside shift; bound them
        # by the core period only, so that the path stays constrained.
        set_max_delay -ignore_clock_latency -to [get_ports {scan_out[*]}] $core_period
        # The scan inputs meet the first flop of each chain at its scan data
        # pin. Bound them the same way and cut hold, as they are static here.
        set_max_delay -ignore_clock_latency -from [get_ports {scan_in[*]}] $core_period
        set_false_path -hold -from [get_ports {scan_in[*]}]
    }
}

# resets
# Each reset port is asynchronous and is released through the two-stage
# synchronizer of its own domain. Bound it by its own clock's period and cut
# hold, since the synchronizer takes care of the release. In the flow
# test_mode is free, so the port also reaches every flop through the
# synchronizer's bypass, which carries a reset only in test at the tester's
# 50 ns: bound it by that period there.
set reset_core_bound [expr {$sdc_mode eq "flow" ? 50.0 : $core_period}]
set reset_sample_bound [expr {$sdc_mode eq "flow" ? 50.0 : $sample_period}]
set_max_delay -ignore_clock_latency -from [get_ports core_rst_n] $reset_core_bound
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay -ignore_clock_latency -from [get_ports smp_rst_n] $reset_sample_bound
set_false_path -hold -from [get_ports smp_rst_n]
set_max_delay -ignore_clock_latency -from [get_ports ring_rst_n] $ring_period
set_false_path -hold -from [get_ports ring_rst_n]

# sample crossing
# The FIFO's Gray write pointer and the link flags of both sides cross through
# two-stage synchronizers, and a FIFO word is read only after the write pointer
# has crossed. Bound every path by the faster clock's period, so that no two
# pointer bits arrive a cycle apart. The clocks have no fixed phase, so hold
# between them is cut.
set sample_bound [expr {min($core_period, $sample_period)}]
set_max_delay -ignore_clock_latency -from [get_clocks smp_clk] -to [get_clocks core_clk] $sample_bound
set_false_path -hold -from [get_clocks smp_clk] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks smp_clk] $sample_bound
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks smp_clk]

# ring crossing
# The access handshake crosses its request, acknowledge and live flag through
# two-stage synchronizers. The access and the answer wait in registers until
# the other side has seen the handshake, so one core period is ample. The
# clocks have no fixed phase, so hold between them is cut.
set ring_bound [expr {min($core_period, $ring_period)}]
set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk] $ring_bound
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk] $ring_bound
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]

# test pins in the flow
if {$sdc_mode eq "flow"} {
    # scan_en and test_mode are static in each mode but free in the flow. Bound
    # their trees by the 50 ns shift period and cut hold, as they never switch
    # while a chain shifts or the logic runs.
    port_budget $core_reference 0.0 {scan_en test_mode} {}
    set_max_delay -ignore_clock_latency -from [get_ports {scan_en test_mode}] 50.0
    set_false_path -hold -from [get_ports {scan_en test_mode}]
}
