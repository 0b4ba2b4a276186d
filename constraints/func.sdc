# CLOCKS
create_clock -name core_clk -period 7.5 [get_ports core_clk]
create_clock -name fe_clk -period 20.0 [get_ports fe_clk]
create_clock -name spi_sclk -period 100.0 [get_ports spi_sclk]

# The forwarded clock is defined on its output port, so that the link budgets
# count from the edge that the board receives. Its waveform is fe_clk's
# (rising at fe_clk's edge 1, falling at edge 2, rising at edge 3); it is
# written with -edges rather than -divide_by 1 because the timer then takes
# each out_clk edge's latency only from the fe_clk edge of the same sense.
# The clock lane's exclusive OR is not unate, and with -divide_by 1 the
# rising edge of out_clk was also traced from the falling edge of fe_clk
# through the lane's falling-edge register, which never moves on a rising
# edge of out_clk: the lane's rising-edge register sets lane 9 high at each
# rising edge of fe_clk, and its falling-edge register sets it low at each
# falling edge (specification, section Output window; the testbench asserts
# it at every edge).
create_generated_clock -name out_clk -source [get_ports fe_clk] -edges {1 2 3} [get_ports out_clk]

set_clock_uncertainty -setup 0.2 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]
set_clock_uncertainty -setup 0.5 [get_clocks {fe_clk out_clk spi_sclk}]
set_clock_uncertainty -hold 0.05 [get_clocks {fe_clk out_clk spi_sclk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# Functional mode: the test clock muxes pass the pad clocks and scan is off
set_case_analysis 0 [get_ports test_mode]
# Functional mode: scan enables and clock-gate test enables are low
set_case_analysis 0 [get_ports scan_en]

# ON-CHIP VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# BOARD
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]

# The board load is beyond the output pads' Liberty limits but inside their
# tables, so the ports take the tables' largest load and a transition limit
# of their own.
set_max_capacitance 15.0 [get_ports {out_data* out_frame out_clk spi_miso}]
set_max_transition 4.0 [get_ports {out_data* out_frame out_clk spi_miso}]

# FRONT-END PORTS
set fe_inputs [get_ports {fe*_data* fe*_valid}]
set_input_delay -clock fe_clk -max 13.0 $fe_inputs
set_input_delay -clock fe_clk -min 2.0 $fe_inputs

# OUTPUT LINK
set link_outputs [get_ports {out_data* out_frame}]
set_output_delay -clock out_clk -max 4.0 $link_outputs
set_output_delay -clock out_clk -min -1.0 $link_outputs
set_output_delay -clock out_clk -clock_fall -max 4.0 -add_delay $link_outputs
set_output_delay -clock out_clk -clock_fall -min -1.0 -add_delay $link_outputs

set_input_delay -clock out_clk -max 9.0 [get_ports out_ready]
set_input_delay -clock out_clk -min 0.0 [get_ports out_ready]

# SPI
set spi_inputs [get_ports {spi_mosi spi_cs_n}]
set_input_delay -clock spi_sclk -max 40.0 $spi_inputs
set_input_delay -clock spi_sclk -min 0.0 $spi_inputs
set_output_delay -clock spi_sclk -max 45.0 [get_ports spi_miso]
set_output_delay -clock spi_sclk -min 0.0 [get_ports spi_miso]

# RESET
# rst_n asserts asynchronously and is released through a synchronizer in each
# domain, so only its wire delay is bounded, to one core period.
set_max_delay 7.5 -ignore_clock_latency -from [get_ports rst_n]
# No hold relation exists between the board's reset and any clock.
set_false_path -hold -from [get_ports rst_n]

# CLOCK DOMAIN CROSSINGS
# The three pad clocks are asynchronous, and every path between them ends on a
# synchronizer or on data held stable while a synchronized pointer or toggle
# moves. Each such path is bounded to one core period, so that the data settles
# before the synchronizer output can select it, and hold is not checked.

# Ingress Gray packet counts, FIFO bytes and the front-end event toggles
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks fe_clk] -to [get_clocks core_clk]
# Ingress crossings have no hold relation between the asynchronous clocks
set_false_path -hold -from [get_clocks fe_clk] -to [get_clocks core_clk]

# Read pointers, output FIFO words and the front-end soft reset
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fe_clk]
# An output FIFO word is written on the core edge that moves the Gray write
# pointer, and the link loads it no earlier than the second front-end edge
# after the pointer's first synchronizer stage takes the move, so the word
# gets one front-end period.
set_max_delay 20.0 -ignore_clock_latency -from [get_cells {u_core.u_output_link.storage_entry*point*}] -to [get_clocks fe_clk]
# Core to front-end crossings have no hold relation between the asynchronous clocks
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fe_clk]

# SPI request toggle and the holding registers that the core reads after it
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks spi_sclk] -to [get_clocks core_clk]
# SPI to core crossings have no hold relation between the asynchronous clocks
set_false_path -hold -from [get_clocks spi_sclk] -to [get_clocks core_clk]

# Response register, loaded many core cycles before the SPI side shifts it out
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks spi_sclk]
# Core to SPI crossings have no hold relation between the asynchronous clocks
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks spi_sclk]
