# L1D top, scan shift mode

# Clock
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 30 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# The clock root mux selects scan_clk while test_mode is high, as it is for the whole of scan.
set_case_analysis 1 [get_ports test_mode]

# The functional clock is parked low while the chains shift, and the root mux does not select it.
set_case_analysis 0 [get_ports clk]

# Scan enable is held high while the chains shift.
set_case_analysis 1 [get_ports scan_en]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The fill buffer macro has a typical view only, so it takes a 10% derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# Port drivers, left out where timing views are written
if {![info exists ::env(L1D_SKIP_DRIVERS)] || !$::env(L1D_SKIP_DRIVERS)} {
    source [file join [file dirname [info script]] l1d.drive.sdc]
}

# Port loads
set_load 10 [all_outputs]

# Port budgets
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]

# Every pin at 3000 ps in shift
set shift_budget 3000

# Scan chains
set_input_delay {*}$outside -max $shift_budget [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max $shift_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# Functional pins
set shift_inputs [get_ports {rst_n test_mode scan_en req?_valid req?_op* req?_vaddr* req?_gid* req?_wdata* req?_wmask* req?_tag* l2_req_ready l2_fill_valid l2_fill_id* l2_fill_data* l2_fill_perm* l2_fill_err}]
set_input_delay {*}$outside -max $shift_budget $shift_inputs
set_input_delay {*}$outside -min 0 $shift_inputs
set shift_outputs [get_ports {req?_ready rsp?_* l2_req_valid l2_req_op l2_req_addr* l2_req_gid* l2_req_id* l2_req_wdata* l2_req_wmask* l2_fill_ready}]
set_output_delay {*}$outside -max $shift_budget $shift_outputs
set_output_delay {*}$outside -min 0 $shift_outputs
