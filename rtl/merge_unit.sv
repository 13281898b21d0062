// Exchange of per-token partials with the peers and the log-sum-exp write-back.
module merge_unit #(
  parameter int EXP2_LATENCY = 13,
  parameter int LOG2_LATENCY = 12,
  parameter int ADD_LATENCY  = 3,
  parameter int FMA_LATENCY  = 4
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         clock_enable,

  input  logic [8:0]   cfg_tokens,
  input  logic         exchange_start,
  output logic         exchange_active,
  output logic         exchange_done_pulse,
  output logic         exchange_aborted_pulse,

  output logic         merge_bank_ce,
  output logic         merge_bank_we,
  output logic [7:0]   merge_bank_addr,
  output logic [127:0] merge_bank_wdata,
  input  logic [127:0] exchange_bank_rdata,

  output logic         link_tx_valid,
  output logic [71:0]  link_tx_data,
  input  logic         link_tx_credit,
  input  logic         link_rx_valid,
  input  logic [71:0]  link_rx_data,
  output logic         link_rx_credit,
  output logic         link_local_ready,
  input  logic         link_remote_ready,
  output logic         link_lse_valid,
  output logic [7:0]   link_lse_token
);

  localparam int PEERS = 7;

  // Fold pipeline positions, in cycles after the bank read of the row.
  localparam int AT_CAPTURE = 1;
  localparam int AT_COMPARE = 2;
  localparam int AT_EXP2    = 3;
  localparam int AT_FMA     = AT_EXP2 + EXP2_LATENCY;
  localparam int AT_LOG2    = AT_FMA + FMA_LATENCY;
  localparam int AT_ADD     = AT_LOG2 + LOG2_LATENCY;
  localparam int AT_SUM     = AT_ADD + ADD_LATENCY;

  // Folds read on even cycles and write on odd ones, so the write delay must be odd.
  localparam int PAD         = (AT_SUM % 2 == 0) ? 1 : 0;
  localparam int AT_WRITE    = AT_SUM + PAD;

  // PORT REGISTERS
  logic        tx_credit_in;
  logic        rx_valid_in;
  logic [71:0] rx_data_in;
  logic        remote_ready_in;

  always_ff @(posedge clk) begin
    if (reset) begin
      tx_credit_in     <= 1'b0;
      rx_valid_in      <= 1'b0;
      remote_ready_in  <= 1'b0;
      link_local_ready <= 1'b0;
    end else begin
      tx_credit_in     <= link_tx_credit;
      rx_valid_in      <= link_rx_valid;
      remote_ready_in  <= link_remote_ready;
      link_local_ready <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    rx_data_in <= link_rx_data;
  end

  // CLOCK GATE
  // Outside the exchange window only the port registers, the credit count and the
  // phase run.
  logic gated_clk;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (reset || clock_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // EXCHANGE CONTROL
  logic        abort;
  logic        phase;
  logic [8:0]  token_count;
  logic [10:0] grant_limit;
  logic [8:0]  readout_pointer;
  logic [8:0]  lse_count;
  logic        fold_issue;
  logic        readout_issue;
  logic        write_due;
  logic        write_final;
  logic [7:0]  write_token;
  logic        lse_write;
  logic        last_lse_write;

  // The bank write and the LSE pulse of the cycle in which the registered ready shows
  // the fall were decided a cycle earlier and still happen. If that write is the last
  // LSE, it completes the exchange, and the abort gives way to it.
  assign abort          = exchange_active && !remote_ready_in;
  assign lse_write      = write_due && write_final;
  assign last_lse_write = lse_write && (lse_count + 9'd1 == token_count);

  always_ff @(posedge clk) begin
    if (reset)
      phase <= 1'b0;
    else
      phase <= !phase;
  end

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      exchange_active        <= 1'b0;
      exchange_done_pulse    <= 1'b0;
      exchange_aborted_pulse <= 1'b0;
      readout_pointer        <= '0;
      lse_count              <= '0;
    end else begin
      exchange_done_pulse    <= 1'b0;
      exchange_aborted_pulse <= 1'b0;
      if (!exchange_active) begin
        if (exchange_start) begin
          exchange_active <= 1'b1;
          readout_pointer <= '0;
          lse_count       <= '0;
        end
      end else if (abort && !last_lse_write) begin
        exchange_active        <= 1'b0;
        exchange_aborted_pulse <= 1'b1;
      end else begin
        if (readout_issue)
          readout_pointer <= readout_pointer + 9'd1;
        if (lse_write)
          lse_count <= lse_count + 9'd1;
        if (last_lse_write) begin
          exchange_active     <= 1'b0;
          exchange_done_pulse <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (exchange_start && !exchange_active) begin
      token_count <= cfg_tokens;
      grant_limit <= 11'({cfg_tokens, 3'b000} - {3'b000, cfg_tokens});
    end
  end

  // FOLDS IN FLIGHT
  logic [AT_WRITE:1] fold_valid;                // fold read d cycles ago

  always_ff @(posedge gated_clk) begin
    if (reset || abort)
      fold_valid <= '0;
    else
      fold_valid <= AT_WRITE'({fold_valid, fold_issue});
  end

  assign write_due = fold_valid[AT_WRITE];

  // RECEIVE BUFFER
  logic        head_valid;
  logic [71:0] head_flit;
  logic        candidate_valid;
  logic [71:0] candidate_flit;
  logic [7:0]  candidate_token;
  logic        candidate_read_out;
  logic        candidate_busy;
  logic        buffer_push;
  logic        buffer_pop;

  assign candidate_valid    = head_valid || (rx_valid_in && exchange_active);
  assign candidate_flit     = head_valid ? head_flit : rx_data_in;
  assign candidate_token    = candidate_flit[71:64];
  assign candidate_read_out = {1'b0, candidate_token} < readout_pointer;

  assign fold_issue  = exchange_active && !abort && !phase && candidate_valid && candidate_read_out &&
                       !candidate_busy;
  assign buffer_pop  = fold_issue && head_valid;
  assign buffer_push = rx_valid_in && exchange_active && !(fold_issue && !head_valid);

  merge_rx_buffer #(.WIDTH(72)) u_rx_buffer (
    .clk        (gated_clk),
    .reset      (reset),
    .flush      (abort || !exchange_active),
    .push       (buffer_push),
    .push_data  (rx_data_in),
    .pop        (buffer_pop),
    .head_valid (head_valid),
    .head_data  (head_flit)
  );

  // RECEIVE CREDITS
  logic [1:0]  grants_outstanding;
  logic [1:0]  grants_after_leave;
  logic [10:0] grants_total;
  logic        grant;

  assign grants_after_leave = grants_outstanding - {1'b0, fold_issue};
  assign grant = exchange_active && !abort && (grants_total < grant_limit) && (grants_after_leave != 2'd2);

  always_ff @(posedge gated_clk) begin
    if (reset || !exchange_active || abort) begin
      grants_outstanding <= '0;
      link_rx_credit     <= 1'b0;
    end else begin
      grants_outstanding <= grants_after_leave + {1'b0, grant};
      link_rx_credit     <= grant;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (reset || !exchange_active)
      grants_total <= '0;
    else if (grant)
      grants_total <= grants_total + 11'd1;
  end

  // TOKEN INTERLOCK
  // A flit waits while an earlier fold of its token is between its read and its write.
  localparam int TAG_STAGES = (AT_WRITE + 1) / 2;

  logic [TAG_STAGES-1:0][7:0] tag_token;
  logic [TAG_STAGES-1:0]      tag_live;
  logic [TAG_STAGES-1:0]      tag_match;

  spaced_delay_line #(.WIDTH(8), .DEPTH(AT_WRITE)) u_tag_line (
    .clk        (gated_clk),
    .reset      (reset),
    .in_valid   (fold_issue),
    .in_data    (candidate_token),
    .out_data   (write_token),
    .stage_data (tag_token),
    .stage_live (tag_live)
  );

  for (genvar stage = 0; stage < TAG_STAGES; stage++) begin : g_match
    assign tag_match[stage] = tag_live[stage] && (tag_token[stage] == candidate_token);
  end

  assign candidate_busy = |tag_match;

  // OWN PARTIALS OUT
  logic [8:0] tx_credits;
  logic       readout_read;
  logic [7:0] readout_token;

  assign readout_issue = exchange_active && !abort && (readout_pointer < token_count) &&
                         (tx_credits != '0) && !fold_issue && !write_due;

  always_ff @(posedge clk) begin
    if (reset || !remote_ready_in)
      tx_credits <= '0;
    else
      tx_credits <= tx_credits + {8'd0, tx_credit_in} - {8'd0, readout_issue};
  end

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      readout_read  <= 1'b0;
      link_tx_valid <= 1'b0;
    end else begin
      readout_read  <= readout_issue;
      link_tx_valid <= readout_read && !abort;
    end
  end

  always_ff @(posedge gated_clk) begin
    readout_token <= readout_pointer[7:0];
    if (readout_read)
      link_tx_data <= {readout_token, exchange_bank_rdata[31:0], exchange_bank_rdata[63:32]};
  end

  // BANK PORT
  logic [127:0] write_row;

  assign merge_bank_ce    = fold_issue || readout_issue || write_due;
  assign merge_bank_we    = write_due;
  assign merge_bank_addr  = write_due ? write_token : (fold_issue ? candidate_token : readout_pointer[7:0]);
  assign merge_bank_wdata = write_row;

  // CAPTURE THE ROW
  // The row is registered straight from the macro, because the macro's access time leaves
  // too little of the cycle for the compare and the operand selects.
  logic [63:0] issued_flit;
  logic [31:0] captured_max;
  logic [31:0] captured_sum;
  logic [31:0] captured_label;
  logic [2:0]  captured_count;
  logic [31:0] row_max;
  logic [31:0] row_sum;
  logic [31:0] flit_max;
  logic [31:0] flit_sum;
  logic        row_larger;
  logic        any_nan;
  logic [2:0]  row_count;

  always_ff @(posedge gated_clk) begin
    if (fold_issue)
      issued_flit <= candidate_flit[63:0];
  end

  always_ff @(posedge gated_clk) begin
    if (fold_valid[AT_CAPTURE]) begin
      captured_max   <= exchange_bank_rdata[31:0];
      captured_sum   <= exchange_bank_rdata[63:32];
      captured_label <= exchange_bank_rdata[95:64];
      captured_count <= exchange_bank_rdata[98:96];
    end
  end

  // COMPARE MAXIMA
  // The issued flit is still held here, because the next fold issues two cycles later
  // at the earliest.
  assign row_max   = captured_max;
  assign row_sum   = captured_sum;
  assign row_count = captured_count;
  assign flit_max  = issued_flit[63:32];
  assign flit_sum  = issued_flit[31:0];

  function automatic logic is_nan(input logic [31:0] value);
    return &value[30:23];
  endfunction

  function automatic logic is_zero(input logic [31:0] value);
    return ~|value[30:23];
  endfunction

  // Zeros and subnormals order as +0.
  function automatic logic greater_or_equal(input logic [31:0] a, input logic [31:0] b);
    logic a_negative;
    logic b_negative;
    logic [30:0] a_magnitude;
    logic [30:0] b_magnitude;
    a_negative  = a[31] && !is_zero(a);
    b_negative  = b[31] && !is_zero(b);
    a_magnitude = is_zero(a) ? 31'd0 : a[30:0];
    b_magnitude = is_zero(b) ? 31'd0 : b[30:0];
    if (a_negative != b_negative)
      return b_negative;
    else if (a_negative)
      return a_magnitude <= b_magnitude;
    else
      return a_magnitude >= b_magnitude;
  endfunction

  assign row_larger  = greater_or_equal(row_max, flit_max);
  assign any_nan     = is_nan(row_max) || is_nan(flit_max);

  logic [31:0] fold_small_max;
  logic [31:0] fold_large_max;
  logic        fold_nan;
  logic [31:0] fold_max;
  logic [31:0] fold_big_sum;
  logic [31:0] fold_small_sum;
  logic [31:0] fold_label;
  logic        fold_final;
  logic [2:0]  fold_count;

  always_ff @(posedge gated_clk) begin
    if (fold_valid[AT_COMPARE]) begin
      fold_large_max <= row_larger ? row_max : flit_max;
      fold_small_max <= row_larger ? flit_max : row_max;
      fold_big_sum   <= row_larger ? row_sum : flit_sum;
      fold_small_sum <= row_larger ? flit_sum : row_sum;
      fold_nan       <= any_nan;
      fold_label     <= captured_label;
      fold_final     <= (row_count == 3'(PEERS - 1));
      fold_count     <= row_count + 3'd1;
    end
  end

  // The written max is made canonical a cycle later, off the compare path.
  assign fold_max = fold_nan ? 32'h7FC00000 : (is_zero(fold_large_max) ? 32'h0 : fold_large_max);

  // SCALE THE SMALLER SUM
  logic [31:0] scale;
  logic [31:0] big_sum_at_fma;
  logic [31:0] small_sum_at_fma;
  logic        exp2_done;

  exp2_unit u_exp2 (
    .clk        (gated_clk),
    .reset      (reset),
    .in_valid   (fold_valid[AT_EXP2]),
    .in_a       (fold_small_max),
    .in_b       (fold_large_max),
    .out_valid  (exp2_done),
    .out_result (scale)
  );

  spaced_delay_line #(.WIDTH(64), .DEPTH(EXP2_LATENCY)) u_sum_line (
    .clk        (gated_clk),
    .reset      (reset),
    .in_valid   (fold_valid[AT_EXP2]),
    .in_data    ({fold_big_sum, fold_small_sum}),
    .out_data   ({big_sum_at_fma, small_sum_at_fma}),
    .stage_data (),
    .stage_live ()
  );

  // Row fields that ride along with the fold: max, label logit, final flag, count.
  localparam int ROW_TAG_WIDTH = 32 + 32 + 1 + 3;

  logic [ROW_TAG_WIDTH-1:0] tag_at_log2;
  logic [31:0]              merged_sum;
  logic                     fma_done;

  spaced_delay_line #(.WIDTH(ROW_TAG_WIDTH), .DEPTH(AT_LOG2 - AT_EXP2)) u_row_line (
    .clk        (gated_clk),
    .reset      (reset),
    .in_valid   (fold_valid[AT_EXP2]),
    .in_data    ({fold_max, fold_label, fold_final, fold_count}),
    .out_data   (tag_at_log2),
    .stage_data (),
    .stage_live ()
  );

  fp32_fma u_fma (
    .clk        (gated_clk),
    .reset      (reset),
    .in_valid   (fold_valid[AT_FMA]),
    .in_addend  (big_sum_at_fma),
    .in_mul_a   (small_sum_at_fma),
    .in_mul_b   (scale),
    .out_valid  (fma_done),
    .out_result (merged_sum)
  );

  // LOG-SUM-EXP
  logic [ROW_TAG_WIDTH+31:0] tag_at_add;
  logic [ROW_TAG_WIDTH+31:0] tag_at_write;
  logic [31:0]               log_sum;
  logic [31:0]               lse_sum;
  logic [31:0]               lse;
  logic                      log2_done;
  logic                      add_done;

  log2_unit u_log2 (
    .clk        (gated_clk),
    .reset      (reset),
    .in_valid   (fold_valid[AT_LOG2] && tag_at_log2[3]),
    .in_value   (merged_sum),
    .out_valid  (log2_done),
    .out_result (log_sum)
  );

  spaced_delay_line #(.WIDTH(ROW_TAG_WIDTH + 32), .DEPTH(LOG2_LATENCY)) u_add_line (
    .clk        (gated_clk),
    .reset      (reset),
    .in_valid   (fold_valid[AT_LOG2]),
    .in_data    ({tag_at_log2, merged_sum}),
    .out_data   (tag_at_add),
    .stage_data (),
    .stage_live ()
  );

  fp32_add u_add (
    .clk       (gated_clk),
    .reset     (reset),
    .in_valid  (fold_valid[AT_ADD] && tag_at_add[35]),
    .in_a      (tag_at_add[ROW_TAG_WIDTH+31:ROW_TAG_WIDTH]),
    .in_b      (log_sum),
    .out_valid (add_done),
    .out_sum   (lse_sum)
  );

  spaced_delay_line #(.WIDTH(ROW_TAG_WIDTH + 32), .DEPTH(ADD_LATENCY + PAD)) u_write_line (
    .clk        (gated_clk),
    .reset      (reset),
    .in_valid   (fold_valid[AT_ADD]),
    .in_data    (tag_at_add),
    .out_data   (tag_at_write),
    .stage_data (),
    .stage_live ()
  );

  if (PAD != 0) begin : g_pad
    always_ff @(posedge gated_clk) begin
      lse <= lse_sum;
    end
  end else begin : g_no_pad
    assign lse = lse_sum;
  end

  // WRITE BACK
  logic [31:0] write_max;
  logic [31:0] write_label;
  logic [2:0]  write_count;
  logic [31:0] write_sum;

  assign {write_max, write_label, write_final, write_count, write_sum} = tag_at_write;
  assign write_row = {write_final ? lse : {29'd0, write_count}, write_label, write_sum, write_max};

  // LSE REPORT
  // The report is loaded a cycle ahead, so link_lse_valid is high in the cycle of the
  // LSE write itself. The pipeline cannot stall, so that write always follows.
  localparam int ANNOUNCE_DEPTH = AT_WRITE - 1 - AT_ADD;

  logic [ANNOUNCE_DEPTH:1] announce;
  logic                    announce_now;

  always_ff @(posedge gated_clk) begin
    if (reset || abort)
      announce <= '0;
    else
      announce <= ANNOUNCE_DEPTH'({announce, fold_valid[AT_ADD] && tag_at_add[35]});
  end

  assign announce_now = announce[ANNOUNCE_DEPTH] && !abort;

  always_ff @(posedge gated_clk) begin
    if (reset)
      link_lse_valid <= 1'b0;
    else
      link_lse_valid <= announce_now;
  end

  always_ff @(posedge gated_clk) begin
    if (announce_now)
      link_lse_token <= tag_token[TAG_STAGES-2];
  end

`ifndef SYNTHESIS
  // The delay lines above assume these latencies of the function units.
  always_ff @(posedge gated_clk) begin
    if (!reset && fold_valid[AT_FMA] && !exp2_done)
      $error("merge_unit: exp2_unit latency differs from EXP2_LATENCY");
    if (!reset && fold_valid[AT_LOG2] && !fma_done)
      $error("merge_unit: fp32_fma latency differs from FMA_LATENCY");
    if (!reset && fold_valid[AT_ADD] && tag_at_add[35] && !log2_done)
      $error("merge_unit: log2_unit latency differs from LOG2_LATENCY");
    if (!reset && link_lse_valid != lse_write)
      $error("merge_unit: LSE report out of step with the write");
    if (!reset && lse_write && link_lse_token != write_token)
      $error("merge_unit: LSE report names token %0d, write is of %0d", link_lse_token, write_token);
    if (!reset && fold_valid[AT_SUM] && tag_at_write[35] && !add_done)
      $error("merge_unit: fp32_add latency differs from ADD_LATENCY");
  end
`endif

endmodule
