module link_tx (
    input  logic        link_clk_free,
    input  logic        link_clk,
    input  logic        clk,
    input  logic        clk_link_sync,
    input  logic        scan_en,
    input  logic        rst_link_n,
    input  logic        rst_xclk_n,
    input  logic        sync,
    input  logic        pub_toggle,
    input  logic [1:0]  pub_index,
    output logic        pub_ack,
    output logic [2:0]  release_toggle,
    output logic [1:0]  rd_index,
    output logic [3:0]  rd_word,
    input  logic [15:0] rd_data,
    output logic        olink_frame,
    output logic [15:0] olink_data,
    output logic        tx_wake,
    output logic        ev_stale,
    output logic        stale_status
);

    logic       sync_level;
    logic       sync_last_q;
    logic       sync_rise;
    logic       pub_sync;
    logic       pub_new;
    logic [1:0] newest_q;
    logic       newest_valid_q;
    logic [1:0] newest_now;
    logic       newest_now_valid;
    logic [1:0] locked_q;
    logic       locked_valid_q;
    logic [1:0] lock_index;
    logic       start;
    logic       sending_q;
    logic [3:0] word_q;
    logic [2:0] supersede;
    logic [2:0] unlock;
    logic       stale_toggle_q;
    logic       stale_q;
    logic       stale_sync;
    logic       stale_seen_q;
    logic       clk_stale_seen;

    // sync and publish toggle, on the free link clock
    sync_2ff u_sync_sync (
        .clk   (link_clk_free),
        .rst_n (rst_link_n),
        .d     (sync),
        .q     (sync_level)
    );

    always_ff @(posedge link_clk_free or negedge rst_link_n) begin
        if (!rst_link_n) begin
            sync_last_q <= 1'b1;
        end else begin
            sync_last_q <= sync_level;
        end
    end

    assign sync_rise = sync_level & ~sync_last_q;

    sync_2ff u_pub_sync (
        .clk   (link_clk_free),
        .rst_n (rst_link_n),
        .d     (pub_toggle),
        .q     (pub_sync)
    );

    // newest complete buffer
    // pub_index is held by the core from its toggle on, so it is read only
    // once the synchronized toggle shows a new publish.
    assign pub_new = pub_sync ^ pub_ack;
    assign newest_now = pub_new ? pub_index : newest_q;
    assign newest_now_valid = pub_new | newest_valid_q;
    assign lock_index = newest_now_valid ? newest_now : locked_q;

    // A sync edge while a frame is on the link is ignored.
    assign start = sync_rise & ~sending_q & ~olink_frame;

    // returns to the core
    assign supersede = (pub_new & newest_valid_q) ? (3'b001 << newest_q) : 3'b000;
    assign unlock = (start & newest_now_valid & locked_valid_q) ? (3'b001 << locked_q) : 3'b000;

    always_ff @(posedge link_clk or negedge rst_link_n) begin
        if (!rst_link_n) begin
            pub_ack <= 1'b0;
            newest_q <= 2'd0;
            newest_valid_q <= 1'b0;
            locked_q <= 2'd0;
            locked_valid_q <= 1'b0;
            release_toggle <= 3'b000;
            sending_q <= 1'b0;
            word_q <= 4'd0;
            olink_frame <= 1'b0;
            olink_data <= 16'd0;
            stale_toggle_q <= 1'b0;
            stale_q <= 1'b0;
        end else begin
            pub_ack <= pub_sync;
            release_toggle <= release_toggle ^ supersede ^ unlock;

            if (start && newest_now_valid) begin
                newest_valid_q <= 1'b0;
            end else if (pub_new) begin
                newest_q <= pub_index;
                newest_valid_q <= 1'b1;
            end

            if (start && newest_now_valid) begin
                locked_q <= newest_now;
                locked_valid_q <= 1'b1;
            end

            if (start) begin
                stale_toggle_q <= stale_toggle_q ^ ~newest_now_valid;
                stale_q <= ~newest_now_valid;
            end

            // frame out
            // A sync edge with no buffer published since reset sends nothing.
            if (start) begin
                sending_q <= newest_now_valid | locked_valid_q;
                word_q <= 4'd1;
                olink_frame <= newest_now_valid | locked_valid_q;
                olink_data <= (newest_now_valid | locked_valid_q) ? rd_data : 16'd0;
            end else if (sending_q) begin
                sending_q <= word_q != 4'd15;
                word_q <= word_q + 4'd1;
                olink_data <= rd_data;
            end else begin
                olink_frame <= 1'b0;
                olink_data <= 16'd0;
            end
        end
    end

    assign rd_index = start ? lock_index : locked_q;
    assign rd_word = start ? 4'd0 : word_q;
    assign tx_wake = sync_rise | pub_new | sending_q | olink_frame;

    // stale flag into clk, on clk behind the gate that the link gate's state opens (clock_ctrl)
    sync_2ff u_stale_event_sync (
        .clk   (clk_link_sync),
        .rst_n (rst_xclk_n),
        .d     (stale_toggle_q),
        .q     (stale_sync)
    );

    sync_2ff u_stale_level_sync (
        .clk   (clk_link_sync),
        .rst_n (rst_xclk_n),
        .d     (stale_q),
        .q     (stale_status)
    );

    // The flop of the stale event last taken loads only at the edge that takes an event, through a gate of its own: it
    // took 5 uW on the free-running clk in idle (run power-3 of the workload power report). At any other edge it would
    // load the value that it holds.
    cg_cell u_stale_seen_gate (
        .clk_in      (clk),
        .enable      (ev_stale),
        .test_enable (scan_en),
        .clk_out     (clk_stale_seen)
    );

    always_ff @(posedge clk_stale_seen or negedge rst_xclk_n) begin
        if (!rst_xclk_n) begin
            stale_seen_q <= 1'b0;
        end else begin
            stale_seen_q <= stale_sync;
        end
    end

    assign ev_stale = stale_sync ^ stale_seen_q;

endmodule
