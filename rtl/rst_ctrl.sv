module rst_ctrl (
    input  logic clk,
    input  logic link_clk,
    input  logic rst_n,
    input  logic test_mode,
    input  logic scan_en,
    input  logic core_reset_req,
    input  logic link_reset_req,
    output logic rst_sys_n,
    output logic rst_core_n,
    output logic rst_xclk_n,
    output logic rst_link_n,
    output logic rst_spi_n
);

    logic       clk_release;
    logic [3:0] core_count_q;
    logic [3:0] link_count_q;
    logic       core_hold;
    logic       link_hold;
    logic       core_run_q;
    logic       cross_run_q;
    logic       link_request_q;
    logic       link_async_n;
    logic       link_release;
    logic       run_change;
    logic       clk_run;

    // clk domain release
    sync_2ff u_clk_release (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (1'b1),
        .q     (clk_release)
    );

    // soft resets last 16 clk cycles from a request pulse
    always_ff @(posedge clk or negedge rst_sys_n) begin
        if (!rst_sys_n) begin
            core_count_q <= 4'd0;
            link_count_q <= 4'd0;
        end else begin
            if (core_reset_req) begin
                core_count_q <= 4'd15;
            end else if (core_count_q != 4'd0) begin
                core_count_q <= core_count_q - 4'd1;
            end

            if (link_reset_req) begin
                link_count_q <= 4'd15;
            end else if (link_count_q != 4'd0) begin
                link_count_q <= link_count_q - 4'd1;
            end
        end
    end

    assign core_hold = core_reset_req | (core_count_q != 4'd0);
    assign link_hold = link_reset_req | (link_count_q != 4'd0);

    // reset levels come straight from flops, so they never glitch
    // The three level flops took 15 uW on the free-running clk in idle (run power-3 of the workload power report),
    // though they change only around a soft reset. They load at the edges after which one of them changes, through a
    // gate of their own; at any other edge each would load the value that it holds.
    assign run_change = (core_run_q == core_hold) | (cross_run_q == (core_hold | link_hold)) | (link_request_q != (core_hold | link_hold));

    cg_cell u_run_gate (
        .clk_in      (clk),
        .enable      (run_change),
        .test_enable (scan_en),
        .clk_out     (clk_run)
    );

    always_ff @(posedge clk_run or negedge rst_sys_n) begin
        if (!rst_sys_n) begin
            core_run_q <= 1'b0;
            cross_run_q <= 1'b0;
            link_request_q <= 1'b0;
        end else begin
            core_run_q <= ~core_hold;
            cross_run_q <= ~(core_hold | link_hold);
            link_request_q <= core_hold | link_hold;
        end
    end

    // link domain release
    // The soft request asserts the link reset at once from a flop, so the link
    // domain is reset for the whole request. In test mode no flop may reset it.
    assign link_async_n = rst_n & (test_mode | ~link_request_q);

    sync_2ff u_link_release (
        .clk   (link_clk),
        .rst_n (link_async_n),
        .d     (1'b1),
        .q     (link_release)
    );

    // test mode bypass
    assign rst_sys_n = test_mode ? rst_n : clk_release;
    assign rst_core_n = test_mode ? rst_n : core_run_q;
    assign rst_xclk_n = test_mode ? rst_n : cross_run_q;
    assign rst_link_n = test_mode ? rst_n : link_release;
    assign rst_spi_n = rst_n;

endmodule
