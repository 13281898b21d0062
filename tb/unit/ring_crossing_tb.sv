// Register crossing bench: a reset of either domain at every point of a ring access.
`timescale 1ns/1ps
module ring_crossing_tb;

  localparam real CORE_PERIOD = 0.952;
  localparam real RING_PERIOD = 10.0;
  localparam int  CORE_RESET_CYCLES = 32;
  localparam int  CORE_RESET_RING = 3;
  localparam int  RING_RESET_CYCLES = 3;
  localparam int  RING_RESET_CLK = 4;
  localparam int  ANSWER_TIMEOUT = 60;        // ring cycles after the last event of a trial
  localparam real DROPPED_ANSWER_LIMIT = 80;  // ns from rst_n falling to the answer's first beat

  localparam logic [1:0] OP_WRITE    = 2'b01;
  localparam logic [1:0] OP_READ     = 2'b10;
  localparam logic [1:0] OP_RESPONSE = 2'b11;
  localparam logic [7:0] ADDRESS_STATUS     = 8'h02;
  localparam logic [7:0] ADDRESS_TOKENS     = 8'h03;
  localparam logic [7:0] ADDRESS_SHARD_BASE = 8'h06;
  localparam logic [31:0] DEFAULT_SHARD_BASE = 32'h0;

  // CLOCKS
  // The ring clock starts at an odd offset, and the ratio of the periods walks its
  // edges across the core clock's.
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  always #(CORE_PERIOD / 2) clk = !clk;
  initial begin
    #3.3;
    forever #(RING_PERIOD / 2) ring_clk = !ring_clk;
  end

  // DEVICE
  logic        rst_n = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic        rst_n_sync;
  logic        ring_rst_n_sync;
  logic        reset;
  logic        ring_reset;
  logic        core_reset_in_ring;
  logic        ring_reset_in_core;

  logic        ring_in_valid = 1'b0;
  logic [15:0] ring_in_data = 16'h0;
  logic        ring_out_valid;
  logic [15:0] ring_out_data;

  logic        access_request;
  logic        access_write;
  logic [7:0]  access_address;
  logic [31:0] access_write_data;
  logic        access_acknowledge;
  logic [31:0] access_read_data;

  logic        command_valid;
  logic [3:0]  command;
  logic [8:0]  tokens;
  logic [7:0]  slices;
  logic [11:0] groups;
  logic [16:0] shard_base;

  // STATUS moves at every core edge, so a read-data register that reloads after
  // the access was performed changes inside the read window.
  logic [31:0] live_status = 32'h5a00_0000;
  always @(posedge clk)
    live_status <= live_status + 32'd1;

  synchronizer u_reset_sync (.clk (clk), .d (rst_n), .q (rst_n_sync));
  synchronizer u_ring_reset_sync (.clk (ring_clk), .d (ring_rst_n), .q (ring_rst_n_sync));

  assign reset      = !rst_n_sync;
  assign ring_reset = !ring_rst_n_sync;

  synchronizer u_core_reset_to_ring (.clk (ring_clk), .d (reset), .q (core_reset_in_ring));
  synchronizer u_ring_reset_to_core (.clk (clk), .d (ring_reset), .q (ring_reset_in_core));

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

  register_file #(.LANES(5)) u_register_file (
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
    .status             (live_status),
    .tokens             (tokens),
    .slices             (slices),
    .groups             (groups),
    .shard_base         (shard_base)
  );

  crossing_hold_check u_hold_check (
    .clk                (clk),
    .ring_clk           (ring_clk),
    .access_request     (access_request),
    .access_write       (access_write),
    .access_address     (access_address),
    .access_write_data  (access_write_data),
    .access_acknowledge (access_acknowledge),
    .access_read_data   (access_read_data)
  );

  int unsigned failures = 0;

  task automatic fail(input string message);
    failures++;
    $display("FAIL at %0.3f ns: %s", $realtime, message);
  endtask

  // CORE SIDE PROBES
  // Each access the core performs, with the value it reads.
  int unsigned performed = 0;
  logic [31:0] performed_value;
  realtime     performed_at;

  always @(posedge clk) begin
    if (u_register_file.perform === 1'b1) begin
      performed++;
      performed_value = u_register_file.read_value;
      performed_at = $realtime;
    end
  end

  realtime read_data_changed_at = 0;
  always @(access_read_data)
    read_data_changed_at = $realtime;

  // The ring side takes the read data at a ring edge where its synchronized
  // acknowledge is high with the request still raised.  The data must have been
  // still since before the first synchronizer stage sampled the acknowledge, two
  // ring edges earlier, and must be the value that the core read.
  int unsigned captures = 0;
  int unsigned moved_captures = 0;  // captures whose source had moved on since the core read it
  always @(posedge ring_clk) begin
    if (access_request === 1'b1 && u_ring_node.acknowledge_sync === 1'b1 && core_reset_in_ring === 1'b0
        && ring_reset === 1'b0 && access_write === 1'b0) begin
      captures++;
      if (u_register_file.read_value !== performed_value)
        moved_captures++;
      if ($realtime - read_data_changed_at <= 2 * RING_PERIOD)
        fail($sformatf("ring side takes the read data %0.3f ns after it changed", $realtime - read_data_changed_at));
      if (access_read_data !== performed_value)
        fail($sformatf("ring side takes read data %h, the core read %h", access_read_data, performed_value));
    end
  end

  // RING MASTER
  typedef struct {
    logic [15:0] header;
    logic [31:0] data;
    realtime     at;
  } answer_t;

  logic [15:0] beats[$];
  realtime     first_beat_at;
  answer_t     answers[$];

  always @(negedge ring_clk) begin
    if (ring_out_valid === 1'b1) begin
      if (beats.size() == 0)
        first_beat_at = $realtime;
      beats.push_back(ring_out_data);
      if (beats.size() == 3) begin
        answers.push_back('{beats[0], {beats[2], beats[1]}, first_beat_at});
        beats.delete();
      end
    end else if (ring_out_valid !== 1'b0 && ring_rst_n === 1'b1) begin
      fail($sformatf("ring_out_valid is %b", ring_out_valid));
    end
  end

  task automatic send_beat(input logic [15:0] value);
    ring_in_valid = 1'b1;
    ring_in_data  = value;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data  = $urandom();
  endtask

  task automatic send_packet(input logic [15:0] header, input logic [31:0] data);
    send_beat(header);
    send_beat(data[15:0]);
    send_beat(data[31:16]);
  endtask

  task automatic wait_quiet(input int cycles);
    repeat (cycles) @(negedge ring_clk);
  endtask

  // One access with no reset: exactly one answer, status done.
  task automatic access(input logic [1:0] op, input logic [7:0] address, input logic [31:0] data,
                        output logic [31:0] result);
    answers.delete();
    beats.delete();
    send_packet({op, 6'd0, address}, data);
    wait_quiet(ANSWER_TIMEOUT);
    result = 'x;
    if (answers.size() != 1) begin
      fail($sformatf("plain access %h to %h: %0d answers", op, address, answers.size()));
    end else begin
      if (answers[0].header !== {OP_RESPONSE, 6'd0, address})
        fail($sformatf("plain access %h to %h: answer header %h", op, address, answers[0].header));
      if (op == OP_WRITE && answers[0].data !== data)
        fail($sformatf("plain write to %h: answer data %h, written %h", address, answers[0].data, data));
      result = answers[0].data;
    end
    answers.delete();
  endtask

  task automatic write(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] result;
    access(OP_WRITE, address, data, result);
  endtask

  task automatic read_expect(input logic [7:0] address, input logic [31:0] expected, input string what);
    logic [31:0] result;
    access(OP_READ, address, 32'h0, result);
    if (result !== expected)
      fail($sformatf("%s: reads %h, expected %h", what, result, expected));
  endtask

  // RESETS
  // Held for both minimum lengths of the specification, then released at a random
  // point of the cycle.
  task automatic hold_for(input int core_cycles, input int ring_cycles);
    int core_edges = 0;
    int ring_edges = 0;
    fork
      while (core_edges < core_cycles || ring_edges < ring_cycles)
        @(posedge clk) core_edges++;
      while (core_edges < core_cycles || ring_edges < ring_cycles)
        @(posedge ring_clk) ring_edges++;
    join_any
    disable fork;
    #($urandom_range(999) * 0.001 * CORE_PERIOD);
  endtask

  realtime reset_fell_at;
  realtime reset_rose_at;

  task automatic pulse_core_reset();
    reset_fell_at = $realtime;
    rst_n = 1'b0;
    hold_for(CORE_RESET_CYCLES, CORE_RESET_RING);
    rst_n = 1'b1;
    reset_rose_at = $realtime;
  endtask

  task automatic pulse_ring_reset();
    ring_rst_n = 1'b0;
    hold_for(RING_RESET_CLK, RING_RESET_CYCLES);
    ring_rst_n = 1'b1;
  endtask

  task automatic restore_configuration();
    write(ADDRESS_TOKENS, 32'd64);
  endtask

  // CORE RESET DURING AN ACCESS
  // The reset pin falls offset core cycles after the request's last beat, at a
  // random point of the cycle.  Every request gets exactly one answer: done with
  // the value the core read, or dropped with the request's data beats and no
  // effect left in the registers.
  int unsigned done_count = 0;
  int unsigned dropped_count = 0;
  realtime     dropped_latency_max = 0;

  task automatic core_reset_trial(input logic [1:0] op, input logic [7:0] address, input int offset);
    logic [31:0] previous;
    logic [31:0] request_data;
    logic [31:0] after;
    answer_t     answer;
    int unsigned count;
    logic [31:0] value;
    realtime     at;
    string       what;
    what = $sformatf("%s of %h with a core reset %0d cycles after its last beat", op == OP_WRITE ? "write" : "read",
                     address, offset);
    previous = 32'h0_1000 + offset * 32'h0_0101;
    write(ADDRESS_SHARD_BASE, previous);
    request_data = op == OP_WRITE ? (32'h1_0000 | offset * 32'h0_0707) : 32'hdead_beef;

    answers.delete();
    beats.delete();
    performed = 0;
    send_packet({op, 6'd0, address}, request_data);
    repeat (offset) @(posedge clk);
    #($urandom_range(999) * 0.001 * CORE_PERIOD);
    pulse_core_reset();
    wait_quiet(ANSWER_TIMEOUT);

    // Outcome of the trial, taken before the read-back
    count = performed;
    value = performed_value;
    at = performed_at;
    if (answers.size() != 1) begin
      fail($sformatf("%s: %0d answers, %0d performed", what, answers.size(), count));
      answers.delete();
      restore_configuration();
      return;
    end
    answer = answers[0];
    access(OP_READ, ADDRESS_SHARD_BASE, 32'h0, after);
    if (answer.header[15:14] !== OP_RESPONSE || answer.header[7:0] !== address)
      fail($sformatf("%s: answer header %h", what, answer.header));

    case (answer.header[13:8])
      6'd0: begin
        done_count++;
        if (count != 1)
          fail($sformatf("%s: answered done, performed %0d times", what, count));
        if (op == OP_READ && answer.data !== value)
          fail($sformatf("%s: answered done with %h, the core read %h", what, answer.data, value));
        if (op == OP_READ && address == ADDRESS_SHARD_BASE && answer.data !== previous
            && answer.data !== DEFAULT_SHARD_BASE)
          fail($sformatf("%s: answered done with %h, neither %h nor the default", what, answer.data, previous));
        if (op == OP_WRITE && answer.data !== request_data)
          fail($sformatf("%s: answered done with data %h", what, answer.data));
        if (op == OP_WRITE && after !== (at > reset_rose_at ? request_data : DEFAULT_SHARD_BASE))
          fail($sformatf("%s: answered done, register holds %h", what, after));
      end
      6'd1: begin
        dropped_count++;
        if (answer.data !== request_data)
          fail($sformatf("%s: answered dropped with data %h, sent %h", what, answer.data, request_data));
        if (after !== DEFAULT_SHARD_BASE)
          fail($sformatf("%s: answered dropped, register holds %h", what, after));
        if (answer.at - reset_fell_at > dropped_latency_max)
          dropped_latency_max = answer.at - reset_fell_at;
        if (answer.at - reset_fell_at > DROPPED_ANSWER_LIMIT)
          fail($sformatf("%s: dropped answer %0.1f ns after rst_n fell", what, answer.at - reset_fell_at));
      end
      default:
        fail($sformatf("%s: status %0d", what, answer.header[13:8]));
    endcase
    restore_configuration();
  endtask

  // A REQUEST THAT ARRIVES DURING A CORE RESET
  // A request whose last beat is taken 4 or more ring cycles after rst_n falls is
  // held until the reset ends, performed, and answered done.  One that comes
  // earlier may be answered either way, and the register must agree.
  realtime last_beat_at;
  always @(posedge ring_clk)
    if (ring_in_valid === 1'b1)
      last_beat_at = $realtime;

  task automatic request_in_reset_trial(input int lead);
    logic [31:0] written;
    logic [31:0] after;
    answer_t     answer;
    int unsigned count;
    realtime     at;
    real         cycles_in;
    string       what;
    written = 32'h1_4000 + lead * 32'h0_0111;
    write(ADDRESS_SHARD_BASE, 32'h0_0abc);

    answers.delete();
    beats.delete();
    performed = 0;
    fork
      begin
        #($urandom_range(999) * 0.001 * RING_PERIOD);
        reset_fell_at = $realtime;
        rst_n = 1'b0;
        hold_for(CORE_RESET_CYCLES, 10);
        rst_n = 1'b1;
        reset_rose_at = $realtime;
      end
      begin
        repeat (lead + 1) @(negedge ring_clk);
        send_packet({OP_WRITE, 6'd0, ADDRESS_SHARD_BASE}, written);
      end
    join
    wait_quiet(ANSWER_TIMEOUT);
    cycles_in = (last_beat_at - reset_fell_at) / RING_PERIOD;
    what = $sformatf("write whose last beat came %0.2f ring cycles into a core reset", cycles_in);

    count = performed;
    at = performed_at;
    if (answers.size() != 1) begin
      fail($sformatf("%s: %0d answers, %0d performed", what, answers.size(), count));
      answers.delete();
      restore_configuration();
      return;
    end
    answer = answers[0];
    access(OP_READ, ADDRESS_SHARD_BASE, 32'h0, after);
    if (answer.header[13:8] == 6'd0) begin
      done_count++;
      if (count != 1 || after !== (at > reset_rose_at ? written : DEFAULT_SHARD_BASE))
        fail($sformatf("%s: answered done, %0d performed, register holds %h", what, count, after));
    end else if (answer.header[13:8] == 6'd1) begin
      dropped_count++;
      if (after !== DEFAULT_SHARD_BASE)
        fail($sformatf("%s: answered dropped, register holds %h", what, after));
    end else begin
      fail($sformatf("%s: answer header %h", what, answer.header));
    end
    if (cycles_in >= 4.0 && !(answer.header[13:8] == 6'd0 && after === written))
      fail($sformatf("%s: not held and served after the reset (answer %h, register %h)", what, answer.header,
                     after));
    restore_configuration();
  endtask

  // RING RESET DURING AN ACCESS
  // No answer is promised.  A write is done once or not at all, and an answer
  // that did come means that it is done.
  task automatic ring_reset_trial(input int offset);
    logic [31:0] previous;
    logic [31:0] written;
    logic [31:0] after;
    int unsigned count;
    answer_t     received[$];
    string       what;
    what = $sformatf("write with a ring reset %0d ring cycles after its last beat", offset);
    previous = 32'h0_2000 + offset;
    written = 32'h1_0000 | offset * 32'h0_0303;
    write(ADDRESS_SHARD_BASE, previous);

    answers.delete();
    beats.delete();
    performed = 0;
    send_packet({OP_WRITE, 6'd0, ADDRESS_SHARD_BASE}, written);
    repeat (offset) @(posedge ring_clk);
    #0.5;
    pulse_ring_reset();
    beats.delete();
    wait_quiet(ANSWER_TIMEOUT);

    count = performed;
    received = answers;
    access(OP_READ, ADDRESS_SHARD_BASE, 32'h0, after);
    if (count > 1)
      fail($sformatf("%s: performed %0d times", what, count));
    if (after !== (count == 1 ? written : previous))
      fail($sformatf("%s: register holds %h after %0d performed", what, after, count));
    foreach (received[i])
      if (received[i].header !== {OP_RESPONSE, 6'd0, ADDRESS_SHARD_BASE} || after !== written)
        fail($sformatf("%s: answer %h %h with register %h", what, received[i].header, received[i].data, after));
  endtask

  // A PACKET THAT MEETS A HELD ONE
  // Breaks the one-packet rule on purpose: the second request is dropped with no
  // answer, and alignment holds for the next packet.
  task automatic late_packet_trial(input int gap);
    logic [31:0] value;
    value = 32'h0_3000 + gap;
    answers.delete();
    beats.delete();
    performed = 0;
    send_packet({OP_WRITE, 6'd0, ADDRESS_SHARD_BASE}, value);
    repeat (gap) @(negedge ring_clk);
    send_packet({OP_WRITE, 6'd0, ADDRESS_TOKENS}, 32'd100);
    wait_quiet(ANSWER_TIMEOUT);
    if (answers.size() != 1 || answers[0].header !== {OP_RESPONSE, 6'd0, ADDRESS_SHARD_BASE})
      fail($sformatf("late packet %0d cycles after the first: %0d answers", gap, answers.size()));
    if (performed != 1)
      fail($sformatf("late packet %0d cycles after the first: %0d performed", gap, performed));
    read_expect(ADDRESS_SHARD_BASE, value, "SHARD_BASE after a late packet");
    read_expect(ADDRESS_TOKENS, 32'd64, "TOKENS after a late packet");
  endtask

  // SEQUENCE
  initial begin
    pulse_core_reset();
    pulse_ring_reset();
    wait_quiet(10);
    restore_configuration();
    read_expect(ADDRESS_TOKENS, 32'd64, "TOKENS after power-on");

    for (int offset = 0; offset <= 130; offset++)
      core_reset_trial(OP_READ, ADDRESS_SHARD_BASE, offset);
    $display("reads:  %0d done, %0d dropped", done_count, dropped_count);
    done_count = 0;
    dropped_count = 0;
    for (int offset = 0; offset <= 130; offset++)
      core_reset_trial(OP_READ, ADDRESS_STATUS, offset);
    $display("status reads: %0d done, %0d dropped", done_count, dropped_count);
    done_count = 0;
    dropped_count = 0;
    for (int offset = 0; offset <= 130; offset++)
      core_reset_trial(OP_WRITE, ADDRESS_SHARD_BASE, offset);
    $display("writes: %0d done, %0d dropped", done_count, dropped_count);
    $display("latest dropped answer %0.1f ns after rst_n fell (limit %0.1f)", dropped_latency_max,
             DROPPED_ANSWER_LIMIT);
    $display("ring side read captures checked: %0d, %0d of a value that had moved on", captures, moved_captures);
    if (moved_captures == 0)
      fail("no read value moved on inside its read window");

    done_count = 0;
    dropped_count = 0;
    for (int trial = 0; trial < 40; trial++)
      request_in_reset_trial(trial % 8);
    $display("writes into a reset: %0d done, %0d dropped", done_count, dropped_count);

    for (int offset = 0; offset <= 14; offset++)
      ring_reset_trial(offset);
    for (int gap = 0; gap <= 5; gap++)
      late_packet_trial(gap);

    $display("crossing hold checks: %0d", u_hold_check.checks);
    if (u_hold_check.checks == 0)
      fail("the crossing hold check never ran");
    failures += u_hold_check.failures;
    if (failures == 0)
      $display("PASS");
    else
      $fatal(1, "%0d failures", failures);
    $finish;
  end

endmodule
