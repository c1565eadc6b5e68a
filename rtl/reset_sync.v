// Reset synchronizer

module reset_sync (
    input  wire clk,
    input  wire reset_in_n,
    output wire reset_out_n
);

    reg stage1;
    reg stage2;

    // Sample assertion and release alike, because the scan flops have no asynchronous clear
    always @(posedge clk) begin
        stage1 <= reset_in_n;
        stage2 <= stage1;
    end

    assign reset_out_n = stage2;

endmodule
