// Reference counts of shared registers, taking P5 remaps and retire frees.
module mrn_tracker #(
    parameter TRACKER_DEPTH = 32
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    // retire frees
    input  wire [7:0]  rt_free_valid,
    input  wire [71:0] rt_free_tag,
    output reg  [7:0]  rt_free_keep,

    // remapped lanes at P5
    input  wire [3:0]  take_valid,
    input  wire [35:0] take_tag,

    // frees in F1
    output reg  [7:0]  free_valid,
    output reg  [71:0] free_tag,

    output wire        tracker_room,
    output wire        tracker_empty
);

    localparam DEPTH   = TRACKER_DEPTH;
    localparam COUNT_W = $clog2(DEPTH + 1);
    localparam LEVELS  = $clog2(DEPTH);

    localparam [COUNT_W-1:0] ALL_FREE = DEPTH[COUNT_W-1:0];

    integer f;
    integer g;
    integer i;
    integer j;
    integer e;

    // F0 SAME-TAG RANKS
    // Frees of one tag in one cycle are ranked at the ports, so that F1 compares each free
    // with the entries only once.
    reg [63:0] same_tag;
    reg [23:0] earlier_next;
    reg [31:0] group_next;

    always @(*) begin
        for (f = 0; f < 8; f = f + 1) begin
            for (g = 0; g < 8; g = g + 1)
                same_tag[f*8+g] = rt_free_valid[f] & rt_free_valid[g] & (rt_free_tag[f*9 +: 9] == rt_free_tag[g*9 +: 9]);
        end
        for (f = 0; f < 8; f = f + 1) begin
            earlier_next[f*3 +: 3] = 3'd0;
            group_next[f*4 +: 4]   = 4'd0;
            for (g = 0; g < f; g = g + 1)
                earlier_next[f*3 +: 3] = earlier_next[f*3 +: 3] + {2'd0, same_tag[f*8+g]};
            for (g = f; g < 8; g = g + 1)
                group_next[f*4 +: 4] = group_next[f*4 +: 4] + {3'd0, same_tag[f*8+g]};
            if (earlier_next[f*3 +: 3] != 3'd0)
                group_next[f*4 +: 4] = 4'd0;
        end
    end

    // F0 REGISTERS
    reg [23:0] free_earlier;                // earlier frees of the same tag
    reg [31:0] free_group;                  // frees of the tag, on its first free only

    always @(posedge clk) begin
        if (!rst_n)
            free_valid <= 8'd0;
        else
            free_valid <= rt_free_valid;
    end

    always @(posedge clk) begin
        free_tag     <= rt_free_tag;
        free_earlier <= earlier_next;
        free_group   <= group_next;
    end

    // ENTRIES
    reg  [DEPTH-1:0]    entry_valid;
    wire [9*DEPTH-1:0]  entry_tag;
    wire [10*DEPTH-1:0] entry_count;

    // F1 MATCH
    reg [4*DEPTH-1:0] take_match;           // lane i on entry e at [i*DEPTH+e]
    reg [8*DEPTH-1:0] free_match;           // free f on entry e at [f*DEPTH+e]
    reg [31:0]        free_lane;            // free f on lane i at [f*4+i]
    reg [15:0]        lane_same;            // lane i and lane j at [i*4+j]

    always @(*) begin
        for (e = 0; e < DEPTH; e = e + 1) begin
            for (i = 0; i < 4; i = i + 1)
                take_match[i*DEPTH+e] = take_valid[i] & entry_valid[e] & (entry_tag[e*9 +: 9] == take_tag[i*9 +: 9]);
            for (f = 0; f < 8; f = f + 1)
                free_match[f*DEPTH+e] = free_valid[f] & entry_valid[e] & (entry_tag[e*9 +: 9] == free_tag[f*9 +: 9]);
        end
        for (f = 0; f < 8; f = f + 1) begin
            for (i = 0; i < 4; i = i + 1)
                free_lane[f*4+i] = free_valid[f] & take_valid[i] & (free_tag[f*9 +: 9] == take_tag[i*9 +: 9]);
        end
        for (i = 0; i < 4; i = i + 1) begin
            for (j = 0; j < 4; j = j + 1)
                lane_same[i*4+j] = take_valid[i] & take_valid[j] & (take_tag[i*9 +: 9] == take_tag[j*9 +: 9]);
        end
    end

    // F1 NEW TAGS
    // The first lane of each untracked tag allocates one entry with the count of its lanes,
    // less the frees of that tag in this cycle.
    reg [3:0]  lane_first;
    reg [11:0] lane_total;
    reg [15:0] lane_frees;
    reg [3:0]  lane_stays;
    reg [39:0] lane_left;
    reg [7:0]  lane_rank;
    reg [15:0] lane_place;                  // one-hot rank of the lane among the first lanes

    always @(*) begin
        for (i = 0; i < 4; i = i + 1) begin
            lane_first[i]        = take_valid[i] & ~|take_match[i*DEPTH +: DEPTH];
            lane_total[i*3 +: 3] = 3'd0;
            lane_frees[i*4 +: 4] = 4'd0;
            for (j = 0; j < 4; j = j + 1) begin
                lane_total[i*3 +: 3] = lane_total[i*3 +: 3] + {2'd0, lane_same[i*4+j]};
                if (j < i)
                    lane_first[i] = lane_first[i] & ~lane_same[i*4+j];
            end
            for (f = 0; f < 8; f = f + 1)
                lane_frees[i*4 +: 4] = lane_frees[i*4 +: 4] | ({4{free_lane[f*4+i]}} & free_group[f*4 +: 4]);
            lane_stays[i]          = {1'b0, lane_total[i*3 +: 3]} > lane_frees[i*4 +: 4];
            lane_left[i*10 +: 10]  = {7'd0, lane_total[i*3 +: 3]} - {6'd0, lane_frees[i*4 +: 4]};
        end
        lane_rank[1:0] = 2'd0;
        lane_rank[3:2] = {1'b0, lane_first[0]};
        lane_rank[5:4] = {1'b0, lane_first[0]} + {1'b0, lane_first[1]};
        lane_rank[7:6] = {1'b0, lane_first[0]} + {1'b0, lane_first[1]} + {1'b0, lane_first[2]};
        for (i = 0; i < 4; i = i + 1)
            lane_place[i*4 +: 4] = 4'd1 << lane_rank[i*2 +: 2];
    end

    // FREE ENTRY RANKS
    // Parallel prefix of the free entries below each entry, as a thermometer saturating at 4.
    genvar level;
    genvar position;
    generate
        for (level = 0; level <= LEVELS; level = level + 1) begin : g_level
            wire [4*DEPTH-1:0] below;
            for (position = 0; position < DEPTH; position = position + 1) begin : g_position
                if (level == 0) begin : g_leaf
                    if (position == 0) begin : g_first
                        assign below[3:0] = 4'd0;
                    end else begin : g_next
                        assign below[position*4 +: 4] = {3'd0, ~entry_valid[position-1]};
                    end
                end else if (position >= (1 << (level - 1))) begin : g_join
                    wire [3:0] high = g_level[level-1].below[position*4 +: 4];
                    wire [3:0] low  = g_level[level-1].below[(position - (1 << (level - 1)))*4 +: 4];
                    assign below[position*4]     = high[0] | low[0];
                    assign below[position*4 + 1] = high[1] | low[1] | (high[0] & low[0]);
                    assign below[position*4 + 2] = high[2] | low[2] | (high[1] & low[0]) | (high[0] & low[1]);
                    assign below[position*4 + 3] = high[3] | low[3] | (high[2] & low[0]) | (high[1] & low[1]) | (high[0] & low[2]);
                end else begin : g_pass
                    assign below[position*4 +: 4] = g_level[level-1].below[position*4 +: 4];
                end
            end
        end
    endgenerate

    wire [4*DEPTH-1:0] free_below = g_level[LEVELS].below;

    reg [4*DEPTH-1:0] free_rank;            // entry e is the k-th free entry at [e*4+k]

    always @(*) begin
        for (e = 0; e < DEPTH; e = e + 1) begin
            free_rank[e*4]     = ~entry_valid[e] & ~free_below[e*4];
            free_rank[e*4 + 1] = ~entry_valid[e] & free_below[e*4] & ~free_below[e*4 + 1];
            free_rank[e*4 + 2] = ~entry_valid[e] & free_below[e*4 + 1] & ~free_below[e*4 + 2];
            free_rank[e*4 + 3] = ~entry_valid[e] & free_below[e*4 + 2] & ~free_below[e*4 + 3];
        end
    end

    // F1 ENTRY UPDATE
    // References of the P5 group are added first, then every free of the tag takes one off.
    reg [4*DEPTH-1:0]  allocate;
    reg [DEPTH-1:0]    entry_new;
    reg [DEPTH-1:0]    entry_touched;
    reg [DEPTH-1:0]    valid_next;
    reg [9*DEPTH-1:0]  tag_next;
    reg [10*DEPTH-1:0] count_next;
    reg [2:0]          adds;
    reg [3:0]          frees;
    reg [10:0]         sum;

    always @(*) begin
        for (e = 0; e < DEPTH; e = e + 1) begin
            entry_new[e]          = 1'b0;
            entry_touched[e]      = 1'b0;
            tag_next[e*9 +: 9]    = 9'd0;
            count_next[e*10 +: 10] = 10'd0;
            valid_next[e]         = 1'b0;
            adds                  = 3'd0;
            frees                 = 4'd0;
            for (i = 0; i < 4; i = i + 1) begin
                allocate[i*DEPTH+e]    = lane_first[i] & |(free_rank[e*4 +: 4] & lane_place[i*4 +: 4]);
                entry_new[e]           = entry_new[e] | allocate[i*DEPTH+e];
                entry_touched[e]       = entry_touched[e] | take_match[i*DEPTH+e];
                adds                   = adds + {2'd0, take_match[i*DEPTH+e]};
                tag_next[e*9 +: 9]     = tag_next[e*9 +: 9] | ({9{allocate[i*DEPTH+e]}} & take_tag[i*9 +: 9]);
                count_next[e*10 +: 10] = count_next[e*10 +: 10] | ({10{allocate[i*DEPTH+e]}} & lane_left[i*10 +: 10]);
                valid_next[e]          = valid_next[e] | (allocate[i*DEPTH+e] & lane_stays[i]);
            end
            for (f = 0; f < 8; f = f + 1) begin
                entry_touched[e] = entry_touched[e] | free_match[f*DEPTH+e];
                frees            = frees | ({4{free_match[f*DEPTH+e]}} & free_group[f*4 +: 4]);
            end
            sum = {1'b0, entry_count[e*10 +: 10]} + {8'd0, adds};
            if (!entry_new[e]) begin
                valid_next[e]          = entry_valid[e] & (sum > {7'd0, frees});
                count_next[e*10 +: 10] = sum[9:0] - {6'd0, frees};
            end
            entry_touched[e] = entry_touched[e] | entry_new[e];
        end
    end

    always @(posedge clk) begin
        if (!rst_n)
            entry_valid <= {DEPTH{1'b0}};
        else
            entry_valid <= valid_next;
    end

    genvar entry;
    generate
        for (entry = 0; entry < DEPTH; entry = entry + 1) begin : g_entry
            reg  [8:0] tag;
            reg  [9:0] count;
            wire       tag_clk;
            wire       count_clk;

            mrn_clock_gate u_tag_gate (
                .clk         (clk),
                .enable      (entry_new[entry]),
                .test_enable (scan_en),
                .gated_clk   (tag_clk)
            );

            mrn_clock_gate u_count_gate (
                .clk         (clk),
                .enable      (entry_touched[entry]),
                .test_enable (scan_en),
                .gated_clk   (count_clk)
            );

            always @(posedge tag_clk) begin
                tag <= tag_next[entry*9 +: 9];
            end

            always @(posedge count_clk) begin
                count <= count_next[entry*10 +: 10];
            end

            assign entry_tag[entry*9 +: 9]     = tag;
            assign entry_count[entry*10 +: 10] = count;
        end
    endgenerate

    // F1 KEEP
    // A free is kept while its tag still has a reference after the additions and the
    // earlier frees of this cycle. Counts above 8 are cut to 9, which no rank reaches.
    reg [31:0] held;                        // count of the free's entry, cut to 9
    reg [23:0] lanes_of_free;
    reg [31:0] references;
    reg [7:0]  keep_next;
    reg [7:0]  release_next;

    always @(*) begin
        for (f = 0; f < 8; f = f + 1) begin
            held[f*4 +: 4]          = 4'd0;
            lanes_of_free[f*3 +: 3] = 3'd0;
            for (e = 0; e < DEPTH; e = e + 1) begin
                if (entry_count[e*10 +: 10] > 10'd8)
                    held[f*4 +: 4] = held[f*4 +: 4] | ({4{free_match[f*DEPTH+e]}} & 4'd9);
                else
                    held[f*4 +: 4] = held[f*4 +: 4] | ({4{free_match[f*DEPTH+e]}} & entry_count[e*10 +: 4]);
            end
            for (i = 0; i < 4; i = i + 1)
                lanes_of_free[f*3 +: 3] = lanes_of_free[f*3 +: 3] + {2'd0, free_lane[f*4+i]};
            references[f*4 +: 4] = held[f*4 +: 4] + {1'b0, lanes_of_free[f*3 +: 3]};
            keep_next[f]         = free_valid[f] & ({1'b0, free_earlier[f*3 +: 3]} < references[f*4 +: 4]);
            release_next[f]      = free_valid[f] & ({1'b0, free_earlier[f*3 +: 3]} + 4'd1 == references[f*4 +: 4]);
        end
    end

    // F2 REGISTERS
    reg [7:0] released;                     // frees that emptied an entry in the last cycle

    always @(posedge clk) begin
        if (!rst_n) begin
            rt_free_keep <= 8'd0;
            released     <= 8'd0;
        end else begin
            rt_free_keep <= keep_next;
            released     <= release_next;
        end
    end

    // ROOM
    // The register counts free entries less those released in the last cycle, whose
    // count is added here, so that room sees every entry free at the start of the cycle.
    reg [COUNT_W-1:0] free_count;
    reg [3:0]         released_count;
    reg [2:0]         allocated_count;

    always @(*) begin
        released_count  = 4'd0;
        allocated_count = 3'd0;
        for (f = 0; f < 8; f = f + 1)
            released_count = released_count + {3'd0, released[f]};
        for (i = 0; i < 4; i = i + 1)
            allocated_count = allocated_count + {2'd0, lane_first[i]};
    end

    always @(posedge clk) begin
        if (!rst_n)
            free_count <= ALL_FREE;
        else
            free_count <= free_count + {{(COUNT_W-4){1'b0}}, released_count} - {{(COUNT_W-3){1'b0}}, allocated_count};
    end

    wire [COUNT_W:0] free_now = {1'b0, free_count} + {{(COUNT_W-3){1'b0}}, released_count};

    assign tracker_room  = free_now >= 8;
    assign tracker_empty = ~|entry_valid;

endmodule
