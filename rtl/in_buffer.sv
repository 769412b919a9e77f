module in_buffer (
    input  logic        link_clk,
    input  logic        scan_en,
    input  logic        rst_link_n,
    input  logic        wr_en,
    input  logic        wr_buffer,
    input  logic [3:0]  wr_word,
    input  logic [15:0] wr_data,
    input  logic        wr_error,
    input  logic [4:0]  rd0_addr,
    output logic [15:0] rd0_data,
    input  logic [4:0]  rd1_addr,
    output logic [15:0] rd1_data,
    input  logic [4:0]  rd2_addr,
    output logic [15:0] rd2_data,
    output logic [1:0]  error_flag
);

    logic [15:0] word_value [32];

    // word store
    // The words have no reset: a word is read only after the word count that
    // covers it has crossed, and every accepted frame writes all 16 words.
    // Each word is a register of its own behind its own clock gate, open in
    // the cycle that writes it.
    for (genvar index = 0; index < 32; index++) begin : words
        logic        word_clk;
        logic [15:0] q;

        cg_cell u_gate (
            .clk_in      (link_clk),
            .enable      (wr_en & ({wr_buffer, wr_word} == 5'(index))),
            .test_enable (scan_en),
            .clk_out     (word_clk)
        );

        always_ff @(posedge word_clk) begin
            q <= wr_data;
        end

        assign word_value[index] = q;
    end

    // error flag per buffer
    // Word 0 starts the flag of a new frame; a fill word sets it before the
    // count reaches 16.
    always_ff @(posedge link_clk or negedge rst_link_n) begin
        if (!rst_link_n) begin
            error_flag <= 2'b00;
        end else if (wr_en && (wr_word == 4'd0)) begin
            error_flag[wr_buffer] <= wr_error;
        end else if (wr_en && wr_error) begin
            error_flag[wr_buffer] <= 1'b1;
        end
    end

    // read ports
    assign rd0_data = word_value[rd0_addr];
    assign rd1_data = word_value[rd1_addr];
    assign rd2_data = word_value[rd2_addr];

endmodule
