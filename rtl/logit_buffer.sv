// Logit buffer: partial logits across slices, start values for the lanes and the row stream.
module logit_buffer #(
  parameter int LANES = 8
) (
  input  logic                clk,
  input  logic                reset,
  input  logic                scan_en,
  input  logic                clock_enable,

  input  logic [8:0]          cfg_tokens,
  input  logic [11:0]         cfg_groups,
  input  logic                pass_gradient,

  input  logic                prefetch_request,
  input  logic [5:0]          prefetch_index,
  output logic                prefetch_busy,
  input  logic                results_due,
  input  logic [5:0]          results_due_index,
  input  logic                results_due_streamed,
  input  logic                label_valid,
  input  logic [16:0]         label_value,
  output logic [2:0]          stream_consumed,

  input  logic                result_valid,
  input  logic [1:0]          result_token,
  input  logic [LANES*32-1:0] result_values,

  output logic                prefetch_valid,
  output logic [1:0]          prefetch_token,
  output logic [255:0]        prefetch_row,

  output logic                row_valid,
  input  logic                row_ready,
  output logic [7:0]          row_token,
  output logic [16:0]         row_label,
  output logic [255:0]        row_logits,
  output logic                row_gradient,
  output logic [11:0]         row_group,
  output logic                row_group_last,
  output logic                row_pass_last
);

  // CLOCK GATE
  // The registers run only in a pass. The memory stays on the free clock.
  logic gated_clk;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (reset || clock_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // GROUP OF THE RESULTS
  // The ingress names a group when token 0 gives its last word, and each token's result
  // leaves the lanes a fixed pipeline depth after that token's own last word. So the
  // results of tokens 0 to 3 all come after the group is named, however the stream
  // pauses, and before the next group is named, at least 1,020 beats after token 3's
  // last word.
  logic [5:0] pending_index;
  logic       pending_streamed;

  always_ff @(posedge gated_clk) begin
    if (results_due) begin
      pending_index    <= results_due_index;
      pending_streamed <= results_due_streamed;
    end
  end

  // RESULT WRITE
  logic         write_valid;
  logic [7:0]   write_row;
  logic [255:0] write_data;
  logic         write_streamed;

  always_ff @(posedge gated_clk) begin
    if (reset)
      write_valid <= 1'b0;
    else
      write_valid <= result_valid;
  end

  always_ff @(posedge gated_clk) begin
    if (result_valid) begin
      write_row      <= {pending_index, result_token};
      write_data     <= 256'(result_values);
      write_streamed <= pending_streamed;
    end
  end

  // PREFETCH REQUESTS
  logic [5:0] prefetch_group;
  logic [2:0] prefetch_left;
  logic       prefetch_read;

  assign prefetch_busy = prefetch_left != 3'd0;

  always_ff @(posedge gated_clk) begin
    if (reset)
      prefetch_left <= 3'd0;
    else if (prefetch_request)
      prefetch_left <= 3'd4;
    else if (prefetch_read)
      prefetch_left <= prefetch_left - 3'd1;
  end

  always_ff @(posedge gated_clk) begin
    if (prefetch_request)
      prefetch_group <= prefetch_index;
  end

  // STREAM BOOKKEEPING
  logic [8:0]  stream_written;    // rows written and not yet read for the stream
  logic [7:0]  stream_token;
  logic [11:0] stream_group;
  logic        stream_read;
  logic        stream_in_flight;
  logic        slot_free;
  logic        row_taken;
  logic        last_token;

  assign row_taken  = row_valid && row_ready;
  assign slot_free  = !row_valid && !stream_in_flight;
  assign last_token = {1'b0, stream_token} == cfg_tokens - 9'd1;

  always_ff @(posedge gated_clk) begin
    if (reset)
      stream_written <= 9'd0;
    else
      stream_written <= stream_written + {8'd0, write_valid && write_streamed} -
                        {8'd0, stream_read};
  end

  // PORT
  // Result writes come first because the lanes cannot hold them; the reads have hundreds
  // of cycles of slack.
  logic         port_enable;
  logic         port_write;
  logic [7:0]   port_address;
  logic [255:0] port_read_data;

  always_comb begin
    prefetch_read = 1'b0;
    stream_read   = 1'b0;
    port_write    = 1'b0;
    port_address  = stream_token;
    if (write_valid) begin
      port_write   = 1'b1;
      port_address = write_row;
    end else if (prefetch_busy) begin
      prefetch_read = 1'b1;
      port_address  = {prefetch_group, 2'(3'd4 - prefetch_left)};
    end else if (stream_written != 9'd0 && slot_free) begin
      stream_read = 1'b1;
    end
    port_enable = write_valid || prefetch_read || stream_read;
  end

  sram_256x256 u_memory (
    .clk        (clk),
    .enable     (port_enable),
    .write      (port_write),
    .address    (port_address),
    .write_data (write_data),
    .read_data  (port_read_data)
  );

  // PREFETCH OUT
  always_ff @(posedge gated_clk) begin
    if (reset)
      prefetch_valid <= 1'b0;
    else
      prefetch_valid <= prefetch_read;
  end

  always_ff @(posedge gated_clk) begin
    if (prefetch_read)
      prefetch_token <= 2'(3'd4 - prefetch_left);
  end

  assign prefetch_row = port_read_data;

  // LABELS
  // Labels of the streamed groups wait here for their rows: the group being broadcast and
  // the one before it, 8 entries.
  logic [16:0] labels [8];
  logic [2:0]  label_write;
  logic [2:0]  label_read;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      label_write <= 3'd0;
      label_read  <= 3'd0;
    end else begin
      if (label_valid)
        label_write <= label_write + 3'd1;
      if (stream_in_flight)
        label_read <= label_read + 3'd1;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (label_valid)
      labels[label_write] <= label_value;
  end

  // ROW STREAM
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      stream_in_flight <= 1'b0;
      row_valid        <= 1'b0;
      stream_token     <= 8'd0;
      stream_group     <= 12'd0;
      stream_consumed  <= 3'd0;
    end else begin
      stream_in_flight <= stream_read;
      if (stream_in_flight)
        row_valid <= 1'b1;
      else if (row_taken)
        row_valid <= 1'b0;
      if (stream_read) begin
        stream_token <= last_token ? 8'd0 : stream_token + 8'd1;
        if (last_token)
          stream_group <= stream_group == cfg_groups - 12'd1 ? 12'd0 : stream_group + 12'd1;
      end
      if (row_taken && row_token[1:0] == 2'd3)
        stream_consumed <= stream_consumed + 3'd1;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (stream_in_flight) begin
      row_logits <= port_read_data;
      row_label  <= labels[label_read];
    end
    if (stream_read) begin
      row_token      <= stream_token;
      row_group      <= stream_group;
      row_group_last <= stream_group == cfg_groups - 12'd1;
      row_pass_last  <= stream_group == cfg_groups - 12'd1 && last_token;
    end
  end

  assign row_gradient = pass_gradient;

endmodule
