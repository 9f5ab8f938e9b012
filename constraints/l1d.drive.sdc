# L1D top port drivers

# Drive every input, clocks included, from the neighbor's buffer
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
