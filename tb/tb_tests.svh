  // WORKLOAD
  task automatic test_workload();
    power_on();
    configure();
    for (int block = 0; block < blocks; block++)
      run_block(block);
    print_lane_rate();
    print_merge_latency();
  endtask

  // ONE OR MORE BLOCKS WITH NO DISTURBANCE
  task automatic test_blocks();
    power_on();
    configure();
    if (blocks > 1)
      run_blocks_overlapped();
    else
      run_block(0);
    if (peer_order == 0)
      print_merge_latency();
  endtask

  // FULL GRADIENT QUEUE AT THE LAST GROUP
  // In block 0's gradient pass the sink stops with the last five tokens of
  // group G-2 to come, so that the queue fills to six beats behind the beat
  // held at the port, and the last two tokens wait while the hidden stream
  // brings the first rows of group G-1.  Three beats are then taken and the
  // sink stops again.  The last token of
  // group G-2 goes in with four beats queued, which leaves room for two beats
  // only.  A token of group G-1 has three beats, so the first one may not be
  // taken until the sink moves on, or it overruns the queue.
  task automatic test_full_queue();
    int per_token = (lanes + 3) / 4;
    int at = (groups - 1) * tokens * per_token - 5 * per_token;
    if (groups < 2 || per_token != 2)
      fail("full queue: the case needs two groups or more and two gradient beats a token");
    u_sink.hold(at, 3 * 4 * 256);
    u_sink.hold(at + 3, 200);
    test_blocks();
    if (u_sink.holds_done != 2)
      fail($sformatf("full queue: %0d of 2 sink holds were reached", u_sink.holds_done));
  endtask

  // MORE THAN 128 COLUMN GROUPS
  // A forward pass of 129 groups takes the case's two groups of beats and must
  // still be running after them; a core reset then ends it.
  task automatic check_wide_groups();
    logic [31:0] status;
    int unsigned start;
    logic [3:0] number = take_pass_number();
    u_ring.write(REG_GROUPS, 32'd129);
    u_ring.read_expect(REG_GROUPS, 32'd129, "GROUPS for the 129-group pass");
    for (int fill = 0; fill <= groups * slices; fill++)
      u_weight.push((fill % (groups * slices)) * fill_words, fill_words, 1, number);
    u_hidden.push(0, hidden_per_pass, 1, number);
    hidden_may_open = 1;
    command(with_pass(START_FORWARD, number), "129-group forward");

    start = cycle;
    while (!u_hidden.idle()) begin
      @(negedge clk);
      if (cycle - start > 4 * hidden_per_pass + 20000)
        fail($sformatf("129-group pass: hidden beat %0d of %0d not taken; the pass ended early",
                       u_hidden.position, hidden_per_pass));
    end
    read_status(status);
    if (status[STATUS_FORWARD] !== 1'b1)
      fail($sformatf("129-group pass: STATUS %h shows no forward pass after %0d of 129 groups",
                     status, groups));
    core_reset(0, "129-group pass cut");
    check_defaults("first access after the 129-group pass");
  endtask

  // RING FORWARDING
  task automatic check_ring_forwarding();
    u_ring.pass_through({OP_WRITE, 6'd1, REG_TOKENS}, 32'h0000_0024, {OP_WRITE, 6'd0, REG_TOKENS});
    u_ring.pass_through({OP_READ, 6'd63, REG_INFO}, 32'hdead_beef, {OP_READ, 6'd62, REG_INFO});
    u_ring.pass_through({OP_RESPONSE, 6'd0, REG_STATUS}, 32'h1234_5678, {OP_RESPONSE, 6'd0, REG_STATUS});
    u_ring.pass_through({OP_RESPONSE, 6'd9, REG_GROUPS}, 32'h0000_0007, {OP_RESPONSE, 6'd9, REG_GROUPS});
    u_ring.pass_through({OP_IDLE, 6'd0, REG_CONTROL}, 32'h0000_000f, {OP_IDLE, 6'd0, REG_CONTROL});
    u_ring.pass_through({OP_IDLE, 6'd5, REG_TOKENS}, 32'h0000_0100, {OP_IDLE, 6'd5, REG_TOKENS});
  endtask

  // UNMAPPED AND READ-ONLY REGISTERS
  task automatic check_register_map();
    u_ring.read_expect(8'h08, 32'h0, "unmapped 0x08");
    u_ring.read_expect(8'hff, 32'h0, "unmapped 0xff");
    u_ring.write(8'h08, 32'hffff_ffff);
    u_ring.write(8'h80, 32'h0000_0040);
    u_ring.write(REG_INFO, 32'h0);
    u_ring.read_expect(8'h08, 32'h0, "unmapped 0x08 after a write");
    check_info();
  endtask

  task automatic expect_refused(input logic [31:0] bits, input string what);
    logic [31:0] status;
    u_ring.write(REG_CONTROL, bits);
    read_status(status);
    if (status[STATUS_REFUSED] !== 1'b1)
      fail($sformatf("%s was not refused (STATUS %h)", what, status));
  endtask

  // COMMAND RULES AND CONFIGURATION WRITES DURING A PASS
  task automatic test_commands();
    logic [31:0] status;
    power_on();
    check_register_map();
    configure();

    start_forward(0);
    expect_refused(START_FORWARD, "FORWARD during a forward pass");
    expect_refused(START_GRADIENT, "GRADIENT during a forward pass");
    expect_refused(START_SWAP, "SWAP during a forward pass");
    // The pass keeps the configuration it was started with.
    u_ring.write(REG_TOKENS, 32'd128);
    u_ring.write(REG_GROUPS, 32'd3);
    u_ring.write(REG_SHARD_BASE, shard_base ^ 32'h155);
    check_config(128, slices, 3, shard_base ^ 32'h155, "written during the pass");
    wait_streams("block 0 forward pass");
    configure();
    finish_forward(0);
    read_status(status);
    if (status[STATUS_REFUSED] !== 1'b1)
      fail($sformatf("refused flag cleared with no command accepted (STATUS %h)", status));

    // Peer flits come slowly at first, so that the exchange outlasts the
    // refused commands.
    swap_banks();
    u_engine.send_gap_percent = 95;
    start_exchange(0);
    expect_refused(START_EXCHANGE, "EXCHANGE during an exchange");
    expect_refused(START_SWAP, "SWAP during an exchange");
    read_status(status);
    if (status[STATUS_EXCHANGE] !== 1'b1)
      fail($sformatf("exchange ended before the refused commands were checked (STATUS %h)", status));
    u_engine.send_gap_percent = 0;
    finish_exchange(0);
    start_gradient(0);
    finish_gradient(0);
    print_merge_latency();
  endtask

  // STREAMS UNDER PRESSURE
  task automatic test_backpressure();
    power_on();
    configure();
    u_hidden.gap_percent = 25;
    u_weight.gap_percent = 40;
    u_sink.stall_percent = 45;
    u_engine.slow_credits = 1;
    u_engine.turnaround = 0;
    u_engine.send_gap_percent = 30;
    u_ring.gap_percent = 30;
    run_blocks_overlapped();
  endtask

  // CORE RESET ALONE
  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic test_core_reset();
    int unsigned aborts;
    logic [3:0] number;
    power_on();
    configure();

    // Mid-pass and mid-fill at once: block 0's pass is under way while the
    // next pass's fill streams into the free bank.
    start_forward(0);
    number = take_pass_number();
    for (int fill = 0; fill < groups * slices; fill++)
      u_weight.push(weight_per_pass + fill * fill_words, fill_words, 1, number);
    while (!(u_weight.jobs_done == groups * slices && u_weight.active && u_weight.position >= 700))
      @(negedge clk);
    if (u_hidden.position < 100)
      fail("core_reset: the pass had not started when the fill reached word 700");
    core_reset(0, "mid-pass, mid-fill");
    check_defaults("first access after the mid-pass reset");
    configure();
    run_block(0);

    // Mid-exchange, with the engine running on.
    start_forward(1);
    finish_forward(1);
    swap_banks();
    start_exchange(1);
    while (u_engine.peer_sent < tokens * PEERS / 2)
      @(negedge clk);
    aborts = u_engine.aborts;
    core_reset(0, "mid-exchange");
    check_defaults("first access after the mid-exchange reset");
    if (u_engine.aborts != aborts + 1)
      fail("engine did not see the exchange abort");
    configure();
    run_block(1);
    check_realignment(0);
    check_realignment(1);
  endtask

  // SOURCES RUNNING ON THROUGH A CORE RESET
  // The sources never learn of the reset.  The weight source has sent slices 0
  // to 2 of block 0's forward pass.  Slice 3 and block 1's fills behind it are
  // either queued already, slice 3 waiting at the port for a free bank, or
  // come late, after the reset.  The hidden source is in slice 1 and goes on
  // with block 0's beats and then block 1's.  After the reset block 1 is armed,
  // and both streams must start at its first word.
  task automatic check_realignment(input bit late);
    int unsigned slice_beats = tokens * 256;
    int unsigned weight_jobs = u_weight.jobs_done;
    int unsigned hidden_jobs = u_hidden.jobs_done;
    logic [3:0] cut_number = take_pass_number();
    logic [3:0] next_number = take_pass_number();
    if (slices != 4 || groups != 1)
      fail("realignment: the case must have 4 slices and 1 group");
    for (int fill = 0; fill < 3; fill++)
      u_weight.push(fill * fill_words, fill_words, 1, cut_number);
    if (!late)
      queue_late_fills(cut_number, next_number);
    u_hidden.push(0, hidden_per_pass, 1, cut_number);
    u_hidden.push(hidden_per_pass, hidden_per_pass, 1, next_number);
    hidden_may_open = 1;
    command(with_pass(START_FORWARD, cut_number), "block 0 forward");
    while (!(u_weight.jobs_done - weight_jobs == 3 && u_hidden.position >= slice_beats + 100))
      @(negedge clk);
    if (u_hidden.jobs_done != hidden_jobs || u_hidden.position >= 2 * slice_beats)
      fail("realignment: slice 1 was over before the weights of slice 2 were in");
    core_reset(0, late ? "slice 1 of 4, slice 3 to come" : "slice 1 of 4, slice 3 waiting", 1);
    if (late)
      queue_late_fills(cut_number, next_number);
    check_defaults("first access after the reset in slice 1");
    configure();
    hidden_may_open = 1;
    command(with_pass(START_FORWARD, next_number), "block 1 forward after the reset");
    finish_forward(1);
    if (u_weight.jobs_done - weight_jobs != 2 * slices || u_hidden.jobs_done - hidden_jobs != 2)
      fail("realignment: the sources did not finish both passes' words");
    swap_banks();
    start_exchange(1);
    finish_exchange(1);
    start_gradient(1);
    finish_gradient(1);
  endtask

  task automatic queue_late_fills(input logic [3:0] cut_number, input logic [3:0] next_number);
    u_weight.push(3 * fill_words, fill_words, 1, cut_number);
    for (int fill = 0; fill < slices; fill++)
      u_weight.push(weight_per_pass + fill * fill_words, fill_words, 1, next_number);
  endtask

  // BOTH RESETS FROM A RANDOM POINT, THEN A FAR-END RESET MID-EXCHANGE
  task automatic test_both_resets();
    logic [31:0] status;
    int unsigned delay;
    power_on();
    configure();

    delay = 500 + random_below(2 * hidden_per_pass + 1000);
    fork
      run_block(0);
      wait_cycles(delay);
    join_any
    disable fork;
    abort_step();
    u_ring.stop();
    $display("both resets at cycle %0d, %0d cycles into block 0", cycle, delay);
    fork
      begin
        #(random_below(3000) * 0.001);
        rst_n = 1'b0;
      end
      begin
        #(random_below(3000) * 0.001);
        ring_rst_n = 1'b0;
      end
    join
    close_hidden_port();
    u_hidden.flush(300);
    u_weight.flush(300);
    u_sink.abort();
    u_ring.tolerate = 1;
    u_ring.abandon();
    fork
      hold_core_reset(random_below(16));
      hold_ring_reset(random_below(3));
    join
    fork
      begin
        #(random_below(3000) * 0.001);
        rst_n = 1'b1;
      end
      begin
        #(random_below(3000) * 0.001);
        ring_rst_n = 1'b1;
      end
    join
    expected_passes = 0;
    expected_exchanges = 0;
    expected_bank = 0;
    repeat (PORTS_OPEN_EDGES - 1) @(posedge ring_clk);
    u_ring.tolerate = 0;
    check_defaults("first access after both resets");
    check_info();
    configure();
    run_block(1);

    far_end_drop(0, 1);
    far_end_drop(1, 0);
    far_end_drop(0, 2);
  endtask

  // FAR-END READY FALLS
  // The engine lowers its ready level while our own partials go out (point 0),
  // after a third of the peer partials (point 1), or after our exchange has
  // completed because another chip's link fell (point 2).  An aborted
  // exchange leaves its bank empty, so neither EXCHANGE nor GRADIENT may be
  // taken for it, and a completed one leaves LSEs, which may not be exchanged
  // again.  The block is then computed again from its forward pass, after
  // point 1 into the emptied bank itself.
  task automatic far_end_drop(input int block, input int point);
    logic [31:0] status;
    string what = $sformatf("block %0d, ready fall at point %0d", block, point);
    start_forward(block);
    finish_forward(block);
    swap_banks();
    u_engine.slow_credits = (point == 0);
    start_exchange(block);
    if (point == 0)
      while (u_engine.own_received < tokens / 2)
        @(negedge clk);
    else if (point == 1)
      while (u_engine.peer_sent < tokens * PEERS / 3)
        @(negedge clk);
    else
      finish_exchange(block);
    watch_late_lse(what);
    u_engine.drop_ready(12);
    u_engine.slow_credits = 0;
    if (point == 2) begin
      read_status(status);
      if (status[STATUS_ABORTED] !== 1'b0 || status[STATUS_EXCHANGE] !== 1'b0
          || status[STATUS_CONTENT +: 2] !== CONTENT_LSE)
        fail($sformatf("%s: STATUS %h changed by a fall after the exchange was done", what, status));
      expect_refused(START_EXCHANGE, {what, ": second EXCHANGE of a completed bank"});
    end else begin
      wait_status_low(STATUS_EXCHANGE, what);
      read_status(status);
      if (status[STATUS_ABORTED] !== 1'b1)
        fail($sformatf("%s: STATUS %h does not report the aborted exchange", what, status));
      if (status[STATUS_CONTENT +: 2] !== CONTENT_NONE)
        fail($sformatf("%s: STATUS %h shows the aborted bank holding content %0d", what, status,
                       status[STATUS_CONTENT +: 2]));
      check_counts(status, what);
      wait_cycles(200);
      expect_refused(START_EXCHANGE, {what, ": EXCHANGE of the aborted bank"});
      expect_refused(START_GRADIENT, {what, ": GRADIENT from the aborted bank"});
    end
    end_late_lse();
    if (point == 1) begin
      swap_banks();
      expect_refused(START_EXCHANGE, {what, ": EXCHANGE of the other bank, which holds LSEs"});
    end
    run_block(block);
  endtask

  // RESETS ACROSS A REGISTER WRITE
  task automatic crossing_trial_body(input bit ring_side, input int offset);
    logic [31:0] previous, written, after, value;
    logic [31:0] result;
    bit ok;
    bit dropped;
    u_ring.read(REG_SHARD_BASE, previous);
    written = (previous ^ (32'h1_5a5a + offset * 32'h0_1111)) & 32'h1_ffff;
    fork
      begin
        u_ring.write_cut(REG_SHARD_BASE, written, ok);
        dropped = u_ring.reply_ok && u_ring.reply_dropped;
      end
      begin
        @(negedge ring_clk);
        repeat (offset) @(posedge ring_clk);
        if (ring_side)
          ring_reset(0, $sformatf("write crossing, ring cycle %0d", offset));
        else
          core_reset(0, $sformatf("write crossing, ring cycle %0d", offset));
      end
    join
    u_ring.read(REG_SHARD_BASE, after);
    if (ring_side) begin
      if (after !== previous && after !== written)
        fail($sformatf("ring reset at crossing cycle %0d: SHARD_BASE %h, neither the old %h nor the written %h",
                       offset, after, previous, written));
      check_config_body(tokens, slices, groups, after, $sformatf("after the ring reset at crossing cycle %0d", offset));
    end else begin
      if (after !== DEFAULT_BASE && after !== written)
        fail($sformatf("core reset at crossing cycle %0d: SHARD_BASE %h, neither the default nor the written %h",
                       offset, after, written));
      check_config_body(DEFAULT_TOKENS, DEFAULT_SLICES, DEFAULT_GROUPS, after,
                   $sformatf("after the core reset at crossing cycle %0d", offset));
    end
    u_ring.read(REG_STATUS, value);
    if (value[STATUS_FORWARD] !== 1'b0 || value[STATUS_GRADIENT] !== 1'b0 || value[STATUS_EXCHANGE] !== 1'b0
        || value[STATUS_REFUSED] !== 1'b0)
      fail($sformatf("reset at crossing cycle %0d: STATUS %h shows a command", offset, value));
    // A done answer means that the write took effect in the core, and a dropped
    // one that nothing of it is left.
    if (ring_side && ok && after !== written)
      fail($sformatf("ring reset at crossing cycle %0d: the write was answered but SHARD_BASE is %h, not %h",
                     offset, after, written));
    if (dropped && after !== DEFAULT_BASE)
      fail($sformatf("core reset at crossing cycle %0d: the write was answered dropped but SHARD_BASE is %h",
                     offset, after));
    $display("  %s reset at crossing cycle %2d: %s, SHARD_BASE %s", ring_side ? "ring" : "core", offset,
             ok ? "answered done" : dropped ? "answered dropped" : "no answer",
             after === written ? "written" : "not written");

    // No late or repeated write may follow.
    written = (after + 32'h0_0777) & 32'h1_ffff;
    u_ring.write(REG_SHARD_BASE, written);
    if (!ring_side)
      configure_body();
    wait_cycles(200);
    u_ring.read_expect(REG_SHARD_BASE, ring_side ? written : shard_base, "SHARD_BASE after the next write");
    if (ring_side) begin
      u_ring.write(REG_SHARD_BASE, shard_base);
      u_ring.read_expect(REG_TOKENS, tokens, "TOKENS after the next write");
    end
  endtask

  // CORE RESETS ACROSS A REGISTER READ
  // INFO never changes, so a read answered as done must return its value
  // whatever the reset did.  The reset falls in each quarter of each ring
  // cycle of the read.
  task automatic read_crossing_trial_body(input int offset, input int quarter);
    logic [31:0] value;
    logic [31:0] info = {16'h5845, 8'd2, 8'(lanes)};
    bit ok;
    fork
      u_ring.read_cut(REG_INFO, value, ok);
      begin
        @(negedge ring_clk);
        repeat (offset) @(posedge ring_clk);
        #(2.5 * quarter);
        core_reset(0, $sformatf("read crossing, ring cycle %0d.%0d", offset, 25 * quarter));
        repeat (80) @(posedge ring_clk);
        u_ring.abandon();
      end
    join
    if (!ok)
      fail($sformatf("core reset at read crossing cycle %0d.%0d: the read got no response", offset, 25 * quarter));
    if (u_ring.reply_done && value !== info)
      fail($sformatf("core reset at read crossing cycle %0d.%0d: INFO read as %h, expected %h", offset,
                     25 * quarter, value, info));
    $display("  core reset at read crossing cycle %2d.%02d: %s", offset, 25 * quarter,
             u_ring.reply_done ? "read done" : "dropped");
    check_defaults_body($sformatf("after the core reset at read crossing cycle %0d", offset));
    configure_body();
  endtask

  // REQUESTS CLOSER THAN THE NODE CAN SERVE THEM
  // The master breaks the one-packet rule.  The node serves the first packet
  // and answers it done, and drops the packets that arrive while it holds
  // that one, with no answer and no effect, counting their beats so that the
  // next packet is still taken at its header.
  task automatic back_to_back_body();
    logic [15:0] headers [$];
    logic [31:0] data [$];
    logic [7:0]  address [4] = '{REG_TOKENS, REG_SLICES, REG_GROUPS, REG_SHARD_BASE};
    logic [31:0] previous [4];
    logic [31:0] written [4] = '{32'd96, 32'd3, 32'd5, 32'h0_0123};
    for (int i = 0; i < 4; i++) begin
      u_ring.read(address[i], previous[i]);
      headers.push_back({OP_WRITE, 6'd0, address[i]});
      data.push_back(written[i]);
    end
    u_ring.burst(headers, data);
    check_burst_replies(headers, data, "back-to-back writes");
    if (u_ring.burst_reply_data[0] !== written[0])
      fail($sformatf("back-to-back writes: the first was answered with data %h, written %h",
                     u_ring.burst_reply_data[0], written[0]));
    for (int i = 0; i < 4; i++)
      u_ring.read_expect(address[i], i == 0 ? written[i] : previous[i],
                         $sformatf("register %h after back-to-back write %0d", address[i], i));

    // Reads, with a read after a write
    headers = '{{OP_READ, 6'd0, REG_INFO}, {OP_WRITE, 6'd0, REG_TOKENS}, {OP_READ, 6'd0, REG_TOKENS}};
    data = '{32'h0, 32'd40, 32'h0};
    u_ring.burst(headers, data);
    check_burst_replies(headers, data, "back-to-back reads");
    if (u_ring.burst_reply_data[0] !== {16'h5845, 8'd2, 8'(lanes)})
      fail($sformatf("back-to-back read of INFO returned %h", u_ring.burst_reply_data[0]));
    u_ring.read_expect(REG_TOKENS, written[0], "TOKENS after a dropped write");
    configure_body();
  endtask

  task automatic check_burst_replies(input logic [15:0] headers [$], input logic [31:0] data [$],
                                     input string what);
    u_ring.match_burst();
    if (u_ring.burst_reply_header.size() != 1 || u_ring.burst_match[0] != 0 || !u_ring.burst_done[0])
      fail($sformatf("%s: %0d answers to %0d packets, the first answered %s; expected one answer, done, to the first",
                     what, u_ring.burst_reply_header.size(), headers.size(),
                     u_ring.burst_match[0] < 0 ? "not at all" : u_ring.burst_done[0] ? "done" : "dropped"));
    $display("  %s: the first of %0d packets answered done, the rest dropped unanswered", what, headers.size());
  endtask

  // A write whose last beat comes 4 ring cycles or more after rst_n falls is
  // held through the reset, then performed and answered done.
  task automatic request_in_reset_body();
    logic [31:0] value;
    logic [31:0] written = 32'h0_0456;
    bit ok;
    fork
      core_reset(200, "write sent during the reset");
      begin
        while (rst_n !== 1'b0)
          @(posedge clk);
        repeat (3) @(posedge ring_clk);
        u_ring.write_cut(REG_SHARD_BASE, written, ok);
      end
    join
    if (!ok)
      fail("write sent during a core reset was not answered done");
    u_ring.read_expect(REG_SHARD_BASE, written, "SHARD_BASE written during a core reset");
    $display("  write sent during a core reset: done");
    configure_body();
  endtask

  task automatic test_crossing();
    power_on();
    check_ring_forwarding();
    configure();
    for (int offset = 0; offset < 18; offset++)
      crossing_trial(1, offset);
    post_step(STEP_BACK_TO_BACK);
    post_step(STEP_REQUEST_IN_RESET);
    for (int offset = 0; offset < 18; offset++)
      crossing_trial(0, offset);
    for (int offset = 0; offset < 14; offset++)
      for (int quarter = 0; quarter < 4; quarter++)
        post_step(STEP_READ_CROSSING, offset, quarter);
    check_ring_forwarding();
    check_config(tokens, slices, groups, shard_base, "after the crossing trials");
    run_block(0);
  endtask

  // PAUSES IN THE HIDDEN STREAM
  // Each token group pauses for 16 to 48 cycles inside its last word, before
  // token 1, 2 or 3 gives word 255, and for 1 to 64 cycles at a random beat
  // before that word; single idle cycles come in between.  A pause only
  // delays a pass, so its results must still be the model's.
  int          pause_beat [$];
  int          pause_cycles [$];
  int unsigned pause_jobs_before = 0;
  int unsigned pauses_made = 0;
  int unsigned shortest_last_word = 0;     // cycles between the beats around a pause in a last word

  // Pauses lie two beats apart or more, because the pause before a beat is set
  // while the beat ahead of it waits on the port.
  task automatic plan_pauses();
    pause_beat.delete();
    pause_cycles.delete();
    for (int group = 0; group < hidden_per_pass / 1024; group++) begin
      pause_beat.push_back(group * 1024 + 1 + random_below(1019));
      pause_cycles.push_back(1 + random_below(64));
      pause_beat.push_back(group * 1024 + 1021 + random_below(3));
      pause_cycles.push_back(16 + random_below(33));
    end
  endtask

  // The stream driver stops offering beats once the beat before a pause is on
  // the port, and starts again when the pause has run.
  task automatic pause_hidden(input int unsigned gap);
    int unsigned taken;
    pauses_made = 0;
    shortest_last_word = '1;
    while (!(u_hidden.active && u_hidden.jobs_done == pause_jobs_before))
      @(negedge clk);
    foreach (pause_beat[i]) begin
      while (!(u_hidden.holding && u_hidden.position == pause_beat[i] - 1))
        @(negedge clk);
      u_hidden.gap_percent = 100;
      while (u_hidden.position != pause_beat[i])
        @(negedge clk);
      taken = cycle;
      repeat (pause_cycles[i]) @(negedge clk);
      u_hidden.gap_percent = gap;
      while (u_hidden.active && u_hidden.position == pause_beat[i])
        @(negedge clk);
      if (pause_beat[i] % 1024 > 1020 && cycle - taken < shortest_last_word)
        shortest_last_word = cycle - taken;
      pauses_made++;
    end
  endtask

  task automatic paused_pass(input bit gradient);
    string what = gradient ? "gradient pass" : "forward pass";
    plan_pauses();
    pause_jobs_before = u_hidden.jobs_done;
    fork
      pause_hidden(10);
    join_none
    if (gradient) begin
      start_gradient(0);
      finish_gradient(0);
    end else begin
      start_forward(0);
      finish_forward(0);
    end
    if (pauses_made != pause_beat.size())
      fail($sformatf("hidden pauses, %s: %0d of %0d pauses made", what, pauses_made, pause_beat.size()));
    if (shortest_last_word < 16)
      fail($sformatf("hidden pauses, %s: a pause inside a last word lasted %0d cycles", what,
                     shortest_last_word));
    $display("hidden pauses, %s: %0d pauses, at least %0d cycles between the beats around each in a last word",
             what, pauses_made, shortest_last_word);
  endtask

  task automatic test_hidden_pauses();
    power_on();
    configure();
    u_hidden.gap_percent = 10;
    paused_pass(0);
    swap_banks();
    start_exchange(0);
    finish_exchange(0);
    paused_pass(1);
    u_hidden.gap_percent = 0;
  endtask

  // GRADIENT RECEIVERS THAT ANSWER GRAD_VALID
  // grad_ready first repeats grad_valid one cycle late, so no beat is taken in
  // the first cycle it is shown.  The block's gradient pass is then repeated
  // with grad_ready high in every other cycle.
  task automatic test_gradient_ready();
    power_on();
    configure();
    u_sink.answer_valid = 1;
    run_block(0);
    u_sink.answer_valid = 0;
    u_sink.alternate_ready = 1;
    start_gradient(0);
    finish_gradient(0);
    u_sink.alternate_ready = 0;
  endtask

  // READY FALLS AROUND THE LAST LSE PULSE
  // The engine lowers link_remote_ready from 3 cycles before the last token's
  // LSE pulse to 1 cycle after it, timed from the pulses of an exchange with no
  // fall.  Either the last LSE is pulsed and the exchange is done, and its
  // gradient pass follows, or the abort comes first and no pulse follows it.
  int unsigned lse_pulse_cycle [256];
  bit          lse_pulsed [256];
  int unsigned lse_lead [4];                // cycles from the pulse of token N-1-i to the last
  bit          fall_done = 0;

  always @(negedge clk)
    if (link_lse_valid === 1'b1 && !$isunknown(link_lse_token)) begin
      lse_pulse_cycle[link_lse_token] = cycle;
      lse_pulsed[link_lse_token] = 1;
    end

  task automatic clear_lse_pulses();
    for (int token = 0; token < 256; token++)
      lse_pulsed[token] = 0;
  endtask

  function automatic string fall_place(input int offset);
    if (offset == 0)
      return "in the cycle of the last LSE pulse";
    if (offset < 0)
      return $sformatf("%0d cycle(s) before the last LSE pulse", -offset);
    return $sformatf("%0d cycle(s) after the last LSE pulse", offset);
  endfunction

  task automatic fall_near_last_lse(input int offset);
    logic [31:0] at_start, status;
    int unsigned start;
    int          back = 1;
    string       what = {"ready fall ", fall_place(offset)};
    while (back < 3 && int'(lse_lead[back]) + offset < 1)
      back++;
    if (int'(lse_lead[back]) + offset < 1)
      fail($sformatf("%s: the last LSE pulses came too close together to time the fall", what));
    start_forward(0);
    finish_forward(0);
    swap_banks();
    read_status(at_start);
    clear_lse_pulses();
    fall_done = 0;
    fork
      begin
        while (!(link_lse_valid === 1'b1 && link_lse_token == tokens - 1 - back))
          @(negedge clk);
        repeat (int'(lse_lead[back]) + offset - 1) @(negedge clk);
        watch_late_lse(what);
        u_engine.drop_ready(20);
        fall_done = 1;
      end
    join_none
    start_exchange(0);
    start = cycle;
    while (!fall_done) begin
      @(negedge clk);
      if (cycle - start > 200 * tokens + 100000)
        fail($sformatf("%s: no LSE pulse for token %0d", what, tokens - 1 - back));
    end
    wait_status_low(STATUS_EXCHANGE, what);
    read_status(status);
    end_late_lse();

    if (lse_pulsed[tokens - 1]) begin
      for (int token = 0; token < tokens; token++)
        if (!lse_pulsed[token])
          fail($sformatf("%s: the last token's LSE was pulsed, token %0d's was not", what, token));
      if (int'(u_engine.remote_low_since) - int'(lse_pulse_cycle[tokens - 1]) != offset)
        fail($sformatf("%s: the fall came in cycle %0d and the last pulse in cycle %0d", what,
                       u_engine.remote_low_since, lse_pulse_cycle[tokens - 1]));
      if (status[STATUS_ABORTED] !== 1'b0 || status[STATUS_EXCHANGE] !== 1'b0
          || status[STATUS_CONTENT +: 2] !== CONTENT_LSE || status[15:8] !== 8'(at_start[15:8] + 1))
        fail($sformatf("%s: the last token's LSE was pulsed in cycle %0d, but STATUS reads %h (%h before the exchange), not a done exchange",
                       what, lse_pulse_cycle[tokens - 1], status, at_start));
      expected_exchanges++;
      check_counts(status, what);
      $display("%s: exchange done, fall in cycle %0d", what, u_engine.remote_low_since);
      start_gradient(0);
      finish_gradient(0);
    end else begin
      if (status[STATUS_ABORTED] !== 1'b1 || status[STATUS_EXCHANGE] !== 1'b0
          || status[STATUS_CONTENT +: 2] !== CONTENT_NONE || status[15:8] !== at_start[15:8])
        fail($sformatf("%s: the last token's LSE was not pulsed, but STATUS reads %h (%h before the exchange), not an aborted exchange",
                       what, status, at_start));
      check_counts(status, what);
      expect_refused(START_GRADIENT, {what, ": GRADIENT from the aborted bank"});
      $display("%s: exchange aborted, fall in cycle %0d", what, u_engine.remote_low_since);
    end
  endtask

  task automatic test_last_lse_fall();
    power_on();
    configure();
    clear_lse_pulses();
    run_block(0);
    for (int back = 1; back < 4; back++)
      lse_lead[back] = lse_pulse_cycle[tokens - 1] - lse_pulse_cycle[tokens - 1 - back];
    $display("with no fall the last LSE pulse comes %0d, %0d and %0d cycles after those of the 3 tokens before",
             lse_lead[1], lse_lead[2], lse_lead[3]);
    for (int offset = -3; offset <= 1; offset++)
      fall_near_last_lse(offset);
  endtask

  // A run may name several tests, separated by commas, on the case that +case
  // names.  Each test starts from power-on.
  task automatic run_test();
    int from = 0;
    for (int i = 0; i <= test_name.len(); i++)
      if (i == test_name.len() || test_name[i] == ",") begin
        if (from != 0) begin
          expected_passes = 0;
          expected_exchanges = 0;
          expected_bank = 0;
        end
        run_named_test(test_name.substr(from, i - 1));
        from = i + 1;
      end
  endtask

  task automatic run_named_test(input string name);
    case (name)
      "workload":     test_workload();
      "chip0":        begin
                        power_on();
                        check_ring_forwarding();
                        check_info();
                        configure();
                        run_block(0);
                        print_merge_latency();
                      end
      "chip7":        test_commands();
      "token_major",
      "large",
      "special":      test_blocks();
      "partial":      test_full_queue();
      "groups":       begin
                        test_blocks();
                        check_wide_groups();
                      end
      "backpressure": test_backpressure();
      "core_reset":   test_core_reset();
      "both_resets":  test_both_resets();
      "crossing":     test_crossing();
      "hidden_pauses": test_hidden_pauses();
      "gradient_ready": test_gradient_ready();
      "last_lse_fall": test_last_lse_fall();
      default:        fail($sformatf("unknown test %s", name));
    endcase
  endtask
