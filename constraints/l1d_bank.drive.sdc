# L1D bank port drivers

# Drive every input, clock included, from a spine buffer
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
