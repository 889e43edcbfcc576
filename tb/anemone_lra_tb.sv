// anemone-lra top-level testbench

`timescale 1ns/1ps

module anemone_lra_tb;

  localparam int STORE_SIZE = 8192;
  localparam int CASE_SLOTS = 8;
  localparam int BLOCK_SIZE = 256;
  localparam int LOG_SIZE = 16384;
  localparam int REPORT_LIMIT = 12;
  localparam real HCLK_PERIOD_NS = 2.5;
  localparam real HCLK_DRIVE_NS = 0.1;
  localparam real WATCHDOG_NS = 600000.0;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_DELTA = 12'h008;
  localparam logic [11:0] ADDR_STATUS = 12'h00C;
  localparam logic [11:0] ADDR_MATRICES_IN = 12'h010;
  localparam logic [11:0] ADDR_RESULTS_OUT = 12'h014;
  localparam logic [11:0] ADDR_SATURATIONS = 12'h018;
  localparam logic [11:0] ADDR_ZERO_PIVOTS = 12'h01C;

  localparam logic [31:0] ID_VALUE = 32'h4C52_4101;
  localparam logic [31:0] CTRL_RESET = 32'h0000_0001;
  localparam logic [31:0] DELTA_RESET = 32'h0000_0300;

  localparam logic [9:0] STALE_DELTA = 10'h3FD;

  localparam logic [1:0] HTRANS_IDLE = 2'b00;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
  localparam logic [1:0] HTRANS_SEQ = 2'b11;

  // Clocks
  // A stopped clock still completes its high phase, so it always stops low.
  real clk_period_ns = 1.0;
  logic clk = 1'b0;
  logic hclk = 1'b0;
  bit clk_running = 1'b1;
  bit hclk_running = 1'b1;

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period_ns))
      clk_period_ns = 1.0;
    forever begin
      #(clk_period_ns / 2.0);
      if (clk || clk_running)
        clk = ~clk;
    end
  end

  // Start hclk off the clk grid so that no edges meet
  initial begin
    #0.3;
    forever begin
      #(HCLK_PERIOD_NS / 2.0);
      if (hclk || hclk_running)
        hclk = ~hclk;
    end
  end

  longint cycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  // Design under test
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;

  logic mat_valid = 1'b0;
  wire mat_ready;
  logic [383:0] mat_data = '0;
  logic [11:0] mat_tag = '0;
  logic mat_last = 1'b0;
  wire res_valid;
  logic res_ready = 1'b0;
  wire [371:0] res_data;
  wire res_last;

  logic hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0] htrans = HTRANS_IDLE;
  logic hwrite = 1'b0;
  logic [2:0] hsize = 3'd2;
  logic [31:0] hwdata = '0;
  wire hready;
  wire hreadyout;
  wire hresp;
  wire [31:0] hrdata;

  logic [16:0] scan_in = '0;
  wire [16:0] scan_out;

  anemone_lra dut (
    .clk(clk),
    .rst_n(rst_n),
    .mat_valid(mat_valid),
    .mat_ready(mat_ready),
    .mat_data(mat_data),
    .mat_tag(mat_tag),
    .mat_last(mat_last),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_data(res_data),
    .res_last(res_last),
    .hclk(hclk),
    .hresetn(hresetn),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hwdata(hwdata),
    .hready(hready),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .hrdata(hrdata),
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
  logic [31:0] random_state = 32'h2545_F491;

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
  logic [399:0] matrix_store [STORE_SIZE];
  logic [375:0] result_store [STORE_SIZE];
  string case_name [CASE_SLOTS];
  int case_base [CASE_SLOTS];
  int case_size [CASE_SLOTS];
  logic [9:0] case_delta [CASE_SLOTS];
  logic [31:0] case_counts [CASE_SLOTS][4];
  int cases_loaded = 0;
  int store_used = 0;

  // Mark every entry empty, because a file shorter than the store leaves the rest untouched
  initial begin
    for (int i = 0; i < STORE_SIZE; i++) begin
      matrix_store[i] = {1'b1, 399'b0};
      result_store[i] = {1'b1, 375'b0};
    end
  end

  task automatic load_case(input string name, output int slot);
    logic [11:0] delta_words [1];
    logic [32:0] count_words [4];
    int matrices;
    int results;

    slot = cases_loaded;
    if (slot >= CASE_SLOTS) begin
      fail("too many cases");
      return;
    end

    delta_words[0] = 12'hFFF;
    for (int i = 0; i < 4; i++)
      count_words[i] = {1'b1, 32'b0};
    $readmemh({case_dir, "/", name, ".mat"}, matrix_store, store_used);
    $readmemh({case_dir, "/", name, ".res"}, result_store, store_used);
    $readmemh({case_dir, "/", name, ".delta"}, delta_words);
    $readmemh({case_dir, "/", name, ".cnt"}, count_words);

    // Count the lines that each file filled
    matrices = 0;
    while (store_used + matrices < STORE_SIZE && !matrix_store[store_used + matrices][399])
      matrices++;
    results = 0;
    while (store_used + results < STORE_SIZE && !result_store[store_used + results][375])
      results++;

    if (matrices == 0 || matrices != results)
      fail($sformatf("case %s: %0d matrices and %0d results", name, matrices, results));
    if (delta_words[0] > 12'h3FF)
      fail($sformatf("case %s: no delta", name));
    for (int i = 0; i < 4; i++)
      if (count_words[i][32])
        fail($sformatf("case %s: counts file has fewer than four lines", name));

    case_name[slot] = name;
    case_base[slot] = store_used;
    case_size[slot] = matrices;
    case_delta[slot] = delta_words[0][9:0];
    for (int i = 0; i < 4; i++)
      case_counts[slot][i] = count_words[i][31:0];
    store_used += matrices;
    cases_loaded++;
    $display("%s: loaded case %s, %0d matrices, delta 0x%03h", test_name, name, matrices, delta_words[0][9:0]);
  endtask

  // Stream state
  int source_queue [$];
  int source_gap_percent = 0;
  bit source_drop_on_reset = 1'b1;
  int presented_index = 0;
  int sink_ready_percent = 100;
  bit sink_stall = 1'b0;
  bit source_level = 1'b1;
  int source_run = 0;
  bit sink_level = 1'b1;
  int sink_run = 0;

  int expected_index [$];
  bit expected_last [$];
  int expected_block [$];
  int block_fill = 0;
  int blocks_closed = 0;
  int accepted_total = 0;
  int results_total = 0;
  int mismatches = 0;
  longint accept_cycle [LOG_SIZE];
  longint result_cycle [LOG_SIZE];

  bit reset_checks = 1'b0;
  int release_edges = 2;
  bit result_held = 1'b0;
  logic [371:0] held_data = '0;
  logic held_last = 1'b0;

  // Report a wrong result by the fields that differ
  function automatic string result_fields(input logic [371:0] got, input logic [371:0] want);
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
    return text;
  endfunction

  function automatic string slot_of(input int index);
    for (int slot = 0; slot < cases_loaded; slot++)
      if (index >= case_base[slot] && index < case_base[slot] + case_size[slot])
        return $sformatf("%s line %0d", case_name[slot], index - case_base[slot] + 1);
    return "unknown case";
  endfunction

  // Column lengths of R against those of H P T over 4
  // Each part of R may be off by 2 LSB (Arithmetic, Error), and a length moves by no more than the length of the
  // error, so column j with its 2j + 1 parts may miss by 2 sqrt(2j + 1) LSB. It holds only where nothing saturates.
  localparam real PART_ERROR_LSB = 2.0;

  int column_slot = -1;
  real column_worst = 0.0;
  int columns_checked = 0;

  function automatic real entry_part(input logic [383:0] word, input int offset, input int width);
    logic signed [11:0] part;
    part = width == 5 ? 12'(signed'(word[offset +: 5])) : word[offset +: 12];
    return real'(part);
  endfunction

  task automatic check_columns(input int index, input logic [383:0] matrix, input logic [371:0] result);
    real h_re [4][4];
    real h_im [4][4];
    real t_re [4][4];
    real t_im [4][4];
    int order [4];
    real x_re;
    real x_im;
    real basis_squared;
    real r_squared;
    real basis_length;
    real r_length;
    real bound;
    real miss;
    int upper;

    // Unpack H, the column order and T
    for (int j = 0; j < 4; j++)
      for (int i = 0; i < 4; i++) begin
        h_re[i][j] = entry_part(matrix, 24 * (4 * j + i), 12);
        h_im[i][j] = entry_part(matrix, 24 * (4 * j + i) + 12, 12);
        t_re[i][j] = entry_part({12'b0, result}, 20 + 10 * (4 * j + i), 5);
        t_im[i][j] = entry_part({12'b0, result}, 25 + 10 * (4 * j + i), 5);
      end
    for (int k = 0; k < 4; k++)
      order[k] = int'(result[12 + 2 * k +: 2]);

    for (int j = 0; j < 4; j++) begin
      // Form column j of H P T
      basis_squared = 0.0;
      for (int i = 0; i < 4; i++) begin
        x_re = 0.0;
        x_im = 0.0;
        for (int k = 0; k < 4; k++) begin
          x_re += h_re[i][order[k]] * t_re[k][j] - h_im[i][order[k]] * t_im[k][j];
          x_im += h_re[i][order[k]] * t_im[k][j] + h_im[i][order[k]] * t_re[k][j];
        end
        basis_squared += x_re * x_re + x_im * x_im;
      end

      // Sum column j of R, the diagonal and the upper entries above it
      r_squared = real'(result[180 + 12 * j +: 12]) ** 2;
      for (int k = 0; k < j; k++) begin
        upper = k == 0 ? j - 1 : (k == 1 ? j + 1 : 5);
        r_squared += entry_part({12'b0, result}, 228 + 24 * upper, 12) ** 2
                     + entry_part({12'b0, result}, 240 + 24 * upper, 12) ** 2;
      end

      basis_length = $sqrt(basis_squared) / 4.0;
      r_length = $sqrt(r_squared);
      miss = r_length > basis_length ? r_length - basis_length : basis_length - r_length;
      bound = PART_ERROR_LSB * $sqrt(2.0 * j + 1.0);
      if (miss > column_worst)
        column_worst = miss;
      if (miss > bound)
        fail($sformatf("%s: column %0d of R is %0.2f LSB long, H P T over 4 gives %0.2f, a miss of %0.2f above %0.2f",
                       slot_of(index), j, r_length, basis_length, miss, bound));
    end
    columns_checked++;
  endtask

  task automatic check_result();
    int index;
    bit last;
    int block;
    logic [371:0] want;

    if (expected_index.size() == 0) begin
      fail("result with no matrix outstanding");
      return;
    end
    index = expected_index.pop_front();
    last = expected_last.pop_front();
    block = expected_block.pop_front();
    want = result_store[index][371:0];

    if (block >= blocks_closed)
      fail($sformatf("result %0d left before the last matrix of its block was accepted", results_total));
    if (res_data != want || res_last != last) begin
      mismatches++;
      fail($sformatf("result %0d (%s, tag 0x%03h): fields%s%s differ", results_total, slot_of(index),
                     want[11:0], result_fields(res_data, want), res_last != last ? " last" : ""));
      if (mismatches <= 3) begin
        $display("  got  %093h last %0d", res_data, res_last);
        $display("  want %093h last %0d", want, last);
      end
    end
    if (column_slot >= 0 && index >= case_base[column_slot]
        && index < case_base[column_slot] + case_size[column_slot])
      check_columns(index, matrix_store[index][383:0], res_data);
    if (results_total < LOG_SIZE)
      result_cycle[results_total] = cycle;
    results_total++;
  endtask

  task automatic record_accept();
    bit last;

    block_fill++;
    last = mat_last || block_fill == BLOCK_SIZE;
    expected_index.push_back(presented_index);
    expected_last.push_back(last);
    expected_block.push_back(blocks_closed);
    if (accepted_total < LOG_SIZE)
      accept_cycle[accepted_total] = cycle;
    accepted_total++;
    if (last) begin
      blocks_closed++;
      block_fill = 0;
    end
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
      sink_run = 1 + next_random() % 16;
    end
    sink_run--;
    return sink_level;
  endfunction

  task automatic present_next();
    int item;

    if (source_queue.size() > 0 && source_wants()) begin
      item = source_queue.pop_front();
      presented_index = item >> 1;
      mat_valid <= 1'b1;
      mat_data <= matrix_store[presented_index][383:0];
      mat_tag <= matrix_store[presented_index][395:384];
      mat_last <= item[0];
    end else begin
      mat_valid <= 1'b0;
      mat_data <= {12{next_random()}};
      mat_tag <= next_random();
      mat_last <= next_random();
    end
  endtask

  // Matrix source, result sink and stream checks
  always @(posedge clk) begin
    if (!rst_n) begin
      if (reset_checks && (mat_ready || res_valid))
        fail("mat_ready or res_valid high while rst_n is low");
      expected_index.delete();
      expected_last.delete();
      expected_block.delete();
      block_fill = 0;
      release_edges = 0;
      result_held = 1'b0;
      if (source_drop_on_reset)
        mat_valid <= 1'b0;
      else if (!mat_valid)
        present_next();
    end else begin
      if (reset_checks && release_edges < 2 && (mat_ready || res_valid))
        fail("mat_ready or res_valid high before the core leaves reset");
      if (release_edges < 2)
        release_edges++;

      if (result_held) begin
        if (!res_valid)
          fail("res_valid fell before the result was taken");
        else if (res_data != held_data || res_last != held_last)
          fail("result changed while res_ready was low");
      end
      result_held = res_valid && !res_ready;
      held_data = res_data;
      held_last = res_last;

      if (res_valid && res_ready)
        check_result();

      if (mat_valid && mat_ready) begin
        record_accept();
        present_next();
      end else if (!mat_valid) begin
        present_next();
      end
    end
    res_ready <= sink_wants();
  end

  // Release monitor
  // The core leaves reset two clk edges after rst_n rises and raises core_ready 16 cycles later at the
  // earliest, so mat_ready must stay low at the first 18 edges after every release.
  localparam int RELEASE_QUIET_EDGES = 18;

  int release_edge = RELEASE_QUIET_EDGES;
  bit release_reported = 1'b0;
  int releases_seen = 0;
  longint ready_earliest = 64'h7FFF_FFFF_FFFF_FFFF;

  always @(posedge rst_n) begin
    release_edge = 0;
    release_reported = 1'b0;
    releases_seen++;
    ready_earliest = cycle + longint'(RELEASE_QUIET_EDGES);
  end

  always @(negedge rst_n)
    ready_earliest = 64'h7FFF_FFFF_FFFF_FFFF;

  always @(posedge clk)
    if (rst_n && release_edge < RELEASE_QUIET_EDGES) begin
      release_edge++;
      if (mat_ready !== 1'b0 && !release_reported) begin
        fail($sformatf("mat_ready high at clk edge %0d after release %0d of rst_n, before core_ready can have risen",
                       release_edge, releases_seen));
        release_reported = 1'b1;
      end
    end

  // Stream control, always changed on the falling edge to keep clear of the stream block
  task automatic queue_matrices(input int slot, input int first, input int count, input bit close_last);
    int index;
    int fill;

    fill = 0;
    for (int i = 0; i < count; i++) begin
      index = case_base[slot] + (first + i) % case_size[slot];
      fill++;
      if (close_last && i == count - 1)
        source_queue.push_back(index * 2 + 1);
      else
        source_queue.push_back(index * 2);
    end
  endtask

  // Send a case in blocks of 256 and close a short final block with mat_last
  task automatic queue_case(input int slot, input int count);
    int sent;
    int length;

    sent = 0;
    while (sent < count) begin
      length = count - sent < BLOCK_SIZE ? count - sent : BLOCK_SIZE;
      queue_matrices(slot, sent, length, length < BLOCK_SIZE);
      sent += length;
    end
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

  task automatic wait_results(input int target, input int limit);
    int waited;

    waited = 0;
    while (results_total < target && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (results_total < target)
      fail($sformatf("only %0d of %0d results after %0d cycles", results_total, target, limit));
  endtask

  task automatic wait_drained(input int limit);
    int waited;

    waited = 0;
    while ((source_queue.size() > 0 || mat_valid || expected_index.size() > 0) && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (source_queue.size() > 0 || mat_valid)
      fail($sformatf("%0d matrices still waiting after %0d cycles", source_queue.size() + mat_valid, limit));
    if (expected_index.size() > 0)
      fail($sformatf("%0d results missing after %0d cycles", expected_index.size(), limit));
    $display("%s: %0d matrices accepted, %0d results checked, %0d wrong", test_name, accepted_total,
             results_total, mismatches);
  endtask

  // AHB-Lite master with a second, modelled slave that inserts wait states
  localparam int AHB_MAX = 48;
  localparam int OTHER_WAITS = 2;

  bit ahb_write [AHB_MAX];
  logic [11:0] ahb_addr [AHB_MAX];
  logic [2:0] ahb_size [AHB_MAX];
  logic [31:0] ahb_wdata [AHB_MAX];
  bit ahb_other [AHB_MAX];
  bit ahb_sequential [AHB_MAX];
  logic [31:0] ahb_rdata [AHB_MAX];
  bit ahb_error [AHB_MAX];
  longint ahb_cycle [AHB_MAX];
  int ahb_matrices [AHB_MAX];
  int ahb_results [AHB_MAX];
  bit ahb_idle_noise = 1'b0;
  bit ahb_release_reset = 1'b0;

  logic other_phase = 1'b0;
  logic other_ready = 1'b1;

  assign hready = other_phase ? other_ready : hreadyout;

  task automatic drive_idle();
    htrans = HTRANS_IDLE;
    hsize = 3'd2;
    if (ahb_idle_noise) begin
      hsel = 1'b1;
      haddr = ADDR_CTRL;
      hwrite = 1'b1;
    end else begin
      hsel = 1'b0;
      haddr = next_random();
      hwrite = 1'b0;
    end
  endtask

  // Run transfers 0 to count-1, pipelined, from the next rising edge of hclk
  task automatic ahb_run(input int count);
    int next;
    int data;
    int data_cycles;
    bit error_seen;
    bit cancel;
    bit presented;
    int guard;

    next = 0;
    data = -1;
    data_cycles = 0;
    error_seen = 1'b0;
    cancel = 1'b0;
    guard = 0;
    @(posedge hclk);
    #(HCLK_DRIVE_NS);
    if (ahb_release_reset) begin
      hresetn = 1'b1;
      ahb_release_reset = 1'b0;
    end

    while ((next < count || data >= 0) && guard < 4 * AHB_MAX) begin
      guard++;

      // Drive this cycle
      if (data >= 0 && ahb_write[data])
        hwdata = ahb_wdata[data];
      else
        hwdata = ahb_idle_noise ? 32'h0 : next_random();
      other_phase = data >= 0 && ahb_other[data];
      other_ready = !other_phase || data_cycles >= OTHER_WAITS;
      presented = next < count && !cancel;
      cancel = 1'b0;
      if (presented) begin
        hsel = !ahb_other[next];
        htrans = ahb_sequential[next] ? HTRANS_SEQ : HTRANS_NONSEQ;
        haddr = ahb_addr[next];
        hwrite = ahb_write[next];
        hsize = ahb_size[next];
      end else begin
        drive_idle();
      end

      // Sample the response half a cycle later
      @(negedge hclk);
      if (data >= 0 && ahb_other[data]) begin
        if (!hreadyout)
          fail("hreadyout low while another slave holds the data phase");
        if (hready)
          data = -1;
        else
          data_cycles++;
      end else if (data >= 0) begin
        if (!hreadyout) begin
          if (!hresp || error_seen)
            fail($sformatf("wait state on transfer to 0x%03h; the slave has zero wait states", ahb_addr[data]));
          error_seen = 1'b1;
          cancel = 1'b1;
          data_cycles++;
        end else begin
          if (hresp != error_seen)
            fail($sformatf("transfer to 0x%03h: %s", ahb_addr[data],
                           hresp ? "ERROR response lasts one cycle" : "ERROR response without its second cycle"));
          ahb_error[data] = hresp;
          ahb_rdata[data] = hrdata;
          ahb_cycle[data] = cycle;
          ahb_matrices[data] = accepted_total;
          ahb_results[data] = results_total;
          data = -1;
        end
      end else if (!hreadyout || hresp) begin
        fail("hreadyout low or hresp high with no transfer in its data phase");
      end

      // Move the address phase into its data phase
      if (presented && hready) begin
        data = next;
        next++;
        data_cycles = 0;
        error_seen = 1'b0;
      end

      @(posedge hclk);
      #(HCLK_DRIVE_NS);
    end

    if (guard >= 4 * AHB_MAX)
      fail("AHB transfers did not complete");
    drive_idle();
    other_phase = 1'b0;
    other_ready = 1'b1;
    hwdata = ahb_idle_noise ? 32'h0 : next_random();
  endtask

  task automatic ahb_set(input int slot, input bit write, input logic [11:0] addr, input logic [31:0] wdata);
    ahb_write[slot] = write;
    ahb_addr[slot] = addr;
    ahb_size[slot] = 3'd2;
    ahb_wdata[slot] = wdata;
    ahb_other[slot] = 1'b0;
    ahb_sequential[slot] = 1'b0;
  endtask

  task automatic ahb_read(input logic [11:0] addr, output logic [31:0] data, output bit error);
    ahb_set(0, 1'b0, addr, 32'h0);
    ahb_run(1);
    data = ahb_rdata[0];
    error = ahb_error[0];
  endtask

  task automatic ahb_write_word(input logic [11:0] addr, input logic [31:0] data);
    ahb_set(0, 1'b1, addr, data);
    ahb_run(1);
    if (ahb_error[0])
      fail($sformatf("write to 0x%03h answered ERROR", addr));
  endtask

  task automatic expect_read(input logic [11:0] addr, input logic [31:0] want, input logic [31:0] mask);
    logic [31:0] data;
    bit error;

    ahb_read(addr, data, error);
    if (error)
      fail($sformatf("read of 0x%03h answered ERROR", addr));
    else if ((data & mask) != (want & mask))
      fail($sformatf("read of 0x%03h gave 0x%08h, expected 0x%08h under mask 0x%08h", addr, data, want, mask));
  endtask

  task automatic expect_error(input bit write, input logic [11:0] addr, input logic [2:0] size);
    ahb_set(0, write, addr, 32'h0);
    ahb_size[0] = size;
    ahb_run(1);
    if (!ahb_error[0])
      fail($sformatf("%s of 0x%03h with hsize %0d was not answered with ERROR", write ? "write" : "read", addr, size));
  endtask

  task automatic ahb_idle(input int count);
    repeat (count) @(posedge hclk);
  endtask

  // Poll STATUS until the core is ready and no configuration is on its way
  task automatic wait_config();
    logic [31:0] status;
    bit error;
    int polls;

    polls = 0;
    status = 32'h2;
    while ((!status[0] || status[1]) && polls < 400) begin
      ahb_idle(2);
      ahb_read(ADDR_STATUS, status, error);
      if (error)
        fail("read of STATUS answered ERROR");
      polls++;
    end
    if (!status[0] || status[1])
      fail($sformatf("STATUS still 0x%08h after %0d reads", status, polls));
  endtask

  task automatic program_delta(input logic [9:0] delta);
    ahb_write_word(ADDR_DELTA, {22'b0, delta});
    wait_config();
  endtask

  // Let the hclk copies of the counters catch up before they are read
  task automatic check_counters(input logic [31:0] matrices, input logic [31:0] results,
                                input logic [31:0] saturations, input logic [31:0] zero_pivots,
                                input bit all_four);
    ahb_idle(40);
    expect_read(ADDR_MATRICES_IN, matrices, 32'hFFFF_FFFF);
    expect_read(ADDR_RESULTS_OUT, results, 32'hFFFF_FFFF);
    if (all_four) begin
      expect_read(ADDR_SATURATIONS, saturations, 32'hFFFF_FFFF);
      expect_read(ADDR_ZERO_PIVOTS, zero_pivots, 32'hFFFF_FFFF);
    end
    $display("%s: counters checked after %0d matrices", test_name, matrices);
  endtask

  task automatic check_case_counters(input int slot);
    check_counters(case_counts[slot][0], case_counts[slot][1], case_counts[slot][2], case_counts[slot][3], 1'b1);
  endtask

  // Reset both domains, then wait for the core to take the reset configuration
  task automatic start_up();
    rst_n = 1'b0;
    hresetn = 1'b0;
    repeat (10) @(posedge hclk);
    #(HCLK_DRIVE_NS);
    hresetn = 1'b1;
    repeat (3) @(posedge hclk);
    #0.37;
    rst_n = 1'b1;
    wait_config();
    reset_checks = 1'b1;
    $display("%s: both domains out of reset at cycle %0d", test_name, cycle);
  endtask

  // Assert rst_n between clock edges, in a cycle with both stream outputs high if one comes soon
  task automatic assert_core_reset();
    bit both;

    both = 1'b0;
    for (int waited = 0; waited < 4000 && !both; waited++) begin
      @(posedge clk);
      #(clk_period_ns * 0.3);
      both = mat_ready && res_valid;
    end
    while (!mat_ready && !res_valid) begin
      @(posedge clk);
      #(clk_period_ns * 0.3);
    end
    $display("%s: rst_n asserted with mat_ready %0d and res_valid %0d", test_name, mat_ready, res_valid);
    rst_n = 1'b0;
    #0.05;
    if (mat_ready || res_valid)
      fail("mat_ready or res_valid still high in the cycle rst_n is asserted");
  endtask

  task automatic release_core_reset();
    @(posedge clk);
    #(clk_period_ns * 0.3);
    rst_n = 1'b1;
  endtask

  // Runs

  task automatic run_workload();
    int slot;
    int count;
    longint span;
    int intervals;
    int figure;

    load_case("workload", slot);
    program_delta(case_delta[slot]);
    count = case_size[slot] >= 3 * BLOCK_SIZE ? case_size[slot] : 4 * BLOCK_SIZE;
    @(negedge clk);
    queue_case(slot, count);
    wait_drained(count * 40 + 20000);

    if (accepted_total > BLOCK_SIZE + 1) begin
      span = accept_cycle[accepted_total - 1] - accept_cycle[BLOCK_SIZE];
      intervals = accepted_total - 1 - BLOCK_SIZE;
      figure = int'((span + intervals - 1) / intervals);
      $display("%s: %0d intervals in %0d cycles after the first block", test_name, intervals, span);
      $display("FIGURE matrix_interval_cycles %0d", figure);
    end

    if (count == case_size[slot])
      check_case_counters(slot);
    else
      check_counters(count, count, 0, 0, 1'b0);
  endtask

  task automatic run_backpressure();
    int slot_work;
    int slot_directed;
    int seed;
    int sent;
    int length;

    if ($value$plusargs("seed=%d", seed))
      random_state = random_state ^ seed * 32'h9E37_79B9;
    load_case("workload", slot_work);
    load_case("directed", slot_directed);
    program_delta(case_delta[slot_work]);
    source_gap_percent = 35;
    sink_ready_percent = 55;

    // Mix full and random short blocks
    @(negedge clk);
    sent = 0;
    while (sent < 400) begin
      length = chance(50) ? BLOCK_SIZE : 1 + next_random() % 40;
      queue_matrices(slot_work, sent, length, chance(50) || length < BLOCK_SIZE);
      sent += length;
    end
    if (case_delta[slot_directed] == case_delta[slot_work]) begin
      queue_case(slot_directed, case_size[slot_directed]);
      sent += case_size[slot_directed];
    end
    wait_drained(sent * 120 + 20000);
    check_counters(sent, sent, 0, 0, 1'b0);
  endtask

  task automatic run_short_block();
    int slot;
    int first;
    int results_before;

    load_case("short_block", slot);
    program_delta(case_delta[slot]);

    // Send blocks of 1, 5 and 17 closed by mat_last, then a full block
    @(negedge clk);
    queue_matrices(slot, 0, 1, 1'b1);
    queue_matrices(slot, 1, 5, 1'b1);
    queue_matrices(slot, 6, 17, 1'b1);
    queue_matrices(slot, 23, BLOCK_SIZE, 1'b0);
    first = 23 + BLOCK_SIZE;
    wait_drained(first * 40 + 20000);

    // Hold back the last matrix of a block of 17 and see that nothing leaves
    @(negedge clk);
    queue_matrices(slot, first, 16, 1'b0);
    wait_accepted(first + 16, 4000);
    results_before = results_total;
    wait_cycles(2000);
    if (results_total != results_before)
      fail("results of an open block left before its last matrix");
    $display("%s: no results from an open block in 2000 cycles", test_name);
    queue_matrices(slot, first + 16, 1, 1'b1);
    wait_drained(4000);

    // Send a single block of one after everything has drained
    @(negedge clk);
    queue_matrices(slot, first + 17, 1, 1'b1);
    wait_drained(4000);
    check_counters(first + 18, first + 18, 0, 0, 1'b0);
  endtask

  task automatic run_stall();
    int slot;
    int count;
    int stalled_at;
    int accepted_at;
    longint released_at;

    load_case("workload", slot);
    program_delta(case_delta[slot]);
    count = 6 * BLOCK_SIZE;
    @(negedge clk);
    queue_case(slot, count);

    // Stall the result stream in mid-block for at least 4000 cycles, and on until mat_ready stays low
    wait_results(100, 20000);
    sink_stall = 1'b1;
    stalled_at = results_total;
    wait_cycles(4000);
    accepted_at = -1;
    for (int waited = 0; waited < 20000 && accepted_at != accepted_total && source_queue.size() > 0; waited += 500) begin
      accepted_at = accepted_total;
      wait_cycles(500);
    end
    accepted_at = accepted_total;
    if (results_total - stalled_at > 1)
      fail("results taken while res_ready was low");
    $display("%s: stalled at result %0d for %0d cycles, %0d matrices accepted, %0d waiting", test_name, stalled_at,
             cycle - result_cycle[stalled_at - 1], accepted_at, source_queue.size());

    // Send no more than what is in flight, and close the open block with one more matrix
    @(negedge clk);
    source_queue.delete();
    queue_matrices(slot, accepted_at + mat_valid, 1, 1'b1);
    sink_stall = 1'b0;
    released_at = cycle;

    // Measure the results that were waiting in the full buffers
    wait_results(accepted_at, accepted_at * 40);
    $display("%s: %0d results in %0d cycles after the release", test_name, accepted_at - stalled_at,
             cycle - released_at);
    wait_drained(accepted_total * 40);
    check_counters(accepted_total, accepted_total, 0, 0, 1'b0);
  endtask

  task automatic run_core_reset();
    int slot;
    int slot_programmed;
    int taken_before;
    logic [31:0] data;
    bit error;
    longint released_at;
    int after_reset;
    int low_cycles;
    int held;

    load_case("delta_low", slot);
    if (case_delta[slot] == DELTA_RESET[9:0])
      fail("case delta_low uses the reset delta, so it cannot show which delta is in force");
    program_delta(case_delta[slot]);

    // Reset the core in mid-traffic, with blocks of 32 so that results flow early
    @(negedge clk);
    for (int i = 0; i < 8; i++)
      queue_matrices(slot, 32 * i, 32, 1'b1);
    wait_results(40, 20000);
    assert_core_reset();
    $display("%s: rst_n asserted at cycle %0d after %0d results", test_name, cycle, results_total);
    @(negedge clk);
    source_queue.delete();

    // Read the core's registers while it is in reset
    ahb_idle(8);
    expect_read(ADDR_STATUS, 32'h0, 32'h1);
    for (int i = 0; i < 4; i++) begin
      ahb_read(ADDR_MATRICES_IN + 4 * i, data, error);
      if (!error)
        fail($sformatf("read of 0x%03h answered OKAY while the core is in reset", ADDR_MATRICES_IN + 4 * i));
    end
    expect_read(ADDR_DELTA, case_delta[slot], 32'h3FF);

    // Offer matrices from the first cycle after release
    release_core_reset();
    released_at = cycle;
    after_reset = accepted_total;
    @(negedge clk);
    queue_case(slot, case_size[slot]);
    wait_accepted(after_reset + 1, 2000);
    $display("%s: first matrix after reset taken %0d cycles after release", test_name,
             accept_cycle[after_reset] - released_at);
    wait_drained(case_size[slot] * 40 + 20000);
    wait_config();
    check_case_counters(slot);

    // Reset again once the stall has reached the west edge, so that every tile holds a result that collect cannot take
    @(negedge clk);
    sink_stall = 1'b1;
    for (int i = 0; i < 8; i++)
      queue_matrices(slot, 32 * i, 32, 1'b1);
    low_cycles = 0;
    for (int waited = 0; waited < 20000 && low_cycles < 500; waited++) begin
      @(negedge clk);
      low_cycles = mat_ready ? 0 : low_cycles + 1;
    end
    if (low_cycles < 500)
      fail("mat_ready did not stay low for 500 cycles with res_ready low");
    held = expected_index.size();
    assert_core_reset();
    $display("%s: second rst_n at cycle %0d with res_ready low, %0d results held in the core", test_name, cycle,
             held);
    @(negedge clk);
    source_queue.delete();
    sink_stall = 1'b0;

    // None of the held results may leave, and the next case must run as after the first reset
    release_core_reset();
    @(negedge clk);
    queue_case(slot, case_size[slot]);
    wait_drained(case_size[slot] * 40 + 20000);
    wait_config();
    check_case_counters(slot);

    // Reset the core while writes of DELTA and of CTRL are on their way
    load_case("reset_delta", slot_programmed);
    if (case_delta[slot_programmed] == STALE_DELTA || case_delta[slot_programmed] == case_delta[slot])
      fail("case reset_delta uses a delta that the reset test writes before it");
    reset_across_write(ADDR_DELTA, {22'b0, STALE_DELTA}, {22'b0, case_delta[slot_programmed]}, slot_programmed, 0);
    wait_drained(4000);
    check_counters(1, 1, 0, 0, 1'b1);

    taken_before = accepted_total;
    reset_across_write(ADDR_CTRL, 32'h1, 32'h0, slot_programmed, 1);
    wait_cycles(1000);
    wait_config();
    expect_read(ADDR_CTRL, 32'h0, 32'h1);
    if (accepted_total != taken_before)
      fail($sformatf("matrix taken at cycle %0d after the core reset while CTRL.enable reads 0",
                     accept_cycle[taken_before]));
    else
      $display("%s: no matrix taken in 1000 cycles after the core reset with enable 0", test_name);
    ahb_write_word(ADDR_CTRL, 32'h1);
    wait_drained(4000);
    check_counters(1, 1, 0, 0, 1'b1);
  endtask

  // Write a register, assert rst_n 0.8 ns after the data phase and write it again 22.5 ns after it
  // The core cannot have acknowledged the first write when the reset falls, so both writes cross the reset.
  // One matrix with mat_last waits at the west edge from the reset on, and rst_n rises 30 ns after the first write.
  task automatic reset_across_write(input logic [11:0] addr, input logic [31:0] first, input logic [31:0] second,
                                    input int slot, input int line);
    realtime written_at;
    longint released_at;
    int taken_before;

    if (source_queue.size() > 0 || mat_valid || expected_index.size() > 0)
      fail("the block is not idle before the reset across a write");
    source_drop_on_reset = 1'b0;
    ahb_write_word(addr, first);
    written_at = $realtime - HCLK_DRIVE_NS;

    fork
      begin
        #(0.8 - HCLK_DRIVE_NS);
        rst_n = 1'b0;
        #29.2;
        rst_n = 1'b1;
        released_at = cycle;
      end
      begin
        @(negedge rst_n);
        @(negedge clk);
        queue_matrices(slot, line, 1, 1'b1);
      end
      begin
        repeat (6) @(posedge hclk);
        ahb_write_word(addr, second);
        if ($realtime - HCLK_DRIVE_NS - written_at > 22.51 || $realtime - HCLK_DRIVE_NS - written_at < 22.49)
          fail($sformatf("second write ended %0.2f ns after the first", $realtime - HCLK_DRIVE_NS - written_at));
        expect_read(addr, second, 32'h3FF);
      end
    join
    $display("%s: 0x%03h written to 0x%03h at %0.2f ns, rst_n low from 0.8 ns to 30.0 ns after it, 0x%03h written at 22.5 ns",
             test_name, first, addr, written_at, second);

    taken_before = accepted_total;
    @(negedge clk);
    source_drop_on_reset = 1'b1;
    if (addr == ADDR_DELTA) begin
      wait_accepted(taken_before + 1, 2000);
      if (accepted_total > taken_before)
        $display("%s: waiting matrix taken %0d cycles after the release", test_name,
                 accept_cycle[taken_before] - released_at);
    end
  endtask

  // Reset the fabric for six hclk cycles, released together with the first transfer
  task automatic pulse_fabric_reset();
    @(posedge hclk);
    #(HCLK_DRIVE_NS);
    hresetn = 1'b0;
    drive_idle();
    repeat (6) @(posedge hclk);
    ahb_release_reset = 1'b1;
  endtask

  task automatic run_fabric_reset();
    int slot_low;
    int slot_work;
    int results_before;
    int total;

    load_case("delta_low", slot_low);
    load_case("workload", slot_work);
    if (case_delta[slot_work] != DELTA_RESET[9:0])
      fail("case workload does not use the reset delta");
    if (case_delta[slot_low] == DELTA_RESET[9:0])
      fail("case delta_low uses the reset delta");
    program_delta(case_delta[slot_low]);

    // Reset the fabric in the first third of a block reduced with the low delta
    @(negedge clk);
    queue_matrices(slot_low, 0, 160, 1'b1);
    wait_accepted(50, 20000);
    results_before = results_total;
    pulse_fabric_reset();
    ahb_set(0, 1'b0, ADDR_DELTA, 32'h0);
    ahb_set(1, 1'b0, ADDR_CTRL, 32'h0);
    ahb_set(2, 1'b0, ADDR_ID, 32'h0);
    ahb_run(3);
    if (ahb_error[0] || ahb_rdata[0] != DELTA_RESET)
      fail($sformatf("DELTA read in the first cycle after hresetn gave 0x%08h", ahb_rdata[0]));
    if (ahb_error[1] || ahb_rdata[1] != CTRL_RESET)
      fail($sformatf("CTRL after hresetn gave 0x%08h", ahb_rdata[1]));
    if (ahb_error[2] || ahb_rdata[2] != ID_VALUE)
      fail($sformatf("ID after hresetn gave 0x%08h", ahb_rdata[2]));
    wait_config();
    if (accepted_total >= 160)
      fail("the first block ended before the resent configuration arrived");
    $display("%s: fabric reset at matrix %0d, configuration resent", test_name, accepted_total);

    // The next block takes the reset delta
    @(negedge clk);
    queue_matrices(slot_work, 0, 160, 1'b1);
    wait_accepted(160 + 50, 20000);

    // Write and read back in the first cycle after the second release
    pulse_fabric_reset();
    ahb_set(0, 1'b1, ADDR_DELTA, {22'b0, case_delta[slot_low]});
    ahb_set(1, 1'b0, ADDR_DELTA, 32'h0);
    ahb_run(2);
    if (ahb_error[0])
      fail("write in the first cycle after hresetn answered ERROR");
    if (ahb_error[1] || ahb_rdata[1][9:0] != case_delta[slot_low])
      fail($sformatf("DELTA written in the first cycle after hresetn reads back 0x%08h", ahb_rdata[1]));
    wait_config();
    if (accepted_total >= 2 * 160)
      fail("the second block ended before the written configuration arrived");
    $display("%s: fabric reset at matrix %0d, DELTA written in the first cycle", test_name, accepted_total);

    // The block after that takes the written delta
    @(negedge clk);
    queue_matrices(slot_low, 160, 64, 1'b1);
    total = 2 * 160 + 64;
    wait_drained(total * 40 + 20000);
    if (results_total == results_before)
      fail("no results during the fabric reset test");
    check_counters(total, total, 0, 0, 1'b0);
  endtask

  task automatic run_ahb();
    int slot_max;
    logic [31:0] data;
    bit error;
    int busy_seen;
    logic [31:0] status;
    logic [11:0] unmapped [8];
    logic [11:0] word_registers [8];

    word_registers = '{ADDR_ID, ADDR_CTRL, ADDR_DELTA, ADDR_STATUS, ADDR_MATRICES_IN, ADDR_RESULTS_OUT,
                       ADDR_SATURATIONS, ADDR_ZERO_PIVOTS};
    unmapped = '{12'h020, 12'h024, 12'h040, 12'h100, 12'h400, 12'h7FC, 12'h800, 12'hFFC};
    ahb_idle_noise = 1'b1;

    // Reset values
    expect_read(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF);
    expect_read(ADDR_CTRL, CTRL_RESET, 32'hFFFF_FFFF);
    expect_read(ADDR_DELTA, DELTA_RESET, 32'hFFFF_FFFF);
    expect_read(ADDR_STATUS, 32'h1, 32'h3);
    for (int i = 4; i < 8; i++)
      expect_read(word_registers[i], 32'h0, 32'hFFFF_FFFF);

    // Read all eight registers back to back
    for (int i = 0; i < 8; i++)
      ahb_set(i, 1'b0, word_registers[i], 32'h0);
    ahb_run(8);
    if (ahb_rdata[0] != ID_VALUE || ahb_rdata[1] != CTRL_RESET || ahb_rdata[2] != DELTA_RESET)
      fail("pipelined reads of ID, CTRL and DELTA gave wrong values");
    for (int i = 0; i < 8; i++)
      if (ahb_error[i])
        fail($sformatf("pipelined read of 0x%03h answered ERROR", word_registers[i]));
    $display("%s: reset values checked", test_name);

    // Write and read back the writable registers
    for (int i = 0; i < 6; i++) begin
      logic [9:0] value;
      value = i % 2 == 1 ? 10'h155 << (i / 2) : ~(10'h155 << (i / 2));
      ahb_write_word(ADDR_DELTA, {22'b0, value});
      expect_read(ADDR_DELTA, {22'b0, value}, 32'h3FF);
    end
    ahb_write_word(ADDR_DELTA, 32'hFFFF_FFFF);
    expect_read(ADDR_DELTA, 32'h3FF, 32'h3FF);
    ahb_write_word(ADDR_CTRL, 32'h0);
    expect_read(ADDR_CTRL, 32'h0, 32'h1);
    ahb_write_word(ADDR_CTRL, 32'h1);
    expect_read(ADDR_CTRL, 32'h1, 32'h1);

    // Take SEQ transfers of incrementing bursts like single ones
    for (int i = 0; i < 4; i++) begin
      ahb_set(i, 1'b0, ADDR_ID + 4 * i, 32'h0);
      ahb_sequential[i] = i > 0;
    end
    ahb_run(4);
    if (ahb_error[0] || ahb_error[1] || ahb_error[2] || ahb_error[3] || ahb_rdata[0] != ID_VALUE
        || !ahb_rdata[1][0] || ahb_rdata[2][9:0] != 10'h3FF)
      fail("a read burst of ID, CTRL, DELTA and STATUS went wrong");
    ahb_set(0, 1'b1, ADDR_CTRL, 32'h1);
    ahb_set(1, 1'b1, ADDR_DELTA, 32'h0C7);
    ahb_sequential[1] = 1'b1;
    ahb_set(2, 1'b0, ADDR_DELTA, 32'h0);
    ahb_run(3);
    if (ahb_error[0] || ahb_error[1] || ahb_rdata[2][9:0] != 10'h0C7)
      fail($sformatf("a write burst to CTRL and DELTA left DELTA at 0x%03h", ahb_rdata[2][9:0]));

    // Read a register in the data phase of its own write
    ahb_set(0, 1'b1, ADDR_DELTA, 32'h123);
    ahb_set(1, 1'b0, ADDR_DELTA, 32'h0);
    ahb_set(2, 1'b1, ADDR_DELTA, 32'h2DC);
    ahb_set(3, 1'b0, ADDR_DELTA, 32'h0);
    ahb_run(4);
    if (ahb_rdata[1][9:0] != 10'h123 || ahb_rdata[3][9:0] != 10'h2DC)
      fail($sformatf("read after write gave 0x%03h and 0x%03h", ahb_rdata[1][9:0], ahb_rdata[3][9:0]));
    $display("%s: writes and read-back checked", test_name);

    // Answer unmapped addresses, misaligned and narrow transfers with ERROR
    foreach (unmapped[i]) begin
      expect_error(1'b0, unmapped[i], 3'd2);
      expect_error(1'b1, unmapped[i], 3'd2);
    end
    for (int offset = 1; offset < 4; offset++) begin
      expect_error(1'b0, ADDR_CTRL + offset, 3'd2);
      expect_error(1'b1, ADDR_DELTA + offset, 3'd2);
    end
    for (int size = 0; size < 8; size++) begin
      if (size == 2)
        continue;
      expect_error(1'b0, ADDR_ID, size);
      expect_error(1'b1, ADDR_CTRL, size);
      expect_error(1'b1, ADDR_DELTA, size);
    end

    // Refuse writes to read-only registers
    expect_error(1'b1, ADDR_ID, 3'd2);
    expect_error(1'b1, ADDR_STATUS, 3'd2);
    for (int i = 4; i < 8; i++)
      expect_error(1'b1, word_registers[i], 3'd2);
    expect_read(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF);
    expect_read(ADDR_CTRL, 32'h1, 32'h1);
    expect_read(ADDR_DELTA, 32'h2DC, 32'h3FF);
    for (int i = 4; i < 8; i++)
      expect_read(word_registers[i], 32'h0, 32'hFFFF_FFFF);

    // Follow an ERROR at once with a good transfer
    ahb_set(0, 1'b1, 12'h020, 32'h0);
    ahb_set(1, 1'b1, ADDR_DELTA, 32'h0AB);
    ahb_set(2, 1'b0, ADDR_DELTA, 32'h0);
    ahb_run(3);
    if (!ahb_error[0] || ahb_error[1] || ahb_error[2] || ahb_rdata[2][9:0] != 10'h0AB)
      fail("transfers after an ERROR response went wrong");
    $display("%s: ERROR responses checked", test_name);

    // Hold address phases through another slave's wait states
    ahb_set(0, 1'b1, ADDR_DELTA, 32'h3C3);
    ahb_other[0] = 1'b1;
    ahb_set(1, 1'b1, 12'h020, 32'h0);
    ahb_set(2, 1'b0, ADDR_DELTA, 32'h0);
    ahb_other[2] = 1'b1;
    ahb_set(3, 1'b1, ADDR_DELTA, 32'h1E1);
    ahb_set(4, 1'b0, ADDR_DELTA, 32'h0);
    ahb_run(5);
    if (!ahb_error[1] || ahb_error[3] || ahb_rdata[4][9:0] != 10'h1E1)
      fail($sformatf("transfers held through wait states went wrong, DELTA reads back 0x%03h", ahb_rdata[4][9:0]));
    $display("%s: wait states of another slave checked", test_name);

    // Two writes in quick succession leave the last one at the core
    load_case("delta_max", slot_max);
    ahb_set(0, 1'b1, ADDR_DELTA, 32'h000);
    ahb_set(1, 1'b1, ADDR_DELTA, {22'b0, case_delta[slot_max]});
    ahb_set(2, 1'b0, ADDR_STATUS, 32'h0);
    ahb_run(3);
    if (!ahb_rdata[2][1])
      fail("config_busy low just after a write of DELTA");
    wait_config();
    expect_read(ADDR_DELTA, case_delta[slot_max], 32'h3FF);
    @(negedge clk);
    queue_case(slot_max, case_size[slot_max]);
    wait_drained(case_size[slot_max] * 40 + 20000);
    check_case_counters(slot_max);

    // Counters refuse writes after traffic too
    for (int i = 4; i < 8; i++)
      expect_error(1'b1, word_registers[i], 3'd2);
    expect_read(ADDR_MATRICES_IN, case_counts[slot_max][0], 32'hFFFF_FFFF);

    // Take no matrices while enable is low
    ahb_write_word(ADDR_CTRL, 32'h0);
    wait_config();
    @(negedge clk);
    queue_matrices(slot_max, 0, 1, 1'b1);
    wait_cycles(1000);
    if (accepted_total != case_size[slot_max])
      fail("a matrix was accepted with enable low");
    ahb_write_word(ADDR_CTRL, 32'h1);
    wait_drained(3000);
    $display("%s: enable checked", test_name);
    check_counters(case_size[slot_max] + 1, case_size[slot_max] + 1, 0, 0, 1'b0);
  endtask

  // Counter and STATUS reads across a power-up
  localparam int ROUND_SIZE = 5;
  localparam int READ_ROUNDS = 9;
  localparam int ROUNDS_AFTER_READY = 2;

  function automatic logic [11:0] round_address(input int index);
    case (index % ROUND_SIZE)
      0: return ADDR_ZERO_PIVOTS;
      1: return ADDR_MATRICES_IN;
      2: return ADDR_RESULTS_OUT;
      3: return ADDR_SATURATIONS;
      default: return ADDR_STATUS;
    endcase
  endfunction

  function automatic string register_name(input logic [11:0] addr);
    case (addr)
      ADDR_STATUS: return "STATUS (0x00C)";
      ADDR_MATRICES_IN: return "MATRICES_IN (0x010)";
      ADDR_RESULTS_OUT: return "RESULTS_OUT (0x014)";
      ADDR_SATURATIONS: return "SATURATIONS (0x018)";
      ADDR_ZERO_PIVOTS: return "ZERO_PIVOTS (0x01C)";
      default: return $sformatf("0x%03h", addr);
    endcase
  endfunction

  // Read the four counters and STATUS back to back, round after round, from the next hclk edge
  task automatic read_rounds(input int rounds);
    for (int i = 0; i < rounds * ROUND_SIZE; i++)
      ahb_set(i, 1'b0, round_address(i), 32'h0);
    ahb_run(rounds * ROUND_SIZE);
  endtask

  // Check the reads of read_rounds against STATUS and the bench's own counts
  // A counter may answer ERROR only until STATUS.core_ready has read 1. Saturations and zero pivots are bounded by the
  // counts of the case in flight once the bench has seen a matrix taken. Before the 18th clk edge after the release of
  // rst_n the core cannot have raised core_ready, so every read until then must find it low.
  task automatic check_rounds(input int rounds, input bit reach_ready, input int slot);
    int ready_round;
    int errors_seen;
    int round;
    logic [11:0] addr;
    logic [31:0] limit;
    bit quiet;

    ready_round = -1;
    errors_seen = 0;
    for (int i = 0; i < rounds * ROUND_SIZE; i++) begin
      round = i / ROUND_SIZE + 1;
      addr = ahb_addr[i];
      quiet = ahb_cycle[i] < ready_earliest;
      case (addr)
        ADDR_MATRICES_IN: limit = ahb_matrices[i];
        ADDR_RESULTS_OUT: limit = ahb_results[i];
        ADDR_SATURATIONS: limit = ahb_matrices[i] > 0 ? case_counts[slot][2] : 0;
        default: limit = ahb_matrices[i] > 0 ? case_counts[slot][3] : 0;
      endcase

      if (addr == ADDR_STATUS) begin
        if (ahb_error[i]) begin
          fail($sformatf("read of STATUS in round %0d answered ERROR", round));
        end else if (ahb_rdata[i][0]) begin
          if (quiet)
            fail($sformatf("STATUS.core_ready read 1 in round %0d at cycle %0d, before the core can have raised core_ready",
                           round, ahb_cycle[i]));
          if (ready_round < 0)
            ready_round = round;
        end else if (ready_round > 0) begin
          fail($sformatf("STATUS.core_ready read 0 in round %0d after it read 1 in round %0d", round, ready_round));
        end
      end else if (ahb_error[i]) begin
        errors_seen++;
        if (ready_round > 0)
          fail($sformatf("read of %s in round %0d answered ERROR after STATUS.core_ready read 1", register_name(addr),
                         round));
      end else if (quiet) begin
        fail($sformatf("read of %s in round %0d answered OKAY with 0x%08h at cycle %0d, before the core can have raised core_ready",
                       register_name(addr), round, ahb_rdata[i], ahb_cycle[i]));
      end else if (ahb_rdata[i] > limit) begin
        fail($sformatf("read of %s in round %0d gave 0x%08h, above the bench's bound of %0d", register_name(addr), round,
                       ahb_rdata[i], limit));
      end
    end

    if (reach_ready && ready_round < 0)
      fail($sformatf("STATUS.core_ready never read 1 in %0d rounds", rounds));
    else if (reach_ready && rounds - ready_round < ROUNDS_AFTER_READY)
      fail($sformatf("STATUS.core_ready first read 1 in round %0d of %0d, too late for %0d more rounds", ready_round,
                     rounds, ROUNDS_AFTER_READY));
    if (ready_round > 0)
      $display("%s: %0d rounds of counter and STATUS reads, %0d counter reads answered ERROR, core_ready read 1 from round %0d",
               test_name, rounds, errors_seen, ready_round);
    else
      $display("%s: %0d rounds of counter and STATUS reads, %0d counter reads answered ERROR, core_ready read 0 throughout",
               test_name, rounds, errors_seen);
  endtask

  // Power up with hclk stopped, rst_n released at 20.7 ns and the directed case waiting at the west edge
  // No matrix may be taken until hclk runs and hresetn is released, and the first block then uses the reset delta.
  localparam real POWER_UP_RELEASE_NS = 20.7;
  localparam int HCLK_STOPPED_CYCLES = 400;

  task automatic run_directed();
    int slot_directed;
    int slot_equal;
    longint started_at;
    longint released_at;
    int taken_before;
    logic [31:0] counts [4];

    // Keep clear of the store's initial marks at time 0
    @(negedge clk);
    load_case("directed", slot_directed);
    load_case("equal_columns", slot_equal);
    if (case_delta[slot_directed] != DELTA_RESET[9:0] || case_delta[slot_equal] != DELTA_RESET[9:0])
      fail("cases directed and equal_columns must use the reset delta");
    if (case_counts[slot_directed][3] == 0)
      fail("case directed has no zero pivots");
    if (case_counts[slot_equal][2] != 0)
      fail("case equal_columns saturates, so its column lengths cannot be checked");

    source_drop_on_reset = 1'b0;
    reset_checks = 1'b1;
    queue_case(slot_directed, case_size[slot_directed]);
    #(POWER_UP_RELEASE_NS - $realtime);
    rst_n = 1'b1;
    $display("%s: rst_n released at %0.1f ns with hclk stopped and hresetn low", test_name, $realtime);

    // Nothing is taken while hclk is stopped
    wait_cycles(HCLK_STOPPED_CYCLES);
    if (accepted_total > 0)
      fail($sformatf("%0d matrices taken while hclk was stopped, the first at cycle %0d", accepted_total,
                     accept_cycle[0]));

    // Nor while hclk runs with hresetn low
    hclk_running = 1'b1;
    started_at = cycle;
    repeat (9) @(posedge hclk);

    // Read the counters and STATUS from the first edge with hresetn high
    // The fabric side kept its power-up state while hclk was stopped, so no read may return it.
    ahb_release_reset = 1'b1;
    fork
      read_rounds(READ_ROUNDS);
      begin
        @(posedge hresetn);
        released_at = cycle;
        taken_before = accepted_total;
        if (accepted_total > 0)
          fail($sformatf("%0d matrices taken before hresetn was released, the first at cycle %0d", accepted_total,
                         accept_cycle[0]));
      end
    join
    $display("%s: hclk started at cycle %0d, hresetn released at cycle %0d", test_name, started_at, released_at);
    check_rounds(READ_ROUNDS, 1'b1, slot_directed);

    // Require ERROR for the first read, because the fabric side cannot acknowledge a low core_ready before that edge
    if (!ahb_error[0])
      fail($sformatf("read of %s at the first edge with hresetn high answered OKAY with 0x%08h, so core_ready rose before the fabric side saw it low",
                     register_name(ahb_addr[0]), ahb_rdata[0]));

    // The first block must use the reset delta
    wait_accepted(taken_before + 1, 2000);
    if (accepted_total > taken_before)
      $display("%s: first matrix taken %0d cycles after hresetn rose", test_name,
               accept_cycle[taken_before] - released_at);
    source_drop_on_reset = 1'b1;
    wait_drained(case_size[slot_directed] * 40 + 20000);
    check_case_counters(slot_directed);

    // Residue pivots, checked bit for bit and by the column lengths of R
    column_slot = slot_equal;
    @(negedge clk);
    queue_case(slot_equal, case_size[slot_equal]);
    wait_drained(case_size[slot_equal] * 40 + 20000);
    $display("%s: column lengths of %0d results within %0.2f LSB of H P T over 4", test_name, columns_checked,
             column_worst);
    for (int i = 0; i < 4; i++)
      counts[i] = case_counts[slot_directed][i] + case_counts[slot_equal][i];
    check_counters(counts[0], counts[1], counts[2], counts[3], 1'b1);
  endtask

  // Power up with clk stopped and rst_n low while hclk runs and hresetn is released
  // The core keeps its power-up state until clk runs, so every counter must answer ERROR and STATUS.core_ready read 0
  // until the core has been reset with clk running and has raised core_ready.
  localparam int CLK_STOPPED_HCLK_CYCLES = 100;
  localparam int CLK_RESET_CYCLES = 8;

  task automatic run_late_clk();
    int slot;
    realtime started_at;
    longint released_at;

    // Keep clear of the store's initial marks at time 0
    @(negedge hclk);
    load_case("directed", slot);
    if (case_delta[slot] != DELTA_RESET[9:0])
      fail("case directed must use the reset delta");
    source_drop_on_reset = 1'b0;
    reset_checks = 1'b1;
    queue_case(slot, case_size[slot]);

    // Release hresetn with the first read while clk is stopped
    repeat (9) @(posedge hclk);
    ahb_release_reset = 1'b1;
    read_rounds(3);
    $display("%s: hresetn released with clk stopped and rst_n low", test_name);
    check_rounds(3, 1'b0, slot);
    ahb_idle(CLK_STOPPED_HCLK_CYCLES);

    // Start clk with rst_n low, release it and keep reading until core_ready has been read high
    fork
      read_rounds(READ_ROUNDS);
      begin
        repeat (4) @(posedge hclk);
        clk_running = 1'b1;
        started_at = $realtime;
        repeat (CLK_RESET_CYCLES) @(posedge clk);
        #(clk_period_ns * 0.3);
        rst_n = 1'b1;
        released_at = cycle;
      end
    join
    $display("%s: clk started at %0.1f ns, rst_n released at cycle %0d", test_name, started_at, released_at);
    check_rounds(READ_ROUNDS, 1'b1, slot);

    // The waiting case must use the reset delta
    wait_accepted(1, 2000);
    if (accepted_total > 0)
      $display("%s: first matrix taken %0d cycles after rst_n rose", test_name, accept_cycle[0] - released_at);
    source_drop_on_reset = 1'b1;
    wait_drained(case_size[slot] * 40 + 20000);
    check_case_counters(slot);
  endtask

  task automatic run_case(input string name);
    int slot;

    load_case(name, slot);
    program_delta(case_delta[slot]);
    if (name == "saturate" && case_counts[slot][2] == 0)
      fail("case saturate has no saturations");
    if (name == "directed" && case_counts[slot][3] == 0)
      fail("case directed has no zero pivots");
    @(negedge clk);
    queue_case(slot, case_size[slot]);
    wait_drained(case_size[slot] * 40 + 20000);
    check_case_counters(slot);
  endtask

  // Change delta between blocks while the results of the previous case are still in flight
  task automatic run_deltas();
    string names [3];
    int slot;
    logic [31:0] counts [4];
    int limit;

    names = '{"delta_low", "delta_max", "delta_zero"};
    counts = '{default: 0};
    limit = 20000;
    foreach (names[i]) begin
      load_case(names[i], slot);
      if (names[i] == "delta_low" && case_delta[slot] >= DELTA_RESET[9:0])
        fail("case delta_low has no low delta");
      wait_accepted(accepted_total + source_queue.size() + mat_valid, limit);
      program_delta(case_delta[slot]);
      @(negedge clk);
      queue_case(slot, case_size[slot]);
      $display("%s: case %s queued with %0d results of earlier cases outstanding", test_name, names[i],
               expected_index.size());
      for (int j = 0; j < 4; j++)
        counts[j] += case_counts[slot][j];
      limit += case_size[slot] * 40;
    end
    wait_drained(limit);
    check_counters(counts[0], counts[1], counts[2], counts[3], 1'b1);
  endtask

  // Main sequence
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", case_dir));

    // The directed and late_clk runs power up with a clock stopped and reset the domains themselves
    hclk_running = test_name != "directed";
    clk_running = test_name != "late_clk";
    if (hclk_running && clk_running)
      start_up();
    $display("%s: clk period %0.3f ns, hclk period %0.3f ns", test_name, clk_period_ns, HCLK_PERIOD_NS);

    case (test_name)
      "workload": run_workload();
      "backpressure": run_backpressure();
      "short_block": run_short_block();
      "stall": run_stall();
      "core_reset": run_core_reset();
      "fabric_reset": run_fabric_reset();
      "ahb": run_ahb();
      "directed": run_directed();
      "late_clk": run_late_clk();
      "saturate": run_case(test_name);
      "deltas": run_deltas();
      default: fail({"unknown test ", test_name});
    endcase

    finish_run();
  end

endmodule
