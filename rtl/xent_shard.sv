// Cross-entropy shard engine: lanes, logit buffer, statistics, merge and gradient units.
module xent_shard #(
  parameter int LANES = 5
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,

  input  logic        hid_valid,
  output logic        hid_ready,
  input  logic [63:0] hid_data,
  input  logic [16:0] hid_label,
  input  logic        hid_first,
  input  logic [3:0]  hid_pass,

  input  logic        wgt_valid,
  output logic        wgt_ready,
  input  logic [63:0] wgt_data,
  input  logic        wgt_first,
  input  logic [3:0]  wgt_pass,

  output logic        grad_valid,
  input  logic        grad_ready,
  output logic [63:0] grad_data,
  output logic        grad_last,

  output logic        link_tx_valid,
  output logic [71:0] link_tx_data,
  input  logic        link_tx_credit,
  input  logic        link_rx_valid,
  input  logic [71:0] link_rx_data,
  output logic        link_rx_credit,
  output logic        link_local_ready,
  input  logic        link_remote_ready,
  output logic        link_lse_valid,
  output logic [7:0]  link_lse_token,

  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [15:0] ring_out_data,

  input  logic        scan_en,
  input  logic [19:0] scan_in,
  output logic [19:0] scan_out
);

  // Scan chains are stitched in the layout flow.
  assign scan_out = 20'd0;

  // RESETS
  logic rst_n_sync;
  logic ring_rst_n_sync;
  logic reset;
  logic ring_reset;
  logic core_reset_in_ring;
  logic ring_reset_in_core;

  synchronizer u_reset_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (rst_n_sync)
  );

  synchronizer u_ring_reset_sync (
    .clk (ring_clk),
    .d   (ring_rst_n),
    .q   (ring_rst_n_sync)
  );

  assign reset      = !rst_n_sync;
  assign ring_reset = !ring_rst_n_sync;

  synchronizer u_core_reset_to_ring (
    .clk (ring_clk),
    .d   (reset),
    .q   (core_reset_in_ring)
  );

  synchronizer u_ring_reset_to_core (
    .clk (clk),
    .d   (ring_reset),
    .q   (ring_reset_in_core)
  );

  // REGISTER RING
  logic        access_request;
  logic        access_write;
  logic [7:0]  access_address;
  logic [31:0] access_write_data;
  logic        access_acknowledge;
  logic [31:0] access_read_data;

  ring_node u_ring_node (
    .ring_clk           (ring_clk),
    .ring_reset         (ring_reset),
    .core_reset         (core_reset_in_ring),
    .ring_in_valid      (ring_in_valid),
    .ring_in_data       (ring_in_data),
    .ring_out_valid     (ring_out_valid),
    .ring_out_data      (ring_out_data),
    .access_request     (access_request),
    .access_write       (access_write),
    .access_address     (access_address),
    .access_write_data  (access_write_data),
    .access_acknowledge (access_acknowledge),
    .access_read_data   (access_read_data)
  );

  logic        command_valid;
  logic [3:0]  command;
  logic [3:0]  command_pass;
  logic [31:0] status;
  logic [8:0]  reg_tokens;
  logic [7:0]  reg_slices;
  logic [11:0] reg_groups;
  logic [16:0] reg_shard_base;
  logic [3:0]  reg_last_lanes;

  register_file #(.LANES(LANES)) u_register_file (
    .clk                (clk),
    .reset              (reset),
    .ring_reset         (ring_reset_in_core),
    .access_request     (access_request),
    .access_write       (access_write),
    .access_address     (access_address),
    .access_write_data  (access_write_data),
    .access_acknowledge (access_acknowledge),
    .access_read_data   (access_read_data),
    .command_valid      (command_valid),
    .command            (command),
    .command_pass       (command_pass),
    .status             (status),
    .tokens             (reg_tokens),
    .slices             (reg_slices),
    .groups             (reg_groups),
    .shard_base         (reg_shard_base),
    .last_lanes         (reg_last_lanes)
  );

  // SEQUENCER
  logic        pass_armed;
  logic        pass_busy;
  logic        pass_gradient;
  logic [3:0]  pass_number;
  logic [8:0]  cfg_tokens;
  logic [7:0]  cfg_slices;
  logic [11:0] cfg_groups;
  logic [16:0] cfg_shard_base;
  logic [3:0]  cfg_last_lanes;
  logic        pass_start;
  logic        pass_input_done;
  logic        pass_done;
  logic        fill_done;
  logic        fill_done_bank;
  logic        slice_done;
  logic        slice_done_bank;
  logic [1:0]  weight_full;
  logic        bank_sel;
  logic [8:0]  exchange_tokens;
  logic        exchange_start;
  logic        exchange_active;
  logic        exchange_aborted;
  logic        exchange_done;
  logic        pass_clock_enable;
  logic        gradient_clock_enable;
  logic        exchange_clock_enable;

  sequencer u_sequencer (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .command_valid    (command_valid),
    .command          (command),
    .command_pass     (command_pass),
    .reg_tokens       (reg_tokens),
    .reg_slices       (reg_slices),
    .reg_groups       (reg_groups),
    .reg_shard_base   (reg_shard_base),
    .reg_last_lanes   (reg_last_lanes),
    .status           (status),
    .pass_armed       (pass_armed),
    .pass_busy        (pass_busy),
    .pass_gradient    (pass_gradient),
    .pass_number      (pass_number),
    .cfg_tokens       (cfg_tokens),
    .cfg_slices       (cfg_slices),
    .cfg_groups       (cfg_groups),
    .cfg_shard_base   (cfg_shard_base),
    .cfg_last_lanes   (cfg_last_lanes),
    .pass_start       (pass_start),
    .pass_input_done  (pass_input_done),
    .pass_done        (pass_done),
    .fill_done        (fill_done),
    .fill_done_bank   (fill_done_bank),
    .slice_done       (slice_done),
    .slice_done_bank  (slice_done_bank),
    .weight_full      (weight_full),
    .bank_sel         (bank_sel),
    .exchange_tokens  (exchange_tokens),
    .exchange_start   (exchange_start),
    .exchange_active  (exchange_active),
    .exchange_aborted (exchange_aborted),
    .exchange_done    (exchange_done),
    .pass_clock_enable     (pass_clock_enable),
    .gradient_clock_enable (gradient_clock_enable),
    .exchange_clock_enable (exchange_clock_enable)
  );

  // HIDDEN INGRESS
  logic        prefetch_request;
  logic [5:0]  prefetch_index;
  logic        prefetch_busy;
  logic        results_due;
  logic [5:0]  results_due_index;
  logic        results_due_streamed;
  logic        label_valid;
  logic [16:0] label_value;
  logic [2:0]  stream_consumed;
  logic        bcast_valid;
  logic [63:0] bcast_data;
  logic [1:0]  bcast_token;
  logic [7:0]  bcast_word;
  logic        bcast_first_slice;
  logic        bcast_bank;

  hidden_ingress u_hidden_ingress (
    .clk                (clk),
    .reset              (reset),
    .scan_en            (scan_en),
    .clock_enable       (pass_clock_enable),
    .hid_valid          (hid_valid),
    .hid_ready          (hid_ready),
    .hid_data           (hid_data),
    .hid_label          (hid_label),
    .hid_first          (hid_first),
    .hid_pass           (hid_pass),
    .pass_armed         (pass_armed),
    .pass_number        (pass_number),
    .pass_start         (pass_start),
    .pass_input_done    (pass_input_done),
    .cfg_tokens         (cfg_tokens),
    .cfg_slices         (cfg_slices),
    .cfg_groups         (cfg_groups),
    .weight_full        (weight_full),
    .slice_done         (slice_done),
    .slice_done_bank    (slice_done_bank),
    .stream_consumed    (stream_consumed),
    .prefetch_busy      (prefetch_busy),
    .prefetch_request   (prefetch_request),
    .prefetch_index     (prefetch_index),
    .results_due          (results_due),
    .results_due_index    (results_due_index),
    .results_due_streamed (results_due_streamed),
    .label_valid        (label_valid),
    .label_value        (label_value),
    .bcast_valid        (bcast_valid),
    .bcast_data         (bcast_data),
    .bcast_token        (bcast_token),
    .bcast_word         (bcast_word),
    .bcast_first_slice  (bcast_first_slice),
    .bcast_bank         (bcast_bank)
  );

  // WEIGHT LOADER
  logic [LANES-1:0] fill_valid;
  logic             fill_bank;
  logic [7:0]       fill_address;
  logic [63:0]      fill_data;

  weight_loader #(.LANES(LANES)) u_weight_loader (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .wgt_valid      (wgt_valid),
    .wgt_ready      (wgt_ready),
    .wgt_data       (wgt_data),
    .wgt_first      (wgt_first),
    .wgt_pass       (wgt_pass),
    .pass_armed     (pass_armed),
    .pass_number    (pass_number),
    .weight_full    (weight_full),
    .fill_done      (fill_done),
    .fill_done_bank (fill_done_bank),
    .fill_valid     (fill_valid),
    .fill_bank      (fill_bank),
    .fill_address   (fill_address),
    .fill_data      (fill_data)
  );

  // LANES
  // The lanes clock only for a pass, for fill words and for their reset. A fill word is
  // written into the macro one cycle after the lane takes it, so the gate stays open a cycle
  // longer.
  logic lane_fill_tail;
  logic lanes_enable;

  always_ff @(posedge clk) begin
    if (reset)
      lane_fill_tail <= 1'b0;
    else
      lane_fill_tail <= |fill_valid;
  end

  assign lanes_enable = reset || pass_busy || |fill_valid || lane_fill_tail;

  logic [LANES-1:0]    result_valid;
  logic [1:0]          result_token [LANES];
  logic [LANES*32-1:0] result_values;
  logic                prefetch_valid;
  logic [1:0]          prefetch_token;
  logic [255:0]        prefetch_row;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic lane_clk;

    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (lanes_enable),
      .test_enable (scan_en),
      .gated_clk   (lane_clk)
    );

    lane u_lane (
      .clk               (lane_clk),
      .reset             (reset),
      .scan_en           (scan_en),
      .bcast_valid       (bcast_valid),
      .bcast_data        (bcast_data),
      .bcast_token       (bcast_token),
      .bcast_word        (bcast_word),
      .bcast_first_slice (bcast_first_slice),
      .wbank_read_sel    (bcast_bank),
      .fill_valid        (fill_valid[l]),
      .fill_bank         (fill_bank),
      .fill_addr         (fill_address),
      .fill_data         (fill_data),
      .prefetch_valid    (prefetch_valid),
      .prefetch_token    (prefetch_token),
      .prefetch_value    (prefetch_row[32*l +: 32]),
      .result_valid      (result_valid[l]),
      .result_token      (result_token[l]),
      .result_value      (result_values[32*l +: 32])
    );
  end

  // LOGIT BUFFER
  logic         row_valid;
  logic         row_ready;
  logic [7:0]   row_token;
  logic [16:0]  row_label;
  logic [255:0] row_logits;
  logic         row_gradient;
  logic [11:0]  row_group;
  logic         row_group_last;
  logic         row_pass_last;

  // Every lane gives its result in the same cycle, so lane 0 qualifies the row.
  logit_buffer #(.LANES(LANES)) u_logit_buffer (
    .clk                (clk),
    .reset              (reset),
    .scan_en            (scan_en),
    .clock_enable       (pass_clock_enable),
    .cfg_tokens         (cfg_tokens),
    .cfg_groups         (cfg_groups),
    .pass_gradient      (pass_gradient),
    .prefetch_request   (prefetch_request),
    .prefetch_index     (prefetch_index),
    .prefetch_busy      (prefetch_busy),
    .results_due          (results_due),
    .results_due_index    (results_due_index),
    .results_due_streamed (results_due_streamed),
    .label_valid        (label_valid),
    .label_value        (label_value),
    .stream_consumed    (stream_consumed),
    .result_valid       (result_valid[0]),
    .result_token       (result_token[0]),
    .result_values      (result_values),
    .prefetch_valid     (prefetch_valid),
    .prefetch_token     (prefetch_token),
    .prefetch_row       (prefetch_row),
    .row_valid          (row_valid),
    .row_ready          (row_ready),
    .row_token          (row_token),
    .row_label          (row_label),
    .row_logits         (row_logits),
    .row_gradient       (row_gradient),
    .row_group          (row_group),
    .row_group_last     (row_group_last),
    .row_pass_last      (row_pass_last)
  );

  // EAST UNITS
  logic         statistics_row_ready;
  logic         gradient_row_ready;
  logic         statistics_pass_done;
  logic         gradient_pass_done;
  logic         merge_bank_ce;
  logic         merge_bank_we;
  logic [7:0]   merge_bank_addr;
  logic [127:0] merge_bank_wdata;
  logic         gradient_bank_ce;
  logic [7:0]   gradient_bank_addr;
  logic [127:0] exchange_bank_rdata;
  logic         gradient_exp2_valid;
  logic [31:0]  gradient_exp2_a;
  logic [31:0]  gradient_exp2_b;
  logic         gradient_exp2_done;
  logic [31:0]  gradient_exp2_result;

  assign row_ready = statistics_row_ready || gradient_row_ready;
  assign pass_done = statistics_pass_done || gradient_pass_done;

  statistics_unit #(.LANES(LANES)) u_statistics_unit (
    .clk                  (clk),
    .reset                (reset),
    .scan_en              (scan_en),
    .clock_enable         (pass_clock_enable),
    .row_valid            (row_valid),
    .row_ready            (statistics_row_ready),
    .row_token            (row_token),
    .row_label            (row_label),
    .row_logits           (row_logits),
    .row_gradient         (row_gradient),
    .row_group            (row_group),
    .row_group_last       (row_group_last),
    .row_pass_last        (row_pass_last),
    .cfg_shard_base       (cfg_shard_base),
    .cfg_last_lanes       (cfg_last_lanes),
    .bank_sel             (bank_sel),
    .pass_done            (statistics_pass_done),
    .merge_bank_ce        (merge_bank_ce),
    .merge_bank_we        (merge_bank_we),
    .merge_bank_addr      (merge_bank_addr),
    .merge_bank_wdata     (merge_bank_wdata),
    .gradient_bank_ce     (gradient_bank_ce),
    .gradient_bank_addr   (gradient_bank_addr),
    .exchange_bank_rdata  (exchange_bank_rdata),
    .gradient_exp2_valid  (gradient_exp2_valid),
    .gradient_exp2_a      (gradient_exp2_a),
    .gradient_exp2_b      (gradient_exp2_b),
    .gradient_exp2_done   (gradient_exp2_done),
    .gradient_exp2_result (gradient_exp2_result)
  );

  gradient_unit #(.LANES(LANES)) u_gradient_unit (
    .clk                  (clk),
    .reset                (reset),
    .scan_en              (scan_en),
    .clock_enable         (gradient_clock_enable),
    .row_valid            (row_valid),
    .row_ready            (gradient_row_ready),
    .row_token            (row_token),
    .row_label            (row_label),
    .row_logits           (row_logits),
    .row_gradient         (row_gradient),
    .row_group            (row_group),
    .row_group_last       (row_group_last),
    .row_pass_last        (row_pass_last),
    .cfg_shard_base       (cfg_shard_base),
    .cfg_groups           (cfg_groups),
    .cfg_last_lanes       (cfg_last_lanes),
    .pass_done            (gradient_pass_done),
    .gradient_bank_ce     (gradient_bank_ce),
    .gradient_bank_addr   (gradient_bank_addr),
    .exchange_bank_rdata  (exchange_bank_rdata),
    .gradient_exp2_valid  (gradient_exp2_valid),
    .gradient_exp2_a      (gradient_exp2_a),
    .gradient_exp2_b      (gradient_exp2_b),
    .gradient_exp2_done   (gradient_exp2_done),
    .gradient_exp2_result (gradient_exp2_result),
    .grad_valid           (grad_valid),
    .grad_ready           (grad_ready),
    .grad_data            (grad_data),
    .grad_last            (grad_last)
  );

  merge_unit u_merge_unit (
    .clk                    (clk),
    .reset                  (reset),
    .scan_en                (scan_en),
    .clock_enable           (exchange_clock_enable),
    .cfg_tokens             (exchange_tokens),
    .exchange_start         (exchange_start),
    .exchange_active        (exchange_active),
    .exchange_done_pulse    (exchange_done),
    .exchange_aborted_pulse (exchange_aborted),
    .merge_bank_ce          (merge_bank_ce),
    .merge_bank_we          (merge_bank_we),
    .merge_bank_addr        (merge_bank_addr),
    .merge_bank_wdata       (merge_bank_wdata),
    .exchange_bank_rdata    (exchange_bank_rdata),
    .link_tx_valid          (link_tx_valid),
    .link_tx_data           (link_tx_data),
    .link_tx_credit         (link_tx_credit),
    .link_rx_valid          (link_rx_valid),
    .link_rx_data           (link_rx_data),
    .link_rx_credit         (link_rx_credit),
    .link_local_ready       (link_local_ready),
    .link_remote_ready      (link_remote_ready),
    .link_lse_valid         (link_lse_valid),
    .link_lse_token         (link_lse_token)
  );

endmodule
