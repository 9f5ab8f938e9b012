# L1D bank partition, functional mode

# Clock
create_clock -name clk -period 952 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Scan enable is held low in functional operation, so the scan inputs of the flops carry no functional path.
set_case_analysis 0 [get_ports scan_en]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Memory macros have a typical view only, so they take a 10% derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_32x46]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_32x46]

# Port drivers, left out where the timing views are written
if {![info exists ::env(L1D_SKIP_DRIVERS)] || !$::env(L1D_SKIP_DRIVERS)} {
    source [file join [file dirname [info script]] l1d_bank.drive.sdc]
}

# Port loads: a spine buffer and its stub of wire
set_load 10 [all_outputs]

# Port budgets
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Every pin faces the spine. The top's part of cycles C2 and C6 is 400 ps at SS, on the way
# in and on the way out: clock to output of the top register, up to 400 um of buffered spine
# wire to the far bank, the broadcast fan-out or response mux, and the skew between levels.
set spine_budget 400

# Request buses and issue command
set request_inputs [get_ports {req_enq* req_store* req_tag* req_vtag* req_set* req_sector* req_number* req_issue req_issue_port* req_issue_bypass}]
set_input_delay {*}$outside -max $spine_budget $request_inputs
set_input_delay {*}$outside -min 0 $request_inputs

# Write data and fill install bus
set install_inputs [get_ports {wr_install wr_data* wr_mask* wr_set* wr_way* wr_sector* wr_perm* wr_drop wr_primary wr_alloc*}]
set_input_delay {*}$outside -max $spine_budget $install_inputs
set_input_delay {*}$outside -min 0 $install_inputs

# Sweep and invalidate controls
set sweep_inputs [get_ports {sweep_start sweep_number* sweep_force inv_all}]
set_input_delay {*}$outside -max $spine_budget $sweep_inputs
set_input_delay {*}$outside -min 0 $sweep_inputs

# Load hit responses
set response_outputs [get_ports {rsp_valid rsp_port* rsp_tag* rsp_data* rsp_status*}]
set_output_delay {*}$outside -max $spine_budget $response_outputs
set_output_delay {*}$outside -min 0 $response_outputs

# Events toward L2 and sweep completion
set event_outputs [get_ports {mem_valid mem_kind* mem_port* mem_tag* mem_vtag* mem_set* mem_sector* mem_way* mem_number* mem_primary mem_alloc* sweep_done}]
set_output_delay {*}$outside -max $spine_budget $event_outputs
set_output_delay {*}$outside -min 0 $event_outputs

# Reset and scan pins
set test_inputs [get_ports {rst_n scan_en scan_in*}]
set_input_delay {*}$outside -max $spine_budget $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs
set_output_delay {*}$outside -max $spine_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
