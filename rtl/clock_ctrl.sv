module clock_ctrl #(
    parameter int N_LANES = 2
) (
    input  logic       clk,
    input  logic       link_clk_pad,
    input  logic       spi_sclk_pad,
    input  logic       test_mode,
    input  logic       scan_en,
    input  logic       rst_sys_n,
    input  logic       rst_link_n,
    input  logic       rst_xclk_n,
    input  logic [1:0] lane_clk_req,
    input  logic       capture_clk_req,
    input  logic       fft_clk_req,
    input  logic       spec_clk_req,
    input  logic       mbist_clk_req,
    input  logic       regs_clk_req,
    input  logic       outbuf_clk_req,
    input  logic       tickseq_clk_req,
    input  logic [4:0] mbist_force_open,
    input  logic       ilink_frame,
    input  logic       link_rx_wake,
    input  logic       link_tx_wake,
    output logic       clk_lane0,
    output logic       clk_lane1,
    output logic       clk_capture,
    output logic       clk_fft,
    output logic       clk_spec,
    output logic       clk_mbist,
    output logic       clk_regs,
    output logic       clk_outbuf,
    output logic       clk_tickseq,
    output logic [1:0] lane_clk_on,
    output logic       capture_clk_on,
    output logic       fft_clk_on,
    output logic       spec_clk_on,
    output logic       mbist_clk_on,
    output logic       regs_clk_on,
    output logic       outbuf_clk_on,
    output logic       tickseq_clk_on,
    output logic       link_clk_free,
    output logic       link_clk_gated,
    output logic       clk_link_sync,
    output logic       spi_sclk
);

    logic       clk_test;
    logic       clk_enables;
    logic [7:0] enable_next;
    logic [7:0] enable_now;
    logic       lane1_change;
    logic       enable_change;
    logic       frame_wake_q;
    logic [1:0] reset_wake_q;
    logic       link_enable;
    logic       link_idle_q;
    logic       link_idle_sync;
    logic       link_idle_hold_q;

    // gate of the enable flops
    // The enable flops took 40 uW on the free-running clk in idle (run power-3 of the workload power report), although
    // an enable changes a few times a tick. They load only at the edges after which one of them changes, through a gate
    // of their own; at any other edge each would load the value that it holds, so the enables are the same as with
    // every edge.
    assign enable_next[0] = lane_clk_req[0] | mbist_force_open[0];
    assign enable_next[1] = capture_clk_req | mbist_force_open[2];
    assign enable_next[2] = fft_clk_req | mbist_force_open[3];
    assign enable_next[3] = spec_clk_req | mbist_force_open[4];
    assign enable_next[4] = mbist_clk_req;
    assign enable_next[5] = regs_clk_req;
    assign enable_next[6] = outbuf_clk_req;
    assign enable_next[7] = tickseq_clk_req;
    assign enable_now = {tickseq_clk_on, outbuf_clk_on, regs_clk_on, mbist_clk_on, spec_clk_on, fft_clk_on, capture_clk_on, lane_clk_on[0]};
    assign enable_change = (|(enable_next ^ enable_now)) | lane1_change;

    cg_cell u_enable_gate (
        .clk_in      (clk),
        .enable      (enable_change),
        .test_enable (scan_en),
        .clk_out     (clk_enables)
    );

    // enable flops beside the root gates
    // They open during reset, so every unit sees clock edges when its reset ends.
    always_ff @(posedge clk_enables or negedge rst_sys_n) begin
        if (!rst_sys_n) begin
            lane_clk_on[0] <= 1'b1;
            capture_clk_on <= 1'b1;
            fft_clk_on <= 1'b1;
            spec_clk_on <= 1'b1;
            mbist_clk_on <= 1'b1;
            regs_clk_on <= 1'b1;
            outbuf_clk_on <= 1'b1;
            tickseq_clk_on <= 1'b1;
        end else begin
            lane_clk_on[0] <= enable_next[0];
            capture_clk_on <= enable_next[1];
            fft_clk_on <= enable_next[2];
            spec_clk_on <= enable_next[3];
            mbist_clk_on <= enable_next[4];
            regs_clk_on <= enable_next[5];
            outbuf_clk_on <= enable_next[6];
            tickseq_clk_on <= enable_next[7];
        end
    end

    // core root gates
    cg_cell u_gate_lane0 (
        .clk_in      (clk),
        .enable      (lane_clk_on[0]),
        .test_enable (scan_en),
        .clk_out     (clk_lane0)
    );

    if (N_LANES > 1) begin : g_lane1_gate
        assign lane1_change = (lane_clk_req[1] | mbist_force_open[1]) ^ lane_clk_on[1];

        always_ff @(posedge clk_enables or negedge rst_sys_n) begin
            if (!rst_sys_n) begin
                lane_clk_on[1] <= 1'b1;
            end else begin
                lane_clk_on[1] <= lane_clk_req[1] | mbist_force_open[1];
            end
        end

        cg_cell u_gate_lane1 (
            .clk_in      (clk),
            .enable      (lane_clk_on[1]),
            .test_enable (scan_en),
            .clk_out     (clk_lane1)
        );
    end else begin : g_no_lane1
        assign lane1_change = 1'b0;
        assign lane_clk_on[1] = 1'b0;
        assign clk_lane1 = 1'b0;
    end

    cg_cell u_gate_capture (
        .clk_in      (clk),
        .enable      (capture_clk_on),
        .test_enable (scan_en),
        .clk_out     (clk_capture)
    );

    cg_cell u_gate_fft (
        .clk_in      (clk),
        .enable      (fft_clk_on),
        .test_enable (scan_en),
        .clk_out     (clk_fft)
    );

    cg_cell u_gate_spec (
        .clk_in      (clk),
        .enable      (spec_clk_on),
        .test_enable (scan_en),
        .clk_out     (clk_spec)
    );

    cg_cell u_gate_mbist (
        .clk_in      (clk),
        .enable      (mbist_clk_on),
        .test_enable (scan_en),
        .clk_out     (clk_mbist)
    );

    cg_cell u_gate_regs (
        .clk_in      (clk),
        .enable      (regs_clk_on),
        .test_enable (scan_en),
        .clk_out     (clk_regs)
    );

    cg_cell u_gate_outbuf (
        .clk_in      (clk),
        .enable      (outbuf_clk_on),
        .test_enable (scan_en),
        .clk_out     (clk_outbuf)
    );

    cg_cell u_gate_tickseq (
        .clk_in      (clk),
        .enable      (tickseq_clk_on),
        .test_enable (scan_en),
        .clk_out     (clk_tickseq)
    );

    // test clock
    // The test clock muxes take clk only in the test modes; in the
    // functional mode their test input is held still, so the wires to the
    // link and SPI pads do not run on every clk edge.
    cg_cell u_gate_test_clock (
        .clk_in      (clk),
        .enable      (test_mode),
        .test_enable (scan_en),
        .clk_out     (clk_test)
    );

    // test clock muxes
    clk_mux u_link_clk_mux (
        .clk_func  (link_clk_pad),
        .clk_test  (clk_test),
        .test_mode (test_mode),
        .clk_out   (link_clk_free)
    );

    clk_mux u_spi_clk_mux (
        .clk_func  (spi_sclk_pad),
        .clk_test  (clk_test),
        .test_mode (test_mode),
        .clk_out   (spi_sclk)
    );

    // link gate wake
    // ilink_frame enters the gate enable straight from the pad: it is valid
    // 9 ns after the edge, so the gate latch holds it before the next edge and
    // the edge that captures word 0 already passes the gate.
    always_ff @(posedge link_clk_free or negedge rst_link_n) begin
        if (!rst_link_n) begin
            frame_wake_q <= 1'b0;
            reset_wake_q <= 2'b11;
        end else begin
            frame_wake_q <= ilink_frame;
            reset_wake_q <= {reset_wake_q[0], 1'b0};
        end
    end

    assign link_enable = ilink_frame | frame_wake_q | reset_wake_q[1] | link_rx_wake | link_tx_wake;

    cg_cell u_gate_link (
        .clk_in      (link_clk_free),
        .enable      (link_enable),
        .test_enable (scan_en),
        .clk_out     (link_clk_gated)
    );

    // gate of the synchronizers from the link domain
    // The 28 flops on clk that synchronize the link units' toggles, levels and Gray word count took 0.125 mW in idle,
    // a quarter of the idle standard-cell power (run power-6 of the workload power report, idle window), although
    // their inputs change only at the edges that pass the link gate, a few hundred ns a tick. They run on clk behind
    // a gate that a synchronized copy of the link gate's state opens.
    // link_idle_q holds, after each link clock edge, whether the link gate shut that edge: it samples the gate's
    // enable as the gate's latch does. Its copy on clk opens the gate unless both the synchronized copy and one
    // more delayed copy show the link gate shut. With the link clock period (20 ns) longer than two clk periods
    // (17.02 ns), a link-domain input that changes at a link edge whose previous edge also passed the link gate is
    // sampled by the gated synchronizers at every clk edge at which free-running ones would sample it, up to the
    // edge after which both stages hold it; one that changes at the first edge after the gate was shut reaches the
    // synchronizer's output up to two clk edges later than on a free-running clock, and in the same order (the
    // crossing argument is set out in the link chapter of the design plan).
    always_ff @(posedge link_clk_free or negedge rst_link_n) begin
        if (!rst_link_n) begin
            link_idle_q <= 1'b0;
        end else begin
            link_idle_q <= ~link_enable;
        end
    end

    sync_2ff u_link_idle_sync (
        .clk   (clk),
        .rst_n (rst_xclk_n),
        .d     (link_idle_q),
        .q     (link_idle_sync)
    );

    always_ff @(posedge clk or negedge rst_xclk_n) begin
        if (!rst_xclk_n) begin
            link_idle_hold_q <= 1'b0;
        end else begin
            link_idle_hold_q <= link_idle_sync;
        end
    end

    cg_cell u_link_sync_gate (
        .clk_in      (clk),
        .enable      (~(link_idle_sync & link_idle_hold_q)),
        .test_enable (scan_en),
        .clk_out     (clk_link_sync)
    );

endmodule
