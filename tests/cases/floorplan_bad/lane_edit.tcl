# Lane database faults

set block [ord::get_db_block]

# Turn one register file's pins away from its channel
foreach inst [$block getInsts] {
    if {[string match *copy_r0_w1* [$inst getName]]} {
        $inst setPlacementStatus PLACED
        $inst setOrient MY
    }
}

# Move the payload off the site grid
foreach inst [$block getInsts] {
    if {[string match *u_payload* [$inst getName]] && [[$inst getMaster] isBlock]} {
        lassign [$inst getLocation] x y
        $inst setPlacementStatus PLACED
        $inst setLocation [expr {$x + 7}] $y
    }
}

# Take the keep-outs away
foreach blockage [$block getBlockages] {
    odb::dbBlockage_destroy $blockage
}

# Break the scan chain at one flop
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        [$inst findITerm SI] disconnect
        break
    }
}
