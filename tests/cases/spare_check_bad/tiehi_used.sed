# Move the load of the lane's macro tie net1 onto a spare TIEHI
/^NETS/,/^END NETS/{
    s/^\( *- net1 \)( u_payload.u_macro_1 H )/\1( spare_9_tiehi_0 H )/
}
