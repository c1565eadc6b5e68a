# Layout picture

set level $::env(LEVEL)
set build_dir [file normalize $::env(BUILD_DIR)]
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "3_place"}]
set platform_dir $::env(FLOW_HOME)/platforms/asap7

# Read the layout
# Run this in openroad with QT_QPA_PLATFORM=offscreen, since the router draws no pictures.
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master {fakeregfile_128x64 fakeregfile_32x46} {
    read_lef $platform_dir/lef/$master.lef
}
foreach partition {issue_lane exec_unit} {
    set lef [file join [file dirname $build_dir] $partition $partition.lef]
    if {$level eq "issue_slice" && [file exists $lef]} {
        read_lef $lef
    }
}
read_def $build_dir/$stage.def

# Hide the power grid, or else the signal wires
# A partition is drawn with its grid, whose straps the signal wires would cover.
set show_power [expr {[info exists ::env(SHOW_POWER)] && $::env(SHOW_POWER) eq "1"}]
foreach net [[ord::get_db_block] getNets] {
    set supply [expr {[$net getSigType] in {POWER GROUND}}]
    if {$supply && !$show_power} {
        $net destroySWires
    } elseif {!$supply && $show_power && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
save_image -resolution 0.05 $build_dir/reports/$stage.png
puts "Picture: $build_dir/reports/$stage.png"
