# Synthesis of one level

set top $::env(SYNTH_TOP)
set out_dir $::env(SYNTH_OUT)
puts "synthesis: $top into $out_dir"

# Read the slow-corner Liberty in the order given
foreach file $::env(SYNTH_LIBERTY) {
    puts "synthesis: reading [file tail $file]"
    read_liberty $file
}

# Bar cells
# Flops must come out as LVT DFFHQN, which layout swaps for SDFH. The Q-output flops,
# the scan flops and the flop with set and clear have no such twin, and flops of the
# other thresholds are barred because synthesis would otherwise pick them for leakage.
set_dont_use {
    *x1p*_ASAP7* *xp*_ASAP7*
    DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_*
    SDF*_ASAP7_75t_* DFFASRHQNx1_ASAP7_75t_*
    DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL
}

# Read the sources
set_thread_count $::env(SYNTH_THREADS)
set blackboxes {}
foreach module $::env(SYNTH_BLACKBOXES) {
    lappend blackboxes -blackbox $module
}
set defines {}
if {[info exists ::env(SYNTH_DEFINES)]} {
    foreach define $::env(SYNTH_DEFINES) {
        lappend defines -define $define
    }
}
read_rtl -top $top {*}$blackboxes {*}$defines {*}$::env(SYNTH_FILES)

# Keep registers as written
# Registers that are constant or equal from reset would otherwise go or be joined,
# and the register-by-register checks of sign-off could not pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the functional constraints
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Keep the clock gates of the wrapper
set clock_gates [get_cells -quiet -hierarchical *u_icg]
puts "synthesis: keeping [llength $clock_gates] clock gates"
if {[llength $clock_gates]} {
    set_dont_touch $clock_gates
}

# Build
synthesize -stages $out_dir/stages
report_results
report_results > $out_dir/synth_results.txt
report_checks -path_count 5 > $out_dir/synth_paths.txt
report_cell_usage > $out_dir/synth_usage.txt
write_netlist $out_dir/synth.v

# Count cells by threshold voltage
set counts [dict create L 0 R 0 SL 0 other 0]
set registers 0
set cells [get_cells -hierarchical *]
foreach cell $cells {
    set ref [get_property $cell ref_name]
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $ref -> vt]} {
        dict incr counts $vt
    } else {
        dict incr counts other
    }
    if {[string match DFF* $ref]} {
        incr registers
    }
}
set total [llength $cells]
set report [open $out_dir/synth_cells.txt w]
puts $report "level      $top"
puts $report "cells      $total"
puts $report "registers  $registers"
foreach {vt name} {L LVT R RVT SL SLVT other other} {
    set count [dict get $counts $vt]
    puts $report [format "%-10s %7d  %5.1f%%" $name $count [expr {$total ? 100.0 * $count / $total : 0}]]
}
puts $report [format "slack      %.1f ps" [worst_slack -max]]
close $report

# Hold SLVT to 35% of cells
set slvt_share [expr {$total ? double([dict get $counts SL]) / $total : 0}]
puts [format "synthesis: SLVT is %.1f%% of %d cells" [expr {100 * $slvt_share}] $total]
if {$slvt_share > 0.35} {
    error [format "SLVT cells are %.1f%% of cells, over the 35%% limit" [expr {100 * $slvt_share}]]
}
