module mbist_ctrl #(
  parameter logic [10:0] MACRO_PRESENT = 11'h7FF
) (
  input  logic               clk,
  input  logic               rst_n,
  output logic               clk_req,
  input  logic               start,
  output logic               start_taken,
  input  logic               axis_enabled,
  input  logic               lanes_idle,
  input  logic               capture_idle,
  input  logic               fft_idle,
  input  logic               power_idle,
  input  logic               peak_idle,
  input  logic               track_idle,
  input  logic               tick_idle,
  input  logic               clearing,
  output avs_pkg::bist_req_t bist_req,
  output logic [10:0]        bist_sel,
  input  logic [10:0]        bist_fail,
  output logic               busy,
  output logic               done,
  output logic               done_flag,
  output logic               refused_flag,
  output logic [10:0]        result,
  output logic               force_lane0_clk,
  output logic               force_lane1_clk,
  output logic               force_capture_clk,
  output logic               force_fft_clk,
  output logic               force_spec_clk,
  output logic               clear_req
);

  import avs_pkg::*;

  // each group is one unit's pair of macros, so one root gate opens at a time
  localparam int GROUPS = 6;
  localparam int SETTLE_CYCLES = 4;
  localparam int DRAIN_CYCLES = 6;

  typedef enum logic [2:0] {
    IDLE,
    SETTLE,
    CLEAR,
    MARCH,
    DRAIN,
    NEXT
  } mbist_state_t;

  mbist_state_t state_q;
  logic [2:0]   group_q;
  logic         port_b_q;
  logic [2:0]   element_q;
  logic [8:0]   addr_q;
  logic         op_q;
  logic [2:0]   wait_q;
  logic [10:0]  group_sel;
  logic [8:0]   last_addr;
  logic         two_port;
  logic         group_present;
  logic         start_ok;
  logic         start_new;
  logic         element_down;
  logic         element_two_ops;
  logic         read_op;
  logic         read_value;
  logic         write_value;
  logic         element_end;
  logic         addr_end;
  logic         last_element;

  // group table
  always_comb begin
    group_sel = '0;
    last_addr = 9'd255;
    two_port = 1'b0;
    case (group_q)
      3'd0: begin
        group_sel[MACRO_LANE0_A] = 1'b1;
        group_sel[MACRO_LANE0_B] = 1'b1;
        two_port = 1'b1;
      end
      3'd1: begin
        group_sel[MACRO_LANE1_A] = 1'b1;
        group_sel[MACRO_LANE1_B] = 1'b1;
        two_port = 1'b1;
      end
      3'd2: begin
        group_sel[MACRO_FFT_BANK0] = 1'b1;
        group_sel[MACRO_FFT_BANK1] = 1'b1;
        two_port = 1'b1;
      end
      3'd3: begin
        group_sel[MACRO_CAPTURE_BUF0] = 1'b1;
        group_sel[MACRO_CAPTURE_BUF1] = 1'b1;
        last_addr = 9'd511;
      end
      3'd4: begin
        group_sel[MACRO_POWER_BUF0] = 1'b1;
        group_sel[MACRO_POWER_BUF1] = 1'b1;
        last_addr = 9'd511;
      end
      default: begin
        group_sel[MACRO_TRACKS] = 1'b1;
      end
    endcase
  end

  assign group_present = |(group_sel & MACRO_PRESENT);

  // march c- elements: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0
  assign element_down = (element_q == 3'd3) | (element_q == 3'd4);
  assign element_two_ops = (element_q != 3'd0) & (element_q != 3'd5);
  assign read_op = (element_q != 3'd0) & ~op_q;
  assign read_value = (element_q == 3'd2) | (element_q == 3'd4);
  assign write_value = (element_q == 3'd1) | (element_q == 3'd3);
  assign addr_end = element_down ? (addr_q == 9'd0) : (addr_q == last_addr);
  assign element_end = addr_end & (op_q | ~element_two_ops);
  assign last_element = element_q == 3'd5;

  // start is a level held until start_taken, so a closed root gate cannot lose it
  assign start_new = start & ~start_taken & (state_q == IDLE);

  assign start_ok = ~axis_enabled & lanes_idle & capture_idle & fft_idle & power_idle & peak_idle & track_idle
                  & tick_idle & ~clearing;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= IDLE;
      group_q <= '0;
      port_b_q <= 1'b0;
      element_q <= '0;
      addr_q <= '0;
      op_q <= 1'b0;
      wait_q <= '0;
    end else begin
      case (state_q)
        IDLE: begin
          if (start_new & start_ok) begin
            group_q <= '0;
            port_b_q <= 1'b0;
            wait_q <= '0;
            state_q <= SETTLE;
          end
        end
        SETTLE: begin
          wait_q <= wait_q + 3'd1;
          if (!group_present) begin
            state_q <= NEXT;
          end else if (wait_q == 3'(SETTLE_CYCLES - 1)) begin
            state_q <= CLEAR;
          end
        end
        CLEAR: begin
          element_q <= '0;
          addr_q <= '0;
          op_q <= 1'b0;
          state_q <= MARCH;
        end
        MARCH: begin
          if (element_two_ops & ~op_q) begin
            op_q <= 1'b1;
          end else begin
            op_q <= 1'b0;
            if (element_end) begin
              element_q <= element_q + 3'd1;
              addr_q <= ((element_q == 3'd2) | (element_q == 3'd3)) ? last_addr : 9'd0;
              if (last_element) begin
                wait_q <= '0;
                state_q <= DRAIN;
              end
            end else if (element_down) begin
              addr_q <= addr_q - 9'd1;
            end else begin
              addr_q <= addr_q + 9'd1;
            end
          end
        end
        DRAIN: begin
          wait_q <= wait_q + 3'd1;
          if (wait_q == 3'(DRAIN_CYCLES - 1)) begin
            if (two_port & ~port_b_q) begin
              port_b_q <= 1'b1;
              state_q <= CLEAR;
            end else begin
              state_q <= NEXT;
            end
          end
        end
        NEXT: begin
          port_b_q <= 1'b0;
          wait_q <= '0;
          if (group_q == 3'(GROUPS - 1)) begin
            state_q <= IDLE;
          end else begin
            group_q <= group_q + 3'd1;
            state_q <= SETTLE;
          end
        end
        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  // broadcast request, registered again at each macro
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_req <= BIST_IDLE;
      bist_sel <= '0;
    end else begin
      bist_req <= BIST_IDLE;
      bist_sel <= '0;
      if (state_q == CLEAR) begin
        bist_req.clear <= ~port_b_q;
        bist_sel <= group_sel & MACRO_PRESENT;
      end else if (state_q == MARCH) begin
        bist_req.en <= 1'b1;
        bist_req.port_b <= port_b_q;
        bist_req.men <= 1'b1;
        bist_req.wen <= ~read_op;
        bist_req.ren <= read_op;
        bist_req.addr <= addr_q;
        bist_req.data <= read_op ? read_value : write_value;
        bist_req.cmp <= read_op;
        bist_sel <= group_sel & MACRO_PRESENT;
      end else if (state_q == DRAIN) begin
        bist_sel <= group_sel & MACRO_PRESENT;
      end
    end
  end

  // results, status and the clear request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result <= '0;
      done_flag <= 1'b0;
      refused_flag <= 1'b0;
      done <= 1'b0;
      clear_req <= 1'b0;
      start_taken <= 1'b0;
    end else begin
      done <= 1'b0;
      start_taken <= start_new;
      if (clearing) begin
        clear_req <= 1'b0;
      end
      if (start_new) begin
        if (start_ok) begin
          result <= '0;
          done_flag <= 1'b0;
          refused_flag <= 1'b0;
        end else begin
          refused_flag <= 1'b1;
        end
      end
      if ((state_q == DRAIN) & (wait_q == 3'(DRAIN_CYCLES - 1))) begin
        result <= result | (bist_fail & group_sel & MACRO_PRESENT);
      end
      if ((state_q == NEXT) & (group_q == 3'(GROUPS - 1))) begin
        done <= 1'b1;
        done_flag <= 1'b1;
        clear_req <= 1'b1;
      end
    end
  end

  assign busy = state_q != IDLE;

  // root gates of the group under test stay open from settle to drain
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      force_lane0_clk <= 1'b0;
      force_lane1_clk <= 1'b0;
      force_fft_clk <= 1'b0;
      force_capture_clk <= 1'b0;
      force_spec_clk <= 1'b0;
    end else begin
      force_lane0_clk <= busy & (group_q == 3'd0);
      force_lane1_clk <= busy & (group_q == 3'd1);
      force_fft_clk <= busy & (group_q == 3'd2);
      force_capture_clk <= busy & (group_q == 3'd3);
      force_spec_clk <= busy & ((group_q == 3'd4) | (group_q == 3'd5));
    end
  end

  assign clk_req = busy | start | start_taken | done | clear_req | force_lane0_clk | force_lane1_clk | force_fft_clk
                 | force_capture_clk | force_spec_clk;

endmodule
