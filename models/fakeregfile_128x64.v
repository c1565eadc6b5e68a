// 128 x 64 register file macro model

module fakeregfile_128x64 (
    input  wire        rclk,
    input  wire        ren_in,
    input  wire [6:0]  raddr_in,
    output wire [63:0] rdata_out,
    input  wire        wclk,
    input  wire        wen_in,
    input  wire [6:0]  waddr_in,
    input  wire [63:0] wdata_in,
    input  wire [63:0] wmask_in
);

    reg [63:0] memory [0:127];
    reg [63:0] read_value;
    reg [6:0]  read_row;
    reg        read_done;
    reg [6:0]  write_row;
    reg        write_done;
    integer    row;

    wire [63:0] write_value = (wen_in === 1'b1) ? wdata_in : {64{1'bx}};

    // Give X for a read of the row written in the same edge. Each block records its last edge,
    // which pairs the two because rclk and wclk are one clock in every use of the macro.
    wire collided = read_done && write_done && (read_row == write_row) !== 1'b0;

    assign rdata_out = collided ? {64{1'bx}} : read_value;

    // Write masked bits
    always @(posedge wclk) begin
        write_done <= wen_in !== 1'b0;
        write_row <= waddr_in;
        if (wen_in !== 1'b0) begin
            if (^waddr_in === 1'bx) begin
                for (row = 0; row < 128; row = row + 1)
                    memory[row] <= (memory[row] & ~wmask_in) | ({64{1'bx}} & wmask_in);
            end else begin
                memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (write_value & wmask_in);
            end
        end
    end

    // Read, or hold the last read with its collision
    always @(posedge rclk) begin
        read_done <= ren_in !== 1'b0;
        read_row <= raddr_in;
        if (ren_in === 1'b1 && ^raddr_in !== 1'bx)
            read_value <= memory[raddr_in];
        else if (ren_in !== 1'b0 || collided)
            read_value <= {64{1'bx}};
    end

endmodule
