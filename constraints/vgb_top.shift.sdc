# ============================================================================
# vgb_top.shift.sdc : scan shift mode constraints for vgb_top
# ============================================================================
# Units are ps and fF, as in the ASAP7 libraries.

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Scan shift: the scan flops take SI, and test_mode opens the divider's clock
# gate on every edge.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# the 200 MHz test clock
create_clock -name core_clk -period 5000 [get_ports core_clk]

# csr_clk is defined on the output of the divider's clock gate, not on the
# divider flop, because the tree builder stops on a clock at a register output.
# With the gate held open it passes every test clock pulse.
set csr_gate_out [get_pins -hierarchical *u_csr_gate*/GCLK]
create_generated_clock -name csr_clk -source [get_ports core_clk] -master_clock core_clk -divide_by 1 $csr_gate_out

# csr_clk_out is csr_clk forwarded to its port, and the AXI4-Lite budgets count
# from it at the pin.
create_generated_clock -name csr_clk_out -source $csr_gate_out -master_clock csr_clk -divide_by 1 [get_ports csr_clk_out]

set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The register files inside the partitions have a typical view only, so they
# get twice the derate. They are met only in flat timing across the levels.
# The partition has a view at each corner and takes the common derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set evt_inputs  [get_ports {s_evt_tdata* s_evt_tvalid}]
set evt_outputs [get_ports s_evt_tready]
set vox_inputs  [get_ports m_vox_tready]
set vox_outputs [get_ports {m_vox_tdata* m_vox_tvalid m_vox_tlast m_vox_tuser*}]
set csr_inputs  [get_ports {s_csr_awaddr* s_csr_awvalid s_csr_wdata* s_csr_wstrb* s_csr_wvalid s_csr_bready s_csr_araddr* s_csr_arvalid s_csr_rready}]
set csr_outputs [get_ports {s_csr_awready s_csr_wready s_csr_bresp* s_csr_bvalid s_csr_arready s_csr_rdata* s_csr_rresp* s_csr_rvalid}]
set reset_inputs [get_ports {core_rst_n csr_rst_n}]
set test_inputs  [get_ports {scan_en test_mode scan_in*}]
set test_outputs [get_ports scan_out*]

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [concat $evt_inputs $vox_inputs $csr_inputs $reset_inputs $test_inputs]
set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports core_clk]
set_load 4.0  $evt_outputs
set_load 10.0 $vox_outputs
set_load 4.0  $csr_outputs
set_load 4.0  [get_ports csr_clk_out]
set_load 4.0  $test_outputs

# ----------------------------------------------------------------------------
# core_clk interfaces
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]

# event stream
set_input_delay  {*}$core_outside -max 290 $evt_inputs
set_input_delay  {*}$core_outside -min 0   $evt_inputs
set_output_delay {*}$core_outside -max 290 $evt_outputs
set_output_delay {*}$core_outside -min 0   $evt_outputs

# drain stream
set_input_delay  {*}$core_outside -max 360 $vox_inputs
set_input_delay  {*}$core_outside -min 0   $vox_inputs
set_output_delay {*}$core_outside -max 360 $vox_outputs
set_output_delay {*}$core_outside -min 0   $vox_outputs

# scan, with 40% of the test clock period taken by the tester
set_input_delay  {*}$core_outside -max 2000 $test_inputs
set_input_delay  {*}$core_outside -min 0    $test_inputs
set_output_delay {*}$core_outside -max 2000 $test_outputs
set_output_delay {*}$core_outside -min 0    $test_outputs

# ----------------------------------------------------------------------------
# AXI4-Lite interface
# ----------------------------------------------------------------------------

# No register access happens while scan shifts. The ports keep the
# specification's 700 ps budget, counted from the mean arrival of csr_clk at
# its registers.
set csr_outside [at_mean_arrival csr_clk]
set_input_delay  {*}$csr_outside -max 700 $csr_inputs
set_input_delay  {*}$csr_outside -min 0   $csr_inputs
set_output_delay {*}$csr_outside -max 700 $csr_outputs
set_output_delay {*}$csr_outside -min 0   $csr_outputs

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------

# Both resets clear their synchronizers, and together the synchronizer of the
# csr_clk divider, asynchronously. The bound is the functional one (a core_clk
# period at 1.4 GHz), since the wiring is the same in both modes. Release is
# retimed by the synchronizers, so removal is not checked.
set_max_delay 714 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs
