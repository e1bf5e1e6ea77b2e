`timescale 1ns/1ps
// Self-checking top-level testbench of malanga_ewa

// Rows of the design under test, from the same define as the RTL's
`ifndef EWA_ROWS
`define EWA_ROWS 7
`endif

module malanga_ewa_tb;

  localparam int ROWS = `EWA_ROWS;

  localparam int MAX_FOOTPRINTS = 4096;
  localparam int MAX_WORDS = 32768;
  localparam int MAX_OPS = 1024;
  localparam int MAX_EVENTS = 64;
  localparam int LATENCY_LIMIT = 24;
  localparam int MAX_ERRORS = 8;
  localparam int POLL_LIMIT = 4000;
  localparam realtime NEVER = 1.0e15;

  // run parameters, by index in params.hex
  localparam int P_FOOTPRINTS = 0;
  localparam int P_WORDS = 1;
  localparam int P_OPS = 2;
  localparam int P_FP_GAP = 3;
  localparam int P_LN_GAP = 4;
  localparam int P_PX_STALL = 5;
  localparam int P_STALL_BURST = 6;
  localparam int P_WORKLOAD = 7;
  localparam int P_WATCHDOG = 8;
  localparam int P_TIMEOUT = 9;
  localparam int P_RESET_TABLE = 10;

  // APB program operations
  localparam int OP_END = 0;
  localparam int OP_WRITE = 1;
  localparam int OP_READ = 2;
  localparam int OP_READ_ERROR = 3;
  localparam int OP_POLL = 4;
  localparam int OP_WAIT_FOOTPRINTS = 5;
  localparam int OP_WAIT_PIXELS = 6;
  localparam int OP_FOOTPRINT_LIMIT = 7;
  localparam int OP_WORD_LIMIT = 8;
  localparam int OP_EVENT_BEGIN = 9;
  localparam int OP_EVENT_DONE = 10;
  localparam int OP_APB_RESET = 11;
  localparam int OP_APB_RELEASE = 12;
  localparam int OP_CORE_RESET = 13;
  localparam int OP_CORE_RELEASE = 14;
  localparam int OP_WAIT_PCLK = 15;
  localparam int OP_WAIT_CLK = 16;
  localparam int OP_PIXEL_STALL = 17;
  localparam int OP_PIXEL_HOLD = 18;
  localparam int OP_SETUP_ONLY = 19;
  localparam int OP_TEST_MODE = 20;

  localparam logic [7:0] ADDR_LOAD = 8'h18;

  // ports
  logic        clk;
  logic        rst_n;
  logic        fp_valid;
  logic        fp_ready;
  logic [17:0] fp_u;
  logic [17:0] fp_v;
  logic [15:0] fp_a;
  logic [15:0] fp_b;
  logic [15:0] fp_c;
  logic        fp_cr;
  logic [1:0]  fp_flags;
  logic        ln_valid;
  logic        ln_ready;
  logic [31:0] ln_data;
  logic        ln_sof;
  logic        ln_eol;
  logic        px_valid;
  logic        px_ready;
  logic [19:0] px_data;
  logic [1:0]  px_flags;
  logic [59:0] bypass_in;
  logic [59:0] bypass_out;
  logic        pclk;
  logic        presetn;
  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [7:0]  apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        scan_en;
  logic        test_mode;
  logic [8:0]  scan_in;
  logic [8:0]  scan_out;

  malanga_ewa dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .fp_valid    (fp_valid),
    .fp_ready    (fp_ready),
    .fp_u        (fp_u),
    .fp_v        (fp_v),
    .fp_a        (fp_a),
    .fp_b        (fp_b),
    .fp_c        (fp_c),
    .fp_cr       (fp_cr),
    .fp_flags    (fp_flags),
    .ln_valid    (ln_valid),
    .ln_ready    (ln_ready),
    .ln_data     (ln_data),
    .ln_sof      (ln_sof),
    .ln_eol      (ln_eol),
    .px_valid    (px_valid),
    .px_ready    (px_ready),
    .px_data     (px_data),
    .px_flags    (px_flags),
    .bypass_in   (bypass_in),
    .bypass_out  (bypass_out),
    .pclk        (pclk),
    .presetn     (presetn),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // run data
  logic [31:0]  params [16];
  logic [87:0]  footprint_mem [MAX_FOOTPRINTS];
  logic [35:0]  word_mem [MAX_WORDS];
  logic [79:0]  op_mem [MAX_OPS];
  logic [255:0] expect_mem [MAX_FOOTPRINTS];
  logic [255:0] expect_reset_mem [MAX_FOOTPRINTS];
  logic [63:0]  admission_mem [MAX_FOOTPRINTS];
  logic [63:0]  admission_reset_mem [MAX_FOOTPRINTS];
  // reads of each footprint, after a header word (see tests/gen_cases.py)
  logic [191:0] reads_mem [MAX_FOOTPRINTS + 1];
  logic [191:0] reads_reset_mem [MAX_FOOTPRINTS + 1];

  string   test_name;
  string   case_root;
  string   case_dir;
  logic [31:0] data_rows [1];
  int      seed = 0;
  realtime period_ns;
  int      footprint_count = 0;
  int      word_count = 0;
  int      fp_gap_percent = 0;
  int      ln_gap_percent = 0;
  int      px_stall_percent = 0;
  int      stall_burst = 0;
  bit      workload = 0;
  int      watchdog_cycles = 0;
  longint  timeout_cycles = 0;
  bit      loaded = 0;
  bit      verbose = 0;
  bit      read_check = 0;
  bit      reads_bounded = 0;
  int      read_lines = 0;

  // progress and results
  longint  edge_count = 0;
  longint  last_progress_edge = 0;
  int      error_count = 0;
  bit      finished = 0;
  int      fp_next = 0;
  int      fp_link_index = -1;
  int      fp_limit = 0;
  int      fp_transferred = 0;
  int      word_next = 0;
  int      word_limit = 0;
  int      word_transferred = 0;
  int      pixels_checked = 0;
  int      pixels_lost = 0;
  int      pixels_resolved_below = 0;
  bit      use_reset_table = 0;
  bit      in_core_reset = 1;
  realtime event_begin [MAX_EVENTS];
  realtime event_done [MAX_EVENTS];

  // errors end the run with the reason on the last line
  string first_reason;

  task automatic fail(input string reason);
    error_count++;
    if (error_count == 1) begin
      first_reason = reason;
    end
    $display("[%0t] error: %s", $realtime, reason);
    if (error_count >= MAX_ERRORS) begin
      finish_run();
    end
  endtask

  task automatic fatal(input string reason);
    error_count++;
    if (error_count == 1) begin
      first_reason = reason;
    end
    $display("[%0t] error: %s", $realtime, reason);
    finish_run();
  endtask

  task automatic finish_run();
    if (finished) begin
      return;
    end
    finished = 1;
    $display("footprints %0d/%0d, words %0d, pixels checked %0d, lost in reset %0d",
             fp_transferred, footprint_count, word_transferred, pixels_checked, pixels_lost);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %s (%0d errors)", first_reason, error_count);
    end
    $finish;
  endtask

  // random numbers, one generator per stream so that streams do not disturb each other
  localparam int FOOTPRINT_STREAM = 0;
  localparam int LINE_STREAM = 1;
  localparam int PIXEL_STREAM = 2;
  localparam int BYPASS_STREAM = 3;

  logic [31:0] random_state [4];

  function automatic logic [31:0] next_random(input int stream);
    logic [31:0] state;
    state = random_state[stream];
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    random_state[stream] = state;
    return state;
  endfunction

  function automatic bit chance(input int stream, input int percent);
    return next_random(stream) % 100 < percent;
  endfunction

  // clocks
  initial begin
    period_ns = 12.35;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 0;
    forever #(period_ns / 2) clk = ~clk;
  end

  initial begin
    pclk = 0;
    #3.7;
    forever #10 pclk = ~pclk;
  end

  // The data's level, in its rows.hex, must be the design's, or every run
  // would compare the pixels of another window.
  task automatic check_data_level(output bit level_matches);
    int rows_file;
    level_matches = 0;
    rows_file = $fopen({case_root, "/rows.hex"}, "r");
    if (rows_file == 0) begin
      fatal($sformatf("no %s/rows.hex, so the run data has no level (the design has ROWS %0d)",
                      case_root, ROWS));
      return;
    end
    $fclose(rows_file);
    data_rows[0] = 'x;
    $readmemh({case_root, "/rows.hex"}, data_rows);
    if (data_rows[0] !== 32'(ROWS)) begin
      fatal($sformatf("run data in %s is for ROWS %0d, the design has ROWS %0d", case_root,
                      data_rows[0], ROWS));
      return;
    end
    level_matches = 1;
  endtask

  // A read record for every footprint of the run: the file must be there,
  // its header must count the run's footprints and its lines, and no
  // footprint's word may be zero, which no record is, so that a missing or
  // short file fails in a two-state simulator as well.
  task automatic load_reads(input string name, ref logic [191:0] memory [MAX_FOOTPRINTS + 1]);
    int file;
    file = $fopen({case_dir, name}, "r");
    if (file == 0) begin
      fatal($sformatf("read check: no %s%s", case_dir, name));
      return;
    end
    $fclose(file);
    foreach (memory[i]) memory[i] = '0;
    $readmemh({case_dir, name}, memory);
    if (memory[0][63:32] !== 32'(footprint_count) || memory[0][31:8] == 0) begin
      fatal($sformatf("read check: %s%s records %0d footprints and %0d lines, the run has %0d footprints",
                      case_dir, name, memory[0][63:32], memory[0][31:8], footprint_count));
      return;
    end
    for (int index = 1; index <= footprint_count; index++) begin
      if (memory[index] == '0 || $isunknown(memory[index])) begin
        fatal($sformatf("read check: %s%s has no record of footprint %0d", case_dir, name, index - 1));
        return;
      end
    end
  endtask

  // run data and parameters
  task automatic load_run();
    foreach (params[i]) params[i] = '0;
    $readmemh({case_dir, "params.hex"}, params);
    $readmemh({case_dir, "footprints.hex"}, footprint_mem);
    $readmemh({case_dir, "words.hex"}, word_mem);
    $readmemh({case_dir, "apb.hex"}, op_mem);
    $readmemh({case_dir, "expect.hex"}, expect_mem);
    $readmemh({case_dir, "admission.hex"}, admission_mem);
    if (params[P_RESET_TABLE] != 0) begin
      $readmemh({case_dir, "expect_reset.hex"}, expect_reset_mem);
      $readmemh({case_dir, "admission_reset.hex"}, admission_reset_mem);
    end
    footprint_count = params[P_FOOTPRINTS];
    if (read_check) begin
      load_reads("reads.hex", reads_mem);
      if (params[P_RESET_TABLE] != 0) begin
        load_reads("reads_reset.hex", reads_reset_mem);
      end
      reads_bounded = reads_mem[0][0];
      read_lines = int'(reads_mem[0][31:8]);
    end
    word_count = params[P_WORDS];
    fp_gap_percent = params[P_FP_GAP];
    ln_gap_percent = params[P_LN_GAP];
    px_stall_percent = params[P_PX_STALL];
    stall_burst = params[P_STALL_BURST];
    workload = params[P_WORKLOAD][0];
    watchdog_cycles = params[P_WATCHDOG];
    timeout_cycles = params[P_TIMEOUT];
    random_state[FOOTPRINT_STREAM] = 32'h1234_5678 ^ (seed * 32'h9E37_79B9);
    random_state[LINE_STREAM] = 32'h2345_6789 ^ (seed * 32'h85EB_CA6B);
    random_state[PIXEL_STREAM] = 32'h3456_789A ^ (seed * 32'hC2B2_AE35);
    random_state[BYPASS_STREAM] = 32'h4567_89AB ^ (seed * 32'h27D4_EB2F);
    foreach (event_begin[i]) begin
      event_begin[i] = NEVER;
      event_done[i] = NEVER;
    end
    $display("run %s, seed %0d, ROWS %0d, data %s, %0d footprints, %0d line words", test_name, seed,
             ROWS, case_root, footprint_count, word_count);
    if (footprint_count == 0 || footprint_count > MAX_FOOTPRINTS || word_count > MAX_WORDS) begin
      fatal($sformatf("run data missing or too large in %s", case_dir));
    end else if ($isunknown(admission_mem[footprint_count - 1])) begin
      fatal($sformatf("admission bounds missing in %s", case_dir));
    end else if (read_check && read_lines > MAX_WORDS) begin
      fatal($sformatf("read check: %0d lines in %sreads.hex, more than %0d", read_lines, case_dir, MAX_WORDS));
    end
    loaded = 1;
  endtask

  // load the run
  initial begin
    bit level_matches;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    verbose = $test$plusargs("verbose");
    // The read check of the line banks, for the runs that ask for it; the
    // scan-shift, reset and power simulations leave it off.
    read_check = $test$plusargs("read_check");
    if (read_check) begin
      realtime period;
      period = 12.35;
      void'($value$plusargs("period_ns=%f", period));
      sram_read_check::start(period);
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("cases=%s", case_root)) begin
      case_root = ROWS == 7 ? "tests/cases" : $sformatf("tests/cases/r%0d", ROWS);
    end
    case_dir = {case_root, "/", test_name, "/"};
    check_data_level(level_matches);
    if (level_matches) begin
      load_run();
    end
  end

  // cycle count and watchdog
  always @(posedge clk) begin
    edge_count <= edge_count + 1;
    if (loaded && edge_count - last_progress_edge > watchdog_cycles) begin
      fatal($sformatf("watchdog: no progress for %0d cycles (footprint %0d, word %0d, pixels %0d, fp_ready %b, ln_ready %b, px_valid %b)",
                      watchdog_cycles, fp_transferred, word_transferred, pixels_checked, fp_ready, ln_ready, px_valid));
    end
    if (loaded && edge_count > timeout_cycles) begin
      fatal($sformatf("time-out after %0d cycles", edge_count));
    end
  end

  // Footprint source. Valid and data are held until the transfer; the data
  // is random while valid is low.
  initial begin
    fp_valid = 0;
    {fp_flags, fp_cr, fp_c, fp_b, fp_a, fp_v, fp_u} = '0;
  end

  // Read check: each accepted footprint may read the union of its lines in
  // either kind, and takes its reads from the table of its pixel. A footprint
  // whose pixel is checked has made all its reads; one lost to a core reset
  // may have made any part of them.
  localparam byte READ_NONE = 0;
  localparam byte READ_ACCEPTED = 1;
  localparam byte READ_DONE = 2;
  byte         read_state [MAX_FOOTPRINTS];
  bit          read_table [MAX_FOOTPRINTS];

  initial begin
    foreach (read_state[i]) read_state[i] = READ_NONE;
    foreach (read_table[i]) read_table[i] = 0;
  end

  function automatic logic [191:0] read_record(input int index);
    return read_table[index] ? reads_reset_mem[index + 1] : reads_mem[index + 1];
  endfunction

  task automatic note_read_need(input int index);
    logic [191:0] record;
    if (!read_check) begin
      return;
    end
    read_state[index] = READ_ACCEPTED;
    read_table[index] = use_reset_table;
    record = read_record(index);
    for (int kind = 0; kind < 2; kind++) begin
      sram_read_check::need(int'(record[96 * kind +: 16]), int'(record[96 * kind + 16 +: 16]));
    end
  endtask

  // reads count from the release of the core reset
  always @(rst_n) begin
    sram_read_check::counting = rst_n === 1'b1;
  end

  // failures that the macros' check reports
  always @(posedge clk) begin
    while (sram_read_check::messages.size() > 0) begin
      fail(sram_read_check::messages.pop_front());
    end
  end

  function automatic string bound_text(input int low);
    string text;
    text = "";
    if (reads_bounded) begin
      text = $sformatf(" at most and %0d at least", low);
    end
    return text;
  endfunction

  int read_low [2][MAX_WORDS];
  int read_high [2][MAX_WORDS];

  // Reads of each line and kind against the model: equal, or between the
  // bounds in a run whose footprints can take several settings sets or be
  // lost to a core reset.
  task automatic check_reads();
    int total_low [2];
    int total_high [2];
    int misses;
    string kind_name [2];
    string held;
    kind_name[0] = "luma";
    kind_name[1] = "chroma";
    if (!read_check) begin
      return;
    end
    for (int kind = 0; kind < 2; kind++) begin
      total_low[kind] = 0;
      total_high[kind] = 0;
      for (int line = 0; line < read_lines; line++) begin
        read_low[kind][line] = 0;
        read_high[kind][line] = 0;
      end
    end
    for (int index = 0; index < footprint_count; index++) begin
      logic [191:0] record;
      if (read_state[index] == READ_NONE) begin
        continue;
      end
      record = read_record(index);
      for (int kind = 0; kind < 2; kind++) begin
        logic [95:0] bounds;
        bounds = record[96 * kind +: 96];
        // union of the lines, with the most words
        for (int line = int'(bounds[15:0]); line <= int'(bounds[31:16]); line++) begin
          read_high[kind][line] += int'(bounds[79:72]);
        end
        total_high[kind] += int'(bounds[95:88]);
        if (read_state[index] == READ_DONE) begin
          // lines of every set, with the fewest words
          for (int line = int'(bounds[47:32]); line <= int'(bounds[63:48]); line++) begin
            read_low[kind][line] += int'(bounds[71:64]);
          end
          total_low[kind] += int'(bounds[87:80]);
        end
      end
    end
    misses = 0;
    for (int kind = 0; kind < 2; kind++) begin
      if (!reads_bounded && total_low[kind] != total_high[kind]) begin
        fail($sformatf("read check: %s reads of this run are held to equality, but its footprints give %0d to %0d",
                       kind_name[kind], total_low[kind], total_high[kind]));
      end
      if (sram_read_check::total_reads[kind] < total_low[kind]
          || sram_read_check::total_reads[kind] > total_high[kind]) begin
        fail($sformatf("read check: %0d %s reads, expected %0d%s", sram_read_check::total_reads[kind],
                       kind_name[kind], total_high[kind],
                       bound_text(total_low[kind])));
      end
      for (int line = 0; line < read_lines; line++) begin
        int count;
        count = sram_read_check::reads_of(kind[0], line);
        if (count < read_low[kind][line] || count > read_high[kind][line]) begin
          misses++;
          if (misses <= 4) begin
            fail($sformatf("read check: line %0d, %0d %s reads, expected %0d%s", line, count,
                           kind_name[kind], read_high[kind][line],
                           bound_text(read_low[kind][line])));
          end
        end
      end
    end
    held = reads_bounded ? "between bounds" : "to equality";
    $display("reads: luma %0d (expected %0d to %0d), chroma %0d (expected %0d to %0d), %0d lines, held %s",
             sram_read_check::total_reads[0], total_low[0], total_high[0],
             sram_read_check::total_reads[1], total_low[1], total_high[1], read_lines, held);
  endtask

  // accepted footprints, in order, waiting for their pixels
  int      accepted_index [$];
  longint  accepted_edge [$];
  realtime accepted_time [$];
  bit      accepted_after_reset [$];

  // Line words that must and may have been transferred when a footprint is
  // accepted: every line that the footprint needs, and at most the one
  // completed line that the writer may hold beyond them.
  task automatic check_admission(input int index);
    logic [63:0] bounds;
    bounds = use_reset_table ? admission_reset_mem[index] : admission_mem[index];
    if (word_transferred < int'(bounds[31:0]) || word_transferred > int'(bounds[63:32])) begin
      fail($sformatf("footprint %0d accepted after %0d line words, expected %0d to %0d", index,
                     word_transferred, bounds[31:0], bounds[63:32]));
    end
  endtask

  always @(posedge clk) begin
    bit link_free;
    link_free = !fp_valid;
    if (fp_valid && fp_ready) begin
      if (in_core_reset) begin
        fail("footprint transferred during core reset");
      end
      check_admission(fp_link_index);
      note_read_need(fp_link_index);
      accepted_index.push_back(fp_link_index);
      accepted_edge.push_back(edge_count);
      accepted_time.push_back($realtime);
      accepted_after_reset.push_back(use_reset_table);
      if (verbose) begin
        $display("[%0t] footprint %0d transferred, %0d line words so far: %h", $realtime, fp_link_index,
                 word_transferred, {fp_flags, fp_cr, fp_c, fp_b, fp_a, fp_v, fp_u});
      end
      fp_transferred++;
      last_progress_edge <= edge_count;
      link_free = 1;
    end
    if (link_free) begin
      if (loaded && fp_next < footprint_count && fp_next < fp_limit && !chance(FOOTPRINT_STREAM, fp_gap_percent)) begin
        {fp_flags, fp_cr, fp_c, fp_b, fp_a, fp_v, fp_u} <= footprint_mem[fp_next][86:0];
        fp_link_index <= fp_next;
        fp_valid <= 1;
        fp_next++;
      end else begin
        fp_valid <= 0;
        {fp_u, fp_v} <= {next_random(FOOTPRINT_STREAM), next_random(FOOTPRINT_STREAM)};
        {fp_a, fp_b, fp_c} <= {next_random(FOOTPRINT_STREAM), next_random(FOOTPRINT_STREAM)};
        {fp_flags, fp_cr} <= next_random(FOOTPRINT_STREAM);
      end
    end
  end

  // line source
  initial begin
    ln_valid = 0;
    {ln_eol, ln_sof, ln_data} = '0;
  end

  // A word starts a line when it is the first, carries ln_sof or follows a
  // word with ln_eol; the read check numbers lines by these starts.
  bit ln_line_open = 0;

  always @(posedge clk) begin
    bit link_free;
    link_free = !ln_valid;
    if (ln_valid && ln_ready) begin
      if (!ln_line_open || ln_sof) begin
        sram_read_check::line_start($realtime);
      end
      ln_line_open = !ln_eol;
      if (in_core_reset) begin
        fail("line word transferred during core reset");
      end
      if (verbose) begin
        $display("[%0t] line word %0d: %h", $realtime, word_transferred, {ln_eol, ln_sof, ln_data});
      end
      word_transferred++;
      last_progress_edge <= edge_count;
      link_free = 1;
    end
    if (link_free) begin
      if (loaded && word_next < word_count && word_next < word_limit && !chance(LINE_STREAM, ln_gap_percent)) begin
        {ln_eol, ln_sof, ln_data} <= word_mem[word_next][33:0];
        ln_valid <= 1;
        word_next++;
      end else begin
        ln_valid <= 0;
        ln_data <= next_random(LINE_STREAM);
        {ln_eol, ln_sof} <= next_random(LINE_STREAM);
      end
    end
  end

  // link protocol, sender side
  logic [86:0] fp_fields_seen;
  logic        fp_waiting = 1'b0;
  logic [33:0] ln_fields_seen;
  logic        ln_waiting = 1'b0;
  logic        px_waiting = 1'b0;
  logic [21:0] px_fields_seen;
  logic        reset_seen = 1'b0;

  always @(negedge rst_n) begin
    reset_seen = 1;
  end

  always @(posedge clk) begin
    if (loaded) begin
      if (fp_waiting && (!fp_valid || {fp_flags, fp_cr, fp_c, fp_b, fp_a, fp_v, fp_u} != fp_fields_seen)) begin
        fail("footprint link: valid or data changed before the transfer");
      end
      if (ln_waiting && (!ln_valid || {ln_eol, ln_sof, ln_data} != ln_fields_seen)) begin
        fail("line link: valid or data changed before the transfer");
      end
      if (px_waiting && rst_n && !reset_seen && (px_valid !== 1'b1 || {px_flags, px_data} !== px_fields_seen)) begin
        fail($sformatf("pixel link: px_valid or data changed before the transfer (px_valid %b)", px_valid));
      end
    end
    fp_waiting <= fp_valid && !fp_ready;
    fp_fields_seen <= {fp_flags, fp_cr, fp_c, fp_b, fp_a, fp_v, fp_u};
    ln_waiting <= ln_valid && !ln_ready;
    ln_fields_seen <= {ln_eol, ln_sof, ln_data};
    px_waiting <= px_valid === 1'b1 && !px_ready;
    px_fields_seen <= {px_flags, px_data};
    reset_seen = 0;
  end

  // no port moves while the core is in reset
  task automatic check_quiet_in_reset();
    if (fp_ready !== 1'b0 || ln_ready !== 1'b0 || px_valid !== 1'b0) begin
      fail($sformatf("core reset: fp_ready %b, ln_ready %b, px_valid %b, expected all low",
                     fp_ready, ln_ready, px_valid));
    end
  endtask

  always @(posedge clk or negedge clk) begin
    if (!rst_n && edge_count > 0) begin
      check_quiet_in_reset();
    end
  end

  // The reset at time zero is judged from the first clock edge on, once it has acted.
  always @(negedge rst_n) begin
    if ($realtime > 0) begin
      #1;
      if (!rst_n) begin
        check_quiet_in_reset();
      end
    end
  end

  // bypass: random data every cycle, compared with the input two edges earlier
  logic [59:0] bypass_history [4];
  int          bypass_checked = 0;
  int          bypass_misses [4];

  initial begin
    bypass_in = '0;
    bypass_checked = 0;
    foreach (bypass_misses[i]) bypass_misses[i] = 0;
  end

  always @(posedge clk) begin
    logic [59:0] value;
    value = {next_random(BYPASS_STREAM), next_random(BYPASS_STREAM)};
    bypass_in <= value[59:0];
    bypass_history[3] <= bypass_history[2];
    bypass_history[2] <= bypass_history[1];
    bypass_history[1] <= bypass_in;
    // bypass_history[d] holds bypass_in as the design saw it d edges ago
    if (edge_count >= 6) begin
      for (int delay = 1; delay <= 3; delay++) begin
        if (bypass_out !== bypass_history[delay]) begin
          bypass_misses[delay]++;
        end
      end
      if (bypass_out !== bypass_history[2]) begin
        fail($sformatf("bypass_out %h is not bypass_in of two edges earlier %h%s", bypass_out,
                       bypass_history[2], rst_n ? "" : " (during core reset)"));
      end
      bypass_checked++;
    end
  end

  function automatic int bypass_latency();
    int found;
    found = -1;
    for (int delay = 1; delay <= 3; delay++) begin
      if (bypass_misses[delay] == 0) begin
        found = found < 0 ? delay : -1;
      end
    end
    return found;
  endfunction

  // pixel sink with stall bursts
  int     stall_left = 0;
  int     hold_cycles = 0;
  longint last_ready_low_edge = 0;
  longint head_valid_edge = -1;
  longint first_pixel_edge = -1;
  longint last_pixel_edge = -1;
  int     latency_max = 0;
  int     latency_checked = 0;
  int     latency_max_all = 0;

  initial px_ready = 0;

  // scoreboard state: sets that the previous footprint may have taken
  int       previous_region = 0;
  bit [2:0] previous_sets = 3'b001;

  function automatic int combination(input int set, input int partner_set);
    return set * (set + 1) / 2 + partner_set;
  endfunction

  function automatic string describe(input logic [255:0] record);
    string text;
    int sets;
    sets = record[243:242];
    text = "";
    for (int set = 0; set <= sets; set++) begin
      for (int partner = 0; partner <= set; partner++) begin
        int k;
        k = combination(set, partner);
        if (record[250 + k]) begin
          text = {text, $sformatf(" [set %0d/%0d: %h care %h]", set, partner,
                                  record[40 * k +: 20], record[40 * k + 20 +: 20])};
        end
      end
    end
    return text;
  endfunction

  task automatic check_pixel();
    int          index;
    longint      accept_edge;
    realtime     accept_time;
    bit          after_reset;
    logic [255:0] record;
    int          region;
    int          sets;
    bit [2:0]    partner_sets;
    bit [2:0]    matching;
    int          latency;

    if (accepted_index.size() == 0) begin
      fail($sformatf("pixel %h flags %b without an accepted footprint", px_data, px_flags));
      return;
    end
    index = accepted_index.pop_front();
    accept_edge = accepted_edge.pop_front();
    accept_time = accepted_time.pop_front();
    after_reset = accepted_after_reset.pop_front();
    record = after_reset ? expect_reset_mem[index] : expect_mem[index];
    if (read_check) begin
      read_state[index] = READ_DONE;
    end
    region = record[249:244];
    sets = record[243:242];

    // latency, while px_ready was high long enough for the FIFO to be empty
    latency = int'(head_valid_edge - accept_edge);
    if (latency > latency_max_all) begin
      latency_max_all = latency;
    end
    if (last_ready_low_edge < accept_edge - LATENCY_LIMIT) begin
      latency_checked++;
      if (latency > latency_max) begin
        latency_max = latency;
      end
      if (latency > LATENCY_LIMIT) begin
        fail($sformatf("footprint %0d: latency %0d cycles from transfer to px_valid, limit %0d",
                       index, latency, LATENCY_LIMIT));
      end
    end

    if (px_flags !== record[241:240]) begin
      fail($sformatf("footprint %0d: px_flags %b, expected %b", index, px_flags, record[241:240]));
    end

    // Settings sets: 0 is the set before the region's event, sets the last.
    // The footprint's set never falls below its predecessor's, and an in-turn
    // Cr pixel depends on the set of its Cb partner too.
    if (region != 0 && region == previous_region) begin
      partner_sets = previous_sets;
    end else begin
      partner_sets = 3'b001;
    end
    matching = '0;
    for (int set = 0; set <= sets; set++) begin
      bit allowed;
      allowed = 1;
      if (region != 0) begin
        if (accept_time < event_begin[region] && set != 0) begin
          allowed = 0;
        end
        if (accept_time > event_done[region] && set != sets) begin
          allowed = 0;
        end
      end
      for (int partner = 0; partner <= set; partner++) begin
        int k;
        logic [19:0] expected;
        logic [19:0] care;
        k = combination(set, partner);
        expected = record[40 * k +: 20];
        care = record[40 * k + 20 +: 20];
        if (allowed && record[250 + k] && partner_sets[partner] && ((px_data ^ expected) & care) === 20'd0) begin
          matching[set] = 1;
        end
      end
    end
    if (matching == 0) begin
      string when;
      when = after_reset ? " after core reset" : "";
      fail($sformatf("footprint %0d%s: pixel %h (Y %0d, C %0d), expected%s", index, when,
                     px_data, px_data[9:0], px_data[19:10], describe(record)));
    end
    previous_region = region;
    previous_sets = matching == 0 ? 3'b001 : matching;
    pixels_checked++;
  endtask

  always @(posedge clk) begin
    if (px_valid === 1'b1 && head_valid_edge < 0) begin
      head_valid_edge = edge_count;
    end
    if (!px_ready) begin
      last_ready_low_edge = edge_count;
    end
    if (px_valid === 1'b1 && px_ready) begin
      if (in_core_reset) begin
        fail("pixel transferred during core reset");
      end
      check_pixel();
      if (first_pixel_edge < 0) begin
        first_pixel_edge = edge_count;
      end
      last_pixel_edge = edge_count;
      last_progress_edge <= edge_count;
      head_valid_edge = -1;
    end
    if (hold_cycles > 0) begin
      stall_left = hold_cycles - 1;
      hold_cycles = 0;
      px_ready <= 0;
    end else if (stall_left > 0) begin
      stall_left--;
      px_ready <= 0;
    end else if (loaded && chance(PIXEL_STREAM, px_stall_percent)) begin
      stall_left = 1 + next_random(PIXEL_STREAM) % (stall_burst > 0 ? stall_burst : 1);
      px_ready <= 0;
    end else begin
      px_ready <= loaded;
    end
  end

  // footprints below pixels_resolved_below have their pixel checked or lost
  always @(posedge clk) begin
    if (accepted_index.size() > 0) begin
      pixels_resolved_below <= accepted_index[0];
    end else begin
      pixels_resolved_below <= fp_transferred;
    end
  end

  // APB master
  initial begin
    presetn = 0;
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = 0;
    apb_paddr = '0;
    apb_pwdata = '0;
    scan_en = 0;
    test_mode = 0;
    scan_in = '0;
  end

  // Signals change 1 ns after a pclk edge and are sampled in the middle of
  // the access phase, which keeps the master free of races with the design.
  // APB side's reset release: pready may stay low for two pclk edges after presetn rises
  int pclk_edges_since_release = 0;
  logic apb_side_out_of_reset;

  always @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      pclk_edges_since_release <= 0;
    end else if (pclk_edges_since_release < 10) begin
      pclk_edges_since_release <= pclk_edges_since_release + 1;
    end
  end

  assign apb_side_out_of_reset = pclk_edges_since_release >= 2;

  task automatic apb_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output logic error);
    #1;
    apb_psel = 1;
    apb_penable = 0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? data : 32'hDEAD_BEEF;
    @(posedge pclk);
    #1;
    apb_penable = 1;
    @(negedge pclk);
    while (apb_pready === 1'b0 && !apb_side_out_of_reset) begin
      @(negedge pclk);
    end
    if (apb_pready !== 1'b1) begin
      fail($sformatf("APB %s of 0x%h: apb_pready %b in the access phase", write ? "write" : "read",
                     address, apb_pready));
    end
    read_data = apb_prdata;
    error = apb_pslverr;
    @(posedge pclk);
    #1;
    apb_psel = 0;
    apb_penable = 0;
  endtask

  // A setup phase that is never followed by its access phase writes nothing
  // and starts no load.
  task automatic apb_setup_only(input bit write, input logic [7:0] address, input logic [31:0] data,
                                input int cycles);
    #1;
    apb_psel = 1;
    apb_penable = 0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    repeat (cycles) @(posedge pclk);
    #1;
    apb_psel = 0;
    apb_pwrite = 0;
  endtask

  task automatic apb_write(input logic [7:0] address, input logic [31:0] data, input bit expect_error);
    logic [31:0] read_data;
    logic error;
    apb_access(1, address, data, read_data, error);
    if (error !== expect_error) begin
      fail($sformatf("APB write of 0x%h: apb_pslverr %b, expected %b", address, error, expect_error));
    end
  endtask

  task automatic apb_read(input logic [7:0] address, output logic [31:0] read_data, output logic error);
    apb_access(0, address, 32'h0, read_data, error);
  endtask

  function automatic string status_names(input logic [7:0] address, input logic [31:0] value);
    string names;
    names = "";
    if (address[7:2] == 6'h05) begin
      if (value[0]) names = {names, " ZERO_WEIGHT"};
      if (value[1]) names = {names, " LATE_ROW"};
      if (value[2]) names = {names, " LINE_LENGTH"};
      if (value[3]) names = {names, " CHROMA_ORDER"};
      names = {" (STATUS", names, ")"};
    end
    return names;
  endfunction

  // core reset: links go quiet, pixels in flight are lost
  task automatic core_reset_assert(input bit mid_traffic);
    @(posedge clk);
    #(period_ns * 0.37);
    rst_n = 0;
    in_core_reset = 1;
    pixels_lost += accepted_index.size();
    if (!mid_traffic && accepted_index.size() != 0) begin
      fail($sformatf("core reset at a quiet point with %0d pixels in flight", accepted_index.size()));
    end
    accepted_index.delete();
    accepted_edge.delete();
    accepted_time.delete();
    accepted_after_reset.delete();
    head_valid_edge = -1;
    previous_region = 0;
    if (mid_traffic) begin
      use_reset_table = 1;
    end
    $display("[%0t] core reset asserted, %0d footprints transferred, %0d pixels lost so far",
             $realtime, fp_transferred, pixels_lost);
  endtask

  initial begin
    rst_n = 0;
    in_core_reset = 1;
    use_reset_table = 0;
  end

  // the APB program drives everything that is not a link
  initial begin
    int          op;
    int          kind;
    logic [7:0]  address;
    logic [31:0] data;
    logic [31:0] aux;
    logic [31:0] read_data;
    logic        error;
    int          polls;

    wait (loaded);
    repeat (5) @(posedge pclk);
    #7.1;
    presetn = 1;
    repeat (3) @(posedge clk);
    #(period_ns * 0.29);
    rst_n = 1;
    in_core_reset = 0;

    for (op = 0; op < MAX_OPS; op++) begin
      kind = op_mem[op][79:72];
      address = op_mem[op][71:64];
      data = op_mem[op][63:32];
      aux = op_mem[op][31:0];
      if (kind == OP_END) begin
        break;
      end
      last_progress_edge = edge_count;
      if (verbose) begin
        $display("[%0t] operation %0d: %0d 0x%h %h %h", $realtime, op, kind, address, data, aux);
      end
      case (kind)
        OP_WRITE: begin
          apb_write(address, data, aux[0]);
        end
        OP_READ: begin
          apb_read(address, read_data, error);
          if (error !== 1'b0 || (read_data & aux) !== (data & aux)) begin
            fail($sformatf("APB read of 0x%h: %h%s (pslverr %b), expected %h%s under mask %h",
                           address, read_data, status_names(address, read_data), error, data,
                           status_names(address, data), aux));
          end
        end
        OP_READ_ERROR: begin
          apb_read(address, read_data, error);
          if (error !== 1'b1 || read_data !== 32'd0) begin
            fail($sformatf("APB read of 0x%h: %h with pslverr %b, expected zero with pslverr",
                           address, read_data, error));
          end
        end
        OP_POLL: begin
          polls = 0;
          do begin
            apb_read(address, read_data, error);
            polls++;
          end while ((read_data & aux) !== (data & aux) && polls < POLL_LIMIT);
          if ((read_data & aux) !== (data & aux)) begin
            fatal($sformatf("APB poll of 0x%h: still %h after %0d reads, expected %h under mask %h",
                            address, read_data, polls, data, aux));
          end
        end
        OP_WAIT_FOOTPRINTS: begin
          while (fp_transferred < data) @(posedge pclk);
        end
        OP_WAIT_PIXELS: begin
          while (fp_transferred < data || pixels_resolved_below < data) @(posedge pclk);
        end
        OP_FOOTPRINT_LIMIT: begin
          fp_limit = data;
        end
        OP_WORD_LIMIT: begin
          word_limit = data;
        end
        OP_EVENT_BEGIN: begin
          event_begin[data] = $realtime;
        end
        OP_EVENT_DONE: begin
          polls = 0;
          do begin
            apb_read(ADDR_LOAD, read_data, error);
            polls++;
          end while (read_data[0] !== 1'b0 && polls < POLL_LIMIT);
          if (read_data[0] !== 1'b0) begin
            fatal($sformatf("LOAD.BUSY still set after %0d reads", polls));
          end
          event_done[data] = $realtime;
        end
        OP_APB_RESET: begin
          @(posedge pclk);
          #4.1;
          presetn = 0;
          $display("[%0t] APB reset asserted, %0d footprints transferred", $realtime, fp_transferred);
        end
        OP_APB_RELEASE: begin
          repeat (data) @(posedge pclk);
          #7.3;
          presetn = 1;
        end
        OP_CORE_RESET: begin
          core_reset_assert(data[0]);
        end
        OP_CORE_RELEASE: begin
          repeat (data) @(posedge clk);
          #(period_ns * 0.41);
          rst_n = 1;
          in_core_reset = 0;
        end
        OP_WAIT_PCLK: begin
          repeat (data) @(posedge pclk);
        end
        OP_WAIT_CLK: begin
          repeat (data) @(posedge clk);
        end
        OP_PIXEL_STALL: begin
          px_stall_percent = data;
        end
        OP_PIXEL_HOLD: begin
          @(negedge clk);
          hold_cycles = data;
        end
        OP_SETUP_ONLY: begin
          apb_setup_only(aux[31], address, data, aux[15:0]);
        end
        OP_TEST_MODE: begin
          test_mode = data[0];
        end
        default: begin
          fatal($sformatf("APB program: unknown operation %0d at %0d", kind, op));
        end
      endcase
    end

    // drain, then make sure that nothing else comes out
    while (fp_transferred < footprint_count || accepted_index.size() != 0) @(posedge clk);
    repeat (200) @(posedge clk);
    if (px_valid !== 1'b0) begin
      fail("px_valid high after the last pixel");
    end
    if (pixels_checked + pixels_lost != footprint_count) begin
      fail($sformatf("%0d pixels checked and %0d lost for %0d footprints", pixels_checked,
                     pixels_lost, footprint_count));
    end
    check_reads();
    if (bypass_checked < 100 || bypass_latency() != 2) begin
      fail($sformatf("bypass latency measured as %0d cycles over %0d cycles", bypass_latency(),
                     bypass_checked));
    end
    if (workload) begin
      $display("FIGURE cycles_per_pixel %0.3f",
               real'(last_pixel_edge - first_pixel_edge) / real'(pixels_checked - 1));
      $display("FIGURE latency_cycles %0d", latency_max_all);
      $display("FIGURE bypass_latency_cycles %0d", bypass_latency());
    end
    $display("latency: largest %0d cycles over all pixels, %0d over the %0d pixels with px_ready high",
             latency_max_all, latency_max, latency_checked);
    finish_run();
  end

endmodule
