# Takes one ready flop of the lane off its clock, which leaves a register without a clock
set block [ord::get_db_block]
set flop [$block findInst {u_queue.src1_ready[5]$_DFF_P_}]
if {$flop eq "NULL"} {
    error "no flop u_queue.src1_ready\[5\] to take off the clock"
}
[$flop findITerm CLK] disconnect
