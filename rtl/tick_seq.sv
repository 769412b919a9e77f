module tick_seq #(
    parameter int N_LANES = 2,
    localparam int SLOTS = 16 / N_LANES,
    localparam int SLOT_BITS = (N_LANES == 1) ? 4 : 3
) (
    input  logic                           clk,
    input  logic                           clk_link_sync,
    input  logic                           clk_tick,
    input  logic                           rst_core_n,
    input  logic                           rst_xclk_n,
    input  logic [4:0]                     word_gray,
    output logic [1:0]                     release_gray,
    input  logic [1:0]                     in_error,
    input  logic [N_LANES-1:0]             lane_rd_en,
    input  logic [N_LANES*SLOT_BITS-1:0]   lane_rd_slot,
    output logic [N_LANES*5-1:0]           lane_rd_addr,
    output logic [4:0]                     copy_rd_addr,
    input  logic [15:0]                    copy_rd_data,
    input  logic [15:0]                    axis_enable,
    output logic                           tick_boundary,
    output logic [N_LANES-1:0]             lane_start,
    input  logic [N_LANES-1:0]             lane_done,
    input  logic [N_LANES-1:0]             lane_idle,
    input  logic [N_LANES-1:0]             lane_compact,
    output logic [N_LANES-1:0]             lane_clk_req,
    input  logic [N_LANES-1:0]             lane_clk_on,
    output logic                           pass_we,
    output logic [3:0]                     pass_word,
    output logic [15:0]                    pass_data,
    output logic                           publish,
    input  logic                           out_ready,
    output logic                           outbuf_wake,
    input  logic                           outbuf_clk_on,
    input  logic                           capture_enable,
    input  logic [3:0]                     cap_axis,
    output logic                           cap_valid,
    output logic [15:0]                    cap_sample,
    output logic                           capture_wake,
    input  logic                           capture_clk_on,
    output logic                           spec_wake,
    input  logic                           spec_clk_on,
    output logic                           clear_start,
    input  logic [N_LANES-1:0]             lane_clear_done,
    input  logic                           capture_clear_done,
    input  logic                           power_clear_done,
    input  logic                           track_clear_done,
    input  logic                           mbist_busy,
    output logic                           tick_idle,
    output logic                           core_ready,
    output logic                           clearing,
    output logic                           tick_done,
    output logic [15:0]                    tick_cycles_last,
    output logic                           tickseq_clk_req
);

    localparam int AGE_BITS = 10;
    localparam logic [AGE_BITS-1:0] AGE_MAX = '1;

    logic [4:0]          count_sync;
    logic [4:0]          count_binary;
    logic [4:0]          count_step;
    logic [5:0]          seen_q;
    logic [5:0]          seen_next;
    logic [1:0]          frame_q;
    logic [5:0]          tail;
    logic [5:0]          avail_q;
    logic [5:0]          avail_next;
    logic                current_buffer;
    logic [1:0]          release_q;
    logic [1:0]          release_next;
    logic                wake_q;
    logic                open_q;
    logic                open_now;
    logic                close_now;
    logic                publish_q;
    logic [N_LANES-1:0]  lane_has_axis;
    logic [N_LANES-1:0]  lane_started_q;
    logic [N_LANES-1:0]  lane_finished_q;
    logic [N_LANES-1:0]  lane_go;
    logic                lanes_done_now;
    logic                all_lanes_idle;
    logic [4:0]          walk_q;
    logic                walk_step;
    logic [3:0]          cap_axis_q;
    logic                cap_pending_q;
    logic [AGE_BITS-1:0] age_current_q;
    logic [AGE_BITS-1:0] age_next_q;
    logic [AGE_BITS-1:0] age_current_step;
    logic [AGE_BITS-1:0] age_next_step;
    logic                clear_wake_q;
    logic                clear_run_q;
    logic                mbist_seen_q;
    logic [N_LANES-1:0]  lane_clear_seen_q;
    logic                capture_clear_seen_q;
    logic                power_clear_seen_q;
    logic                track_clear_seen_q;
    logic                clear_clocks_on;
    logic                clear_all_done;

    // word count from the link, on clk behind the gate that the link gate's state opens (clock_ctrl)
    for (genvar i = 0; i < 5; i++) begin : g_count_sync
        sync_2ff u_sync (
            .clk   (clk_link_sync),
            .rst_n (rst_xclk_n),
            .d     (word_gray[i]),
            .q     (count_sync[i])
        );
    end

    assign count_binary[4] = count_sync[4];
    assign count_binary[3] = count_binary[4] ^ count_sync[3];
    assign count_binary[2] = count_binary[3] ^ count_sync[2];
    assign count_binary[1] = count_binary[2] ^ count_sync[1];
    assign count_binary[0] = count_binary[1] ^ count_sync[0];

    // seen_q extends the count by one bit so that two full buffers (32 words)
    // are told apart from none
    assign count_step = count_binary - seen_q[4:0];
    assign seen_next = seen_q + {1'b0, count_step};
    assign tail = {frame_q, 4'd0};
    assign avail_q = seen_q - tail;
    assign avail_next = seen_next - tail;
    assign current_buffer = frame_q[0];

    // lane work for this tick
    always_comb begin
        for (int lane = 0; lane < N_LANES; lane++) begin
            lane_has_axis[lane] = |axis_enable[lane*SLOTS +: SLOTS];
        end
    end

    // A lane in the full order reads slot j's sample j cycles after its start, so one lane starts with 14 words in
    // and the last two arrive in time. In the compact order every enabled slot reads its sample within the first 8
    // cycles, so that lane starts once all 16 words are in.
    always_comb begin
        for (int lane = 0; lane < N_LANES; lane++) begin
            lane_go[lane] = open_q & lane_has_axis[lane] & ~lane_started_q[lane] & lane_clk_on[lane] & (avail_next >= 6'((N_LANES == 1) ? (lane_compact[lane] ? 16 : 14) : 8 * lane + 6));
        end
    end

    assign lanes_done_now = &(~lane_has_axis | lane_finished_q | lane_done);
    assign all_lanes_idle = &lane_idle;

    // tick open and close
    assign open_now = wake_q & outbuf_clk_on;
    assign close_now = open_q & (walk_q == 5'd16) & lanes_done_now;
    assign release_next = release_q + 2'd1;
    assign walk_step = open_q & (walk_q != 5'd16) & ({1'b0, walk_q} < avail_q);
    assign age_current_step = (age_current_q == AGE_MAX) ? AGE_MAX : age_current_q + 1'b1;
    assign age_next_step = (age_next_q == AGE_MAX) ? AGE_MAX : age_next_q + 1'b1;

    // tick state
    always_ff @(posedge clk_tick or negedge rst_xclk_n) begin
        if (!rst_xclk_n) begin
            seen_q <= 6'd0;
            frame_q <= 2'd0;
            release_q <= 2'd0;
            release_gray <= 2'd0;
            wake_q <= 1'b0;
            open_q <= 1'b0;
            publish_q <= 1'b0;
            tick_done <= 1'b0;
            lane_started_q <= '0;
            lane_finished_q <= '0;
            lane_start <= '0;
            walk_q <= 5'd0;
            pass_we <= 1'b0;
            pass_word <= 4'd0;
            pass_data <= 16'd0;
            cap_axis_q <= 4'd0;
            cap_pending_q <= 1'b0;
            cap_sample <= 16'd0;
            tick_cycles_last <= 16'd0;
        end else begin
            seen_q <= seen_next;
            lane_start <= lane_go;

            // wait for the first word, the lanes and a free output buffer
            // a memory test that was started holds the frame until its clear (review case SR-5)
            if (!open_q && !wake_q && !publish_q && (avail_q != 6'd0) && core_ready && !mbist_busy && all_lanes_idle
                && out_ready) begin
                wake_q <= 1'b1;
            end else if (open_now) begin
                wake_q <= 1'b0;
            end

            if (open_now) begin
                open_q <= 1'b1;
                cap_axis_q <= cap_axis;
            end else if (close_now) begin
                open_q <= 1'b0;
            end

            // lanes
            if (close_now) begin
                lane_started_q <= '0;
                lane_finished_q <= '0;
            end else begin
                lane_started_q <= lane_started_q | lane_go;
                lane_finished_q <= lane_finished_q | (lane_done & {N_LANES{open_q}});
            end

            // walk: pass-through copy and capture sample
            if (close_now) begin
                walk_q <= 5'd0;
            end else if (walk_step) begin
                walk_q <= walk_q + 5'd1;
            end

            pass_we <= walk_step & ~axis_enable[walk_q[3:0]];
            if (walk_step) begin
                pass_word <= walk_q[3:0];
                pass_data <= copy_rd_data;
            end

            if (walk_step && capture_enable && !mbist_busy && (walk_q[3:0] == cap_axis_q)) begin
                cap_pending_q <= 1'b1;
                cap_sample <= copy_rd_data;
            end else if (capture_clk_on) begin
                cap_pending_q <= 1'b0;
            end

            // release, publish and tick length
            // A short frame releases its input buffer but publishes nothing.
            publish_q <= close_now & ~in_error[current_buffer];
            if (close_now) begin
                frame_q <= frame_q + 2'd1;
                release_q <= release_next;
                release_gray <= release_next ^ {1'b0, release_next[1]};
                tick_cycles_last <= 16'(age_current_step);
            end
            tick_done <= close_now;
        end
    end

    // tick length counters
    // TICK_CYCLES counts clk edges from the synchronizer output change that
    // shows word 15, plus the synchronizer depth, through the last write-back
    // edge. One counter follows the frame being processed and one the frame
    // behind it, which completes while the tick before it still runs.
    always_ff @(posedge clk_tick or negedge rst_xclk_n) begin
        if (!rst_xclk_n) begin
            age_current_q <= '0;
            age_next_q <= '0;
        end else if (close_now) begin
            if (avail_q >= 6'd32) begin
                age_current_q <= age_next_step;
            end else if (avail_next >= 6'd32) begin
                age_current_q <= AGE_BITS'(3);
            end else begin
                age_current_q <= '0;
            end
            age_next_q <= '0;
        end else begin
            if (avail_q >= 6'd16) begin
                age_current_q <= age_current_step;
            end else if (avail_next >= 6'd16) begin
                age_current_q <= AGE_BITS'(3);
            end

            if (avail_q >= 6'd32) begin
                age_next_q <= age_next_step;
            end else if (avail_next >= 6'd32) begin
                age_next_q <= AGE_BITS'(3);
            end
        end
    end

    // clear after core reset and after MBIST
    assign clear_clocks_on = (&lane_clk_on) & capture_clk_on & spec_clk_on;
    assign clear_all_done = (&lane_clear_seen_q) & capture_clear_seen_q & power_clear_seen_q & track_clear_seen_q;

    always_ff @(posedge clk_tick or negedge rst_core_n) begin
        if (!rst_core_n) begin
            clear_wake_q <= 1'b1;
            clear_run_q <= 1'b0;
            mbist_seen_q <= 1'b0;
            core_ready <= 1'b0;
            lane_clear_seen_q <= '0;
            capture_clear_seen_q <= 1'b0;
            power_clear_seen_q <= 1'b0;
            track_clear_seen_q <= 1'b0;
        end else begin
            mbist_seen_q <= mbist_busy;
            if (mbist_busy) begin
                clear_wake_q <= 1'b0;
                clear_run_q <= 1'b0;
                core_ready <= 1'b0;
            end else if (mbist_seen_q) begin
                clear_wake_q <= 1'b1;
            end else if (clear_start) begin
                clear_wake_q <= 1'b0;
                clear_run_q <= 1'b1;
            end else if (clear_run_q && clear_all_done) begin
                clear_run_q <= 1'b0;
                core_ready <= 1'b1;
            end

            if (clear_run_q) begin
                lane_clear_seen_q <= lane_clear_seen_q | lane_clear_done;
                capture_clear_seen_q <= capture_clear_seen_q | capture_clear_done;
                power_clear_seen_q <= power_clear_seen_q | power_clear_done;
                track_clear_seen_q <= track_clear_seen_q | track_clear_done;
            end else begin
                lane_clear_seen_q <= '0;
                capture_clear_seen_q <= 1'b0;
                power_clear_seen_q <= 1'b0;
                track_clear_seen_q <= 1'b0;
            end
        end
    end

    assign clear_start = clear_wake_q & clear_clocks_on & ~mbist_busy & ~mbist_seen_q;
    assign clearing = clear_wake_q | clear_run_q;

    // read addresses: lane L slot j is axis L*SLOTS + j
    always_comb begin
        for (int lane = 0; lane < N_LANES; lane++) begin
            lane_rd_addr[lane*5 +: 5] = {current_buffer, 4'(lane * SLOTS) | 4'(lane_rd_slot[lane*SLOT_BITS +: SLOT_BITS])};
        end
    end

    assign copy_rd_addr = {current_buffer, walk_q[3:0]};

    // handshakes with gated units
    // A pulse to a gated unit leaves in a cycle in which that unit's gate is open.
    // The capture sample is the word of the axis taken at the tick's opening. It
    // is given only while spec_capture still names that axis, so a frame that
    // starts during a tick on another axis takes its first sample from the next tick.
    assign tick_boundary = open_now;
    assign cap_valid = cap_pending_q & capture_clk_on & (cap_axis_q == cap_axis);
    assign publish = publish_q;

    // clock requests
    always_comb begin
        for (int lane = 0; lane < N_LANES; lane++) begin
            lane_clk_req[lane] = (open_q & lane_has_axis[lane] & ~lane_finished_q[lane]) | ~lane_idle[lane] | clear_wake_q | (clear_run_q & ~lane_clear_seen_q[lane]);
        end
    end

    assign capture_wake = cap_pending_q | clear_wake_q | (clear_run_q & ~capture_clear_seen_q);
    assign spec_wake = clear_wake_q | (clear_run_q & ~(power_clear_seen_q & track_clear_seen_q));
    assign outbuf_wake = wake_q | open_q | publish_q;
    // no word of a frame held and no tick waking, open or publishing: the memory test may start (review case SR-5)
    assign tick_idle = (avail_q == 6'd0) & ~wake_q & ~open_q & ~publish_q;

    assign tickseq_clk_req = (count_step != 5'd0) | (avail_q != 6'd0) | wake_q | open_q | publish_q | tick_done | cap_pending_q | clearing | (mbist_busy ^ mbist_seen_q);

    // every lane sample read comes after its word has crossed
    for (genvar lane = 0; lane < N_LANES; lane++) begin : g_read_check
        assert property (@(posedge clk) disable iff (!rst_xclk_n) lane_rd_en[lane] |-> (open_q && ({2'b00, lane_rd_addr[lane*5 +: 4]} < avail_q)));
    end

endmodule
