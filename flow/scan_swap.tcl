# Scan flop swap

# Map plain flops to scan flops
# The kit's scan flops have only QN, as DFFHQN has, so the swap keeps the function.
set scan_twins {
    {^DFFHQN(x\d+)_ASAP7_75t_(\w+)$} SDFH
    {^DFFLQN(x\d+)_ASAP7_75t_(\w+)$} SDFL
}

set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable_port [$block findBTerm scan_en]
if {$scan_enable_port eq "NULL" || [$scan_enable_port getNet] eq "NULL"} {
    error "scan_en port missing or unconnected"
}
set scan_enable [$scan_enable_port getNet]

# Swap the flops
# dbInst swapMaster refuses masters with more pins, so each flop is rebuilt in place.
set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    set twin_name ""
    foreach {pattern family} $scan_twins {
        if {[regexp $pattern $master_name -> drive vt]} {
            set twin_name ${family}${drive}_ASAP7_75t_$vt
        }
    }
    if {$twin_name eq ""} {
        continue
    }
    set twin [$db findMaster $twin_name]
    if {$twin eq "NULL"} {
        error "no scan flop $twin_name for [$inst getName]"
    }
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections {
        [$scan_flop findITerm $pin] connect $net
    }
    # SE hangs on the scan_en port net here; repair only buffers it for fanout, a balanced tree comes with the clock tree.
    [$scan_flop findITerm SE] connect $scan_enable
    $scan_flop setOrient $orient
    $scan_flop setLocation {*}$location
    $scan_flop setPlacementStatus $status
    incr swapped
}

# Refuse unswapped flops
set plain {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    if {[$master isSequential] && ![$master isBlock] && ![regexp {^(SDF|ICG)} $master_name]} {
        lappend plain "[$inst getName] ($master_name)"
    }
}
if {[llength $plain] > 0} {
    error "flops without a scan twin: [lrange $plain 0 9]"
}
puts "Scan swap: $swapped flops now scan flops, SE on [$scan_enable getName]"
