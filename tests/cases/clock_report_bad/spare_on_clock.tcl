# Hangs one spare flip-flop of the lane's release 1.1 layout on the clock net of a ready flop
set block [ord::get_db_block]
set spare [$block findInst spare_0_dff_0]
set flop [$block findInst {u_queue.src1_ready[5]$_DFF_P_}]
if {$spare eq "NULL" || $flop eq "NULL"} {
    error "no spare_0_dff_0 or u_queue.src1_ready\[5\] to join"
}
$spare setDoNotTouch 0
set clock_pin [$spare findITerm CLK]
[$clock_pin getNet] setDoNotTouch 0
$clock_pin disconnect
$clock_pin connect [[$flop findITerm CLK] getNet]
