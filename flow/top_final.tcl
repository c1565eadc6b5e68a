# Top final settings

# Fill
# Each threshold's rows take fill of their own implant.
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
                FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# Write the top's parasitics for flat timing
# The kit has one set of extraction rules, so the slow and fast files hold the same extraction.
proc write_top_parasitics {} {
    global build_dir level
    write_spef $build_dir/$level.slow.spef
    file copy -force $build_dir/$level.slow.spef $build_dir/$level.fast.spef
    puts "Parasitics: $build_dir/$level.slow.spef and $level.fast.spef"
}
