// Dispatch buffer

module dispatch_buffer (
    input  wire          core_clk,
    input  wire          rst_n,
    input  wire          scan_en,

    input  wire          port_open,
    input  wire [287:0]  disp_uop,

    input  wire [3:0]    wake_valid,
    input  wire [27:0]   wake_tag,

    output wire [55:0]   lookup_tag,
    input  wire [7:0]    lookup_ready,
    output wire [3:0]    clear_valid,
    output wire [27:0]   clear_tag,

    input  wire [2:0]    steer_count,
    output wire [283:0]  bank_uop,
    output wire [1:0]    head_bank,
    output reg  [4:0]    occupancy
);

    genvar k;
    genvar j;
    genvar b;
    genvar r;

    // Dispatch input register
    reg  [3:0]   bundle_valid;
    reg  [3:0]   bundle_dest_valid;
    reg  [279:0] bundle_fields;

    always @(posedge core_clk) begin
        if (!rst_n) begin
            bundle_valid <= 4'b0;
            bundle_dest_valid <= 4'b0;
        end else begin
            bundle_valid <= {disp_uop[287], disp_uop[215], disp_uop[143], disp_uop[71]} & {4{port_open}};
            bundle_dest_valid <= {disp_uop[285], disp_uop[213], disp_uop[141], disp_uop[69]} & {4{port_open}};
        end
    end

    // Keep every slot field but valid and dest valid, which are gated above
    wire [279:0] slot_fields;

    generate
        for (k = 0; k < 4; k = k + 1) begin : g_bundle
            assign slot_fields[70*k+69:70*k] = {disp_uop[72*k+70], disp_uop[72*k+68:72*k]};
        end
    endgenerate

    always @(posedge core_clk) begin
        bundle_fields <= slot_fields;
    end

    // Slot fields in DB
    wire [6:0]  slot_dest_tag [0:3];
    wire [6:0]  slot_src1_tag [0:3];
    wire [6:0]  slot_src2_tag [0:3];
    wire [68:0] slot_contents [0:3];
    wire [1:0]  slot_ready [0:3];

    generate
        for (k = 0; k < 4; k = k + 1) begin : g_slot
            assign slot_dest_tag[k] = bundle_fields[70*k+68:70*k+62];
            assign slot_src1_tag[k] = bundle_fields[70*k+60:70*k+54];
            assign slot_src2_tag[k] = bundle_fields[70*k+52:70*k+46];

            // Pack prio, dest valid, dest tag, source tags and payload
            assign slot_contents[k] = {bundle_fields[70*k+69], bundle_dest_valid[k], slot_dest_tag[k],
                                       slot_src1_tag[k], slot_src2_tag[k], bundle_fields[70*k+45:70*k]};

            // Look up both sources in the ready table
            assign lookup_tag[14*k+6:14*k] = slot_src1_tag[k];
            assign lookup_tag[14*k+13:14*k+7] = slot_src2_tag[k];

            // Hide tags that an older slot of the bundle renames
            wire [3:0] src1_renamed;
            wire [3:0] src2_renamed;

            for (j = 0; j < 4; j = j + 1) begin : g_older
                if (j < k) begin : g_compare
                    assign src1_renamed[j] = bundle_dest_valid[j] && slot_dest_tag[j] == slot_src1_tag[k];
                    assign src2_renamed[j] = bundle_dest_valid[j] && slot_dest_tag[j] == slot_src2_tag[k];
                end else begin : g_none
                    assign src1_renamed[j] = 1'b0;
                    assign src2_renamed[j] = 1'b0;
                end
            end

            // Compare both sources with this cycle's broadcasts
            wire [3:0] src1_woken;
            wire [3:0] src2_woken;

            for (j = 0; j < 4; j = j + 1) begin : g_wake
                assign src1_woken[j] = wake_valid[j] && wake_tag[7*j+6:7*j] == slot_src1_tag[k];
                assign src2_woken[j] = wake_valid[j] && wake_tag[7*j+6:7*j] == slot_src2_tag[k];
            end

            // Merge the dispatcher's ready bits, the broadcasts and the table
            assign slot_ready[k][0] = bundle_fields[70*k+61] | (|src1_woken) | (lookup_ready[2*k] & ~|src1_renamed);
            assign slot_ready[k][1] = bundle_fields[70*k+53] | (|src2_woken) | (lookup_ready[2*k+1] & ~|src2_renamed);

            // Clear the destination in the ready table
            assign clear_valid[k] = bundle_dest_valid[k];
            assign clear_tag[7*k+6:7*k] = slot_dest_tag[k];
        end
    endgenerate

    // Rank each valid slot among the valid slots of the bundle
    wire [1:0] slot_rank [0:3];
    wire [2:0] write_count;

    assign slot_rank[0] = 2'd0;
    assign slot_rank[1] = {1'b0, bundle_valid[0]};
    assign slot_rank[2] = {1'b0, bundle_valid[0]} + {1'b0, bundle_valid[1]};
    assign slot_rank[3] = {1'b0, bundle_valid[0]} + {1'b0, bundle_valid[1]} + {1'b0, bundle_valid[2]};
    assign write_count = {2'b0, bundle_valid[0]} + {2'b0, bundle_valid[1]}
                       + {2'b0, bundle_valid[2]} + {2'b0, bundle_valid[3]};

    // Pointers
    reg  [3:0] tail;
    reg  [3:0] head;
    wire [4:0] next_occupancy;

    assign next_occupancy = occupancy + {2'b0, write_count} - {2'b0, steer_count};

    always @(posedge core_clk) begin
        if (!rst_n) begin
            tail <= 4'd0;
            head <= 4'd0;
            occupancy <= 5'd0;
        end else begin
            tail <= tail + {1'b0, write_count};
            head <= head + {1'b0, steer_count};
            occupancy <= next_occupancy;
        end
    end

    assign head_bank = head[1:0];

    // Four banks, entry e in bank e mod 4, so that four consecutive entries never share a bank
    generate
        for (b = 0; b < 4; b = b + 1) begin : g_bank
            localparam [1:0] BANK = b;

            // Step to the next row where a pointer has passed this bank
            localparam [3:0] WRAP = 4'b1110 << b;

            wire [1:0]  offset;
            wire [1:0]  write_row;
            wire        bank_write;
            wire [3:0]  write_select;
            reg  [68:0] write_contents;
            reg  [1:0]  write_ready;

            assign offset = BANK - tail[1:0];
            assign write_row = tail[3:2] + {1'b0, WRAP[tail[1:0]]};
            assign bank_write = {1'b0, offset} < write_count;

            // Take the slot whose rank equals this bank's offset from the tail
            for (k = 0; k < 4; k = k + 1) begin : g_select
                assign write_select[k] = bundle_valid[k] && slot_rank[k] == offset;
            end

            integer s;
            always @(*) begin
                write_contents = 69'b0;
                write_ready = 2'b0;
                for (s = 0; s < 4; s = s + 1) begin
                    write_contents = write_contents | (slot_contents[s] & {69{write_select[s]}});
                    write_ready = write_ready | (slot_ready[s] & {2{write_select[s]}});
                end
            end

            // Pick the row that lies in the window of the four oldest entries
            wire [1:0]  read_row;
            wire [70:0] row_uop [0:3];

            assign read_row = head[3:2] + {1'b0, WRAP[head[1:0]]};

            for (r = 0; r < 4; r = r + 1) begin : g_entry
                localparam [1:0] ROW = r;

                wire        write_enable;
                wire        gated_clk;
                reg  [68:0] contents;
                reg  [1:0]  ready;

                assign write_enable = bank_write && write_row == ROW;

                clock_gate u_clock_gate (
                    .clk         (core_clk),
                    .enable      (write_enable),
                    .test_enable (scan_en),
                    .gated_clk   (gated_clk)
                );

                always @(posedge gated_clk) begin
                    contents <= write_contents;
                end

                // Set held ready bits from this cycle's broadcasts
                wire [3:0] src1_woken;
                wire [3:0] src2_woken;

                for (k = 0; k < 4; k = k + 1) begin : g_wake
                    assign src1_woken[k] = wake_valid[k] && wake_tag[7*k+6:7*k] == contents[59:53];
                    assign src2_woken[k] = wake_valid[k] && wake_tag[7*k+6:7*k] == contents[52:46];
                end

                always @(posedge core_clk) begin
                    if (write_enable) begin
                        ready <= write_ready;
                    end else begin
                        ready <= ready | {|src2_woken, |src1_woken};
                    end
                end

                // Rebuild the slot layout with the ready bits in place
                assign row_uop[r] = {contents[68:60], ready[0], contents[59:53], ready[1], contents[52:0]}
                                    & {71{read_row == ROW}};
            end

            assign bank_uop[71*b+70:71*b] = row_uop[0] | row_uop[1] | row_uop[2] | row_uop[3];
        end
    endgenerate

    // Arm the check at the first reset
    // Simulation starts every register at random, so the check waits for a reset to have acted.
    reg reset_seen = 1'b0;

    always @(posedge core_clk) begin
        if (!rst_n)
            reset_seen <= 1'b1;
    end

    // Check that the dispatcher kept within its credits
    // The test sits in the if, so that unknown pointers before the first reset edge pass it
    always @(posedge core_clk) begin
        if (reset_seen && rst_n && next_occupancy > 5'd16) begin
            assert (1'b0);
        end
    end

endmodule
