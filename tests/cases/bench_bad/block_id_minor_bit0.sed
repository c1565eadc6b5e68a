# Keeps bit 0 of MINOR on a tie-high cell as in release 1.1, so that BLOCK_ID reads 0x5351_A103
s/if (FIELDS\[index\]) begin : g_high/if (FIELDS[index] || index == 0) begin : g_high/
