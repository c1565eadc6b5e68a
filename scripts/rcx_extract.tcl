# Extraction of one layout

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set style $::env(RCX_STYLE)
set spef_file $::env(RCX_SPEF)
if {$style ni {signoff flow}} {
    error "rcx_extract: RCX_STYLE must be signoff or flow, not $style"
}
puts "rcx_extract: $style extraction of $::env(RCX_DEF) into $spef_file"

# Read the layout on the kit's LEFs, or on altered cell LEFs from RCX_CELL_LEF_DIR
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lef_dir $platform_dir/lef
if {[info exists ::env(RCX_CELL_LEF_DIR)] && $::env(RCX_CELL_LEF_DIR) ne ""} {
    set cell_lef_dir $::env(RCX_CELL_LEF_DIR)
}
foreach vt {R L SL} {
    read_lef $cell_lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_def $::env(RCX_DEF)

# Set the cut resistances in ohms and take model 0 of the rules, as sign-off's extraction does
# The tech LEF gives every cut layer 0 ohm, so without these the vias would be shorts.
if {$style eq "signoff"} {
    set via_ohms {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}
    dict for {layer ohms} $via_ohms {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }
    define_process_corner -ext_model_index 0 X
}

# Read the slow Liberty and the kit's layer values, as the flow's final stage does
# The Liberty comes first because set_layer_rc takes its values in the library's units. Without a library the
# router read the via values of setRC.tcl as ohms, and the exec's vias came out near 2 ohm.
if {$style eq "flow"} {
    foreach lib [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_*_{LVT,RVT,SLVT}_SS_nldm_*.lib*]] {
        read_liberty $lib
    }
    source $platform_dir/setRC.tcl
}

# Extract and write
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $spef_file
puts "rcx_extract: wrote $spef_file"
