# Level timing at another period

source [file join [file dirname [file normalize [info script]]] ../flow/setup.tcl]
source [file join [file dirname [file normalize [info script]]] path_dump.tcl]
set sdc_file $::env(GAP_SDC)
set corner $::env(GAP_CORNER)
set out_dir $::env(GAP_OUT_DIR)
file mkdir $out_dir

# Read the partitions' views of the same revision
if {[info exists ::env(PARTITION_SUFFIX)] && $::env(PARTITION_SUFFIX) ne ""} {
    proc partition_dir {name} {
        return [file join [file dirname $::build_dir] $name$::env(PARTITION_SUFFIX)]
    }
}

# Pick the wires
# GAP_SPEF names another extraction of the same layout, such as sign-off's at this corner.
set spef_file $build_dir/6_final.spef
if {[info exists ::env(GAP_SPEF)] && $::env(GAP_SPEF) ne ""} {
    set spef_file $::env(GAP_SPEF)
}
if {![file exists $spef_file]} {
    error "missing parasitics $spef_file"
}
puts "gap_timing: $level at $corner with $sdc_file and $spef_file"

# Load one corner
# Each corner has a session of its own, as sign-off times them.
read_libraries [list $corner]
read_db $build_dir/6_final.odb
read_spef -corner $corner $spef_file
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# Read the wires again, since a load set by the constraints is timed wrongly until then
read_spef -corner $corner $spef_file

# Report and dump each check
foreach check {setup hold} {
    if {$check eq "setup" && $corner ne "slow"} {
        continue
    }
    set delay_type [expr {$check eq "setup" ? "max" : "min"}]
    set worst [worst_slack -$delay_type -corner $corner]
    set total [total_negative_slack -$delay_type -corner $corner]
    set failing [dump_failing_paths $out_dir/$check.$corner.json $check $corner]
    puts [format "gap_timing: %s %s %s wns_ps %.1f tns_ps %.1f failing_endpoints %d" \
        $level $check $corner $worst $total $failing]
}
