# Sampit-SBT constraints

# Pick the mode
# Sign-off names the mode (func or shift). The flow reads this file with no mode and
# leaves scan_en and scan_mode free, so that shift paths get hold repair as well.
set sbt_mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
    set sbt_mode $::env(SIGNOFF_MODE)
}
if {$sbt_mode ni {flow func shift}} {
    error "sbt.sdc: unknown mode $sbt_mode"
}

# Clocks
set clk_period 8.70
set pclk_period 20.0
if {$sbt_mode eq "shift"} {
    set clk_period 40.0
    set pclk_period 40.0
}
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name pclk -period $pclk_period [get_ports pclk]
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Hold the test controls
# Functional mode keeps the scan muxes and the reset bypass off.
if {$sbt_mode eq "func"} {
    set_case_analysis 0 [get_ports {scan_en scan_mode}]
}
# Shift mode keeps every flop on its chain and the reset synchronizers bypassed.
if {$sbt_mode eq "shift"} {
    set_case_analysis 1 [get_ports {scan_en scan_mode}]
}

# Drive and load the ports
# Each input also carries the wire to its neighbour's driver as load. The chip's tree drives
# the clocks and times its own wire up to the pins, so they carry no wire here.
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {clk pclk}]

# West, from the down-converter
set west_inputs [get_ports {smp_valid smp_i[*] smp_q[*] rst_n}]
set_driving_cell -lib_cell sg13g2_buf_1 -pin X $west_inputs
set_load 0.073 $west_inputs

# East, to and from the decoder
set_driving_cell -lib_cell sg13g2_buf_1 -pin X [get_ports rec_ready]
set_load 0.073 [get_ports rec_ready]
set_load 0.077 [get_ports {rec_valid rec_data[*]}]

# North, APB and test control
set north_inputs [get_ports {presetn apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] scan_en scan_mode scan_in[*]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X $north_inputs
set_load 0.169 $north_inputs
set_load 0.173 [get_ports {apb_prdata[*] apb_pready apb_pslverr scan_out[*]}]

# Count port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set apb_edge [at_mean_arrival pclk]

# Samples and records
set sample_inputs [get_ports {smp_valid smp_i[*] smp_q[*] rec_ready}]
set record_outputs [get_ports {rec_valid rec_data[*]}]
set_input_delay {*}$core_edge -max 3.9 $sample_inputs
set_input_delay {*}$core_edge -min 0.0 $sample_inputs
set_output_delay {*}$core_edge -max 3.5 $record_outputs
set_output_delay {*}$core_edge -min 0.0 $record_outputs

# APB
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb_edge -max 10.0 $apb_inputs
set_input_delay {*}$apb_edge -min 0.0 $apb_inputs
set_output_delay {*}$apb_edge -max 10.0 $apb_outputs
set_output_delay {*}$apb_edge -min 0.0 $apb_outputs

# Scan data
# Chains 0 to 6 shift on clk and chain 7 on pclk. In shift mode the tester takes a quarter
# of the 40 ns period on each side, which leaves half of it for the wires between the
# north pins and the far ends of the chains. In functional mode the ports carry nothing
# and take the sample and record budgets.
set clk_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set clk_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set scan_input_delay 3.9
set scan_output_delay 3.5
if {$sbt_mode eq "shift"} {
    set scan_input_delay 10.0
    set scan_output_delay 10.0
}
set_input_delay {*}$core_edge -max $scan_input_delay $clk_scan_inputs
set_input_delay {*}$core_edge -min 0.0 $clk_scan_inputs
set_output_delay {*}$core_edge -max $scan_output_delay $clk_scan_outputs
set_output_delay {*}$core_edge -min 0.0 $clk_scan_outputs
set_input_delay {*}$apb_edge -max $scan_input_delay [get_ports {scan_in[7]}]
set_input_delay {*}$apb_edge -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$apb_edge -max $scan_output_delay [get_ports {scan_out[7]}]
set_output_delay {*}$apb_edge -min 0.0 [get_ports {scan_out[7]}]

# Resets
# rst_n and presetn are asynchronous and reach only the reset synchronizers (and, with
# scan_mode set, their bypass). Bound each to one period of its own clock so that the
# assertion reaches every synchronizer within a cycle. The release is resynchronized,
# so hold is not checked.
set_max_delay -ignore_clock_latency $clk_period -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay -ignore_clock_latency $pclk_period -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]

# Crossings between clk and pclk
# Configuration and status cross by request and acknowledge handshakes whose held words
# stay stable until the synchronized request has been seen, at least two periods of the
# receiving clock. Bound every crossing path to one core period so that each held bit
# settles before the request that qualifies it. Hold is not checked across the
# asynchronous clocks.
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
