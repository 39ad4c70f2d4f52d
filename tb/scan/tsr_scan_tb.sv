`timescale 1ns/1ps
module tsr_scan_tb;
  localparam int  CHAINS = 16;
  localparam real PERIOD = 40.0;    // 25 MHz shift clock
  localparam real RISE = 10.0;      // clock high from here to RISE + PERIOD / 2

  // PINS
  logic       scan_clock = 0;
  logic [7:0] in_data = '0;
  logic [7:0] in_valid = '0;
  logic [7:0] in_sync = '0;
  logic       rst_n = 1;
  logic       scan_en = 1;
  logic       test_mode = 1;
  wire        outa_clk;
  wire  [7:0] outa_data;
  wire        outa_valid;
  wire        outa_sync;
  wire        status_lock;
  wire        status_alarm;
  wire        status_cfg;
  wire        outb_clk;
  wire  [7:0] outb_data;
  wire        outb_valid;
  wire        outb_sync;

  // Every clock pin carries the one shift waveform.
  speke_tsr dut (
    .in0_clk (scan_clock), .in0_data (in_data[0]), .in0_valid (in_valid[0]), .in0_sync (in_sync[0]),
    .in1_clk (scan_clock), .in1_data (in_data[1]), .in1_valid (in_valid[1]), .in1_sync (in_sync[1]),
    .in2_clk (scan_clock), .in2_data (in_data[2]), .in2_valid (in_valid[2]), .in2_sync (in_sync[2]),
    .in3_clk (scan_clock), .in3_data (in_data[3]), .in3_valid (in_valid[3]), .in3_sync (in_sync[3]),
    .in4_clk (scan_clock), .in4_data (in_data[4]), .in4_valid (in_valid[4]), .in4_sync (in_sync[4]),
    .in5_clk (scan_clock), .in5_data (in_data[5]), .in5_valid (in_valid[5]), .in5_sync (in_sync[5]),
    .in6_clk (scan_clock), .in6_data (in_data[6]), .in6_valid (in_valid[6]), .in6_sync (in_sync[6]),
    .in7_clk (scan_clock), .in7_data (in_data[7]), .in7_valid (in_valid[7]), .in7_sync (in_sync[7]),
    .outa_clk (outa_clk), .outa_data (outa_data), .outa_valid (outa_valid), .outa_sync (outa_sync),
    .status_lock (status_lock), .status_alarm (status_alarm), .status_cfg (status_cfg),
    .outb_clk (outb_clk), .outb_data (outb_data), .outb_valid (outb_valid), .outb_sync (outb_sync),
    .core_clk (scan_clock), .ref_clk (scan_clock), .rst_n (rst_n), .scan_en (scan_en), .test_mode (test_mode)
  );

  // Scan pins by number: heads 0-7 are in{k}_data and 8-15 in{k}_valid,
  // tails 0-7 are outa_data and 8-15 outb_data.
  logic [15:0] heads = '0;
  wire  [15:0] tails = {outb_data, outa_data};

  always_comb begin
    in_data = heads[7:0];
    in_valid = heads[15:8];
  end

  // CHAIN TABLE
  int    chain_count = 0;
  string chain_clock[CHAINS];
  string chain_head[CHAINS];
  string chain_tail[CHAINS];
  int    chain_length[CHAINS];
  int    chain_latches[CHAINS];
  int    head_pin[CHAINS];
  int    tail_pin[CHAINS];

  function automatic int pin_number(string name, string first, string second, int bit_index);
    if (name == first)
      return bit_index;
    if (name == second)
      return 8 + bit_index;
    return -1;
  endfunction

  task automatic read_table(string path);
    int    file;
    int    index;
    int    length;
    int    latches;
    int    number;
    string clock;
    string head;
    string tail;
    string line;
    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "cannot open chain table %s", path);
    while ($fgets(line, file) > 0) begin
      if (line.len() <= 1)
        continue;
      if ($sscanf(line, "%d %s %s %s %d %d", index, clock, head, tail, length, latches) != 6)
        $fatal(1, "unparsed chain table line: %s", line);
      if (chain_count == CHAINS)
        $fatal(1, "more than %0d chains in %s", CHAINS, path);
      chain_clock[chain_count] = clock;
      chain_head[chain_count] = head;
      chain_tail[chain_count] = tail;
      chain_length[chain_count] = length;
      chain_latches[chain_count] = latches;
      head_pin[chain_count] = -1;
      tail_pin[chain_count] = -1;
      for (int k = 0; k < 8; k++) begin
        number = pin_number(head, $sformatf("in%0d_data", k), $sformatf("in%0d_valid", k), k);
        if (number >= 0)
          head_pin[chain_count] = number;
        number = pin_number(tail, $sformatf("outa_data[%0d]", k), $sformatf("outb_data[%0d]", k), k);
        if (number >= 0)
          tail_pin[chain_count] = number;
      end
      if (head_pin[chain_count] < 0 || tail_pin[chain_count] < 0)
        $fatal(1, "chain %0d: %s or %s is not a scan pin", index, head, tail);
      for (int c = 0; c < chain_count; c++)
        if (head_pin[c] == head_pin[chain_count] || tail_pin[c] == tail_pin[chain_count])
          $fatal(1, "chain %0d shares its head or tail with chain %0d", index, c);
      chain_count++;
    end
    $fclose(file);
    if (chain_count == 0)
      $fatal(1, "no chains in %s", path);
  endtask

  // PATTERN
  // Each chain has its own xorshift stream, so that no two chains carry the
  // same bits and a swapped tail shows.
  bit   pattern[CHAINS][$];
  logic sample[CHAINS][$];

  function automatic bit [31:0] xorshift(bit [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  // CELL PROBES
  // Every chain cell is read before each rising edge. A flop at stage s of
  // its chain must then hold the head bit of s + 1 cycles before, and a
  // lockup latch, open while the clock is low, the value of the flop ahead of
  // it. The first cell that misses shows where a chain breaks.
  `include "scan_probes.svh"

  int probe_stage[CHAINS][PROBE_DEPTH];
  int first_wrong[CHAINS];
  int first_wrong_cycle[CHAINS];

  task automatic number_stages();
    int stage;
    for (int c = 0; c < chain_count; c++) begin
      stage = 0;
      for (int p = 0; p < chain_length[c] + chain_latches[c]; p++)
        if (probe_latch[c][p]) begin
          probe_stage[c][p] = stage - 1;
        end else begin
          probe_stage[c][p] = stage;
          stage++;
        end
      first_wrong[c] = -1;
    end
  endtask

  task automatic check_probes(int t);
    int back;
    for (int c = 0; c < chain_count; c++)
      for (int p = 0; p < chain_length[c] + chain_latches[c]; p++) begin
        if (first_wrong[c] >= 0 && p >= first_wrong[c])
          break;
        back = t - 1 - probe_stage[c][p];
        if (back >= 0 && probe[c][p] !== logic'(pattern[c][back])) begin
          first_wrong[c] = p;
          first_wrong_cycle[c] = t;
          break;
        end
      end
  endtask

  // CHECK
  // A chain passes when its tail pin stays unknown up to its length and then
  // repeats the head pattern, delayed by exactly that length, to the end of
  // the run. A lockup latch adds no cycle, because it is open while the
  // launching clock is low and holds the bit that the tail takes at the next
  // rising edge.
  function automatic int expected_delay(int c);
    return chain_length[c];
  endfunction

  function automatic int mismatches(int c, int delay);
    int count = 0;
    for (int t = delay; t < sample[c].size(); t++)
      if (sample[c][t] !== logic'(pattern[c][t - delay]))
        count++;
    return count;
  endfunction

  // The delay at which the tail repeats the head, or -1.
  function automatic int found_delay(int c);
    for (int delay = 1; delay + 64 < sample[c].size(); delay++)
      if (mismatches(c, delay) == 0)
        return delay;
    return -1;
  endfunction

  function automatic string padded(string text, int width);
    while (text.len() < width)
      text = {text, " "};
    return text;
  endfunction

  initial begin
    string       table_path;
    int          seed;
    int          cycles;
    int          longest;
    int          passed;
    int          failed;
    int          delay;
    int          wrong;
    int          unknown;
    int          seen;
    bit [31:0]   state[CHAINS];
    string       verdict;
    string       latch_note;
    int          byte_clock_high;

    if (!$value$plusargs("chains=%s", table_path))
      $fatal(1, "no +chains=TABLE");
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if ($test$plusargs("test_mode_low"))
      test_mode = 0;
    longest = 0;
    passed = 0;
    failed = 0;
    read_table(table_path);
    number_stages();
    for (int c = 0; c < chain_count; c++)
      if (expected_delay(c) > longest)
        longest = expected_delay(c);

    // Every chain is filled with its pattern and emptied again.
    cycles = 2 * longest + 8;
    for (int c = 0; c < chain_count; c++) begin
      state[c] = 32'h9e3779b9 * (seed + 1) ^ (c + 1) * 32'h85ebca6b;
      for (int t = 0; t < cycles; t++) begin
        state[c] = xorshift(state[c]);
        pattern[c].push_back(state[c][31]);
      end
    end

    // SHIFT
    // The tail is read just before each rising edge, and the heads change
    // right after that read. The byte clock pins must stay low throughout.
    byte_clock_high = -1;
    for (int t = 0; t < cycles; t++) begin
      if (byte_clock_high < 0 && (outa_clk !== 1'b0 || outb_clk !== 1'b0))
        byte_clock_high = t;
      for (int c = 0; c < chain_count; c++) begin
        sample[c].push_back(tails[tail_pin[c]]);
        heads[head_pin[c]] = pattern[c][t];
      end
      check_probes(t);
      #(RISE) scan_clock = 1;
      #(PERIOD / 4);
      if (byte_clock_high < 0 && (outa_clk !== 1'b0 || outb_clk !== 1'b0))
        byte_clock_high = t;
      #(PERIOD / 4) scan_clock = 0;
      #(PERIOD - RISE - PERIOD / 2);
    end

    // RESULTS
    for (int c = 0; c < chain_count; c++) begin
      delay = expected_delay(c);
      wrong = mismatches(c, delay);
      unknown = 0;
      for (int t = delay; t < cycles; t++)
        if ($isunknown(sample[c][t]))
          unknown++;
      seen = -1;
      for (int t = 0; t < delay; t++)
        if (!$isunknown(sample[c][t]) && seen < 0)
          seen = t;
      latch_note = chain_latches[c] > 0 ? $sformatf(" + %0d lockup latch", chain_latches[c]) : "";
      if (wrong == 0 && seen < 0 && first_wrong[c] < 0) begin
        verdict = "PASS";
        passed++;
      end else begin
        verdict = "FAIL";
        failed++;
      end
      $display("chain %2d %s %s -> %s length %4d%s %s", c, padded(chain_clock[c], 8), padded(chain_head[c], 9),
               padded(chain_tail[c], 12), chain_length[c], padded(latch_note, 18), verdict);
      if (verdict == "FAIL") begin
        if (first_wrong[c] >= 0)
          $display("  first wrong cell: %0d of %0d, %s, in cycle %0d", first_wrong[c] + 1,
                   chain_length[c] + chain_latches[c], probe_name[c][first_wrong[c]], first_wrong_cycle[c]);
        if (seen >= 0)
          $display("  tail pin known from cycle %0d, before the chain's length", seen);
        if (wrong > 0)
          $display("  %0d of %0d bits wrong, %0d of them unknown", wrong, cycles - delay, unknown);
        delay = found_delay(c);
        if (delay >= 0)
          $display("  the head pattern comes out after %0d cycles instead of %0d", delay, expected_delay(c));
        else
          $display("  the head pattern does not come out at any delay");
      end
    end
    if (byte_clock_high >= 0) begin
      $display("byte clocks: not held low from cycle %0d", byte_clock_high);
      $error("a byte clock pin is not held low in shift");
    end else begin
      $display("byte clocks: outa_clk and outb_clk low in all %0d cycles", cycles);
    end
    $display("scan-sim: %0d passed, %0d failed", passed, failed);
    if (failed > 0)
      $error("%0d of %0d scan chains failed", failed, chain_count);
    $finish;
  end
endmodule
