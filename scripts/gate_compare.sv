// Second copy of the block with every clock gate held open, compared with the bench's copy at every edge.
module gate_compare #(
  parameter int REPORT_LIMIT = 8
) (
  input logic        clk,
  input logic        rst_n,
  input logic        ring_clk,
  input logic        ring_rst_n,
  input int unsigned cycle,
  input int unsigned ring_cycle,

  // BENCH INPUTS
  input logic        hid_valid,
  input logic [63:0] hid_data,
  input logic [16:0] hid_label,
  input logic        hid_first,
  input logic [3:0]  hid_pass,
  input logic        wgt_valid,
  input logic [63:0] wgt_data,
  input logic        wgt_first,
  input logic [3:0]  wgt_pass,
  input logic        grad_ready,
  input logic        link_tx_credit,
  input logic        link_rx_valid,
  input logic [71:0] link_rx_data,
  input logic        link_remote_ready,
  input logic        ring_in_valid,
  input logic [15:0] ring_in_data,
  input logic [19:0] scan_in,

  // GATED OUTPUTS
  input logic        hid_ready,
  input logic        wgt_ready,
  input logic        grad_valid,
  input logic [63:0] grad_data,
  input logic        grad_last,
  input logic        link_tx_valid,
  input logic [71:0] link_tx_data,
  input logic        link_rx_credit,
  input logic        link_local_ready,
  input logic        link_lse_valid,
  input logic [7:0]  link_lse_token,
  input logic        ring_out_valid,
  input logic [15:0] ring_out_data,
  input logic [19:0] scan_out
);

  // OPEN COPY
  logic        open_hid_ready, open_wgt_ready;
  logic        open_grad_valid, open_grad_last;
  logic [63:0] open_grad_data;
  logic        open_link_tx_valid, open_link_rx_credit, open_link_local_ready, open_link_lse_valid;
  logic [71:0] open_link_tx_data;
  logic [7:0]  open_link_lse_token;
  logic        open_ring_out_valid;
  logic [15:0] open_ring_out_data;
  logic [19:0] open_scan_out;

  xent_shard u_open (
    .clk, .rst_n, .ring_clk, .ring_rst_n,
    .hid_valid, .hid_ready(open_hid_ready), .hid_data, .hid_label, .hid_first, .hid_pass,
    .wgt_valid, .wgt_ready(open_wgt_ready), .wgt_data, .wgt_first, .wgt_pass,
    .grad_valid(open_grad_valid), .grad_ready, .grad_data(open_grad_data), .grad_last(open_grad_last),
    .link_tx_valid(open_link_tx_valid), .link_tx_data(open_link_tx_data), .link_tx_credit,
    .link_rx_valid, .link_rx_data, .link_rx_credit(open_link_rx_credit),
    .link_local_ready(open_link_local_ready), .link_remote_ready,
    .link_lse_valid(open_link_lse_valid), .link_lse_token(open_link_lse_token),
    .ring_in_valid, .ring_in_data, .ring_out_valid(open_ring_out_valid), .ring_out_data(open_ring_out_data),
    .scan_en(1'b1), .scan_in, .scan_out(open_scan_out)
  );

  // COMPARE
  int unsigned core_compared = 0, ring_compared = 0, differences = 0;
  bit          core_reset_seen = 0, ring_reset_seen = 0;
  bit          core_comparing = 0, ring_comparing = 0;

  task automatic compare(input string name, input logic [71:0] gated, input logic [71:0] open,
                         input string domain, input int unsigned number);
    if (gated !== open) begin
      differences++;
      if (differences <= REPORT_LIMIT)
        $error("gate compare: %s differs in %s cycle %0d (%0t): gated %0h, open %0h",
               name, domain, number, $realtime, gated, open);
      if (differences == REPORT_LIMIT)
        $display("gate compare: no more differences reported");
    end
  endtask

  // Whole groups first, then each output only if its group differs
  wire [171:0] core_gated = {hid_ready, wgt_ready, grad_valid, grad_data, grad_last, link_tx_valid,
                             link_tx_data, link_rx_credit, link_local_ready, link_lse_valid,
                             link_lse_token, scan_out};
  wire [171:0] core_open = {open_hid_ready, open_wgt_ready, open_grad_valid, open_grad_data,
                            open_grad_last, open_link_tx_valid, open_link_tx_data,
                            open_link_rx_credit, open_link_local_ready, open_link_lse_valid,
                            open_link_lse_token, open_scan_out};
  wire [16:0]  ring_gated = {ring_out_valid, ring_out_data};
  wire [16:0]  ring_open = {open_ring_out_valid, open_ring_out_data};

  // Both copies are read at the rising edge, before either updates, which is
  // where the bench's sources and sinks take the outputs.
  always @(posedge clk) begin
    if (rst_n === 1'b0)
      core_reset_seen = 1;
    else if (core_reset_seen)
      core_comparing = 1;
    if (core_comparing)
      core_compared++;
    if (core_comparing && core_gated !== core_open) begin
      compare("hid_ready", hid_ready, open_hid_ready, "clk", cycle);
      compare("wgt_ready", wgt_ready, open_wgt_ready, "clk", cycle);
      compare("grad_valid", grad_valid, open_grad_valid, "clk", cycle);
      compare("grad_data", grad_data, open_grad_data, "clk", cycle);
      compare("grad_last", grad_last, open_grad_last, "clk", cycle);
      compare("link_tx_valid", link_tx_valid, open_link_tx_valid, "clk", cycle);
      compare("link_tx_data", link_tx_data, open_link_tx_data, "clk", cycle);
      compare("link_rx_credit", link_rx_credit, open_link_rx_credit, "clk", cycle);
      compare("link_local_ready", link_local_ready, open_link_local_ready, "clk", cycle);
      compare("link_lse_valid", link_lse_valid, open_link_lse_valid, "clk", cycle);
      compare("link_lse_token", link_lse_token, open_link_lse_token, "clk", cycle);
      compare("scan_out", scan_out, open_scan_out, "clk", cycle);
    end
  end

  always @(posedge ring_clk) begin
    if (ring_rst_n === 1'b0)
      ring_reset_seen = 1;
    else if (ring_reset_seen)
      ring_comparing = 1;
    if (ring_comparing)
      ring_compared++;
    if (ring_comparing && ring_gated !== ring_open) begin
      compare("ring_out_valid", ring_out_valid, open_ring_out_valid, "ring_clk", ring_cycle);
      compare("ring_out_data", ring_out_data, open_ring_out_data, "ring_clk", ring_cycle);
    end
  end

  final
    $display("GATE COMPARE: %0d clk cycles compared, %0d ring_clk cycles compared, %0d differences",
             core_compared, ring_compared, differences);

endmodule

bind tb_xent_shard gate_compare u_gate_compare (
  .clk, .rst_n, .ring_clk, .ring_rst_n, .cycle, .ring_cycle,
  .hid_valid, .hid_data, .hid_label, .hid_first, .hid_pass,
  .wgt_valid, .wgt_data, .wgt_first, .wgt_pass,
  .grad_ready, .link_tx_credit, .link_rx_valid, .link_rx_data, .link_remote_ready,
  .ring_in_valid, .ring_in_data, .scan_in,
  .hid_ready, .wgt_ready, .grad_valid, .grad_data, .grad_last,
  .link_tx_valid, .link_tx_data, .link_rx_credit, .link_local_ready,
  .link_lse_valid, .link_lse_token, .ring_out_valid, .ring_out_data, .scan_out
);
