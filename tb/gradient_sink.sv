module gradient_sink #(
  parameter int DEPTH = 1024
) (
  input  logic        clk,
  input  int unsigned cycle,
  input  logic        judge,              // outputs are judged from the first reset on
  input  logic        grad_valid,
  output logic        grad_ready,
  input  logic [63:0] grad_data,
  input  logic        grad_last
);
  import bench_pkg::*;

  logic [64:0] expected [0:DEPTH-1];        // {last, data}

  int          offset = 0;
  int          count = 0;
  int          position = 0;
  bit          active = 0;
  int unsigned stall_percent = 0;
  bit          answer_valid = 0;            // grad_ready repeats grad_valid one cycle late
  bit          alternate_ready = 0;         // grad_ready high in every other cycle
  int unsigned tolerate_until = 0;
  int unsigned passes_done = 0;
  int unsigned beats_checked = 0;

  // grad_ready holds, each starting once the pass has taken "at" beats
  typedef struct {
    int at;
    int unsigned cycles;
  } hold_t;

  hold_t       holds[$];
  int unsigned hold_left = 0;
  int unsigned holds_done = 0;

  // Shape of the pass, to name a failing beat.
  int tokens = 64, groups = 1, lanes = 8;

  task automatic load(input string path);
    $readmemh(path, expected);
  endtask

  task automatic hold(input int at, input int unsigned cycles);
    hold_t entry;
    entry.at = at;
    entry.cycles = cycles;
    holds.push_back(entry);
  endtask

  task automatic arm(input int from, input int beats);
    if (active)
      fail("gradient sink: armed while a pass is still expected");
    if (from + beats > DEPTH)
      fail($sformatf("gradient sink: %0d+%0d beyond %0d stored beats", from, beats, DEPTH));
    offset = from;
    count = beats;
    position = 0;
    active = 1;
  endtask

  // After a core reset the pass is gone, and beats already on their way out may
  // still appear for a few cycles before the port closes.
  task automatic abort();
    active = 0;
    tolerate_until = cycle + 8;
  endtask

  function automatic string describe(int index);
    int per_token = (lanes + 3) / 4;
    int per_group = tokens * per_token;
    int last_group = groups - 1;
    if (index < last_group * per_group)
      return $sformatf("group %0d token %0d gradient beat %0d", index / per_group,
                       (index % per_group) / per_token, index % per_token);
    index -= last_group * per_group;
    if (index % (per_token + 1) == per_token)
      return $sformatf("group %0d token %0d loss beat", last_group, index / (per_token + 1));
    return $sformatf("group %0d token %0d gradient beat %0d", last_group,
                     index / (per_token + 1), index % (per_token + 1));
  endfunction

  initial begin
    logic [64:0] want;
    logic [64:0] offered_beat;
    bit          offered = 0;               // shown and not taken at the last edge
    bit          valid_before = 0;
    grad_ready = 1'b0;
    forever begin
      @(negedge clk);

      // HOLD RULE
      // A beat that was not taken stays on the port unchanged.  The fall of
      // grad_valid at a core reset is exempt.
      if (judge && offered && cycle > tolerate_until
          && (grad_valid !== 1'b1 || {grad_last, grad_data} !== offered_beat))
        fail($sformatf("gradient port: beat last=%b %h left the port untaken, now valid=%b last=%b %h",
                       offered_beat[64], offered_beat[63:0], grad_valid, grad_last, grad_data));

      // READY
      if (hold_left == 0 && active && holds.size() != 0 && position == holds[0].at) begin
        hold_left = holds[0].cycles;
        void'(holds.pop_front());
        holds_done++;
      end
      if (hold_left != 0) begin
        hold_left--;
        grad_ready = 1'b0;
      end else if (answer_valid) begin
        grad_ready = valid_before;
      end else if (alternate_ready) begin
        grad_ready = cycle[0];
      end else begin
        grad_ready = !(stall_percent != 0 && chance(stall_percent));
      end
      valid_before = judge && grad_valid === 1'b1;
      offered = valid_before && !grad_ready;
      offered_beat = {grad_last, grad_data};

      // TRANSFER AT THE NEXT EDGE
      if (judge && grad_valid === 1'b1 && grad_ready) begin
        if (!active) begin
          if (cycle > tolerate_until)
            fail($sformatf("gradient port: beat %h with no gradient pass expected", grad_data));
        end else begin
          want = expected[offset + position];
          if ({grad_last, grad_data} !== want)
            fail($sformatf("gradient port: beat %0d of %0d (%s) is last=%b %h, expected last=%b %h",
                           position, count, describe(position), grad_last, grad_data,
                           want[64], want[63:0]));
          beats_checked++;
          position++;
          if (position == count) begin
            active = 0;
            passes_done++;
          end
        end
      end
    end
  end

endmodule
