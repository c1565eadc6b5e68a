# Take a lane spare's input off its cluster's tie net
/^NETS/,/^END NETS/{
    s/ ( spare_0_inv_0 A )//
}
