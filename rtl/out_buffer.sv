module out_buffer #(
    parameter int N_LANES = 2,
    localparam int SLOTS = 16 / N_LANES,
    localparam int SLOT_BITS = (N_LANES == 1) ? 4 : 3
) (
    input  logic                         clk,
    input  logic                         clk_link_sync,
    input  logic                         clk_out,
    input  logic                         scan_en,
    input  logic                         rst_xclk_n,
    input  logic [N_LANES-1:0]           lane_we,
    input  logic [N_LANES*SLOT_BITS-1:0] lane_slot,
    input  logic [N_LANES*16-1:0]        lane_data,
    input  logic                         pass_we,
    input  logic [3:0]                   pass_word,
    input  logic [15:0]                  pass_data,
    input  logic                         publish,
    output logic                         out_ready,
    input  logic                         outbuf_wake,
    output logic                         outbuf_clk_req,
    output logic                         pub_toggle,
    output logic [1:0]                   pub_index,
    input  logic                         pub_ack,
    input  logic [2:0]                   release_toggle,
    input  logic [1:0]                   rd_index,
    input  logic [3:0]                   rd_word,
    output logic [15:0]                  rd_data
);

    logic [15:0] word_value [48];
    logic [2:0]  release_sync;
    logic [2:0]  release_seen_q;
    logic [2:0]  release_now;
    logic        ack_sync;
    logic [2:0]  at_link_q;
    logic [2:0]  at_link_after;
    logic [1:0]  write_index_q;
    logic        write_valid_q;
    logic [15:0] word_we;
    logic [15:0] word_data [16];

    // returns from the link, on clk behind the gate that the link gate's state opens (clock_ctrl)
    for (genvar i = 0; i < 3; i++) begin : g_release_sync
        sync_2ff u_sync (
            .clk   (clk_link_sync),
            .rst_n (rst_xclk_n),
            .d     (release_toggle[i]),
            .q     (release_sync[i])
        );
    end

    sync_2ff u_ack_sync (
        .clk   (clk_link_sync),
        .rst_n (rst_xclk_n),
        .d     (pub_ack),
        .q     (ack_sync)
    );

    assign release_now = release_sync ^ release_seen_q;

    // ownership
    // at_link_q marks buffers that were published and not yet returned. The
    // core writes only write_index_q, which the link never holds.
    always_comb begin
        at_link_after = at_link_q & ~release_now;
        if (publish) begin
            at_link_after[write_index_q] = 1'b1;
        end
    end

    always_ff @(posedge clk_out or negedge rst_xclk_n) begin
        if (!rst_xclk_n) begin
            release_seen_q <= 3'b000;
            at_link_q <= 3'b000;
            write_index_q <= 2'd0;
            write_valid_q <= 1'b1;
            pub_toggle <= 1'b0;
            pub_index <= 2'd0;
        end else begin
            release_seen_q <= release_sync;
            at_link_q <= at_link_after;
            if (publish) begin
                pub_toggle <= ~pub_toggle;
                pub_index <= write_index_q;
                write_valid_q <= 1'b0;
            end else if (!write_valid_q) begin
                if (!at_link_q[0]) begin
                    write_index_q <= 2'd0;
                    write_valid_q <= 1'b1;
                end else if (!at_link_q[1]) begin
                    write_index_q <= 2'd1;
                    write_valid_q <= 1'b1;
                end else if (!at_link_q[2]) begin
                    write_index_q <= 2'd2;
                    write_valid_q <= 1'b1;
                end
            end
        end
    end

    // A new tick starts only when a buffer is held for writing and the link
    // has taken the last publish, so no publish can be missed.
    assign out_ready = write_valid_q & (ack_sync == pub_toggle);
    assign outbuf_clk_req = outbuf_wake | (|release_now) | ~write_valid_q;

    // word writes from the lanes and the pass-through copy
    always_comb begin
        for (int word = 0; word < 16; word++) begin
            word_we[word] = pass_we & (pass_word == 4'(word));
            word_data[word] = pass_data;
            for (int lane = 0; lane < N_LANES; lane++) begin
                if ((word / SLOTS == lane) && lane_we[lane] && (lane_slot[lane*SLOT_BITS +: SLOT_BITS] == SLOT_BITS'(word % SLOTS))) begin
                    word_we[word] = 1'b1;
                    word_data[word] = lane_data[lane*16 +: 16];
                end
            end
        end
    end

    // The words have no reset: the link reads a buffer only after it was
    // published, and every tick writes all 16 words. Each word of each
    // buffer (entry 16 x buffer + word) is a register of its own behind its
    // own clock gate, open in the cycle that writes it.
    for (genvar entry = 0; entry < 48; entry++) begin : words
        logic        word_clk;
        logic [15:0] q;

        cg_cell u_gate (
            .clk_in      (clk_out),
            .enable      (word_we[entry % 16] & (write_index_q == 2'(entry / 16))),
            .test_enable (scan_en),
            .clk_out     (word_clk)
        );

        always_ff @(posedge word_clk) begin
            q <= word_data[entry % 16];
        end

        assign word_value[entry] = q;
    end

    // link read port
    // Index 3 names no buffer; it reads zero so the port has a value for every index.
    assign rd_data = (rd_index == 2'd3) ? 16'd0 : word_value[{rd_index, rd_word}];

    // a lane and the pass-through copy never write one word in one cycle
    for (genvar lane = 0; lane < N_LANES; lane++) begin : g_write_check
        assert property (@(posedge clk) disable iff (!rst_xclk_n) (pass_we && lane_we[lane]) |-> (pass_word != 4'(lane * SLOTS) + 4'(lane_slot[lane*SLOT_BITS +: SLOT_BITS])));
    end

    // a publish finds a buffer held for writing
    assert property (@(posedge clk) disable iff (!rst_xclk_n) publish |-> write_valid_q);

endmodule
