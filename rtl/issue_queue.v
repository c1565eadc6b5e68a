// Issue queue

module issue_queue #(
    parameter QUEUE_ENTRIES = 28
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    input  wire        policy,

    input  wire        al_valid,
    input  wire        al_prio,
    input  wire        al_dest_valid,
    input  wire [6:0]  al_dest_tag,
    input  wire        al_src1_ready,
    input  wire [6:0]  al_src1_tag,
    input  wire        al_src2_ready,
    input  wire [6:0]  al_src2_tag,
    output wire [4:0]  al_index,

    input  wire [3:0]  wake_prev_valid,
    input  wire [27:0] wake_prev_tag,
    input  wire [3:0]  wake_in_valid,
    input  wire [27:0] wake_in_tag,

    input  wire        resv_valid,
    input  wire [6:0]  resv_tag,

    output wire        crd_valid,
    output wire        wake_valid,
    output wire [6:0]  wake_tag,

    output reg         ra_valid,
    output reg         ra_load,
    output reg  [4:0]  ra_index,
    output reg         ra_dest_valid,
    output reg  [6:0]  ra_dest_tag,
    output reg  [6:0]  ra_src1_tag,
    output reg  [6:0]  ra_src2_tag
);

    // Match a tag against four broadcasts
    function tag_match;
        input [6:0]  tag;
        input [3:0]  bus_valid;
        input [27:0] bus_tag;
        integer lane;
        begin
            tag_match = 1'b0;
            for (lane = 0; lane < 4; lane = lane + 1)
                tag_match = tag_match | (bus_valid[lane] & (bus_tag[7*lane +: 7] == tag));
        end
    endfunction

    // Encode a one-hot entry vector
    function [4:0] encode;
        input [QUEUE_ENTRIES-1:0] onehot;
        integer entry;
        begin
            encode = 5'd0;
            for (entry = 0; entry < QUEUE_ENTRIES; entry = entry + 1)
                encode = encode | ({5{onehot[entry]}} & entry[4:0]);
        end
    endfunction

    // Mux a tag by a one-hot entry vector
    function [6:0] pick_tag;
        input [QUEUE_ENTRIES-1:0]   onehot;
        input [7*QUEUE_ENTRIES-1:0] tags;
        integer entry;
        begin
            pick_tag = 7'd0;
            for (entry = 0; entry < QUEUE_ENTRIES; entry = entry + 1)
                pick_tag = pick_tag | ({7{onehot[entry]}} & tags[7*entry +: 7]);
        end
    endfunction

    // Entry state
    reg  [QUEUE_ENTRIES-1:0]               valid;
    reg  [QUEUE_ENTRIES-1:0]               pending;
    reg  [QUEUE_ENTRIES-1:0]               request;
    reg  [QUEUE_ENTRIES-1:0]               src1_ready;
    reg  [QUEUE_ENTRIES-1:0]               src2_ready;
    wire [QUEUE_ENTRIES-1:0]               prio;
    wire [QUEUE_ENTRIES-1:0]               dest_valid;
    wire [7*QUEUE_ENTRIES-1:0]             dest_tag;
    wire [7*QUEUE_ENTRIES-1:0]             src1_tag;
    wire [7*QUEUE_ENTRIES-1:0]             src2_tag;
    wire [QUEUE_ENTRIES*QUEUE_ENTRIES-1:0] older;

    wire [QUEUE_ENTRIES-1:0] src1_wake;
    wire [QUEUE_ENTRIES-1:0] src2_wake;
    wire [QUEUE_ENTRIES-1:0] blocked;
    wire [QUEUE_ENTRIES-1:0] prio_blocked;
    wire [QUEUE_ENTRIES-1:0] release_entry;

    // Allocate the lowest free entry
    wire [QUEUE_ENTRIES-1:0] free = ~valid;
    wire [QUEUE_ENTRIES-1:0] free_lowest;
    wire [QUEUE_ENTRIES-1:0] alloc = free_lowest & {QUEUE_ENTRIES{al_valid}};

    assign al_index = encode(free_lowest);

    // Merge the broadcasts missed in flight
    wire al_src1_woken = al_src1_ready
                       | tag_match(al_src1_tag, wake_prev_valid, wake_prev_tag)
                       | tag_match(al_src1_tag, wake_in_valid, wake_in_tag);
    wire al_src2_woken = al_src2_ready
                       | tag_match(al_src2_tag, wake_prev_valid, wake_prev_tag)
                       | tag_match(al_src2_tag, wake_in_valid, wake_in_tag);

    // Select the oldest requester both ways and choose late, because prio_mode settles no
    // sooner than the blocking terms
    wire [QUEUE_ENTRIES-1:0] prio_request = request & prio;
    wire prio_mode = policy & |prio_request;
    wire [QUEUE_ENTRIES-1:0] oldest = request & ~blocked;
    wire [QUEUE_ENTRIES-1:0] prio_oldest = prio_request & ~prio_blocked;
    wire [QUEUE_ENTRIES-1:0] select = prio_mode ? prio_oldest : oldest;
    wire [QUEUE_ENTRIES-1:0] grant = select & {QUEUE_ENTRIES{~resv_valid}};

    // Count a grant whenever an entry requests, since the select always picks one
    wire grant_valid = |request & ~resv_valid;

    // Broadcast from the unmasked select, so that the reservation joins the loop at the last mux
    assign wake_valid = resv_valid | |(select & dest_valid);
    assign wake_tag = resv_valid ? resv_tag : pick_tag(select, dest_tag);

    // Return one credit for each entry from the cycle after reset, then one for each grant
    reg       running;
    reg [4:0] credit_count;

    wire credit_owed = running & (credit_count != 5'd0);

    assign crd_valid = grant_valid | credit_owed;

    always @(posedge clk) begin
        running <= rst_n;
        if (!rst_n)
            credit_count <= QUEUE_ENTRIES[4:0];
        else if (credit_owed && !grant_valid)
            credit_count <= credit_count - 5'd1;
    end

    // Update valid, pending and ready bits
    wire [QUEUE_ENTRIES-1:0] pending_next = (pending & ~grant) | alloc;
    wire [QUEUE_ENTRIES-1:0] src1_ready_next = (alloc & {QUEUE_ENTRIES{al_src1_woken}})
                                             | (~alloc & (src1_ready | src1_wake));
    wire [QUEUE_ENTRIES-1:0] src2_ready_next = (alloc & {QUEUE_ENTRIES{al_src2_woken}})
                                             | (~alloc & (src2_ready | src2_wake));

    // Pending is valid and not yet granted. The request is registered as well, so that the
    // select starts straight from a flop and the wakeup loop leaves the lane sooner.
    always @(posedge clk) begin
        if (!rst_n) begin
            valid <= {QUEUE_ENTRIES{1'b0}};
            pending <= {QUEUE_ENTRIES{1'b0}};
            request <= {QUEUE_ENTRIES{1'b0}};
        end else begin
            valid <= (valid & ~release_entry) | alloc;
            pending <= pending_next;
            request <= pending_next & src1_ready_next & src2_ready_next;
        end
    end

    always @(posedge clk) begin
        src1_ready <= src1_ready_next;
        src2_ready <= src2_ready_next;
    end

    // Entries
    genvar i;
    genvar j;
    generate
        for (i = 0; i < QUEUE_ENTRIES; i = i + 1) begin : g_entry
            localparam [4:0] INDEX = i;
            localparam [QUEUE_ENTRIES-1:0] BELOW = {QUEUE_ENTRIES{1'b1}} >> (QUEUE_ENTRIES - i);

            wire      field_clk;
            reg       entry_prio;
            reg       entry_dest_valid;
            reg [6:0] entry_dest_tag;
            reg [6:0] entry_src1_tag;
            reg [6:0] entry_src2_tag;

            // Write the fields at allocation only
            clock_gate u_field_gate (
                .clk         (clk),
                .enable      (alloc[i]),
                .test_enable (scan_en),
                .gated_clk   (field_clk)
            );

            always @(posedge field_clk) begin
                entry_prio <= al_prio;
                entry_dest_valid <= al_dest_valid;
                entry_dest_tag <= al_dest_tag;
                entry_src1_tag <= al_src1_tag;
                entry_src2_tag <= al_src2_tag;
            end

            assign prio[i] = entry_prio;
            assign dest_valid[i] = entry_dest_valid;
            assign dest_tag[7*i +: 7] = entry_dest_tag;
            assign src1_tag[7*i +: 7] = entry_src1_tag;
            assign src2_tag[7*i +: 7] = entry_src2_tag;

            // Take this entry when no lower entry is free
            assign free_lowest[i] = free[i] & ~|(free & BELOW);

            // Wake up sources
            assign src1_wake[i] = tag_match(entry_src1_tag, wake_in_valid, wake_in_tag);
            assign src2_wake[i] = tag_match(entry_src2_tag, wake_in_valid, wake_in_tag);

            // Block behind older requesters
            assign blocked[i] = |(request & older[QUEUE_ENTRIES*i +: QUEUE_ENTRIES]);
            assign prio_blocked[i] = |(prio_request & older[QUEUE_ENTRIES*i +: QUEUE_ENTRIES]);

            // Free at the end of RA
            assign release_entry[i] = ra_valid & (ra_index == INDEX);
        end

        // Keep one age bit per pair of entries, 1 when the lower-numbered entry is the older
        for (i = 0; i < QUEUE_ENTRIES; i = i + 1) begin : g_age_row
            for (j = 0; j < QUEUE_ENTRIES; j = j + 1) begin : g_age_column
                if (j < i) begin : g_pair
                    reg lower_older;

                    always @(posedge clk) begin
                        lower_older <= alloc[i] | (lower_older & ~alloc[j]);
                    end

                    assign older[QUEUE_ENTRIES*i + j] = lower_older;
                    assign older[QUEUE_ENTRIES*j + i] = ~lower_older;
                end else if (j == i) begin : g_self
                    assign older[QUEUE_ENTRIES*i + j] = 1'b0;
                end
            end
        end
    endgenerate

    // Register the grant for RA
    always @(posedge clk) begin
        if (!rst_n) begin
            ra_valid <= 1'b0;
            ra_load <= 1'b0;
        end else begin
            ra_valid <= grant_valid;
            ra_load <= resv_valid;
        end
    end

    // Send a reservation down as a load with its tag as dest tag
    always @(posedge clk) begin
        ra_index <= encode(select);
        ra_dest_valid <= wake_valid;
        ra_dest_tag <= wake_tag;
        ra_src1_tag <= pick_tag(select, src1_tag);
        ra_src2_tag <= pick_tag(select, src2_tag);
    end

    // Arm the checks at the first reset
    // Simulation starts every register at random, so the checks wait for a reset to have acted.
    reg reset_seen = 1'b0;

    always @(posedge clk) begin
        if (!rst_n)
            reset_seen <= 1'b1;
    end

    // Check allocation, select and release
    always @(posedge clk) begin
        if (reset_seen && rst_n && al_valid)
            assert (|free);
        if (reset_seen && rst_n)
            assert ((select & (select - 1'b1)) == {QUEUE_ENTRIES{1'b0}} && |select == |request);
        if (reset_seen && rst_n && ra_valid)
            assert (|(release_entry & valid & ~pending));
    end

endmodule
