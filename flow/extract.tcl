# Extraction for sign-off timing

set level $::env(LEVEL)
set build_dir [file normalize $::env(BUILD_DIR)]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set suffix [expr {[info exists ::env(PARTITION_SUFFIX)] ? $::env(PARTITION_SUFFIX) : ""}]
set_thread_count 1

# Read the technology, cells, macros and partition abstracts
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master {fakeregfile_128x64 fakeregfile_32x46} {
    read_lef $platform_dir/lef/$master.lef
}
if {$level eq "issue_slice"} {
    foreach partition {issue_lane exec_unit} {
        set abstract [file join [file dirname $build_dir] $partition$suffix $partition.lef]
        if {![file exists $abstract]} {
            error "missing abstract $abstract: build that partition first"
        }
        read_lef $abstract
    }
}
read_def $build_dir/6_final.def

# Give the cuts the kit's resistance
# The technology LEF gives the cuts none, and the kit's set_layer_rc lines give them in kohm.
set rc_file [open $platform_dir/setRC.tcl]
set cuts 0
foreach line [split [read $rc_file] \n] {
    if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kohm]} {
        [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kohm * 1000.0}]
        incr cuts
    }
}
close $rc_file
if {$cuts == 0} {
    error "no cut resistance found in $platform_dir/setRC.tcl"
}
puts "extract: $cuts cut layers take the kit's resistance"

# Extract with the kit's rules, the one model that serves every corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_final.spef
puts "extract: $level parasitics in $build_dir/6_final.spef"
