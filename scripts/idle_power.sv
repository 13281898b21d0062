// Lists every clock gate's enable while the block sits idle after both resets.
`timescale 1ns/1ps
package idle_power_pkg;
  bit watching = 0;
  string gate_lines[$];
  int gate_failures = 0;
endpackage

// BOUND TO EVERY CLOCK GATE
module clock_gate_idle_monitor (
  input logic enable
);
  string path;
  logic idle_enable;
  int changes = 0;

  always @(enable) if (idle_power_pkg::watching) changes++;

  // The list names the gate by its path below the bench's instance of the block.
  initial begin
    path = $sformatf("%m");
    if (path.substr(0, 14) != "idle_power.dut." || path.substr(path.len() - 15, path.len() - 1) != ".u_idle_monitor")
      $fatal(1, "unexpected monitor path %s", path);
    path = path.substr(15, path.len() - 16);
    wait (idle_power_pkg::watching);
    idle_enable = enable;
    wait (!idle_power_pkg::watching);
    if ($isunknown(idle_enable) || changes != 0) begin
      $display("%s: enable %b at the start of the idle window, %0d changes in it", path, idle_enable, changes);
      idle_power_pkg::gate_failures++;
    end
    idle_power_pkg::gate_lines.push_back($sformatf("%s %b", path, idle_enable));
  end
endmodule

bind clock_gate clock_gate_idle_monitor u_idle_monitor (.enable(enable));

module idle_power;
  localparam realtime CLOCK_PERIOD = 0.952ns;
  localparam realtime RING_PERIOD = 10ns;
  localparam int CORE_RESET_CYCLES = 32;
  localparam int RING_RESET_CYCLES = 3;
  localparam int SETTLE_CYCLES = 200;   // about 19 ring cycles, past both reset crossings
  localparam int WINDOW_CYCLES = 600;

  logic clk = 0;
  logic ring_clk = 0;
  logic rst_n = 0;
  logic ring_rst_n = 0;
  always #(CLOCK_PERIOD / 2) clk = ~clk;
  always #(RING_PERIOD / 2) ring_clk = ~ring_clk;

  wire hid_ready, wgt_ready, grad_valid, grad_last, link_tx_valid, link_rx_credit;
  wire link_local_ready, link_lse_valid, ring_out_valid;
  wire [63:0] grad_data;
  wire [71:0] link_tx_data;
  wire [7:0] link_lse_token;
  wire [15:0] ring_out_data;
  wire [19:0] scan_out;

  xent_shard dut (
    .clk(clk), .rst_n(rst_n), .ring_clk(ring_clk), .ring_rst_n(ring_rst_n),
    .hid_valid(1'b0), .hid_ready(hid_ready), .hid_data(64'd0), .hid_label(17'd0), .hid_first(1'b0), .hid_pass(4'd0),
    .wgt_valid(1'b0), .wgt_ready(wgt_ready), .wgt_data(64'd0), .wgt_first(1'b0), .wgt_pass(4'd0),
    .grad_valid(grad_valid), .grad_ready(1'b0), .grad_data(grad_data), .grad_last(grad_last),
    .link_tx_valid(link_tx_valid), .link_tx_data(link_tx_data), .link_tx_credit(1'b0),
    .link_rx_valid(1'b0), .link_rx_data(72'd0), .link_rx_credit(link_rx_credit),
    .link_local_ready(link_local_ready), .link_remote_ready(1'b0),
    .link_lse_valid(link_lse_valid), .link_lse_token(link_lse_token),
    .ring_in_valid(1'b0), .ring_in_data(16'd0), .ring_out_valid(ring_out_valid), .ring_out_data(ring_out_data),
    .scan_en(1'b0), .scan_in(20'd0), .scan_out(scan_out));

  wire [194:0] outputs = {hid_ready, wgt_ready, grad_valid, grad_data, grad_last, link_tx_valid, link_tx_data,
                          link_rx_credit, link_local_ready, link_lse_valid, link_lse_token, ring_out_valid,
                          ring_out_data, scan_out};

  // RESETS
  int core_edges = 0;
  int ring_edges = 0;
  always @(posedge clk) core_edges <= core_edges + 1;
  always @(posedge ring_clk) ring_edges <= ring_edges + 1;

  initial begin
    wait (core_edges >= CORE_RESET_CYCLES && ring_edges >= RING_RESET_CYCLES);
    @(negedge ring_clk) ring_rst_n = 1;
    @(negedge clk) rst_n = 1;
  end

  // OUTPUTS
  logic [194:0] idle_outputs;
  int output_changes = 0;
  always @(outputs) if (idle_power_pkg::watching) output_changes++;

  // IDLE WINDOW
  string gate_file;
  int file;
  initial begin
    if (!$value$plusargs("gates=%s", gate_file)) gate_file = "idle_gates.txt";
    wait (rst_n && ring_rst_n);
    repeat (SETTLE_CYCLES) @(posedge clk);
    @(negedge clk);
    idle_outputs = outputs;
    idle_power_pkg::watching = 1;
    $display("idle window opens at %0.3f ns", $realtime);
    repeat (WINDOW_CYCLES) @(posedge clk);
    @(negedge clk);
    idle_power_pkg::watching = 0;
    $display("idle window closes at %0.3f ns", $realtime);
    #1;

    $display("%0d of %0d output bits are unknown in the idle window", $countbits(idle_outputs, 1'bx, 1'bz),
             $bits(idle_outputs));
    if (output_changes != 0)
      $error("outputs change %0d times in the idle window", output_changes);
    if (idle_power_pkg::gate_lines.size() == 0)
      $error("no clock gate reported");
    if (idle_power_pkg::gate_failures != 0)
      $error("%0d clock gates are unknown or change in the idle window", idle_power_pkg::gate_failures);

    foreach (idle_power_pkg::gate_lines[i]) $display("gate %s", idle_power_pkg::gate_lines[i]);
    if (output_changes != 0 || idle_power_pkg::gate_lines.size() == 0 || idle_power_pkg::gate_failures != 0) begin
      $display("IDLE GATES FAIL");
      $fatal(1);
    end

    file = $fopen(gate_file, "w");
    if (file == 0) $fatal(1, "cannot write %s", gate_file);
    foreach (idle_power_pkg::gate_lines[i]) $fdisplay(file, "%s", idle_power_pkg::gate_lines[i]);
    $fclose(file);
    $display("IDLE GATES PASS: %0d clock gates", idle_power_pkg::gate_lines.size());
    $finish;
  end
endmodule
