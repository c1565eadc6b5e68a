// Steering and lane credits

module steering (
    input  wire          core_clk,
    input  wire          rst_n,

    input  wire [3:0]    lane_disable,
    input  wire [3:0]    crd_valid,

    input  wire [283:0]  bank_uop,
    input  wire [1:0]    head_bank,
    input  wire [4:0]    occupancy,

    output wire [3:0]    lane_valid,
    output wire [283:0]  lane_uop,
    output wire [2:0]    steer_count,
    output reg           stall
);

    genvar i;
    genvar b;

    // Lane credit counters
    reg  [3:0]  credit_return;
    reg  [19:0] credit;
    reg  [3:0]  credit_available;
    wire [19:0] next_credit;

    // Find the eligible lanes and their rank among them
    wire [3:0]  eligible;
    wire [1:0]  rank [0:3];

    // Count a credit returned in the previous cycle at once, before the counter holds it
    assign eligible = ~lane_disable & (credit_available | credit_return);

    assign rank[0] = 2'd0;
    assign rank[1] = {1'b0, eligible[0]};
    assign rank[2] = {1'b0, eligible[0]} + {1'b0, eligible[1]};
    assign rank[3] = {1'b0, eligible[0]} + {1'b0, eligible[1]} + {1'b0, eligible[2]};

    // Give the n-th oldest micro-op to the n-th eligible lane
    generate
        for (i = 0; i < 4; i = i + 1) begin : g_lane
            wire [1:0]  bank;
            wire [70:0] bank_bits [0:3];

            assign bank = head_bank + rank[i];
            assign lane_valid[i] = eligible[i] && occupancy > {3'b0, rank[i]};

            // Mux the bank holding that micro-op onto the lane's port
            for (b = 0; b < 4; b = b + 1) begin : g_bank
                localparam [1:0] BANK = b;

                assign bank_bits[b] = bank_uop[71*b+70:71*b] & {71{bank == BANK}};
            end

            assign lane_uop[71*i+70:71*i] = bank_bits[0] | bank_bits[1] | bank_bits[2] | bank_bits[3];

            // Count credits returned and micro-ops steered
            assign next_credit[5*i+4:5*i] = credit[5*i+4:5*i] + {4'b0, credit_return[i]} - {4'b0, lane_valid[i]};
        end
    endgenerate

    always @(posedge core_clk) begin
        if (!rst_n) begin
            credit <= 20'b0;
            credit_available <= 4'b0;
        end else begin
            credit <= next_credit;
            credit_available <= {|next_credit[19:15], |next_credit[14:10], |next_credit[9:5], |next_credit[4:0]};
        end
    end

    assign steer_count = {2'b0, lane_valid[0]} + {2'b0, lane_valid[1]} + {2'b0, lane_valid[2]} + {2'b0, lane_valid[3]};

    // Flag a cycle that moves fewer than min(4, occupancy)
    wire [2:0] steer_limit;

    assign steer_limit = occupancy > 5'd4 ? 3'd4 : occupancy[2:0];

    always @(posedge core_clk) begin
        if (!rst_n) begin
            credit_return <= 4'b0;
            stall <= 1'b0;
        end else begin
            credit_return <= crd_valid;
            stall <= steer_count < steer_limit;
        end
    end

endmodule
