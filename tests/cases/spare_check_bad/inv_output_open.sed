# Move a lane spare inverter's input onto the macro tie net1 and leave its output open
/^NETS/,/^END NETS/{
    s/ ( spare_9_inv_0 A )//
    s/^\( *- net1 ( u_payload.u_macro_1 H )\)/\1 ( spare_9_inv_0 A )/
}
