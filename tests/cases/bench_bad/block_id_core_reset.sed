# Makes BLOCK_ID reads wait for the core domain like counter reads, so that they take SLVERR in a core reset
s/^    assign read_ok = mapped(s_axi_araddr) & (~read_counter | core_open);/    assign read_ok = mapped(s_axi_araddr) \& (~(read_counter | read_word[3] \& read_word[2]) | core_open);/
