# Times the macros without the lanes' derate, which the check must find on their read arcs
source build/checks/flat_timing/inputs.tcl
set macro_derates tests/cases/flat_timing_bad/no_macro_derate.sdc
