# Macro derates

# Derate the register-file and payload macros by 10%, since their Liberty views are typical only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_*]
