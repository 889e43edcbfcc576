// LLL tile testbench

`timescale 1ns/1ps

module lra_tile_tb;

  localparam int STORE_SIZE = 4096;
  localparam int CASE_SLOTS = 4;
  localparam int LOG_SIZE = 4096;
  localparam int REPORT_LIMIT = 12;
  localparam real WATCHDOG_NS = 400000.0;

  // Clock
  real clk_period_ns = 1.0;
  logic clk = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period_ns))
      clk_period_ns = 1.0;
    forever #(clk_period_ns / 2.0) clk = ~clk;
  end

  longint cycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  // Design under test
  logic rst_n = 1'b0;
  logic in_valid = 1'b0;
  wire in_ready;
  logic [254:0] in_data = '0;
  wire out_valid;
  logic out_ready = 1'b0;
  wire [382:0] out_data;
  logic [1:0] scan_in = '0;
  wire [1:0] scan_out;

  lra_tile dut (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_data(in_data),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_data(out_data),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Error reporting
  string test_name = "workload";
  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= REPORT_LIMIT * 2)
      $display("ERROR at %0.3f ns, cycle %0d: %s", $realtime, cycle, message);
  endtask

  task automatic finish_run();
    if (errors == 0) begin
      $display("%s: done at cycle %0d", test_name, cycle);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in %s", errors, test_name);
    end
    $finish;
  endtask

  initial begin
    #(WATCHDOG_NS);
    $display("BENCH FAIL: watchdog expired in %s at cycle %0d", test_name, cycle);
    $finish;
  end

  // Random numbers, kept apart from $urandom so that runs repeat in any simulator
  logic [31:0] random_state = 32'h6C07_8965;

  function automatic logic [31:0] next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic bit chance(input int percent);
    return (next_random() % 100) < percent;
  endfunction

  // Vector store
  string case_dir = "tests/cases";
  logic [255:0] word_store [STORE_SIZE];
  logic [383:0] result_store [STORE_SIZE];
  string case_name [CASE_SLOTS];
  int case_base [CASE_SLOTS];
  int case_size [CASE_SLOTS];
  int cases_loaded = 0;
  int store_used = 0;

  // Mark every entry empty, because a file shorter than the store leaves the rest untouched
  initial begin
    for (int i = 0; i < STORE_SIZE; i++) begin
      word_store[i] = {1'b1, 255'b0};
      result_store[i] = {1'b1, 383'b0};
    end
  end

  task automatic load_case(input string name, output int slot);
    int words;
    int results;

    slot = cases_loaded;
    if (slot >= CASE_SLOTS) begin
      fail("too many cases");
      return;
    end
    $readmemh({case_dir, "/", name, ".qr"}, word_store, store_used);
    $readmemh({case_dir, "/", name, ".tile"}, result_store, store_used);

    // Count the lines that each file filled
    words = 0;
    while (store_used + words < STORE_SIZE && !word_store[store_used + words][255])
      words++;
    results = 0;
    while (store_used + results < STORE_SIZE && !result_store[store_used + results][383])
      results++;
    if (words == 0 || words != results)
      fail($sformatf("case %s: %0d QR words and %0d results", name, words, results));

    case_name[slot] = name;
    case_base[slot] = store_used;
    case_size[slot] = words;
    store_used += words;
    cases_loaded++;
    $display("%s: loaded case %s, %0d matrices", test_name, name, words);
  endtask

  function automatic string slot_of(input int index);
    for (int slot = 0; slot < cases_loaded; slot++)
      if (index >= case_base[slot] && index < case_base[slot] + case_size[slot])
        return $sformatf("%s line %0d", case_name[slot], index - case_base[slot] + 1);
    return "unknown case";
  endfunction

  // Report a wrong result by the fields that differ
  function automatic string result_fields(input logic [382:0] got, input logic [382:0] want);
    string text;
    text = "";
    if (got[11:0] != want[11:0])
      text = {text, " tag"};
    if (got[19:12] != want[19:12])
      text = {text, " order"};
    if (got[179:20] != want[179:20])
      text = {text, " T"};
    if (got[227:180] != want[227:180])
      text = {text, " diagonal"};
    if (got[371:228] != want[371:228])
      text = {text, " upper"};
    if (got[372] != want[372])
      text = {text, " last"};
    if (got[376:373] != want[376:373])
      text = {text, " zero_pivots"};
    if (got[382:377] != want[382:377])
      text = {text, " saturations"};
    return text;
  endfunction

  // Parts of a result word, one number each
  localparam int PARTS = 56;
  localparam int UPPER_ROW [6] = '{0, 0, 0, 1, 1, 2};
  localparam int UPPER_COLUMN [6] = '{1, 2, 3, 2, 3, 3};
  logic [382:0] part_mask [PARTS];
  int part_low [PARTS];
  string part_name [PARTS];

  function automatic void name_part(input int n, input int low, input int width, input string name);
    part_mask[n] = ((383'd1 << width) - 383'd1) << low;
    part_low[n] = low;
    part_name[n] = name;
  endfunction

  initial begin
    name_part(0, 0, 12, "tag");
    for (int k = 0; k < 4; k++)
      name_part(1 + k, 12 + 2 * k, 2, $sformatf("order[%0d]", k));
    for (int e = 0; e < 16; e++)
      for (int half = 0; half < 2; half++)
        name_part(5 + 2 * e + half, 20 + 10 * e + 5 * half, 5,
                  $sformatf("t[%0d][%0d] %s", e % 4, e / 4, half == 1 ? "imaginary" : "real"));
    for (int k = 0; k < 4; k++)
      name_part(37 + k, 180 + 12 * k, 12, $sformatf("r[%0d][%0d]", k, k));
    for (int e = 0; e < 12; e++)
      name_part(41 + e, 228 + 12 * e, 12,
                $sformatf("r[%0d][%0d] %s", UPPER_ROW[e / 2], UPPER_COLUMN[e / 2], e % 2 == 1 ? "imaginary" : "real"));
    name_part(53, 372, 1, "last");
    name_part(54, 373, 4, "zero_pivots");
    name_part(55, 377, 6, "saturations");
  end

  // Stream state
  int source_queue [$];
  int source_gap_percent = 0;
  int presented_index = 0;
  int sink_ready_percent = 100;
  bit sink_stall = 1'b0;
  bit source_level = 1'b1;
  int source_run = 0;
  bit sink_level = 1'b1;
  int sink_run = 0;

  int expected_index [$];
  int accepted_total = 0;
  int results_total = 0;
  int mismatches = 0;
  longint accept_cycle [LOG_SIZE];
  longint result_cycle [LOG_SIZE];

  bit reset_checks = 1'b0;
  bit first_cycle_transfer = 1'b0;
  bit in_reset = 1'b1;
  bit result_held = 1'b0;
  logic [382:0] held_data = '0;
  logic [382:0] last_result = '0;

  task automatic check_result();
    int index;
    logic [382:0] want;

    if (expected_index.size() == 0) begin
      fail("result with no matrix outstanding");
      return;
    end
    index = expected_index.pop_front();
    want = result_store[index][382:0];
    if (out_data != want) begin
      mismatches++;
      fail($sformatf("result %0d (%s, tag 0x%03h): fields%s differ", results_total, slot_of(index), want[11:0],
                     result_fields(out_data, want)));
      if (mismatches <= 3) begin
        $display("  got  %096h", out_data);
        $display("  want %096h", want);
      end
    end
    last_result = out_data;
    if (results_total < LOG_SIZE)
      result_cycle[results_total] = cycle;
    results_total++;
  endtask

  // Check out_data between results. The unload writes each part into the
  // output register once, so a part may only go from its value in the last
  // result (zero after a reset) to its value in the next.
  task automatic check_between();
    logic [382:0] from_last;
    logic [382:0] from_next;
    logic [382:0] next_result;

    from_last = out_data ^ last_result;
    if (from_last == '0)
      return;
    next_result = expected_index.size() > 0 ? result_store[expected_index[0]][382:0] : last_result;
    from_next = out_data ^ next_result;
    for (int n = 0; n < PARTS; n++)
      if ((from_last & part_mask[n]) != '0 && (from_next & part_mask[n]) != '0)
        fail($sformatf("%s is 0x%0h with out_valid low, after 0x%0h and before 0x%0h", part_name[n],
                       (out_data & part_mask[n]) >> part_low[n], (last_result & part_mask[n]) >> part_low[n],
                       (next_result & part_mask[n]) >> part_low[n]));
  endtask

  // Gaps come in runs of 1 to 16 cycles so that both short and long gaps occur
  function automatic bit source_wants();
    if (source_gap_percent == 0)
      return 1'b1;
    if (source_run == 0) begin
      source_level = !chance(source_gap_percent);
      source_run = 1 + next_random() % 16;
    end
    source_run--;
    return source_level;
  endfunction

  function automatic bit sink_wants();
    if (sink_stall)
      return 1'b0;
    if (sink_ready_percent >= 100)
      return 1'b1;
    if (sink_run == 0) begin
      sink_level = chance(sink_ready_percent);
      sink_run = 1 + next_random() % 64;
    end
    sink_run--;
    return sink_level;
  endfunction

  task automatic present_next();
    if (source_queue.size() > 0 && source_wants()) begin
      presented_index = source_queue.pop_front();
      in_valid <= 1'b1;
      in_data <= word_store[presented_index][254:0];
    end else begin
      in_valid <= 1'b0;
      in_data <= {8{next_random()}};
    end
  endtask

  // Matrix source, result sink and stream checks
  always @(posedge clk) begin
    if (!rst_n) begin
      if (reset_checks && (in_ready || out_valid))
        fail("in_ready or out_valid high while rst_n is low");
      expected_index.delete();
      result_held = 1'b0;
      last_result = '0;
      in_reset = 1'b1;
      if (!in_valid)
        present_next();
    end else begin
      if (in_reset && first_cycle_transfer) begin
        if (!(in_valid && in_ready))
          fail("no transfer in the first cycle after reset");
        else
          $display("%s: matrix taken in the first cycle after reset", test_name);
        first_cycle_transfer = 1'b0;
      end
      in_reset = 1'b0;

      if (result_held) begin
        if (!out_valid)
          fail("out_valid fell before the result was taken");
        else if (out_data != held_data)
          fail("out_data changed while out_ready was low");
      end
      result_held = out_valid && !out_ready;
      held_data = out_data;
      if (!out_valid)
        check_between();

      if (out_valid && out_ready)
        check_result();

      if (in_valid && in_ready) begin
        expected_index.push_back(presented_index);
        if (accepted_total < LOG_SIZE)
          accept_cycle[accepted_total] = cycle;
        accepted_total++;
        present_next();
      end else if (!in_valid) begin
        present_next();
      end
    end
    out_ready <= sink_wants();
  end

  // Stream control, always changed on the falling edge to keep clear of the stream block
  task automatic queue_slot(input int slot, input int first, input int count);
    for (int i = 0; i < count; i++)
      source_queue.push_back(case_base[slot] + (first + i) % case_size[slot]);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_accepted(input int target, input int limit);
    int waited;

    waited = 0;
    while (accepted_total < target && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (accepted_total < target)
      fail($sformatf("only %0d of %0d matrices accepted after %0d cycles", accepted_total, target, limit));
  endtask

  task automatic wait_drained(input int limit);
    int waited;

    waited = 0;
    while ((source_queue.size() > 0 || in_valid || expected_index.size() > 0) && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (source_queue.size() > 0 || in_valid)
      fail($sformatf("%0d matrices still waiting after %0d cycles", source_queue.size() + in_valid, limit));
    if (expected_index.size() > 0)
      fail($sformatf("%0d results missing after %0d cycles", expected_index.size(), limit));
    $display("%s: %0d matrices accepted, %0d results checked, %0d wrong", test_name, accepted_total,
             results_total, mismatches);
  endtask

  task automatic start_up();
    rst_n = 1'b0;
    wait_cycles(8);
    rst_n = 1'b1;
    reset_checks = 1'b1;
    $display("%s: out of reset at cycle %0d, clk period %0.3f ns", test_name, cycle, clk_period_ns);
  endtask

  // Runs

  task automatic run_workload();
    int slot;
    longint span;
    int intervals;
    int shortest;
    int longest;
    int gap;

    load_case("tile_workload", slot);
    @(negedge clk);
    queue_slot(slot, 0, case_size[slot]);
    wait_drained(case_size[slot] * 400 + 2000);

    // Skip the first results, which show the latency and not the interval
    if (results_total > 6) begin
      span = result_cycle[results_total - 1] - result_cycle[4];
      intervals = results_total - 5;
      shortest = 1 << 30;
      longest = 0;
      for (int i = 5; i < results_total && i < LOG_SIZE; i++) begin
        gap = int'(result_cycle[i] - result_cycle[i - 1]);
        shortest = gap < shortest ? gap : shortest;
        longest = gap > longest ? gap : longest;
      end
      $display("%s: first result after %0d cycles, intervals %0d to %0d cycles", test_name,
               result_cycle[0] - accept_cycle[0], shortest, longest);
      $display("FIGURE tile_interval_cycles %0d", int'((span + intervals - 1) / intervals));
    end
  endtask

  // Count the loaded matrices whose expected result has a count in the given field
  function automatic int flagged(input int low, input int width, input bit queue_them);
    logic [382:0] want;
    int found;

    found = 0;
    for (int index = 0; index < store_used; index++) begin
      want = result_store[index][382:0];
      if (((want >> low) & ((383'd1 << width) - 1)) != 0) begin
        found++;
        if (queue_them)
          source_queue.push_back(index);
      end
    end
    return found;
  endfunction

  task automatic run_zero();
    int slot;
    int found;

    load_case("tile_zero", slot);
    found = flagged(373, 4, 1'b0);
    $display("%s: %0d matrices with zero pivots", test_name, found);
    if (found == 0)
      fail("case tile_zero has no zero pivot");
    @(negedge clk);
    queue_slot(slot, 0, case_size[slot]);
    wait_drained(case_size[slot] * 400 + 2000);
  endtask

  task automatic run_saturate();
    int slot;
    int found;

    load_case("tile_saturate", slot);
    found = flagged(377, 6, 1'b0);
    $display("%s: %0d matrices with saturations", test_name, found);
    if (found == 0)
      fail("case tile_saturate has no saturation");
    @(negedge clk);
    queue_slot(slot, 0, case_size[slot]);
    wait_drained(case_size[slot] * 400 + 2000);
  endtask

  // Run a case straight through with out_ready high
  task automatic run_case(input string name);
    int slot;

    load_case(name, slot);
    @(negedge clk);
    queue_slot(slot, 0, case_size[slot]);
    wait_drained(case_size[slot] * 400 + 2000);
  endtask

  // Steep pairs, and counts of clamps that stop at 63
  task automatic run_extreme();
    int slot;
    int stopped;

    load_case("tile_extreme", slot);
    stopped = 0;
    for (int index = case_base[slot]; index < case_base[slot] + case_size[slot]; index++)
      if (result_store[index][382:377] == 6'd63)
        stopped++;
    $display("%s: %0d matrices with the saturation count at 63", test_name, stopped);
    if (stopped == 0)
      fail("case tile_extreme has no saturation count at 63");
    @(negedge clk);
    queue_slot(slot, 0, case_size[slot]);
    wait_drained(case_size[slot] * 400 + 2000);
  endtask

  task automatic run_backpressure();
    int slot_work;
    int slot_directed;
    int seed;

    if ($value$plusargs("seed=%d", seed))
      random_state = random_state ^ seed * 32'h9E37_79B9;
    load_case("tile_workload", slot_work);
    load_case("tile_directed", slot_directed);
    source_gap_percent = 40;
    sink_ready_percent = 40;
    @(negedge clk);
    queue_slot(slot_directed, 0, case_size[slot_directed]);
    queue_slot(slot_work, 0, 40);
    wait_drained((case_size[slot_directed] + 40) * 1000 + 2000);
  endtask

  // Reset in mid-matrix, with the next matrix offered through the reset
  task automatic run_reset();
    int slot;
    int accepted_before;
    int waiting;
    int waited;

    load_case("tile_workload", slot);
    @(negedge clk);
    queue_slot(slot, 0, 6);
    wait_accepted(3, 2000);
    wait_cycles(40);
    rst_n = 1'b0;
    source_queue.delete();
    $display("%s: rst_n low at cycle %0d after %0d matrices and %0d results", test_name, cycle, accepted_total,
             results_total);
    wait_cycles(5);
    queue_slot(slot, 10, 5);
    wait_cycles(5);
    accepted_before = accepted_total;
    waiting = source_queue.size() + in_valid;
    first_cycle_transfer = 1'b1;
    rst_n = 1'b1;
    wait_drained(6 * 400 + 2000);
    if (accepted_total - accepted_before != waiting)
      fail($sformatf("%0d matrices accepted after reset, %0d offered", accepted_total - accepted_before, waiting));

    // Reset again while the only matrix is reduced
    @(negedge clk);
    queue_slot(slot, 20, 1);
    wait_accepted(accepted_total + 1, 2000);
    wait_cycles(60);
    rst_n = 1'b0;
    wait_cycles(2);
    queue_slot(slot, 21, 2);
    wait_cycles(2);
    first_cycle_transfer = 1'b1;
    rst_n = 1'b1;
    wait_drained(3 * 400 + 2000);

    // Reset while a result waits with out_ready low, and see that it is dropped
    @(negedge clk);
    sink_stall = 1'b1;
    queue_slot(slot, 30, 3);
    waited = 0;
    while (!out_valid && waited < 2000) begin
      @(negedge clk);
      waited++;
    end
    wait_cycles(20);
    if (!out_valid)
      fail("no result held with out_ready low before the third reset");
    rst_n = 1'b0;
    $display("%s: rst_n low at cycle %0d with a result held and %0d outstanding", test_name, cycle,
             expected_index.size());
    wait_cycles(4);
    source_queue.delete();
    sink_stall = 1'b0;
    queue_slot(slot, 40, 2);
    wait_cycles(2);
    first_cycle_transfer = 1'b1;
    rst_n = 1'b1;
    wait_drained(3 * 400 + 2000);
  endtask

  // Main sequence
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", case_dir));
    start_up();

    case (test_name)
      "workload": run_workload();
      "directed": run_case("tile_directed");
      "zero": run_zero();
      "saturate": run_saturate();
      "backpressure": run_backpressure();
      "reset": run_reset();
      "ties": run_case("tile_ties");
      "extreme": run_extreme();
      default: fail({"unknown test ", test_name});
    endcase

    finish_run();
  end

endmodule
