// Integer ALU

module alu (
    input  wire [17:0] op,
    input  wire [19:0] imm,
    input  wire [63:0] a,
    input  wire [63:0] b,
    output wire [63:0] result,
    output wire        taken
);

    localparam UNIT_ADD     = 2'd0;
    localparam UNIT_LOGIC   = 2'd1;
    localparam UNIT_SHIFT   = 2'd2;
    localparam UNIT_COMPARE = 2'd3;

    // Decode the operation
    wire [1:0] unit      = op[17:16];
    wire       sub       = op[15];
    wire       word      = op[14];
    wire       use_imm   = op[13];
    wire       upper     = op[12];
    wire       zero_a    = op[11];
    wire [1:0] logic_fn  = op[10:9];
    wire       invert_b  = op[8];
    wire [1:0] shift_fn  = op[7:6];
    wire [2:0] condition = op[5:3];
    wire       branch    = op[2];
    wire [1:0] extend    = op[1:0];

    // Select the operands
    wire [63:0] imm_value = upper ? {{32{imm[19]}}, imm, 12'd0} : {{44{imm[19]}}, imm};
    wire [63:0] operand_a = zero_a ? 64'd0 : a;
    wire [63:0] operand_b = use_imm ? imm_value : b;

    // Add, or subtract for sub and compare
    wire        subtract = sub | (unit == UNIT_COMPARE);
    wire [64:0] sum = subtract ? {1'b0, operand_a} - {1'b0, operand_b} : {1'b0, operand_a} + {1'b0, operand_b};

    // Compare from the difference
    // Bit 64 of the difference is the borrow of a < b. The borrow out of the low word is
    // bit 32 of the difference against the operand bits.
    wire [63:0] differ = operand_a ^ operand_b;
    wire word_borrow = sum[32] ^ differ[32];
    wire below_unsigned = word ? word_borrow : sum[64];
    wire signs_differ = word ? differ[31] : differ[63];
    wire below_signed = below_unsigned ^ signs_differ;
    wire equal = ~|differ[31:0] & (word | ~|differ[63:32]);

    reg holds;
    always @* begin
        case (condition)
            3'd0:    holds = equal;
            3'd1:    holds = ~equal;
            3'd2:    holds = below_signed;
            3'd3:    holds = ~below_signed;
            3'd4:    holds = below_unsigned;
            3'd5:    holds = ~below_unsigned;
            3'd6:    holds = 1'b1;
            default: holds = 1'b0;
        endcase
    end

    // Apply the logic function
    wire [63:0] logic_b = operand_b ^ {64{invert_b}};

    reg [63:0] logic_result;
    always @* begin
        case (logic_fn)
            2'd0:    logic_result = operand_a & logic_b;
            2'd1:    logic_result = operand_a | logic_b;
            2'd2:    logic_result = operand_a ^ logic_b;
            default: logic_result = logic_b;
        endcase
    end

    // Fill the funnel
    // Left shifts run through the right shifter on the bit-reversed operand.
    wire       shift_left = shift_fn == 2'd0;
    wire       arithmetic = shift_fn == 2'd2;
    wire       rotate = shift_fn == 2'd3;
    wire [5:0] amount = {operand_b[5] & ~word, operand_b[4:0]};
    wire       sign = word ? operand_a[31] : operand_a[63];

    wire [63:0] a_reversed;
    genvar i;
    generate
        for (i = 0; i < 64; i = i + 1) begin : g_reverse_a
            assign a_reversed[i] = operand_a[63-i];
        end
    endgenerate

    wire [31:0]  word_fill = rotate ? operand_a[31:0] : {32{arithmetic & operand_a[31]}};
    wire [63:0]  funnel_low = shift_left ? a_reversed : (word ? {word_fill, operand_a[31:0]} : operand_a);
    wire [62:0]  funnel_high = (rotate & ~word) ? operand_a[62:0] : {63{arithmetic & sign}};
    wire [126:0] funnel = {funnel_high, funnel_low};

    // Shift right, largest step first
    wire [94:0] step32 = amount[5] ? funnel[126:32] : funnel[94:0];
    wire [78:0] step16 = amount[4] ? step32[94:16] : step32[78:0];
    wire [70:0] step8 = amount[3] ? step16[78:8] : step16[70:0];
    wire [66:0] step4 = amount[2] ? step8[70:4] : step8[66:0];
    wire [64:0] step2 = amount[1] ? step4[66:2] : step4[64:0];
    wire [63:0] step1 = amount[0] ? step2[64:1] : step2[63:0];

    wire [63:0] step1_reversed;
    generate
        for (i = 0; i < 64; i = i + 1) begin : g_reverse_result
            assign step1_reversed[i] = step1[63-i];
        end
    endgenerate

    wire [63:0] shift_result = shift_left ? step1_reversed : step1;

    // Pick the unit
    reg [63:0] unit_result;
    always @* begin
        case (unit)
            UNIT_ADD:   unit_result = sum[63:0];
            UNIT_LOGIC: unit_result = logic_result;
            UNIT_SHIFT: unit_result = shift_result;
            default:    unit_result = {63'd0, holds};
        endcase
    end

    // Sign-extend a word result
    wire [63:0] sized = word ? {{32{unit_result[31]}}, unit_result[31:0]} : unit_result;

    // Zero-extend last
    reg [63:0] extended;
    always @* begin
        case (extend)
            2'd0:    extended = sized;
            2'd1:    extended = {56'd0, sized[7:0]};
            2'd2:    extended = {48'd0, sized[15:0]};
            default: extended = {32'd0, sized[31:0]};
        endcase
    end

    assign result = extended;
    assign taken = (unit == UNIT_COMPARE) & branch & holds;

endmodule
