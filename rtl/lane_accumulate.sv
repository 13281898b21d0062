// FP32 accumulate loop of four interleaved tokens: align, add, normalize and round, one rounding a step.
module lane_accumulate (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  input  logic [1:0]  early_token,
  input  logic        early_first_word,
  input  logic        early_first_slice,

  input  logic        in_valid,
  input  logic [1:0]  in_token,
  input  logic        in_last_word,
  input  logic        in_nan,
  input  logic        in_zero,
  input  logic        in_sign,
  input  logic [33:0] in_significand,
  input  logic [9:0]  in_exponent,

  input  logic        prefetch_valid,
  input  logic [1:0]  prefetch_token,
  input  logic [31:0] prefetch_value,

  output logic        result_valid,
  output logic [1:0]  result_token,
  output logic [31:0] result_value
);

  localparam logic [31:0] CANONICAL_NAN = 32'h7FC0_0000;

  // Places a significand in the 37-bit window below the carry bit, shifted right by
  // distance, with the bits that fall out collected in bit 0.
  function automatic logic [36:0] window(input logic [33:0] significand, input logic [10:0] distance);
    logic [5:0]  amount;
    logic [68:0] spread;
    amount = distance[10:6] != 5'd0 ? 6'd63 : distance[5:0];
    spread = {significand, 35'd0} >> amount;
    return {1'b0, spread[68:34], |spread[33:0]};
  endfunction

  // START VALUES
  logic [3:0][31:0] prefetch_q;

  logic prefetch_clk;

  clock_gate u_prefetch_gate (
    .clk         (clk),
    .enable      (prefetch_valid),
    .test_enable (scan_en),
    .gated_clk   (prefetch_clk)
  );

  always_ff @(posedge prefetch_clk) begin
    if (prefetch_valid)
      prefetch_q[prefetch_token] <= prefetch_value;
  end

  // TOKEN ACCUMULATORS
  // Each token's sum comes back from the round stage straight into its own register,
  // so the next step of that token reads it however long the stream has paused.
  logic [3:0][31:0] acc_q;
  logic [31:0]      rounded_value;
  logic             round_valid_q;
  logic [1:0]       round_token_q;

  // Four tokens take turns, so each accumulator loads at most one cycle in four and
  // has a gate of its own. Its load is decoded a stage early, as a register.
  logic [3:0] acc_load_q;

  for (genvar j = 0; j < 4; j++) begin : g_acc
    logic acc_clk;

    clock_gate u_acc_gate (
      .clk         (clk),
      .enable      (acc_load_q[j]),
      .test_enable (scan_en),
      .gated_clk   (acc_clk)
    );

    always_ff @(posedge acc_clk) begin
      if (acc_load_q[j])
        acc_q[j] <= rounded_value;
    end
  end

  // ALIGN
  // The source of the running sum (a token's accumulator, its start value, or +0.0
  // when neither select is set) is decoded a cycle early, so that the selects come
  // straight from flops into the loop's first stage.
  logic [3:0]  from_acc_q;
  logic [3:0]  from_prefetch_q;

  always_ff @(posedge clk) begin
    for (int j = 0; j < 4; j++) begin
      from_acc_q[j]      <= !early_first_word && early_token == 2'(j);
      from_prefetch_q[j] <= early_first_word && !early_first_slice && early_token == 2'(j);
    end
  end

  logic [31:0] acc;
  logic [7:0]  acc_field;
  logic        acc_zero;
  logic        acc_nan;
  logic [33:0] acc_significand;
  logic [10:0] acc_exponent;
  logic [10:0] step_exponent;
  logic [10:0] acc_over_step;
  logic [10:0] step_over_acc;
  logic        acc_big;

  always_comb begin
    acc = 32'd0;
    for (int j = 0; j < 4; j++)
      acc = acc | (from_acc_q[j] ? acc_q[j] : 32'd0) | (from_prefetch_q[j] ? prefetch_q[j] : 32'd0);
  end

  assign acc_field       = acc[30:23];
  assign acc_zero        = acc_field == 8'd0;
  assign acc_nan         = acc_field == 8'hFF;
  assign acc_significand = {1'b1, acc[22:0], 10'd0};
  assign acc_exponent    = {3'd0, acc_field};
  assign step_exponent   = {in_exponent[9], in_exponent};
  assign acc_over_step   = acc_exponent - step_exponent;
  assign step_over_acc   = step_exponent - acc_exponent;
  assign acc_big         = in_zero || (!acc_zero && !acc_over_step[10]);

  logic        align_valid_q;
  logic [1:0]  align_token_q;
  logic        align_last_q;
  logic        align_nan_q;
  logic [36:0] big_q;
  logic [36:0] small_q;
  logic        big_sign_q;
  logic        small_sign_q;
  logic [10:0] align_exponent_q;

  always_ff @(posedge clk) begin
    if (reset)
      align_valid_q <= 1'b0;
    else
      align_valid_q <= in_valid;
  end

  always_ff @(posedge clk) begin
    align_token_q <= in_token;
    align_last_q  <= in_last_word;
    align_nan_q   <= in_nan || acc_nan;
    if (acc_big) begin
      big_q            <= acc_zero ? 37'd0 : {1'b0, acc_significand, 2'd0};
      small_q          <= in_zero ? 37'd0 : window(in_significand, acc_over_step);
      big_sign_q       <= acc[31];
      small_sign_q     <= in_sign;
      align_exponent_q <= acc_exponent;
    end else begin
      big_q            <= {1'b0, in_significand, 2'd0};
      small_q          <= acc_zero ? 37'd0 : window(acc_significand, step_over_acc);
      big_sign_q       <= in_sign;
      small_sign_q     <= acc[31];
      align_exponent_q <= step_exponent;
    end
  end

  // ADD
  // Only equal exponents can make the difference negative, and then no bits were
  // shifted out, so the reversed difference is exact.
  logic [36:0] total;
  logic [37:0] difference;
  logic [36:0] reversed;
  logic        subtract;

  assign total      = big_q + small_q;
  assign difference = {1'b0, big_q} - {1'b0, small_q};
  assign reversed   = small_q - big_q;
  assign subtract   = big_sign_q ^ small_sign_q;

  logic        add_valid_q;
  logic [1:0]  add_token_q;
  logic        add_last_q;
  logic        add_nan_q;
  logic [36:0] add_q;
  logic        add_sign_q;
  logic [10:0] add_exponent_q;

  always_ff @(posedge clk) begin
    if (reset)
      add_valid_q <= 1'b0;
    else
      add_valid_q <= align_valid_q;
  end

  always_ff @(posedge clk) begin
    add_token_q    <= align_token_q;
    add_last_q     <= align_last_q;
    add_nan_q      <= align_nan_q;
    add_exponent_q <= align_exponent_q;
    if (!subtract) begin
      add_q      <= total;
      add_sign_q <= big_sign_q;
    end else if (difference[37]) begin
      add_q      <= reversed;
      add_sign_q <= small_sign_q;
    end else begin
      add_q      <= difference[36:0];
      add_sign_q <= big_sign_q;
    end
  end

  // NORMALIZE
  logic [5:0]  leading_zeros;
  logic [36:0] normalized;

  always_comb begin
    leading_zeros = 6'd37;
    for (int b = 0; b < 37; b++)
      if (add_q[b])
        leading_zeros = 6'(36 - b);
  end

  assign normalized = add_q << leading_zeros;

  logic        round_last_q;
  logic        round_nan_q;
  logic        round_zero_q;
  logic        round_sign_q;
  logic [25:0] round_q;
  logic [10:0] round_exponent_q;

  logic result_load_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      round_valid_q <= 1'b0;
      acc_load_q    <= '0;
      result_load_q <= 1'b0;
    end else begin
      round_valid_q <= add_valid_q;
      for (int j = 0; j < 4; j++)
        acc_load_q[j] <= add_valid_q && add_token_q == 2'(j);
      result_load_q <= add_valid_q && add_last_q;
    end
  end

  always_ff @(posedge clk) begin
    round_token_q    <= add_token_q;
    round_last_q     <= add_last_q;
    round_nan_q      <= add_nan_q;
    round_zero_q     <= add_q == 37'd0;
    round_sign_q     <= add_sign_q;
    round_q          <= {normalized[36:13], normalized[12], |normalized[11:0]};
    round_exponent_q <= add_exponent_q + 11'd1 - {5'd0, leading_zeros};
  end

  // ROUND
  logic        round_up;
  logic [24:0] incremented;
  logic        carry;
  logic [10:0] final_exponent;

  assign round_up       = round_q[1] && (round_q[0] || round_q[2]);
  assign incremented    = {1'b0, round_q[25:2]} + 25'(round_up);
  assign carry          = incremented[24];
  assign final_exponent = round_exponent_q + 11'(carry);

  always_comb begin
    if (round_nan_q)
      rounded_value = CANONICAL_NAN;
    else if (round_zero_q)
      rounded_value = 32'd0;
    else if (!final_exponent[10] && final_exponent > 11'd254)
      rounded_value = CANONICAL_NAN;
    else if (final_exponent[10] || final_exponent == 11'd0)
      rounded_value = 32'd0;
    else
      rounded_value = {round_sign_q, final_exponent[7:0], carry ? 23'd0 : incremented[22:0]};
  end

  // RESULT
  logic        result_valid_q;
  logic [1:0]  result_token_q;
  logic [31:0] result_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      result_valid_q <= 1'b0;
      result_token_q <= 2'd0;
    end else begin
      result_valid_q <= round_valid_q && round_last_q;
      if (round_valid_q && round_last_q)
        result_token_q <= round_token_q;
    end
  end

  logic result_clk;

  clock_gate u_result_gate (
    .clk         (clk),
    .enable      (result_load_q),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    if (result_load_q)
      result_q <= rounded_value;
  end

  assign result_valid = result_valid_q;
  assign result_token = result_token_q;
  assign result_value = result_q;

endmodule
