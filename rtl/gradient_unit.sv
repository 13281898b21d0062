// Softmax-minus-one-hot gradients and per-token loss of the gradient pass.
module gradient_unit #(
  parameter int LANES       = 8,
  parameter int ADD_LATENCY = 3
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
  input  logic [11:0]  cfg_groups,
  input  logic [3:0]   cfg_last_lanes,
  output logic         pass_done,

  output logic         gradient_bank_ce,
  output logic [7:0]   gradient_bank_addr,
  input  logic [127:0] exchange_bank_rdata,

  output logic         gradient_exp2_valid,
  output logic [31:0]  gradient_exp2_a,
  output logic [31:0]  gradient_exp2_b,
  input  logic         gradient_exp2_done,
  input  logic [31:0]  gradient_exp2_result,

  output logic         grad_valid,
  input  logic         grad_ready,
  output logic [63:0]  grad_data,
  output logic         grad_last
);

  localparam int BEATS      = (LANES + 3) / 4;   // gradient beats a token
  localparam int FIFO_DEPTH = 8;
  localparam int AT_READ    = 0;
  localparam int AT_ROW     = 1;
  localparam int AT_LANE    = 2;                 // lane l asks for exp2 at AT_LANE + l
  localparam int AT_LOSS    = 2;

  localparam logic [31:0] MINUS_256 = 32'hC3800000;

  // CLOCK GATE
  // The unit runs only in a gradient pass, which ends with the transfer of its last
  // beat, so the port registers never hold a beat while the clock is stopped.
  logic gated_clk;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (reset || clock_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // ROW CAPTURE
  logic        busy;
  logic [4:0]  step;
  logic        accept;
  logic        fifo_room;
  logic [31:0] logit [LANES];
  logic [7:0]  token;
  logic [16:0] label;
  logic [11:0] group;
  logic        group_last;
  logic        pass_last;
  logic        token_finished;
  logic [LANES-1:0] lane_enable;

  assign row_ready = !busy && row_gradient && fifo_room;
  assign accept    = row_valid && row_ready;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      busy <= 1'b0;
      step <= '0;
    end else begin
      if (accept) begin
        busy <= 1'b1;
        step <= '0;
      end else if (busy) begin
        if (step != 5'h1F)
          step <= step + 5'd1;
        if (token_finished)
          busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (accept) begin
      for (int lane = 0; lane < LANES; lane++)
        logit[lane] <= row_logits[32*lane +: 32];
      token      <= row_token;
      label      <= row_label;
      group      <= row_group;
      group_last <= row_group_last;
      pass_last  <= row_pass_last;
      for (int lane = 0; lane < LANES; lane++)
        lane_enable[lane] <= !row_group_last || 4'(lane) < cfg_last_lanes;
    end
  end

  // LSE AND LABEL LOGIT
  logic [31:0] lse;
  logic [31:0] label_logit;

  assign gradient_bank_ce   = busy && (step == 5'(AT_READ));
  assign gradient_bank_addr = token;

  always_ff @(posedge gated_clk) begin
    if (busy && step == 5'(AT_ROW)) begin
      lse         <= exchange_bank_rdata[127:96];
      label_logit <= exchange_bank_rdata[95:64];
    end
  end

  // ONE-HOT AND SHARD RANGE
  logic [18:0] group_base;
  logic [18:0] label_offset;
  logic [18:0] shard_offset;
  logic [18:0] shard_columns;
  logic [18:0] group_lanes;
  logic        label_in_group;
  logic        label_in_shard;

  always_ff @(posedge gated_clk) begin
    group_base    <= 19'(cfg_shard_base) + 19'(group) * 19'(LANES);
    shard_columns <= 19'(cfg_groups) * 19'(LANES) - 19'(LANES) + 19'(cfg_last_lanes);
    label_offset  <= 19'(label) - group_base;
    shard_offset  <= 19'(label) - 19'(cfg_shard_base);
  end

  assign group_lanes    = group_last ? 19'(cfg_last_lanes) : 19'(LANES);
  assign label_in_group = label_offset < group_lanes;
  assign label_in_shard = shard_offset < shard_columns;

  // EXP2 REQUESTS
  logic [2:0] request_lane;

  assign request_lane = 3'(step - 5'(AT_LANE));

  always_ff @(posedge gated_clk) begin
    if (reset)
      gradient_exp2_valid <= 1'b0;
    else
      gradient_exp2_valid <= busy && step >= 5'(AT_LANE) && step < 5'(AT_LANE + LANES);
  end

  // Lane numbers past LANES - 1 hold the operand rather than read past the array. An
  // empty lane asks for exp2(-256 - 0), which is +0.0, so its gradient is +0.0.
  always_ff @(posedge gated_clk) begin
    gradient_exp2_b <= lse;
    for (int lane = 0; lane < LANES; lane++) begin
      if (request_lane == 3'(lane)) begin
        gradient_exp2_a <= lane_enable[lane] ? logit[lane] : MINUS_256;
        if (!lane_enable[lane])
          gradient_exp2_b <= 32'd0;
      end
    end
  end

  // GRADIENTS
  localparam int ROUND_LATENCY = 4;

  logic [2:0]               result_lane;
  logic [ROUND_LATENCY:1]   round_valid;
  logic [2:0]               round_lane [ROUND_LATENCY:1];
  logic                     onehot;
  logic [15:0]              gradient;

  assign onehot = label_in_group && (label_offset[2:0] == result_lane);

  always_ff @(posedge gated_clk) begin
    if (reset || accept)
      result_lane <= '0;
    else if (gradient_exp2_done)
      result_lane <= result_lane + 3'd1;
  end

  gradient_round u_round (
    .clk            (gated_clk),
    .in_probability (gradient_exp2_result),
    .in_onehot      (onehot),
    .out_gradient   (gradient)
  );

  always_ff @(posedge gated_clk) begin
    if (reset)
      round_valid <= '0;
    else
      round_valid <= ROUND_LATENCY'({round_valid, gradient_exp2_done});
    round_lane[1] <= result_lane;
    for (int index = 2; index <= ROUND_LATENCY; index++)
      round_lane[index] <= round_lane[index-1];
  end

  // LOSS
  logic        loss_done;
  logic [31:0] loss_sum;
  logic [31:0] negated_label;
  logic [31:0] loss;

  // A zero label logit is negated to +0, so the adder sees the same operand as the model.
  assign negated_label = (~|label_logit[30:23]) ? 32'd0 : {!label_logit[31], label_logit[30:0]};

  fp32_add #(.LATENCY(ADD_LATENCY)) u_loss_add (
    .clk       (gated_clk),
    .reset     (reset),
    .in_valid  (busy && step == 5'(AT_LOSS)),
    .in_a      (lse),
    .in_b      (negated_label),
    .out_valid (loss_done),
    .out_sum   (loss_sum)
  );

  always_ff @(posedge gated_clk) begin
    if (loss_done)
      loss <= label_in_shard ? loss_sum : 32'd0;
  end

  // BEAT ASSEMBLY
  logic        lane_ready;
  logic [2:0]  lane;
  logic        beat_full;
  logic [63:0] beat;
  logic        loss_pending;
  logic        fifo_push;
  logic [64:0] fifo_push_data;

  assign lane_ready = round_valid[ROUND_LATENCY];
  assign lane       = round_lane[ROUND_LATENCY];
  assign beat_full  = lane_ready && (lane[1:0] == 2'd3 || lane == 3'(LANES - 1));

  always_ff @(posedge gated_clk) begin
    if (lane_ready) begin
      if (lane[1:0] == 2'd0)
        beat <= {48'd0, gradient};
      for (int slot = 1; slot < 4; slot++)
        if (lane[1:0] == 2'(slot))
          beat[16*slot +: 16] <= gradient;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (reset)
      loss_pending <= 1'b0;
    else if (beat_full && lane == 3'(LANES - 1) && group_last)
      loss_pending <= 1'b1;
    else if (loss_pending)
      loss_pending <= 1'b0;
  end

  // The loss beat follows the last gradient beat by one cycle, well after the loss add.
  always_comb begin
    fifo_push      = 1'b0;
    fifo_push_data = '0;
    if (loss_pending) begin
      fifo_push      = 1'b1;
      fifo_push_data = {pass_last, 24'd0, token, loss};
    end else if (beat_full) begin
      fifo_push = 1'b1;
      if (lane[1:0] != 2'd0)
        fifo_push_data = {1'b0, beat};
      for (int slot = 0; slot < 4; slot++)
        if (lane[1:0] == 2'(slot))
          fifo_push_data[16*slot +: 16] = gradient;
      fifo_push_data[64] = !group_last && pass_last && (lane == 3'(LANES - 1));
    end
  end

  assign token_finished = (beat_full && lane == 3'(LANES - 1) && !group_last) || loss_pending;

  // OUTPUT FIFO
  logic [64:0] fifo [FIFO_DEPTH];
  logic [2:0]  fifo_read;
  logic [2:0]  fifo_write;
  logic [3:0]  fifo_count;
  logic        fifo_pop;

  assign fifo_room = (4'(FIFO_DEPTH) - fifo_count) >= 4'(BEATS + 1);

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      fifo_read  <= '0;
      fifo_write <= '0;
      fifo_count <= '0;
    end else begin
      if (fifo_push)
        fifo_write <= fifo_write + 3'd1;
      if (fifo_pop)
        fifo_read <= fifo_read + 3'd1;
      fifo_count <= fifo_count + 4'(fifo_push) - 4'(fifo_pop);
    end
  end

  always_ff @(posedge gated_clk) begin
    if (fifo_push)
      fifo[fifo_write] <= fifo_push_data;
  end

  // GRADIENT PORT
  // The port registers hold a beat, with grad_valid high, until the edge at which
  // grad_ready is high. At that edge they load the FIFO's next beat, or grad_valid
  // falls when the FIFO is empty, so a beat can be taken at every edge. grad_ready
  // therefore reaches these registers and the FIFO's read side through the load
  // select; it is the one port input that does not go straight to a flop.
  logic load;

  assign load     = !grad_valid || grad_ready;
  assign fifo_pop = load && fifo_count != 4'd0;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      grad_valid <= 1'b0;
      pass_done  <= 1'b0;
    end else begin
      if (load)
        grad_valid <= fifo_count != 4'd0;
      pass_done <= grad_valid && grad_ready && grad_last;
    end
  end

  // grad_last is a control output, so it stays low between beats rather than follow
  // whatever an empty FIFO slot holds.
  always_ff @(posedge gated_clk) begin
    if (reset)
      grad_last <= 1'b0;
    else if (load)
      grad_last <= fifo_count != 4'd0 && fifo[fifo_read][64];
  end

  always_ff @(posedge gated_clk) begin
    if (fifo_pop)
      grad_data <= fifo[fifo_read][63:0];
  end

endmodule
