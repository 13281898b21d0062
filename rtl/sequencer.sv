// Sequencer: commands, pass and exchange state, weight bank bookkeeping and status.
module sequencer (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  input  logic        command_valid,
  input  logic [3:0]  command,
  input  logic [3:0]  command_pass,
  input  logic [8:0]  reg_tokens,
  input  logic [7:0]  reg_slices,
  input  logic [11:0] reg_groups,
  input  logic [16:0] reg_shard_base,
  input  logic [3:0]  reg_last_lanes,
  output logic [31:0] status,

  output logic        pass_armed,
  output logic        pass_busy,
  output logic        pass_gradient,
  output logic [3:0]  pass_number,
  output logic [8:0]  cfg_tokens,
  output logic [7:0]  cfg_slices,
  output logic [11:0] cfg_groups,
  output logic [16:0] cfg_shard_base,
  output logic [3:0]  cfg_last_lanes,
  input  logic        pass_start,
  input  logic        pass_input_done,
  input  logic        pass_done,

  input  logic        fill_done,
  input  logic        fill_done_bank,
  input  logic        slice_done,
  input  logic        slice_done_bank,
  output logic [1:0]  weight_full,

  output logic        bank_sel,
  output logic [8:0]  exchange_tokens,
  output logic        exchange_start,
  input  logic        exchange_active,
  input  logic        exchange_aborted,
  input  logic        exchange_done,

  output logic        pass_clock_enable,
  output logic        gradient_clock_enable,
  output logic        exchange_clock_enable
);

  localparam int FORWARD  = 0;
  localparam int GRADIENT = 1;
  localparam int EXCHANGE = 2;
  localparam int SWAP     = 3;

  localparam logic [1:0] BANK_NONE     = 2'd0;
  localparam logic [1:0] BANK_PARTIALS = 2'd1;
  localparam logic [1:0] BANK_LSES     = 2'd2;

  typedef enum logic [1:0] {
    IDLE,
    ARMED,
    RUNNING,
    DRAINING
  } pass_state_t;

  pass_state_t pass_state;
  logic        east_finished;
  logic        exchange_busy;
  logic        aborted;
  logic        refused;
  logic [7:0]  exchanges_done;
  logic [7:0]  passes_done;
  logic [1:0]  bank_content [2];
  logic [1:0]  exchange_content;         // content of the exchanging bank

  // COMMANDS
  // Several bits in one write are taken in bit order, each checked against the state the
  // earlier ones left.
  logic accept_forward;
  logic accept_gradient;
  logic accept_exchange;
  logic accept_swap;
  logic any_refused;
  logic pass_idle;
  logic exchange_idle;

  assign pass_idle     = pass_state == IDLE;
  assign exchange_idle = !exchange_busy && !exchange_active;

  always_comb begin
    accept_forward  = command[FORWARD] && pass_idle;
    accept_gradient = command[GRADIENT] && pass_idle && !accept_forward &&
                      exchange_content == BANK_LSES;
    accept_exchange = command[EXCHANGE] && exchange_idle && exchange_content == BANK_PARTIALS;
    accept_swap     = command[SWAP] && pass_idle && exchange_idle &&
                      !accept_forward && !accept_gradient && !accept_exchange;
    any_refused     = (command[FORWARD] && !accept_forward) ||
                      (command[GRADIENT] && !accept_gradient) ||
                      (command[EXCHANGE] && !accept_exchange) ||
                      (command[SWAP] && !accept_swap);
  end

  // PASS
  always_ff @(posedge clk) begin
    if (reset) begin
      pass_state     <= IDLE;
      pass_gradient  <= 1'b0;
      east_finished  <= 1'b0;
    end else begin
      case (pass_state)
        IDLE:
          if (command_valid && (accept_forward || accept_gradient)) begin
            pass_state    <= ARMED;
            pass_gradient <= accept_gradient;
          end
        ARMED:
          if (pass_start)
            pass_state <= RUNNING;
        RUNNING:
          if (pass_input_done)
            pass_state <= DRAINING;
        DRAINING:
          if (east_finished)
            pass_state <= IDLE;
        default:
          pass_state <= IDLE;
      endcase
      if (pass_state == IDLE)
        east_finished <= 1'b0;
      else if (pass_done)
        east_finished <= 1'b1;
    end
  end

  // The pass settings load only with a command, so they sit behind a gate that
  // command_valid opens, and reset opens for bank_tokens.
  logic command_clk;

  clock_gate u_command_gate (
    .clk         (clk),
    .enable      (reset || command_valid),
    .test_enable (scan_en),
    .gated_clk   (command_clk)
  );

  always_ff @(posedge command_clk) begin
    if (pass_state == IDLE && command_valid && (accept_forward || accept_gradient)) begin
      pass_number    <= command_pass;
      cfg_tokens     <= reg_tokens;
      cfg_slices     <= reg_slices;
      cfg_groups     <= reg_groups;
      cfg_shard_base <= reg_shard_base;
      cfg_last_lanes <= reg_last_lanes;
    end
  end

  assign pass_armed = pass_state == ARMED;
  assign pass_busy  = pass_state != IDLE;

  // WEIGHT BANKS
  always_ff @(posedge clk) begin
    if (reset) begin
      weight_full <= 2'b00;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (fill_done && fill_done_bank == b[0])
          weight_full[b] <= 1'b1;
        else if (slice_done && slice_done_bank == b[0])
          weight_full[b] <= 1'b0;
      end
    end
  end

  // BLOCK SIZE PER BANK
  // The exchange of a block may run beside the next block's forward pass, so each bank
  // keeps the block size it was accumulated with.
  logic [8:0] bank_tokens [2];

  always_ff @(posedge command_clk) begin
    if (reset) begin
      bank_tokens[0] <= 9'd64;
      bank_tokens[1] <= 9'd64;
    end else if (pass_state == IDLE && command_valid && accept_forward) begin
      bank_tokens[bank_sel] <= reg_tokens;
    end
  end

  assign exchange_tokens = bank_tokens[!bank_sel];

  // EXCHANGE AND BANK ROLES
  always_ff @(posedge clk) begin
    if (reset) begin
      bank_sel       <= 1'b0;
      exchange_start <= 1'b0;
      exchange_busy  <= 1'b0;
    end else begin
      exchange_start <= command_valid && accept_exchange;
      if (command_valid && accept_swap)
        bank_sel <= !bank_sel;
      if (command_valid && accept_exchange)
        exchange_busy <= 1'b1;
      else if (exchange_done || exchange_aborted)
        exchange_busy <= 1'b0;
    end
  end

  // STATISTICS BANK CONTENTS
  // An exchange folds over the own partials, so the bank is empty from its start until
  // it is done, and an aborted exchange leaves it so until a forward pass refills it.
  assign exchange_content = bank_content[!bank_sel];

  always_ff @(posedge clk) begin
    if (reset) begin
      bank_content[0] <= BANK_NONE;
      bank_content[1] <= BANK_NONE;
    end else begin
      if (pass_state == IDLE && command_valid && accept_forward)
        bank_content[bank_sel] <= BANK_NONE;
      else if (pass_state == DRAINING && east_finished && !pass_gradient)
        bank_content[bank_sel] <= BANK_PARTIALS;
      if (command_valid && accept_exchange)
        bank_content[!bank_sel] <= BANK_NONE;
      else if (exchange_done)
        bank_content[!bank_sel] <= BANK_LSES;
    end
  end

  // CLOCK ENABLES
  // Each window opens with the command that starts its work, so the gated units
  // are clocked from the first cycle of the pass or exchange. The pass window
  // closes one cycle after the pass. The exchange window stays open
  // EXCHANGE_TAIL cycles after the exchange, because an abort leaves operations
  // in the merge unit's function units that still drain.
  localparam int EXCHANGE_TAIL = 40;

  logic       pass_accepted;
  logic       exchange_accepted;
  logic [5:0] exchange_tail;

  assign pass_accepted     = pass_state == IDLE && command_valid && (accept_forward || accept_gradient);
  assign exchange_accepted = command_valid && accept_exchange;

  always_ff @(posedge clk) begin
    if (reset) begin
      pass_clock_enable     <= 1'b0;
      gradient_clock_enable <= 1'b0;
      exchange_clock_enable <= 1'b0;
      exchange_tail         <= '0;
    end else begin
      pass_clock_enable     <= pass_accepted || pass_busy;
      gradient_clock_enable <= (pass_accepted && accept_gradient) || (pass_busy && pass_gradient);
      exchange_clock_enable <= exchange_accepted || exchange_busy || exchange_tail != '0;
      if (exchange_busy)
        exchange_tail <= 6'(EXCHANGE_TAIL);
      else if (exchange_tail != '0)
        exchange_tail <= exchange_tail - 6'd1;
    end
  end

  // STATUS
  always_ff @(posedge clk) begin
    if (reset) begin
      aborted        <= 1'b0;
      refused        <= 1'b0;
      exchanges_done <= 8'd0;
      passes_done    <= 8'd0;
    end else begin
      if (command_valid && accept_exchange)
        aborted <= 1'b0;
      else if (exchange_aborted)
        aborted <= 1'b1;
      if (command_valid && any_refused)
        refused <= 1'b1;
      else if (command_valid && command != 4'd0)
        refused <= 1'b0;
      if (exchange_done)
        exchanges_done <= exchanges_done + 8'd1;
      if (pass_state == DRAINING && east_finished)
        passes_done <= passes_done + 8'd1;
    end
  end

  assign status = {8'd0, passes_done, exchanges_done, exchange_content, refused, aborted, bank_sel,
                   !exchange_idle, pass_busy && pass_gradient, pass_busy && !pass_gradient};

endmodule
