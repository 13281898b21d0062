// Unit testbench of one lane: replays a generated stream and checks every result against the model's partials.
`timescale 1ns / 1ps

module lane_tb;

  localparam int MAX_CYCLES  = 1 << 20;
  localparam int MAX_RESULTS = 1 << 14;
  localparam int DRAIN       = 40;

  // CLOCK AND DUT
  logic clk = 1'b0;
  logic reset;
  logic scan_en = 1'b0;  // functional cases only

  always #0.476 clk = ~clk;

  logic        bcast_valid;
  logic [63:0] bcast_data;
  logic [1:0]  bcast_token;
  logic [7:0]  bcast_word;
  logic        bcast_first_slice;
  logic        wbank_read_sel;
  logic        fill_valid;
  logic        fill_bank;
  logic [7:0]  fill_addr;
  logic [63:0] fill_data;
  logic        prefetch_valid;
  logic [1:0]  prefetch_token;
  logic [31:0] prefetch_value;
  logic        result_valid;
  logic [1:0]  result_token;
  logic [31:0] result_value;

  lane u_lane (.*);

  // CASE FILES
  logic [187:0] stimulus [MAX_CYCLES];
  logic [31:0]  expected_cycle [MAX_RESULTS];
  logic [1:0]   expected_token [MAX_RESULTS];
  logic [31:0]  expected_value [MAX_RESULTS];
  int           cycle_count;
  int           result_count;

  task automatic load_cases(input string directory);
    int          handle;
    string       line;
    logic [187:0] record;
    int          cycle;
    int          token;
    int          value;

    handle = $fopen({directory, "/stimulus.hex"}, "r");
    if (handle == 0)
      $fatal(1, "lane_tb: no stimulus in %s", directory);
    cycle_count = 0;
    while ($fgets(line, handle) > 0) begin
      if (line.substr(0, 1) == "//")
        continue;
      void'($sscanf(line, "%h", record));
      stimulus[cycle_count] = record;
      cycle_count++;
    end
    $fclose(handle);

    handle = $fopen({directory, "/expected.hex"}, "r");
    if (handle == 0)
      $fatal(1, "lane_tb: no expected results in %s", directory);
    result_count = 0;
    while ($fgets(line, handle) > 0) begin
      if (line.substr(0, 1) == "//")
        continue;
      void'($sscanf(line, "%h %h %h", cycle, token, value));
      expected_cycle[result_count] = cycle;
      expected_token[result_count] = 2'(token);
      expected_value[result_count] = value;
      result_count++;
    end
    $fclose(handle);
  endtask

  task automatic apply(input logic [187:0] record);
    bcast_valid       = record[0];
    bcast_data        = record[64:1];
    bcast_token       = record[66:65];
    bcast_word        = record[74:67];
    bcast_first_slice = record[75];
    wbank_read_sel    = record[76];
    fill_valid        = record[77];
    fill_bank         = record[78];
    fill_addr         = record[86:79];
    fill_data         = record[150:87];
    prefetch_valid    = record[151];
    prefetch_token    = record[153:152];
    prefetch_value    = record[185:154];
  endtask

  // RUN
  // Inputs change and outputs are checked at the falling edge, away from the edge
  // that the lane samples on. Cycle c runs from rising edge c to rising edge c + 1.
  string       directory;
  int          errors;
  int          seen;
  logic [31:0] held_value;
  logic [1:0]  held_token;

  task automatic check(input int cycle);
    if ($isunknown(result_valid)) begin
      $error("lane_tb: result_valid unknown in cycle %0d", cycle);
      errors++;
    end else if (result_valid) begin
      if (seen >= result_count) begin
        $error("lane_tb: extra result in cycle %0d", cycle);
        errors++;
      end else if (cycle != expected_cycle[seen] || result_token !== expected_token[seen]
                   || result_value !== expected_value[seen]) begin
        $error("lane_tb: result %0d: cycle %0d token %0d value %08h, expected cycle %0d token %0d value %08h",
               seen, cycle, result_token, result_value,
               expected_cycle[seen], expected_token[seen], expected_value[seen]);
        errors++;
      end
      held_value = result_value;
      held_token = result_token;
      seen++;
    end else if (seen > 0 && (result_value !== held_value || result_token !== held_token)) begin
      $error("lane_tb: result not held in cycle %0d", cycle);
      errors++;
    end
  endtask

  initial begin
    if (!$value$plusargs("cases=%s", directory))
      directory = "tests/cases/lane";
    load_cases(directory);
    if (cycle_count == 0 || result_count == 0)
      $fatal(1, "lane_tb: empty case files in %s", directory);

    errors = 0;
    seen = 0;
    reset = 1'b1;
    apply('0);
    repeat (5) @(negedge clk);
    reset = 1'b0;

    for (int cycle = 0; cycle < cycle_count + DRAIN; cycle++) begin
      check(cycle);
      apply(cycle < cycle_count ? stimulus[cycle] : '0);
      @(negedge clk);
    end

    if (seen != result_count) begin
      $error("lane_tb: %0d results seen, %0d expected", seen, result_count);
      errors++;
    end
    if (errors != 0)
      $fatal(1, "lane_tb: FAIL, %0d errors in %0d results over %0d cycles", errors, result_count, cycle_count);
    $display("lane_tb: PASS, %0d results over %0d cycles", result_count, cycle_count);
    $finish;
  end

endmodule
