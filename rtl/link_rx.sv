module link_rx (
    input  logic        link_clk_free,
    input  logic        link_clk,
    input  logic        clk,
    input  logic        clk_link_sync,
    input  logic        scan_en,
    input  logic        rst_link_n,
    input  logic        rst_xclk_n,
    input  logic        ilink_frame,
    input  logic [15:0] ilink_data,
    input  logic [1:0]  release_gray,
    input  logic        core_ready,
    output logic [4:0]  word_gray,
    output logic        wr_en,
    output logic        wr_buffer,
    output logic [3:0]  wr_word,
    output logic [15:0] wr_data,
    output logic        wr_error,
    output logic        rx_wake,
    output logic        ev_dropped,
    output logic        ev_short,
    output logic        ev_long
);

    logic [1:0] release_sync;
    logic [1:0] release_count;
    logic       ready_sync;
    logic [5:0] fill_q;
    logic [5:0] fill_next;
    logic [1:0] frames_held;
    logic       frame_q;
    logic       receive_q;
    logic       zero_fill_q;
    logic       long_watch_q;
    logic       after_reset_q;
    logic       frame_start;
    logic       buffer_free;
    logic       accept;
    logic       drop;
    logic       pad_word;
    logic       short_end;
    logic       cut_frame;
    logic       long_word;
    logic       last_word;
    logic [2:0] event_toggle_q;
    logic [2:0] event_sync;
    logic [2:0] event_seen_q;
    logic [2:0] event_pulse;
    logic       event_any;
    logic       clk_seen;

    // release count and core ready, on the free link clock
    for (genvar i = 0; i < 2; i++) begin : g_release_sync
        sync_2ff u_sync (
            .clk   (link_clk_free),
            .rst_n (rst_link_n),
            .d     (release_gray[i]),
            .q     (release_sync[i])
        );
    end

    sync_2ff u_ready_sync (
        .clk   (link_clk_free),
        .rst_n (rst_link_n),
        .d     (core_ready),
        .q     (ready_sync)
    );

    assign release_count = {release_sync[1], release_sync[1] ^ release_sync[0]};

    // frame decode
    assign frame_start = ilink_frame & ~frame_q;
    assign frames_held = fill_q[5:4] - release_count;
    assign buffer_free = frames_held != 2'd2;
    assign accept = frame_start & ~zero_fill_q & buffer_free & ready_sync;
    assign drop = frame_start & ~accept;
    assign last_word = fill_q[3:0] == 4'd15;
    assign pad_word = accept | (receive_q & ilink_frame);
    assign short_end = receive_q & ~ilink_frame;
    assign cut_frame = after_reset_q & ilink_frame;
    assign long_word = long_watch_q & ilink_frame;

    // buffer write straight from the pad
    assign wr_en = accept | receive_q | zero_fill_q;
    assign wr_buffer = fill_q[4];
    assign wr_word = fill_q[3:0];
    assign wr_data = pad_word ? ilink_data : 16'd0;
    assign wr_error = short_end | zero_fill_q;
    assign fill_next = fill_q + {5'd0, wr_en};

    // receive state
    // frame_q resets high, so a frame already running when the reset ends is
    // not taken; it is counted as short.
    always_ff @(posedge link_clk or negedge rst_link_n) begin
        if (!rst_link_n) begin
            fill_q <= 6'd0;
            word_gray <= 5'd0;
            frame_q <= 1'b1;
            receive_q <= 1'b0;
            zero_fill_q <= 1'b0;
            long_watch_q <= 1'b0;
            after_reset_q <= 1'b1;
            event_toggle_q <= 3'b000;
        end else begin
            fill_q <= fill_next;
            word_gray <= fill_next[4:0] ^ {1'b0, fill_next[4:1]};
            frame_q <= ilink_frame;
            after_reset_q <= 1'b0;
            receive_q <= accept | (receive_q & ilink_frame & ~last_word);
            zero_fill_q <= (short_end & ~last_word) | (zero_fill_q & ~last_word);
            long_watch_q <= receive_q & ilink_frame & last_word;
            event_toggle_q[0] <= event_toggle_q[0] ^ drop;
            event_toggle_q[1] <= event_toggle_q[1] ^ (short_end | cut_frame);
            event_toggle_q[2] <= event_toggle_q[2] ^ long_word;
        end
    end

    assign rx_wake = zero_fill_q;

    // events into clk, on clk behind the gate that the link gate's state opens (clock_ctrl)
    for (genvar i = 0; i < 3; i++) begin : g_event_sync
        sync_2ff u_sync (
            .clk   (clk_link_sync),
            .rst_n (rst_xclk_n),
            .d     (event_toggle_q[i]),
            .q     (event_sync[i])
        );
    end

    // The flops of the events last taken load only at the edge that takes an event, through a gate of their own: they
    // took 15 uW on the free-running clk in idle (run power-3 of the workload power report). At any other edge each
    // would load the value that it holds.
    assign event_any = |event_pulse;

    cg_cell u_seen_gate (
        .clk_in      (clk),
        .enable      (event_any),
        .test_enable (scan_en),
        .clk_out     (clk_seen)
    );

    always_ff @(posedge clk_seen or negedge rst_xclk_n) begin
        if (!rst_xclk_n) begin
            event_seen_q <= 3'b000;
        end else begin
            event_seen_q <= event_sync;
        end
    end

    assign event_pulse = event_sync ^ event_seen_q;
    assign ev_dropped = event_pulse[0];
    assign ev_short = event_pulse[1];
    assign ev_long = event_pulse[2];

endmodule
