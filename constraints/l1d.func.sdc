# L1D top, functional mode

# Clock
create_clock -name clk -period 952 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# The clock root mux selects clk while test_mode is low, which is the only functional setting.
set_case_analysis 0 [get_ports test_mode]

# The shift clock is parked low in functional operation, and the root mux does not select it.
set_case_analysis 0 [get_ports scan_clk]

# Scan enable is held low in functional operation, so the scan inputs of the flops carry no functional path.
# The layout flow leaves it free (L1D_SCAN_FREE), so that the shift paths get hold repair.
if {![info exists ::env(L1D_SCAN_FREE)] || !$::env(L1D_SCAN_FREE)} {
    set_case_analysis 0 [get_ports scan_en]
}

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
set_load 3 [get_ports {req?_ready rsp?_* scan_out*}]
set_load 10 [get_ports {l2_req_valid l2_req_op l2_req_addr* l2_req_gid* l2_req_id* l2_req_wdata* l2_req_wmask* l2_fill_ready}]

# Port budgets
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Load/store ports
set port_budget 380
set port_inputs [get_ports {req?_valid req?_op* req?_vaddr* req?_gid* req?_wdata* req?_wmask* req?_tag*}]
set_input_delay {*}$outside -max $port_budget $port_inputs
set_input_delay {*}$outside -min 0 $port_inputs
set port_outputs [get_ports {req?_ready rsp?_*}]
set_output_delay {*}$outside -max $port_budget $port_outputs
set_output_delay {*}$outside -min 0 $port_outputs

# L2 interface
set l2_budget 475
set l2_inputs [get_ports {l2_req_ready l2_fill_valid l2_fill_id* l2_fill_data* l2_fill_perm* l2_fill_err}]
set_input_delay {*}$outside -max $l2_budget $l2_inputs
set_input_delay {*}$outside -min 0 $l2_inputs
set l2_outputs [get_ports {l2_req_valid l2_req_op l2_req_addr* l2_req_gid* l2_req_id* l2_req_wdata* l2_req_wmask* l2_fill_ready}]
set_output_delay {*}$outside -max $l2_budget $l2_outputs
set_output_delay {*}$outside -min 0 $l2_outputs

# Reset, test and scan pins
set test_inputs [get_ports {rst_n test_mode scan_en scan_in*}]
set_input_delay {*}$outside -max $port_budget $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs
set_output_delay {*}$outside -max $port_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
