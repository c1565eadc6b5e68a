# Placement

source [file join [file dirname [file normalize [info script]]] setup.tcl]
source $flow_dir/reports.tcl
set start [clock seconds]

stage_banner "placement"
read_libraries {slow fast}
read_db $build_dir/2_pdn.odb
read_sdc $build_dir/synth.sdc
set_layout_defaults
set block [ord::get_db_block]

# Tie constants
# Each load gets a tie cell of its own, since repair otherwise hangs a buffer on each of the 558 that one tie
# cell drives in a lane.
insert_tiecells TIELOx1_ASAP7_75t_R/L -prefix TIE_
insert_tiecells TIEHIx1_ASAP7_75t_R/H -prefix TIE_
repair_tie_fanout

# Place globally
global_placement -timing_driven -density $place_density
report_utilization_figures global_placement

# Stitch scan chains by location
source $flow_dir/scan_stitch.tcl

# Give shared outputs a driver of their own
# An output whose net also fed logic inside got clock-to-output arcs of up to 2.3 ns in a partition's timing
# view, against 0.2 ns in its own timing.
if {$output_buffer ne ""} {
    set shared 0
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL"} {
            continue
        }
        set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        if {[llength $loads] > 0} {
            insert_buffer -buffer_cell $output_buffer -load_pins [get_ports [$bterm getName]] -buffer_name port_buffer
            incr shared
        }
    }
    puts "Output buffers: $shared outputs shared their net with logic inside"
}

# Repair design rules
estimate_parasitics -placement
repair_design
detailed_placement
report_worst_slack repair_design

# Repair setup timing
estimate_parasitics -placement
repair_timing -setup
detailed_placement
optimize_mirroring
check_placement -verbose

# Report figures
estimate_parasitics -placement
report_worst_slack place
report_utilization_figures place
set slvt_share [report_slvt_share place]
write_stage 3_place
write_verilog $build_dir/3_place.v

# Estimate routing overflow
global_route -verbose -allow_congestion
report_route_overflow place
write_report place.runtime.rpt "place runtime_s [expr {[clock seconds] - $start}]"

if {$slvt_share > $max_slvt_share} {
    error [format "SLVT cells are %.1f%% of cells, over the %.0f%% limit" [expr {100 * $slvt_share}] [expr {100 * $max_slvt_share}]]
}

