// Per-token running max and sum of exponentials over the forward pass, kept in the statistics banks.
module statistics_unit #(
  parameter int LANES        = 8,
  parameter int EXP2_LATENCY = 13,
  parameter int ADD_LATENCY  = 3,
  parameter int FMA_LATENCY  = 4
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         clock_enable,

  input  logic         row_valid,
  output logic         row_ready,
  input  logic [7:0]   row_token,
  input  logic [16:0]  row_label,
  input  logic [255:0] row_logits,
  input  logic         row_gradient,
  input  logic [11:0]  row_group,
  input  logic         row_group_last,
  input  logic         row_pass_last,

  input  logic [16:0]  cfg_shard_base,
  input  logic [3:0]   cfg_last_lanes,
  input  logic         bank_sel,
  output logic         pass_done,

  input  logic         merge_bank_ce,
  input  logic         merge_bank_we,
  input  logic [7:0]   merge_bank_addr,
  input  logic [127:0] merge_bank_wdata,
  input  logic         gradient_bank_ce,
  input  logic [7:0]   gradient_bank_addr,
  output logic [127:0] exchange_bank_rdata,

  input  logic         gradient_exp2_valid,
  input  logic [31:0]  gradient_exp2_a,
  input  logic [31:0]  gradient_exp2_b,
  output logic         gradient_exp2_done,
  output logic [31:0]  gradient_exp2_result
);

  // Schedule of one token, in cycles after the row is taken. Lane l starts its exp2 at
  // AT_LANE + l * ADD_LATENCY, so each result meets the adder as the previous sum leaves it.
  localparam int AT_READ   = 0;
  localparam int AT_OLD    = 1;
  localparam int AT_MAX    = 3;
  localparam int AT_LANE   = 4;
  localparam int AT_SCALE  = 5;
  localparam int AT_SCALED = AT_SCALE + 1 + EXP2_LATENCY;
  localparam int AT_SUM    = AT_LANE + 1 + EXP2_LATENCY + ADD_LATENCY * LANES;
  localparam int AT_WRITE  = AT_SUM + FMA_LATENCY;
  localparam int STEP_BITS = $clog2(AT_WRITE + 2);

  localparam logic [31:0] MINUS_256 = 32'hC3800000;

  // CLOCK GATE
  // The registers run only in a pass. The banks stay on the free clock, because
  // the exchange reads and writes them between passes.
  logic gated_clk;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (reset || clock_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // ROW CAPTURE
  logic                 busy;
  logic [STEP_BITS-1:0] step;
  logic                 accept;
  logic [31:0]          logit [LANES];
  logic [7:0]           token;
  logic [16:0]          label;
  logic [11:0]          group;
  logic                 first_group;
  logic                 pass_last;
  logic [LANES-1:0]     row_lane_enable;
  logic [LANES-1:0]     lane_enable;

  assign row_ready = !busy && !row_gradient;
  assign accept    = row_valid && row_ready;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      busy      <= 1'b0;
      step      <= '0;
      pass_done <= 1'b0;
    end else begin
      pass_done <= busy && (step == STEP_BITS'(AT_WRITE)) && pass_last;
      if (accept) begin
        busy <= 1'b1;
        step <= '0;
      end else if (busy) begin
        step <= step + 1'b1;
        if (step == STEP_BITS'(AT_WRITE))
          busy <= 1'b0;
      end
    end
  end

  // Lanes of the last group at or beyond LAST_LANES hold no column.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++)
      row_lane_enable[lane] = !row_group_last || 4'(lane) < cfg_last_lanes;
  end

  // An empty lane takes lane 0's logit, so the max tree gives the real lanes' maximum.
  always_ff @(posedge gated_clk) begin
    if (accept) begin
      for (int lane = 0; lane < LANES; lane++)
        logit[lane] <= row_lane_enable[lane] ? row_logits[32*lane +: 32] : row_logits[31:0];
      lane_enable <= row_lane_enable;
      token       <= row_token;
      label       <= row_label;
      group       <= row_group;
      first_group <= (row_group == '0);
      pass_last   <= row_pass_last;
    end
  end

  // BANKS
  logic         accumulate_ce;
  logic         accumulate_we;
  logic [127:0] accumulate_wdata;
  logic [127:0] accumulate_rdata;

  assign accumulate_ce = busy && (step == STEP_BITS'(AT_READ) || step == STEP_BITS'(AT_WRITE));
  assign accumulate_we = busy && (step == STEP_BITS'(AT_WRITE));

  statistics_banks u_banks (
    .clk              (clk),
    .bank_sel         (bank_sel),
    .accumulate_ce    (accumulate_ce),
    .accumulate_we    (accumulate_we),
    .accumulate_addr  (token),
    .accumulate_wdata (accumulate_wdata),
    .accumulate_rdata (accumulate_rdata),
    .exchange_ce      (merge_bank_ce || gradient_bank_ce),
    .exchange_we      (merge_bank_ce && merge_bank_we),
    .exchange_addr    (merge_bank_ce ? merge_bank_addr : gradient_bank_addr),
    .exchange_wdata   (merge_bank_wdata),
    .exchange_rdata   (exchange_bank_rdata)
  );

  logic [31:0] old_max;
  logic [31:0] old_sum;
  logic [31:0] old_label;

  always_ff @(posedge gated_clk) begin
    if (busy && step == STEP_BITS'(AT_OLD)) begin
      old_max   <= accumulate_rdata[31:0];
      old_sum   <= accumulate_rdata[63:32];
      old_label <= accumulate_rdata[95:64];
    end
  end

  // LABEL LOGIT
  logic [18:0] group_base;
  logic [18:0] label_offset;
  logic        label_here;
  logic [31:0] label_logit;

  always_ff @(posedge gated_clk) begin
    group_base   <= 19'(cfg_shard_base) + 19'(group) * 19'(LANES);
    label_offset <= 19'(label) - group_base;
  end

  assign label_here = (label_offset < 19'(LANES));

  always_comb begin
    label_logit = first_group ? 32'd0 : old_label;
    for (int lane = 0; lane < LANES; lane++) begin
      if (label_here && label_offset[2:0] == 3'(lane) && lane_enable[lane])
        label_logit = logit[lane];
    end
  end

  // MAX TREE
  function automatic logic is_nan(input logic [31:0] value);
    return &value[30:23];
  endfunction

  function automatic logic is_zero(input logic [31:0] value);
    return ~|value[30:23];
  endfunction

  // Larger of two values, NaN if either is NaN, +0 for a zero result; ties keep a.
  function automatic logic [31:0] fp32_max(input logic [31:0] a, input logic [31:0] b);
    logic a_negative;
    logic b_negative;
    logic [30:0] a_magnitude;
    logic [30:0] b_magnitude;
    logic a_wins;
    a_negative  = a[31] && !is_zero(a);
    b_negative  = b[31] && !is_zero(b);
    a_magnitude = is_zero(a) ? 31'd0 : a[30:0];
    b_magnitude = is_zero(b) ? 31'd0 : b[30:0];
    if (a_negative != b_negative)
      a_wins = b_negative;
    else if (a_negative)
      a_wins = a_magnitude <= b_magnitude;
    else
      a_wins = a_magnitude >= b_magnitude;
    if (is_nan(a) || is_nan(b))
      return 32'h7FC00000;
    else if (a_wins)
      return is_zero(a) ? 32'd0 : a;
    else
      return is_zero(b) ? 32'd0 : b;
  endfunction

  logic [31:0] level1 [4];
  logic [31:0] level2 [2];
  logic [31:0] group_max;
  logic [31:0] running_max;

  // Lanes beyond LANES are left out of the tree (LANES is 4 to 8).
  always_ff @(posedge gated_clk) begin
    for (int pair = 0; pair < 4; pair++) begin
      if (2 * pair + 1 < LANES)
        level1[pair] <= fp32_max(logit[2 * pair], logit[2 * pair + 1]);
      else if (2 * pair < LANES)
        level1[pair] <= logit[2 * pair];
    end
    level2[0] <= fp32_max(level1[0], level1[1]);
    if (LANES > 6)
      level2[1] <= fp32_max(level1[2], level1[3]);
    else
      level2[1] <= level1[2];
    if (LANES > 4)
      group_max <= fp32_max(level2[0], level2[1]);
    else
      group_max <= level2[0];
    if (busy && step == STEP_BITS'(AT_MAX))
      running_max <= first_group ? group_max : fp32_max(old_max, group_max);
  end

  // SHARED EXP2
  logic                  exp2_request;
  logic [31:0]           exp2_request_a;
  logic [31:0]           exp2_request_b;
  logic                  exp2_valid;
  logic [31:0]           exp2_a;
  logic [31:0]           exp2_b;
  logic                  exp2_done;
  logic [31:0]           exp2_result;
  logic [EXP2_LATENCY+1:1] gradient_owner;
  logic [2:0]            lane_index;
  logic                  lane_step;
  logic                  lane_empty;

  // Lane l asks at AT_LANE + l * ADD_LATENCY: find l from the step.
  always_comb begin
    lane_step  = 1'b0;
    lane_index = '0;
    lane_empty = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (step == STEP_BITS'(AT_LANE + ADD_LATENCY * lane)) begin
        lane_step  = 1'b1;
        lane_index = 3'(lane);
        lane_empty = !lane_enable[lane];
      end
    end
  end

  // An empty lane asks for exp2(-256 - 0), which is +0.0, so its add leaves the sum as it is.
  assign exp2_request   = busy && (lane_step || (step == STEP_BITS'(AT_SCALE) && !first_group));
  assign exp2_request_a = lane_empty ? MINUS_256 : lane_step ? logit[lane_index] : old_max;
  assign exp2_request_b = lane_empty ? 32'd0 : running_max;

  // The forward and gradient passes never overlap, so the gradient unit's request only
  // meets an idle statistics unit.
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      exp2_valid     <= 1'b0;
      gradient_owner <= '0;
    end else begin
      exp2_valid     <= exp2_request || gradient_exp2_valid;
      gradient_owner <= (EXP2_LATENCY+1)'({gradient_owner, gradient_exp2_valid});
    end
  end

  always_ff @(posedge gated_clk) begin
    exp2_a <= gradient_exp2_valid ? gradient_exp2_a : exp2_request_a;
    exp2_b <= gradient_exp2_valid ? gradient_exp2_b : exp2_request_b;
  end

  exp2_unit u_exp2 (
    .clk        (gated_clk),
    .reset      (reset),
    .in_valid   (exp2_valid),
    .in_a       (exp2_a),
    .in_b       (exp2_b),
    .out_valid  (exp2_done),
    .out_result (exp2_result)
  );

  assign gradient_exp2_done   = gradient_owner[EXP2_LATENCY+1] && exp2_done;
  assign gradient_exp2_result = exp2_result;

  // LANE SUM
  logic        add_step;
  logic        add_first;
  logic        add_done;
  logic [31:0] add_sum;
  logic [31:0] lane_sum;
  logic [31:0] scale;

  always_comb begin
    add_step  = 1'b0;
    add_first = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (step == STEP_BITS'(AT_LANE + ADD_LATENCY * lane + 1 + EXP2_LATENCY)) begin
        add_step  = 1'b1;
        add_first = (lane == 0);
      end
    end
  end

  fp32_add u_add (
    .clk       (gated_clk),
    .reset     (reset),
    .in_valid  (busy && add_step),
    .in_a      (add_first ? 32'd0 : add_sum),
    .in_b      (exp2_result),
    .out_valid (add_done),
    .out_sum   (add_sum)
  );

  always_ff @(posedge gated_clk) begin
    if (busy && step == STEP_BITS'(AT_SCALED))
      scale <= exp2_result;
    if (busy && step == STEP_BITS'(AT_SUM))
      lane_sum <= add_sum;
  end

  // ONLINE MERGE
  logic        fma_done;
  logic [31:0] merged_sum;

  fp32_fma u_fma (
    .clk        (gated_clk),
    .reset      (reset),
    .in_valid   (busy && step == STEP_BITS'(AT_SUM) && !first_group),
    .in_addend  (add_sum),
    .in_mul_a   (old_sum),
    .in_mul_b   (scale),
    .out_valid  (fma_done),
    .out_result (merged_sum)
  );

  assign accumulate_wdata = {32'd0, label_logit, first_group ? lane_sum : merged_sum, running_max};

`ifndef SYNTHESIS
  always_ff @(posedge gated_clk) begin
    if (!reset && busy && step == STEP_BITS'(AT_SUM) && !add_done)
      $error("statistics_unit: function unit latencies differ from the parameters");
    if (!reset && busy && step == STEP_BITS'(AT_WRITE) && !first_group && !fma_done)
      $error("statistics_unit: fp32_fma latency differs from FMA_LATENCY");
    if (!reset && exp2_request && gradient_exp2_valid)
      $error("statistics_unit: exp2 requests of both passes in one cycle");
  end
`endif

endmodule
