// Open cycles of every clock gate over a bench run, counted on the free clock.
module gate_rates (
  input logic enable,
  input logic test_enable
);

  longint unsigned cycles;
  longint unsigned open_cycles;

  initial begin
    cycles      = 0;
    open_cycles = 0;
  end

  always @(posedge tb_xent_shard.clk) begin
    if (tb_xent_shard.dut.rst_n === 1'b1) begin
      cycles++;
      if (enable === 1'b1 || test_enable === 1'b1)
        open_cycles++;
    end
  end

  final
    $display("GATE RATE %m %0d of %0d cycles %.4f", open_cycles, cycles,
             cycles == 0 ? 0.0 : real'(open_cycles) / real'(cycles));

endmodule

bind clock_gate gate_rates u_gate_rates (
  .enable      (enable),
  .test_enable (test_enable)
);
