// Hidden-state ingress: starts a pass at its numbered first beat, counts it and drives the broadcast.
module hidden_ingress (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        clock_enable,

  input  logic        hid_valid,
  output logic        hid_ready,
  input  logic [63:0] hid_data,
  input  logic [16:0] hid_label,
  input  logic        hid_first,
  input  logic [3:0]  hid_pass,

  input  logic        pass_armed,
  input  logic [3:0]  pass_number,
  output logic        pass_start,
  output logic        pass_input_done,
  input  logic [8:0]  cfg_tokens,
  input  logic [7:0]  cfg_slices,
  input  logic [11:0] cfg_groups,

  input  logic [1:0]  weight_full,
  output logic        slice_done,
  output logic        slice_done_bank,

  input  logic [2:0]  stream_consumed,
  input  logic        prefetch_busy,
  output logic        prefetch_request,
  output logic [5:0]  prefetch_index,
  output logic        results_due,
  output logic [5:0]  results_due_index,
  output logic        results_due_streamed,
  output logic        label_valid,
  output logic [16:0] label_value,

  output logic        bcast_valid,
  output logic [63:0] bcast_data,
  output logic [1:0]  bcast_token,
  output logic [7:0]  bcast_word,
  output logic        bcast_first_slice,
  output logic        bcast_bank
);

  // CLOCK GATE
  // The ingress runs only in a pass. Outside one its port is closed.
  logic gated_clk;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (reset || clock_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  logic        beat_valid;
  logic        beat_ready;
  logic [63:0] beat_data;
  logic [16:0] beat_label;
  logic        beat_first;
  logic [3:0]  beat_pass;

  logic intake_open;

  skid_buffer #(.WIDTH(64 + 17 + 1 + 4)) u_skid (
    .clk       (gated_clk),
    .reset     (reset),
    .open      (intake_open),
    .in_valid  (hid_valid),
    .in_ready  (hid_ready),
    .in_data   ({hid_pass, hid_first, hid_label, hid_data}),
    .out_valid (beat_valid),
    .out_ready (beat_ready),
    .out_data  ({beat_pass, beat_first, beat_label, beat_data})
  );

  // The lanes take the next group's start values only once this group's own have been
  // used (after word 4), so the rows are read from word 16 on.
  localparam logic [7:0] PREFETCH_WORD = 8'd16;

  // PASS POSITION
  logic        running;
  logic [1:0]  token;
  logic [7:0]  word;
  logic [5:0]  group;
  logic [7:0]  slice;
  logic [11:0] column_group;

  logic last_token;
  logic last_word;
  logic last_group;
  logic last_slice;
  logic last_column_group;
  logic group_first_beat;
  logic pass_last_beat;
  logic issue;
  logic drop;

  assign last_token        = token == 2'd3;
  assign last_word         = word == 8'd255;
  assign last_group        = group == cfg_tokens[7:2] - 6'd1;
  assign last_slice        = slice == cfg_slices - 8'd1;
  assign last_column_group = column_group == cfg_groups - 12'd1;
  assign group_first_beat  = token == 2'd0 && word == 8'd0;
  assign pass_last_beat    = last_token && last_word && last_group && last_slice && last_column_group;

  // STREAM BACKLOG
  // A group may start while only the group just before it still has rows waiting for the
  // east side, so its results never overwrite rows that have not been streamed. The issued
  // count lives here, so the check is exact in the cycle after a group's last beat.
  logic [2:0] stream_issued;
  logic       previous_streamed;
  logic [2:0] stream_backlog;
  logic       group_allowed;

  assign stream_backlog = stream_issued - stream_consumed;
  assign group_allowed  = !prefetch_busy && stream_backlog <= {2'd0, previous_streamed};

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      stream_issued     <= 3'd0;
      previous_streamed <= 1'b0;
    end else if (issue && last_token && last_word) begin
      stream_issued     <= stream_issued + {2'd0, last_slice};
      previous_streamed <= last_slice;
    end
  end

  // WEIGHT BANK
  logic read_bank;

  always_ff @(posedge gated_clk) begin
    if (reset)
      read_bank <= 1'b0;
    else if (issue && last_token && last_word && last_group)
      read_bank <= !read_bank;
  end

  // INTAKE
  // Outside a pass the port opens only once a pass is armed and its first slice's weights
  // are in, so the first beat is taken when it can be used, and the stream left over from a
  // reset is dropped then.
  assign intake_open = (running && !(issue && pass_last_beat)) ||
                       (pass_armed && weight_full[read_bank]);

  // A beat issues only with the slice's weights in place and, at a group start, with the
  // logit buffer ready for the group. Outside a pass a hid_first beat waits for an armed
  // pass and starts it only with that pass's number, so data left from a cut pass, whose
  // number differs, is dropped even when it carries a first beat.
  logic pass_match;

  assign pass_match = beat_pass == pass_number;
  assign issue = beat_valid && weight_full[read_bank] && (!group_first_beat || group_allowed) &&
                 (running || (beat_first && pass_armed && pass_match));
  assign drop  = beat_valid && !running && (!beat_first || (pass_armed && !pass_match));
  assign beat_ready = issue || drop;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      running      <= 1'b0;
      token        <= 2'd0;
      word         <= 8'd0;
      group        <= 6'd0;
      slice        <= 8'd0;
      column_group <= 12'd0;
    end else if (issue) begin
      running <= !pass_last_beat;
      token   <= token + 2'd1;
      if (last_token) begin
        word <= word + 8'd1;
        if (last_word) begin
          group <= last_group ? 6'd0 : group + 6'd1;
          if (last_group) begin
            slice <= last_slice ? 8'd0 : slice + 8'd1;
            if (last_slice)
              column_group <= last_column_group ? 12'd0 : column_group + 12'd1;
          end
        end
      end
    end
  end

  // EVENTS
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      pass_start      <= 1'b0;
      pass_input_done <= 1'b0;
      slice_done      <= 1'b0;
      prefetch_request <= 1'b0;
      results_due     <= 1'b0;
      label_valid     <= 1'b0;
    end else begin
      pass_start      <= issue && !running;
      pass_input_done <= issue && pass_last_beat;
      slice_done      <= issue && last_token && last_word && last_group;
      prefetch_request <= issue && token == 2'd0 && word == PREFETCH_WORD &&
                          (last_group ? !last_slice : slice != 8'd0);
      results_due     <= issue && token == 2'd0 && last_word;
      label_valid     <= issue && word == 8'd0 && last_slice;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (issue) begin
      prefetch_index       <= last_group ? 6'd0 : group + 6'd1;
      results_due_index    <= group;
      slice_done_bank      <= read_bank;
      results_due_streamed <= last_slice;
      label_value          <= beat_label;
    end
  end

  // BROADCAST
  always_ff @(posedge gated_clk) begin
    if (reset)
      bcast_valid <= 1'b0;
    else
      bcast_valid <= issue;
  end

  always_ff @(posedge gated_clk) begin
    if (issue) begin
      bcast_data        <= beat_data;
      bcast_token       <= token;
      bcast_word        <= word;
      bcast_first_slice <= slice == 8'd0;
      bcast_bank        <= read_bank;
    end
  end

endmodule
