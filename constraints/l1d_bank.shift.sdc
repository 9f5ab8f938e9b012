# L1D bank partition, scan shift mode

# Clock: the top selects the shift clock onto the partition's clock pin
create_clock -name scan_clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# Scan enable is held high while the chains shift.
set_case_analysis 1 [get_ports scan_en]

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
set shift_inputs [get_ports {rst_n scan_en req_* wr_* sweep_start sweep_number* sweep_force inv_all}]
set_input_delay {*}$outside -max $shift_budget $shift_inputs
set_input_delay {*}$outside -min 0 $shift_inputs
set shift_outputs [get_ports {rsp_* mem_* sweep_done}]
set_output_delay {*}$outside -max $shift_budget $shift_outputs
set_output_delay {*}$outside -min 0 $shift_outputs
