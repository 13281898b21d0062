// One vocabulary column: its weight banks, four BF16 multipliers and the FP32 accumulate loop.
module lane (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  input  logic        bcast_valid,
  input  logic [63:0] bcast_data,
  input  logic [1:0]  bcast_token,
  input  logic [7:0]  bcast_word,
  input  logic        bcast_first_slice,
  input  logic        wbank_read_sel,

  input  logic        fill_valid,
  input  logic        fill_bank,
  input  logic [7:0]  fill_addr,
  input  logic [63:0] fill_data,

  input  logic        prefetch_valid,
  input  logic [1:0]  prefetch_token,
  input  logic [31:0] prefetch_value,

  output logic        result_valid,
  output logic [1:0]  result_token,
  output logic [31:0] result_value
);

  // Beat tag {token, first word, last word, first slice}
  localparam int TAG_BITS = 5;

  // BROADCAST REGISTERS
  logic        beat_valid_q;
  logic [63:0] data_q;
  logic [1:0]  token_q;
  logic [7:0]  word_q;
  logic        first_slice_q;
  logic        read_bank_q;

  always_ff @(posedge clk) begin
    if (reset)
      beat_valid_q <= 1'b0;
    else
      beat_valid_q <= bcast_valid;
  end

  always_ff @(posedge clk) begin
    data_q        <= bcast_data;
    token_q       <= bcast_token;
    word_q        <= bcast_word;
    first_slice_q <= bcast_first_slice;
    read_bank_q   <= wbank_read_sel;
  end

  // FILL REGISTERS
  logic        fill_valid_q;
  logic        fill_bank_q;
  logic [7:0]  fill_addr_q;
  logic [63:0] fill_data_q;

  always_ff @(posedge clk) begin
    if (reset)
      fill_valid_q <= 1'b0;
    else
      fill_valid_q <= fill_valid;
  end

  // A lane takes a fill word at most one cycle in five, so the fill registers load
  // only on the lane's own words.
  logic fill_clk;

  clock_gate u_fill_gate (
    .clk         (clk),
    .enable      (fill_valid),
    .test_enable (scan_en),
    .gated_clk   (fill_clk)
  );

  always_ff @(posedge fill_clk) begin
    fill_bank_q <= fill_bank;
    fill_addr_q <= fill_addr;
    fill_data_q <= fill_data;
  end

  // WEIGHT BANKS
  // A read and a fill of the same bank in one cycle break the fill rule of the
  // interface; the read keeps the port so that the running slice stays right.
  logic        read_word;
  logic [1:0]  bank_read;
  logic [1:0]  bank_write;
  logic [63:0] bank_data [2];

  assign read_word = beat_valid_q && token_q == 2'd0;

  for (genvar b = 0; b < 2; b++) begin : g_bank
    assign bank_read[b]  = read_word && read_bank_q == 1'(b);
    assign bank_write[b] = fill_valid_q && fill_bank_q == 1'(b) && !bank_read[b];
  end

  sram_256x64 u_bank0 (
    .clk        (clk),
    .enable     (bank_read[0] || bank_write[0]),
    .write      (bank_write[0]),
    .address    (bank_read[0] ? word_q : fill_addr_q),
    .write_data (fill_data_q),
    .read_data  (bank_data[0])
  );

  sram_256x64 u_bank1 (
    .clk        (clk),
    .enable     (bank_read[1] || bank_write[1]),
    .write      (bank_write[1]),
    .address    (bank_read[1] ? word_q : fill_addr_q),
    .write_data (fill_data_q),
    .read_data  (bank_data[1])
  );

  // WEIGHT REGISTER
  // Read data is valid only in the cycle after the read, so it is captured then and
  // held for the other three tokens of the word.
  logic        read_pending_q;
  logic        pending_bank_q;
  logic [63:0] weight_q;

  always_ff @(posedge clk) begin
    if (reset)
      read_pending_q <= 1'b0;
    else
      read_pending_q <= read_word;
  end

  logic weight_clk;

  clock_gate u_weight_gate (
    .clk         (clk),
    .enable      (read_pending_q),
    .test_enable (scan_en),
    .gated_clk   (weight_clk)
  );

  always_ff @(posedge clk) begin
    pending_bank_q <= read_bank_q;
  end

  always_ff @(posedge weight_clk) begin
    if (read_pending_q)
      weight_q <= bank_data[pending_bank_q];
  end

  // HIDDEN DELAY
  // Two stages match the hidden beat to the weight read.
  logic                delay_valid_q;
  logic                hidden_valid_q;
  logic [63:0]         hidden_delay_q;
  logic [63:0]         hidden_q;
  logic [TAG_BITS-1:0] delay_tag_q;
  logic [TAG_BITS-1:0] hidden_tag_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      delay_valid_q  <= 1'b0;
      hidden_valid_q <= 1'b0;
    end else begin
      delay_valid_q  <= beat_valid_q;
      hidden_valid_q <= delay_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    hidden_delay_q <= data_q;
    hidden_q       <= hidden_delay_q;
    delay_tag_q    <= {token_q, word_q == 8'd0, word_q == 8'd255, first_slice_q};
    hidden_tag_q   <= delay_tag_q;
  end

  // DOT STEP
  logic                product_valid;
  logic [TAG_BITS-1:0] product_tag;
  logic [3:0][15:0]    product;
  logic [3:0]          product_sign;
  logic [3:0][5:0]     product_shift;
  logic [8:0]          product_exponent;
  logic                product_nan;

  lane_multiply #(.TAG_BITS(TAG_BITS)) u_multiply (
    .clk          (clk),
    .reset        (reset),
    .in_valid     (hidden_valid_q),
    .in_tag       (hidden_tag_q),
    .in_hidden    (hidden_q),
    .in_weight    (weight_q),
    .out_valid    (product_valid),
    .out_tag      (product_tag),
    .out_product  (product),
    .out_sign     (product_sign),
    .out_shift    (product_shift),
    .out_exponent (product_exponent),
    .out_nan      (product_nan)
  );

  logic [TAG_BITS-1:0] early_tag;
  logic                step_valid;
  logic [TAG_BITS-1:0] step_tag;
  logic                step_nan;
  logic                step_zero;
  logic                step_sign;
  logic [33:0]         step_significand;
  logic [9:0]          step_exponent;

  lane_align_sum #(.TAG_BITS(TAG_BITS)) u_align_sum (
    .clk             (clk),
    .reset           (reset),
    .in_valid        (product_valid),
    .in_tag          (product_tag),
    .in_product      (product),
    .in_sign         (product_sign),
    .in_shift        (product_shift),
    .in_exponent     (product_exponent),
    .in_nan          (product_nan),
    .out_early_tag   (early_tag),
    .out_valid       (step_valid),
    .out_tag         (step_tag),
    .out_nan         (step_nan),
    .out_zero        (step_zero),
    .out_sign        (step_sign),
    .out_significand (step_significand),
    .out_exponent    (step_exponent)
  );

  // ACCUMULATE LOOP
  lane_accumulate u_accumulate (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .early_token       (early_tag[4:3]),
    .early_first_word  (early_tag[2]),
    .early_first_slice (early_tag[0]),
    .in_valid          (step_valid),
    .in_token          (step_tag[4:3]),
    .in_last_word      (step_tag[1]),
    .in_nan            (step_nan),
    .in_zero           (step_zero),
    .in_sign           (step_sign),
    .in_significand    (step_significand),
    .in_exponent       (step_exponent),
    .prefetch_valid    (prefetch_valid),
    .prefetch_token    (prefetch_token),
    .prefetch_value    (prefetch_value),
    .result_valid      (result_valid),
    .result_token      (result_token),
    .result_value      (result_value)
  );

endmodule
