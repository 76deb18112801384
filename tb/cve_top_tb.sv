module cve_top_tb;

  // REGISTER MAP
  localparam logic [7:0]  NODE_ID        = 8'h20;
  localparam logic [7:0]  REG_ID         = 8'h00;
  localparam logic [7:0]  REG_CONTROL    = 8'h01;
  localparam logic [7:0]  REG_PAGES_IN   = 8'h02;
  localparam logic [7:0]  REG_PASSED     = 8'h03;
  localparam logic [7:0]  REG_FAILED     = 8'h04;
  localparam logic [7:0]  REG_LAST_FAIL  = 8'h05;
  localparam logic [7:0]  REG_LANE_PAGES = 8'h08;
  localparam logic [31:0] ID_VALUE       = 32'h4356_0001;
  localparam logic [31:0] CONTROL_RESET  = 32'h0000_00f1;
  localparam logic [31:0] CONTROL_BITS   = 32'h0000_00f1;

  // LIMITS
  localparam int MAX_SOURCE_BEATS     = 65536;
  localparam int MAX_COMPRESSED_BEATS = 65536;
  localparam int MAX_RESULTS          = 4096;
  localparam int QUEUE_ENTRIES        = 8;
  localparam int MISS_LIMIT           = 20;
  localparam int FOREVER              = 32'h7fff_ffff;

  // PAGES OF THE RACES SET
  localparam int RACE_LATE_KEEP    = 0;  // 401 words, reserved BTYPE first, bad tkeep last
  localparam int RACE_LEGAL_KEEP   = 1;
  localparam int RACE_MISMATCH     = 2;  // byte 0 differs
  localparam int RACE_SHORT_HEADER = 3;  // reserved BTYPE first, 187 words
  localparam int RACE_WINDOW       = 24;

  // CLOCKS AND RESETS
  logic clk;
  logic ring_clk;
  logic rst_n;
  logic ring_rst_n;
  real  clk_period_ns;

  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", clk_period_ns))
      clk_period_ns = 1.176;
    forever #(clk_period_ns / 2.0) clk = ~clk;
  end

  // Ring clock, phase-shifted from the core clock
  initial begin
    ring_clk = 1'b0;
    #1.3;
    forever #5.0 ring_clk = ~ring_clk;
  end

  // DUT PORTS
  logic         src_tvalid;
  logic         src_tready;
  logic [127:0] src_tdata;
  logic         src_tlast;
  logic [15:0]  src_tuser;
  logic         cmp_tvalid;
  logic         cmp_tready;
  logic [63:0]  cmp_tdata;
  logic [7:0]   cmp_tkeep;
  logic         cmp_tlast;
  logic         res_valid;
  logic         res_ready;
  logic [63:0]  res_data;
  logic         ring_in_valid;
  logic         ring_in_first;
  logic [31:0]  ring_in_data;
  logic         ring_out_valid;
  logic         ring_out_first;
  logic [31:0]  ring_out_data;
  logic         scan_en;
  logic         test_mode;
  logic [19:0]  scan_in;
  logic [19:0]  scan_out;

  cve_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .src_tvalid     (src_tvalid),
    .src_tready     (src_tready),
    .src_tdata      (src_tdata),
    .src_tlast      (src_tlast),
    .src_tuser      (src_tuser),
    .cmp_tvalid     (cmp_tvalid),
    .cmp_tready     (cmp_tready),
    .cmp_tdata      (cmp_tdata),
    .cmp_tkeep      (cmp_tkeep),
    .cmp_tlast      (cmp_tlast),
    .res_valid      (res_valid),
    .res_ready      (res_ready),
    .res_data       (res_data),
    .ring_in_valid  (ring_in_valid),
    .ring_in_first  (ring_in_first),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_first (ring_out_first),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // RUN STATE
  string   test_name;
  int      seed;
  int      misses;
  longint  cycle;
  longint  last_result_cycle;
  longint  watchdog_cycles;
  bit      reset_seen;
  logic    core_sync_first;
  logic    core_sync_second;

  function automatic void miss(input string text);
    misses++;
    $display("MISS %s at cycle %0d: %s", test_name, cycle, text);
    if (misses >= MISS_LIMIT) begin
      $display("too many misses, run stopped");
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  // Checks made in every cycle report their first miss only
  bit reported [5];

  function automatic void miss_once(input int check, input string text);
    if (!reported[check])
      miss(text);
    reported[check] = 1'b1;
  endfunction

  // VECTOR LIBRARY
  logic [147:0] file_source     [0:MAX_SOURCE_BEATS];
  logic [75:0]  file_compressed [0:MAX_COMPRESSED_BEATS];
  logic [63:0]  file_result     [0:MAX_RESULTS];

  logic [147:0] library_source[$];
  logic [75:0]  library_compressed[$];
  logic [63:0]  library_result[$];
  string        library_label[$];
  int           page_source_at[$];
  int           page_compressed_at[$];
  int           page_compressed_beats[$];
  int           set_source_at[$];
  int           set_source_beats[$];
  int           set_compressed_at[$];
  int           set_compressed_beats[$];
  int           set_result_at[$];
  int           set_results[$];
  int           set_first_page[$];
  int           set_pages[$];

  // Returns the set's number; its pages get global numbers from set_first_page on when both
  // streams split into the same count of regular pages, else the set has no pages of its own
  function automatic int load_set(input string name);
    int set_number;
    int source_count;
    int compressed_count;
    int result_count;
    int source_pages;
    int compressed_pages;
    int start;
    bit regular;

    // A missing file leaves the count at zero
    file_source[0]     = '0;
    file_compressed[0] = '0;
    file_result[0]     = '0;
    $readmemh({"tests/cases/", name, ".src.hex"}, file_source);
    $readmemh({"tests/cases/", name, ".cmp.hex"}, file_compressed);
    $readmemh({"tests/cases/", name, ".res.hex"}, file_result);
    source_count     = int'(file_source[0]);
    compressed_count = int'(file_compressed[0]);
    result_count     = int'(file_result[0]);

    // $finish takes effect only once this time step ends, so the set is left empty
    if (file_source[0] > MAX_SOURCE_BEATS || file_compressed[0] > MAX_COMPRESSED_BEATS || file_result[0] > MAX_RESULTS
        || source_count < 1 || compressed_count < 1 || result_count < 1) begin
      miss($sformatf("case set %s unreadable: counts %0d %0d %0d", name, source_count, compressed_count, result_count));
      $display("BENCH FAIL");
      $finish;
      source_count     = 0;
      compressed_count = 0;
      result_count     = 0;
    end
    for (int i = 1; i <= source_count; i++)
      if ($isunknown(file_source[i]))
        miss($sformatf("case set %s: source beat %0d unreadable", name, i - 1));
    for (int i = 1; i <= compressed_count; i++)
      if ($isunknown(file_compressed[i]))
        miss($sformatf("case set %s: compressed beat %0d unreadable", name, i - 1));
    for (int i = 1; i <= result_count; i++)
      if ($isunknown(file_result[i]))
        miss($sformatf("case set %s: result %0d unreadable", name, i - 1));

    set_number = set_source_at.size();
    set_source_at.push_back(library_source.size());
    set_source_beats.push_back(source_count);
    set_compressed_at.push_back(library_compressed.size());
    set_compressed_beats.push_back(compressed_count);
    set_result_at.push_back(library_result.size());
    set_results.push_back(result_count);

    // Regular pages: 256 source beats with tlast on the last, one compressed page each
    regular = source_count > 0 && (source_count % 256) == 0;
    source_pages = source_count / 256;
    for (int i = 1; i <= source_count; i++)
      if (file_source[i][144] != ((i % 256) == 0))
        regular = 1'b0;
    compressed_pages = 0;
    for (int i = 1; i <= compressed_count; i++)
      if (file_compressed[i][72])
        compressed_pages++;
    if (compressed_pages != source_pages || result_count != source_pages || !file_compressed[compressed_count][72])
      regular = 1'b0;

    set_first_page.push_back(page_source_at.size());
    set_pages.push_back(regular ? source_pages : 0);
    if (regular) begin
      start = library_compressed.size();
      for (int page = 0; page < source_pages; page++)
        page_source_at.push_back(library_source.size() + 256 * page);
      for (int i = 1; i <= compressed_count; i++) begin
        if (i == 1 || file_compressed[i - 1][72])
          page_compressed_at.push_back(start + i - 1);
        if (file_compressed[i][72])
          page_compressed_beats.push_back(start + i - page_compressed_at[page_compressed_at.size() - 1]);
      end
    end

    for (int i = 1; i <= source_count; i++)
      library_source.push_back(file_source[i]);
    for (int i = 1; i <= compressed_count; i++)
      library_compressed.push_back(file_compressed[i]);
    for (int i = 1; i <= result_count; i++) begin
      library_result.push_back(file_result[i]);
      library_label.push_back($sformatf("%s page %0d", name, i - 1));
    end
    return set_number;
  endfunction

  // STREAM QUEUES
  logic [147:0] source_queue[$];
  logic [75:0]  compressed_queue[$];
  logic [63:0]  expect_queue[$];
  string        expect_label[$];

  function automatic int page_of(input int set_number, input int index);
    if (index >= set_pages[set_number]) begin
      miss($sformatf("bench asks for page %0d of a set with %0d pages", index, set_pages[set_number]));
      return set_first_page[set_number];
    end
    return set_first_page[set_number] + index;
  endfunction

  // Queues one page on both streams, with a new tag unless tag is negative
  task automatic queue_page(input int set_number, input int index, input int tag);
    int page;
    int result_index;
    logic [147:0] beat;
    logic [63:0] result;

    page = page_of(set_number, index);
    for (int i = 0; i < 256; i++) begin
      beat = library_source[page_source_at[page] + i];
      if (tag >= 0)
        beat[143:128] = tag[15:0];
      source_queue.push_back(beat);
    end
    for (int i = 0; i < page_compressed_beats[page]; i++)
      compressed_queue.push_back(library_compressed[page_compressed_at[page] + i]);
    result_index = set_result_at[set_number] + index;
    result = library_result[result_index];
    if (tag >= 0)
      result[15:0] = tag[15:0];
    expect_queue.push_back(result);
    expect_label.push_back(library_label[result_index]);
  endtask

  task automatic queue_set(input int set_number);
    for (int i = 0; i < set_source_beats[set_number]; i++)
      source_queue.push_back(library_source[set_source_at[set_number] + i]);
    for (int i = 0; i < set_compressed_beats[set_number]; i++)
      compressed_queue.push_back(library_compressed[set_compressed_at[set_number] + i]);
    for (int i = 0; i < set_results[set_number]; i++) begin
      expect_queue.push_back(library_result[set_result_at[set_number] + i]);
      expect_label.push_back(library_label[set_result_at[set_number] + i]);
    end
  endtask

  // Queues a source run of any length ending in tlast, built from consecutive pages of a set,
  // with one compressed page of the set for each page of the run. Only beat 256k carries the
  // tag of page k, so a tag taken from any other beat shows.
  task automatic queue_run(input int set_number, input int index, input int beats, input int tag);
    int pages;
    int page;
    logic [147:0] beat;
    logic [7:0] code;

    pages = beats <= 256 ? 1 : beats / 256;
    code  = beats < 256 ? 8'h91 : 8'h92;
    if (beats == 256)
      miss("queue_run is for framing faults, not for a page of 256 beats");
    for (int i = 0; i < beats; i++) begin
      page = page_of(set_number, (index + i / 256) % set_pages[set_number]);
      beat = library_source[page_source_at[page] + i % 256];
      beat[144] = i == beats - 1;
      beat[143:128] = 16'(tag + i / 256) ^ (i % 256 == 0 ? 16'h0000 : 16'h5a5a);
      source_queue.push_back(beat);
    end
    for (int k = 0; k < pages; k++) begin
      page = page_of(set_number, (index + k) % set_pages[set_number]);
      for (int i = 0; i < page_compressed_beats[page]; i++)
        compressed_queue.push_back(library_compressed[page_compressed_at[page] + i]);
      expect_queue.push_back({32'h0, code, 8'h00, 16'(tag + k)});
      expect_label.push_back($sformatf("run of %0d source beats, page %0d", beats, k));
    end
  endtask

  // STREAM DRIVERS
  logic         streams_on;
  logic         source_offer;
  logic [147:0] source_word;
  logic         compressed_offer;
  logic [75:0]  compressed_word;
  int           source_gap_pct;
  int           compressed_gap_pct;
  int           source_hold_at;
  int           compressed_hold_at;
  int           source_sent;
  int           compressed_sent;
  int           source_run_beats;
  bit           compressed_in_page;
  int           source_pages_started;
  int           compressed_pages_started;
  int           compressed_page_beat;
  int           trickle_cycles;          // pause after every two compressed beats of a page, 0 for none
  int           compressed_pause;

  assign src_tvalid = source_offer & streams_on;
  assign src_tlast  = source_word[144];
  assign src_tuser  = source_word[143:128];
  assign src_tdata  = source_word[127:0];
  assign cmp_tvalid = compressed_offer & streams_on;
  assign cmp_tlast  = compressed_word[72];
  assign cmp_tkeep  = compressed_word[71:64];
  assign cmp_tdata  = compressed_word[63:0];

  // Source pages count by the framing rule: the first page of a run at its first beat, each
  // later page at its 256th beat, so that a run of N beats makes floor(N / 256) pages
  always @(posedge clk) begin
    bit taken;
    taken = src_tvalid === 1'b1 && src_tready === 1'b1;
    if (src_tvalid === 1'b1 && src_tready !== 1'b1 && core_sync_second === 1'b1
        && source_run_beats >= 256 && source_run_beats % 256 != 255)
      miss_once(4, $sformatf("src_tready low for beat %0d of a source run, before its page exists", source_run_beats));
    if (taken) begin
      if (source_queue.size() == 0) begin
        miss("source beat taken with nothing offered");
      end else begin
        void'(source_queue.pop_front());
        source_sent++;
        if (source_run_beats == 0 || (source_run_beats >= 511 && source_run_beats % 256 == 255))
          source_pages_started++;
        source_run_beats = src_tlast ? 0 : source_run_beats + 1;
      end
    end
    if (src_tvalid === 1'b1 && !taken) begin
      source_offer <= 1'b1;
    end else begin
      source_offer <= source_queue.size() > 0 && source_sent < source_hold_at
                      && (source_gap_pct == 0 || $urandom_range(99) >= source_gap_pct);
    end
    source_word <= source_queue.size() > 0 ? source_queue[0] : '0;
  end

  always @(posedge clk) begin
    bit taken;
    taken = cmp_tvalid === 1'b1 && cmp_tready === 1'b1;
    if (taken) begin
      if (compressed_queue.size() == 0) begin
        miss("compressed beat taken with nothing offered");
      end else begin
        void'(compressed_queue.pop_front());
        compressed_sent++;
        if (!compressed_in_page) begin
          compressed_pages_started++;
          compressed_page_beat = 0;
        end
        compressed_page_beat++;
        if (trickle_cycles > 0 && compressed_page_beat % 2 == 0)
          compressed_pause = trickle_cycles;
        compressed_in_page = !cmp_tlast;
      end
    end
    if (compressed_pause > 0)
      compressed_pause--;
    if (cmp_tvalid === 1'b1 && !taken) begin
      compressed_offer <= 1'b1;
    end else begin
      compressed_offer <= compressed_queue.size() > 0 && compressed_sent < compressed_hold_at && compressed_pause == 0
                          && (compressed_gap_pct == 0 || $urandom_range(99) >= compressed_gap_pct);
    end
    compressed_word <= compressed_queue.size() > 0 ? compressed_queue[0] : '0;
  end

  // RESULT MONITOR
  int       ready_pct;
  bit       ready_block;
  int       results_taken;
  int       results_presented;
  longint   result_cycles[$];
  bit       held_valid;
  logic [63:0] held_data;
  int       reset_edges;
  int       count_passed;
  int       count_failed;
  logic [31:0] count_last_failure;

  // Model of the core reset synchronizer, to know the cycles in which the core is still in reset
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_sync_first  <= 1'b0;
      core_sync_second <= 1'b0;
    end else begin
      core_sync_first  <= 1'b1;
      core_sync_second <= core_sync_first;
    end
  end

  function automatic string describe(input logic [63:0] word);
    return $sformatf("%h (tag %h pass %0d code %h offset %0d)", word, word[15:0], word[16], word[31:24], word[44:32]);
  endfunction

  always @(posedge clk) begin
    cycle++;

    // Reset and the tready rules
    if (rst_n === 1'b0)
      reset_edges++;
    else
      reset_edges = 0;
    if (reset_seen && core_sync_second !== 1'b1 && (src_tready !== 1'b0 || cmp_tready !== 1'b0))
      miss_once(0, $sformatf("src_tready %b and cmp_tready %b while the core is in reset", src_tready, cmp_tready));
    if (reset_seen && reset_edges >= 2 && res_valid !== 1'b0)
      miss_once(1, $sformatf("res_valid is %b in the second cycle of a core reset", res_valid));

    // Held result word
    if (reset_seen && rst_n === 1'b1 && res_valid === 1'b1 && !held_valid)
      results_presented++;
    if (reset_seen && rst_n === 1'b1) begin
      if (held_valid && (res_valid !== 1'b1 || res_data !== held_data))
        miss($sformatf("result word %s changed to valid %b data %h while res_ready was low", describe(held_data), res_valid, res_data));
      if (res_valid !== 1'b0 && res_valid !== 1'b1)
        miss($sformatf("res_valid is %b", res_valid));
    end
    held_valid = reset_seen && rst_n === 1'b1 && res_valid === 1'b1 && res_ready === 1'b0;
    held_data  = res_data;

    // Scoreboard
    if (reset_seen && rst_n === 1'b1 && res_valid === 1'b1 && res_ready === 1'b1) begin
      if (expect_queue.size() == 0) begin
        miss($sformatf("extra result word %s", describe(res_data)));
      end else begin
        if (res_data !== expect_queue[0])
          miss($sformatf("%s (result %0d): expected %s, seen %s", expect_label[0], results_taken,
                         describe(expect_queue[0]), describe(res_data)));
        void'(expect_queue.pop_front());
        void'(expect_label.pop_front());
      end
      results_taken++;
      result_cycles.push_back(cycle);
      last_result_cycle = cycle;
      if (res_data[16]) begin
        count_passed++;
      end else begin
        count_failed++;
        count_last_failure = {8'h00, res_data[31:24], res_data[15:0]};
      end
    end

    // A page holds its queue entry at least until its result word is presented
    if (source_pages_started - results_presented > QUEUE_ENTRIES)
      miss_once(2, $sformatf("%0d source pages started with %0d result words presented, beyond the %0d-entry order queue",
                             source_pages_started, results_presented, QUEUE_ENTRIES));
    if (compressed_pages_started - results_presented > QUEUE_ENTRIES)
      miss_once(3, $sformatf("%0d compressed pages started with %0d result words presented, beyond the %0d-entry order queue",
                             compressed_pages_started, results_presented, QUEUE_ENTRIES));

    // Watchdogs
    if (cycle > watchdog_cycles) begin
      miss($sformatf("watchdog: run still going after %0d cycles", watchdog_cycles));
      $display("BENCH FAIL");
      $finish;
    end
    if (expect_queue.size() > 0 && cycle - last_result_cycle > 40000) begin
      miss($sformatf("watchdog: no result word for 40000 cycles, %0d outstanding, next %s", expect_queue.size(), expect_label[0]));
      $display("BENCH FAIL");
      $finish;
    end

    res_ready <= !ready_block && (ready_pct >= 100 || $urandom_range(99) < ready_pct);
  end

  // RING MODEL AND MONITOR
  logic        ring_sync_first;
  logic        ring_sync_second;
  bit          ring_armed;
  bit          ring_framed;
  bit          ring_pending;
  logic [31:0] ring_command;
  logic [31:0] control_model;
  bit          expect_ring_valid;
  logic        expect_ring_first;
  logic [31:0] expect_ring_data;
  bit          expect_ring_read;
  bit          expect_ring_known;
  logic [31:0] ring_read_values[$];

  always @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_sync_first  <= 1'b0;
      ring_sync_second <= 1'b0;
    end else begin
      ring_sync_first  <= 1'b1;
      ring_sync_second <= ring_sync_first;
    end
  end

  function automatic logic [31:0] register_value(input logic [7:0] address, output bit known);
    known = 1'b1;
    case (address)
      REG_ID:      return ID_VALUE;
      REG_CONTROL: return control_model;
      REG_PAGES_IN, REG_PASSED, REG_FAILED, REG_LAST_FAIL,
      8'h08, 8'h09, 8'h0a, 8'h0b: begin
        known = 1'b0;
        return '0;
      end
      default:     return '0;
    endcase
  endfunction

  always @(posedge ring_clk) begin
    // Output of the word taken at the previous edge
    if (ring_armed) begin
      if (ring_out_valid !== expect_ring_valid) begin
        miss($sformatf("ring_out_valid is %b, expected %b (model framed %0d)", ring_out_valid, expect_ring_valid, ring_framed));
      end else if (expect_ring_valid) begin
        if (ring_out_first !== expect_ring_first)
          miss($sformatf("ring_out_first is %b, expected %b", ring_out_first, expect_ring_first));
        if (expect_ring_read) begin
          ring_read_values.push_back(ring_out_data);
          if (expect_ring_known && ring_out_data !== expect_ring_data)
            miss($sformatf("ring read of register %h: expected %h, seen %h", ring_command[23:16], expect_ring_data, ring_out_data));
        end else if (ring_out_data !== expect_ring_data) begin
          miss($sformatf("ring word out %h, expected %h", ring_out_data, expect_ring_data));
        end
      end
    end

    // Expected output for the word taken at this edge
    expect_ring_valid = 1'b0;
    expect_ring_read  = 1'b0;
    if (test_mode === 1'b1 ? ring_rst_n !== 1'b1 : ring_sync_second !== 1'b1) begin
      ring_armed    = 1'b1;
      ring_framed   = 1'b0;
      ring_pending  = 1'b0;
      control_model = CONTROL_RESET;
    end else if (ring_in_valid === 1'b1 && (ring_framed || ring_in_first === 1'b1)) begin
      ring_framed       = 1'b1;
      expect_ring_valid = 1'b1;
      expect_ring_first = ring_in_first;
      expect_ring_data  = ring_in_data;
      if (ring_in_first) begin
        ring_pending = ring_in_data[31:24] == NODE_ID && !ring_in_data[14];
        ring_command = ring_in_data;
        if (ring_pending)
          expect_ring_data[14] = 1'b1;
      end else if (ring_pending) begin
        ring_pending = 1'b0;
        if (ring_command[15]) begin
          if (ring_command[23:16] == REG_CONTROL)
            control_model = ring_in_data & CONTROL_BITS;
        end else begin
          expect_ring_read = 1'b1;
          expect_ring_data = register_value(ring_command[23:16], expect_ring_known);
        end
      end
    end
  end

  // SEQUENCER TIMING
  // Clocked logic can see a write that a resumed initial process makes at its edge (as Verilator
  // schedules it), so the sequencer changes inputs a quarter period after an edge, never on it
  realtime last_ring_edge;

  always @(posedge ring_clk)
    last_ring_edge = $realtime;

  task automatic clk_align();
    @(posedge clk);
    #(clk_period_ns / 4.0);
  endtask

  task automatic ring_align();
    @(posedge ring_clk);
    #2.5;
  endtask

  // RING ACCESS
  // A word is driven 2.5 ns after an edge and taken at the next one
  task automatic ring_word(input logic first, input logic [31:0] data);
    if ($realtime - last_ring_edge < 2.0 || $realtime - last_ring_edge > 3.0)
      ring_align();
    ring_in_valid = 1'b1;
    ring_in_first = first;
    ring_in_data  = data;
    ring_align();
    ring_in_valid = 1'b0;
    ring_in_first = 1'b0;
    ring_in_data  = $urandom;
  endtask

  function automatic logic [31:0] command(input logic [7:0] node, input logic [7:0] address, input logic write);
    return {node, address, write, 1'b0, 14'($urandom)};
  endfunction

  task automatic ring_request(input logic [7:0] node, input logic [7:0] address, input logic write,
                              input logic [31:0] data, input int gap);
    ring_word(1'b1, command(node, address, write));
    repeat (gap) ring_align();
    ring_word(1'b0, data);
  endtask

  task automatic ring_write(input logic [7:0] address, input logic [31:0] data);
    ring_request(NODE_ID, address, 1'b1, data, 0);
  endtask

  task automatic ring_read(input logic [7:0] address, output logic [31:0] value);
    int answers;
    answers = ring_read_values.size();
    ring_request(NODE_ID, address, 1'b0, $urandom, 0);
    ring_align();
    if (ring_read_values.size() != answers + 1) begin
      miss($sformatf("no answer to a ring read of register %h", address));
      value = 'x;
    end else begin
      value = ring_read_values.pop_back();
    end
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [31:0] expected, input string where);
    logic [31:0] value;
    ring_read(address, value);
    if (value !== expected)
      miss($sformatf("%s: register %h reads %h, expected %h", where, address, value, expected));
  endtask

  // Counter mirrors are up to 12 ring cycles old, so reads wait for quiet traffic first
  task automatic settle();
    repeat (16) ring_align();
  endtask

  // Lane counts are checked where given (negative: only their sum is checked)
  task automatic check_counters(input string where, input int lane0, input int lane1, input int lane2, input int lane3);
    logic [31:0] value;
    int lane_expect [4];
    int lane_sum;

    lane_expect = '{lane0, lane1, lane2, lane3};
    expect_register(REG_PAGES_IN, source_pages_started, where);
    expect_register(REG_PASSED, count_passed, where);
    expect_register(REG_FAILED, count_failed, where);
    expect_register(REG_LAST_FAIL, count_last_failure, where);
    lane_sum = 0;
    for (int lane = 0; lane < 4; lane++) begin
      ring_read(REG_LANE_PAGES + 8'(lane), value);
      lane_sum += int'(value);
      if (lane_expect[lane] >= 0 && value !== lane_expect[lane])
        miss($sformatf("%s: LANE_PAGES%0d reads %0d, expected %0d", where, lane, value, lane_expect[lane]));
    end
    if (lane_sum != count_passed + count_failed)
      miss($sformatf("%s: LANE_PAGES add up to %0d, expected %0d results", where, lane_sum, count_passed + count_failed));
  endtask

  task automatic read_lane_pages(output int pages [4]);
    logic [31:0] value;
    for (int lane = 0; lane < 4; lane++) begin
      ring_read(REG_LANE_PAGES + 8'(lane), value);
      pages[lane] = int'(value);
    end
  endtask

  // Holds ring_rst_n low for a number of ring edges and releases it; the word that the caller
  // drives next is taken in the first cycle after the synchronized reset has ended
  task automatic ring_reset(input int edges);
    ring_align();
    ring_rst_n = 1'b0;
    repeat (edges) ring_align();
    ring_rst_n = 1'b1;
    repeat (2) ring_align();
  endtask

  // CORE RESET
  task automatic clear_core_state();
    source_queue.delete();
    compressed_queue.delete();
    expect_queue.delete();
    expect_label.delete();
    source_hold_at           = FOREVER;
    compressed_hold_at       = FOREVER;
    source_run_beats         = 0;
    compressed_in_page       = 1'b0;
    compressed_page_beat     = 0;
    compressed_pause         = 0;
    source_pages_started     = 0;
    compressed_pages_started = 0;
    results_taken            = 0;
    results_presented        = 0;
    count_passed             = 0;
    count_failed             = 0;
    count_last_failure       = '0;
    held_valid               = 1'b0;
  endtask

  // The upstream compressors are reset with the core, so both streams restart on a new page
  task automatic core_reset_assert();
    clk_align();
    rst_n      = 1'b0;
    streams_on = 1'b0;
    clk_align();
    clear_core_state();
  endtask

  task automatic core_reset_release();
    clk_align();
    rst_n      = 1'b1;
    streams_on = 1'b1;
    last_result_cycle = cycle;
  endtask

  // Both resets, then the ring alone, so that a CONTROL write has landed before the core starts
  task automatic boot(input logic [31:0] control);
    #3;
    rst_n      = 1'b0;
    ring_rst_n = 1'b0;
    reset_seen = 1'b1;
    repeat (6) ring_align();
    ring_rst_n = 1'b1;
    repeat (4) ring_align();
    if (control !== CONTROL_RESET) begin
      ring_write(REG_CONTROL, control);
      settle();
    end
    clear_core_state();
    core_reset_release();
  endtask

  task automatic restart_core();
    core_reset_assert();
    repeat (6) @(posedge clk);
    core_reset_release();
  endtask

  // RUN END
  // A page that never reports is a miss of its own; the core is then reset so that the rest of
  // the run starts from paired streams
  task automatic wait_results(input int limit, input string where);
    int waited;
    waited = 0;
    while (expect_queue.size() > 0 && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (expect_queue.size() > 0) begin
      miss($sformatf("%s: %0d result words missing %0d cycles after the streams paused, next %s",
                     where, expect_queue.size(), limit, expect_label[0]));
      restart_core();
    end
    repeat (4) @(posedge clk);
  endtask

  task automatic wait_idle();
    wait (expect_queue.size() == 0 && source_queue.size() == 0 && compressed_queue.size() == 0);
    repeat (4) @(posedge clk);
  endtask

  task automatic finish_run();
    wait_idle();
    ready_block = 1'b0;
    ready_pct   = 100;
    repeat (400) @(posedge clk);
    if (res_valid !== 1'b0)
      miss($sformatf("result word %h left over at the end", res_data));
    $display("FIGURE cycles %0d", cycle);
    if (misses == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d misses", misses);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // EVERY LANE
  // After a core reset every lane is free, so the pages offered then take lanes 0 to 3 in
  // page order. Copies of one page go to as many lanes.
  task automatic queue_on_lanes(input int set_number, input int index, input int tag, input int lanes, input string where);
    core_reset_assert();
    repeat (6) @(posedge clk);
    core_reset_release();
    for (int lane = 0; lane < lanes; lane++)
      queue_page(set_number, index, tag + lane);
    wait_idle();
    settle();
    check_counters($sformatf("%s, page %0d on lanes 0 to %0d", where, index, lanes - 1),
                   1, int'(lanes > 1), int'(lanes > 2), int'(lanes > 3));
  endtask

  // RUNS
  task automatic run_workload();
    int set_number;
    int steady_first;
    int steady_last;
    real interval;

    set_number = load_set("workload");
    boot(CONTROL_RESET);

    // The set twice, the second time under new tags
    queue_set(set_number);
    for (int page = 0; page < set_pages[set_number]; page++)
      queue_page(set_number, page, int'(library_result[set_result_at[set_number] + page][15:0]) ^ 'h8000);
    wait_idle();

    // Steady state starts once the first round has left all four lanes
    steady_first = 3;
    steady_last  = result_cycles.size() - 1;
    if (steady_last - steady_first < 4) begin
      miss($sformatf("only %0d results, too few for a steady-state figure", result_cycles.size()));
    end else begin
      interval = real'(result_cycles[steady_last] - result_cycles[steady_first]) / real'(steady_last - steady_first);
      $display("FIGURE page_cycles %0d", $rtoi(4.0 * interval + 0.5));
      if (4.0 * interval >= 5000.0)
        miss($sformatf("page_cycles %0.1f, the specification allows fewer than 5000", 4.0 * interval));
    end
    finish_run();
  endtask

  task automatic run_mixed();
    int set_number;
    int zeros;
    set_number = load_set("mixed");
    zeros      = load_set("zeros");
    source_gap_pct     = 30;
    compressed_gap_pct = 30;
    ready_pct          = 60;
    boot(CONTROL_RESET);
    queue_set(set_number);
    queue_set(zeros);
    wait_idle();
    settle();
    check_counters("mixed, end", -1, -1, -1, -1);

    // A compressed stream that pauses after every 16 bytes starves the lane at each row
    // boundary, in block headers too (page 14 has three blocks, page 7 four)
    source_gap_pct     = 0;
    compressed_gap_pct = 0;
    trickle_cycles     = 100;
    queue_on_lanes(set_number, seed % 2 == 1 ? 14 : 7, 'h2f00, 1, "mixed, trickle");
    trickle_cycles     = 0;

    // The page of long shared codes or the page of chained codes on every lane
    queue_on_lanes(set_number, seed % 2 == 1 ? 15 : 16, 'h2f10, 4, "mixed, long codes");
    finish_run();
  endtask

  task automatic run_errors();
    int set_number;
    int distance_forms;
    int codes;
    watchdog_cycles = 200000;
    set_number     = load_set("errors");
    distance_forms = load_set("distforms");
    codes          = load_set("codes");
    ready_pct = 80;
    boot(CONTROL_RESET);
    queue_set(set_number);
    queue_set(distance_forms);
    wait_idle();
    settle();
    check_counters("errors, end", -1, -1, -1, -1);

    // One page of every lane code on every lane
    ready_pct = 100;
    for (int page = 0; page < set_pages[codes]; page++)
      queue_on_lanes(codes, page, 'h8800 + 4 * page, 4, "codes");
    finish_run();
  endtask

  task automatic run_framing();
    int set_number;
    int races;
    int lengths [5];
    int holds [3];
    int start;
    logic [31:0] value;

    set_number = load_set("framing");
    races      = load_set("races");
    boot(CONTROL_RESET);
    queue_set(set_number);
    wait_idle();
    settle();
    check_counters("framing, set", -1, -1, -1, -1);

    // Long source runs, each followed by two good pages
    restart_core();
    lengths = '{257, 300, 511, 512, 600};
    for (int run = 0; run < 5; run++) begin
      queue_run(races, 4 + run, lengths[run], 'h3a00 + 16 * run);
      queue_page(races, 4 + (run + 2) % 6, 'h3a08 + 16 * run);
      queue_page(races, 4 + (run + 3) % 6, 'h3a09 + 16 * run);
    end
    wait_idle();
    settle();
    check_counters("framing, long runs", -1, -1, -1, -1);

    // PAGES_IN in a run of 600 beats: page 1 counts at beat 511 and not before
    start = source_sent;
    holds = '{400, 511, 512};
    queue_run(races, 6, 600, 'h3a60);
    queue_page(races, 9, 'h3a68);
    foreach (holds[hold]) begin
      source_hold_at = start + holds[hold];
      wait (source_sent == source_hold_at);
      settle();
      ring_read(REG_PAGES_IN, value);
      if (value !== source_pages_started)
        miss($sformatf("framing: PAGES_IN reads %0d with %0d beats of a run of 600 taken, expected %0d",
                       value, source_hold_at - start, source_pages_started));
    end
    source_hold_at = FOREVER;
    wait_idle();

    // A long run as the last page before a pause, then good pages
    for (int run = 0; run < 3; run++) begin
      queue_page(races, 4 + run, 'h3a70 + 16 * run);
      queue_run(races, 5 + run, run == 0 ? 257 : run == 1 ? 300 : 600, 'h3a71 + 16 * run);
      wait_results(12000, $sformatf("framing, run of %0d beats before a pause", run == 0 ? 257 : run == 1 ? 300 : 600));
      queue_page(races, 6 + run, 'h3a78 + 16 * run);
      queue_page(races, 7 + run, 'h3a79 + 16 * run);
      wait_idle();
    end
    settle();
    check_counters("framing, runs before a pause", -1, -1, -1, -1);

    // The same on lane 0 alone, where a lane held for a missing page stops everything
    ring_write(REG_CONTROL, 32'h0000_0011);
    restart_core();
    queue_page(races, 4, 'h3ab0);
    queue_run(races, 5, 300, 'h3ab1);
    wait_results(12000, "framing, run of 300 beats before a pause on lane 0");
    queue_page(races, 6, 'h3ab8);
    queue_page(races, 7, 'h3ab9);
    wait_idle();
    settle();
    check_counters("framing, lane 0 alone", 4, 0, 0, 0);
    ring_write(REG_CONTROL, CONTROL_RESET);
    finish_run();
  endtask

  // One page whose lane finishes close to the framing fault, then a page that fails a compare
  // on the same lane. Both streams stop one beat short of the faulty page's end, and the
  // two last beats are released delay cycles apart (negative: compressed first).
  task automatic race_page(input int set_number, input int index, input int beats, input int delay, input int tag);
    source_hold_at     = source_sent + source_queue.size() + 255;
    compressed_hold_at = compressed_sent + compressed_queue.size() + page_compressed_beats[page_of(set_number, index)] - 1;
    if (beats == 256)
      queue_page(set_number, index, tag);
    else
      queue_run(set_number, index, beats, tag);
    queue_page(set_number, RACE_MISMATCH, tag + 2);
    wait (source_sent == source_hold_at && compressed_sent == compressed_hold_at);
    repeat (20) clk_align();
    if (delay < 0) begin
      compressed_hold_at = FOREVER;
      repeat (-delay) clk_align();
      source_hold_at = FOREVER;
    end else begin
      source_hold_at = FOREVER;
      repeat (delay) clk_align();
      compressed_hold_at = FOREVER;
    end
    wait_idle();
  endtask

  task automatic run_races();
    int races;
    int start;

    races = load_set("races");
    watchdog_cycles = 250000;
    boot(CONTROL_RESET);

    // Reserved BTYPE in the first word against a bad tkeep 400 words later
    queue_page(races, RACE_LATE_KEEP, 'h4a00);
    queue_page(races, 4, 'h4a01);
    queue_page(races, RACE_LEGAL_KEEP, 'h4a02);
    queue_page(races, 5, 'h4a03);
    wait_idle();
    start = compressed_sent;
    queue_page(races, RACE_LATE_KEEP, 'h4a04);
    queue_page(races, 6, 'h4a05);
    compressed_hold_at = start + page_compressed_beats[page_of(races, RACE_LATE_KEEP)] - 1;
    wait (compressed_sent == compressed_hold_at);
    repeat (3000) clk_align();
    compressed_hold_at = FOREVER;
    wait_idle();

    // Reserved BTYPE against a lost tlast, found at beat 255; the run of 512 beats is two pages
    start = source_sent;
    queue_run(races, RACE_SHORT_HEADER, 512, 'h4a10);
    queue_page(races, 7, 'h4a12);
    source_hold_at = start + 255;
    wait (source_sent == source_hold_at);
    repeat (3000) clk_align();
    source_hold_at = FOREVER;
    wait_idle();
    settle();
    check_counters("races, late framing faults", -1, -1, -1, -1);

    // Lane 0 alone, so that the failing page after each race takes the same lane
    ring_write(REG_CONTROL, 32'h0000_0011);
    restart_core();
    for (int delay = -RACE_WINDOW; delay <= RACE_WINDOW; delay++)
      race_page(races, RACE_LATE_KEEP, 256, delay, 'h4b00 + 4 * (delay + RACE_WINDOW));
    settle();
    check_counters("races, bad tkeep against the lane's finish", 4 * RACE_WINDOW + 2, 0, 0, 0);

    // A lost tlast on a page that would pass, in a run of 257 beats (one page)
    restart_core();
    for (int delay = -RACE_WINDOW; delay <= RACE_WINDOW; delay++)
      race_page(races, 4, 257, delay, 'h4c00 + 4 * (delay + RACE_WINDOW));
    settle();
    check_counters("races, lost tlast against the lane's finish", 4 * RACE_WINDOW + 2, 0, 0, 0);

    // Early lane error against the lost tlast of a run of 257 beats
    ring_write(REG_CONTROL, CONTROL_RESET);
    restart_core();
    queue_run(races, RACE_SHORT_HEADER, 257, 'h4a20);
    queue_page(races, 8, 'h4a21);
    wait_idle();
    settle();
    check_counters("races, end", -1, -1, -1, -1);
    finish_run();
  endtask

  // The result port is blocked behind the slow head page so that the order queue fills
  task automatic run_order();
    int set_number;
    set_number = load_set("order");
    ready_block = 1'b1;
    boot(CONTROL_RESET);
    queue_set(set_number);
    wait (res_valid === 1'b1);
    repeat (3000) @(posedge clk);
    ready_block = 1'b0;
    wait_idle();
    settle();
    check_counters("order, end", -1, -1, -1, -1);
    finish_run();
  endtask

  task automatic run_core_reset();
    int mixed;
    int workload;
    int races;

    mixed    = load_set("mixed");
    workload = load_set("workload");

    // Lane 0 fenced off from the start
    boot(32'h0000_00e1);
    queue_page(mixed, 0, 'h0c00);
    wait_idle();
    settle();
    check_counters("core_reset, first page with lane 0 fenced", 0, 1, 0, 0);
    queue_page(mixed, 1, 'h0c01);
    wait_idle();
    settle();
    check_counters("core_reset, second page with lane 0 fenced", 0, -1, -1, -1);

    // Core reset in mid-page with a result word waiting
    ready_block = 1'b1;
    queue_page(mixed, 2, 'h0c02);
    queue_page(workload, 0, 'h0c03);
    source_hold_at     = source_sent + 256 + 100;
    compressed_hold_at = compressed_sent + page_compressed_beats[page_of(mixed, 2)] + 20;
    wait (res_valid === 1'b1 && source_sent == source_hold_at);
    repeat (50) @(posedge clk);
    core_reset_assert();
    ready_block = 1'b0;
    queue_page(workload, 1, 'h0c04);
    repeat (6) @(posedge clk);
    core_reset_release();
    wait_idle();
    settle();
    check_counters("core_reset, after a reset in mid-page", 0, 1, 0, 0);
    expect_register(REG_CONTROL, 32'h0000_00e1, "core_reset, CONTROL kept");

    // A disabled engine takes no page after a core reset
    queue_page(workload, 2, 'h0c05);
    source_hold_at = source_sent + 128;
    wait (source_sent == source_hold_at);
    ring_write(REG_CONTROL, 32'h0000_00e0);
    settle();
    core_reset_assert();
    queue_page(mixed, 3, 'h0c06);
    repeat (6) @(posedge clk);
    core_reset_release();
    repeat (60) ring_align();
    check_counters("core_reset, engine disabled", 0, 0, 0, 0);
    if (source_pages_started != 0 || compressed_pages_started != 0)
      miss($sformatf("core_reset: %0d source and %0d compressed pages taken with the engine disabled",
                     source_pages_started, compressed_pages_started));
    ring_write(REG_CONTROL, 32'h0000_00e1);
    wait_idle();
    settle();
    check_counters("core_reset, engine enabled again", 0, 1, 0, 0);

    // Core resets with one stream pages ahead of the other; both senders restart on a new page
    races = load_set("races");
    ring_write(REG_CONTROL, CONTROL_RESET);
    restart_core();
    ready_pct = 50;
    reset_with_streams_at(races, 3 * 256 + 100, 1, "source two pages ahead, both in mid-page");
    reset_with_streams_at(races, 4 * 256, 0, "source four pages ahead, compressed in mid-page");
    reset_with_streams_at(races, 2 * 256 + 1, 1, "source one beat into its third page");
    reset_with_streams_at(races, 1 * 256 + 100, 3, "compressed two pages ahead");
    ready_pct = 100;

    // Counter reads from the first ring cycle after a core reset alone
    core_reset_assert();
    repeat (8) ring_align();
    rst_n      = 1'b1;
    streams_on = 1'b1;
    last_result_cycle = cycle;
    expect_register(REG_PAGES_IN, 32'h0, "core_reset, PAGES_IN read from the first ring cycle after release");
    expect_register(REG_PASSED, 32'h0, "core_reset, PAGES_PASSED read right after release");
    expect_register(REG_LANE_PAGES, 32'h0, "core_reset, LANE_PAGES0 read right after release");
    repeat (20) ring_align();
    check_counters("core_reset, 20 ring cycles after release", 0, 0, 0, 0);
    finish_run();
  endtask

  // Six good pages, a core reset once both streams have reached the given points, then four
  // new pages that must pass on lanes 0 to 3
  task automatic reset_with_streams_at(input int set_number, input int source_beats, input int compressed_page, input string where);
    int compressed_beats;
    int page;

    compressed_beats = 0;
    for (int index = 0; index < compressed_page; index++)
      compressed_beats += page_compressed_beats[page_of(set_number, 4 + index)];
    compressed_beats += page_compressed_beats[page_of(set_number, 4 + compressed_page)] / 2;
    source_hold_at     = source_sent + source_beats;
    compressed_hold_at = compressed_sent + compressed_beats;
    for (page = 0; page < 6; page++)
      queue_page(set_number, 4 + page, 'h0d00 + page);
    wait (source_sent == source_hold_at && compressed_sent == compressed_hold_at);
    repeat (200) @(posedge clk);
    core_reset_assert();
    repeat (6) @(posedge clk);
    core_reset_release();
    for (page = 0; page < 4; page++)
      queue_page(set_number, 4 + (page + 2) % 6, 'h0d10 + page);
    wait_idle();
    settle();
    check_counters($sformatf("core_reset, %s", where), 1, 1, 1, 1);
  endtask

  task automatic run_ring_reset();
    int mixed;
    int codes;
    int races;
    int started;
    logic [31:0] value;
    logic [31:0] kept [8];
    logic [31:0] values [8];
    logic [7:0]  address;
    string       where;

    mixed = load_set("mixed");
    codes = load_set("codes");
    boot(CONTROL_RESET);
    ring_write(REG_CONTROL, 32'h0000_0031);
    expect_register(REG_CONTROL, 32'h0000_0031, "ring_reset, before");

    // Pages keep flowing through every ring reset below
    ready_pct = 70;
    for (int page = 0; page < 4 && page < set_pages[mixed]; page++)
      queue_page(mixed, page, 'h0e00 + page);
    repeat (20) ring_align();

    // Reset between the command and the data word of a write; words during the reset are lost
    ring_word(1'b1, command(NODE_ID, REG_CONTROL, 1'b1));
    ring_rst_n = 1'b0;
    ring_word(1'b1, command(NODE_ID, REG_ID, 1'b0));
    ring_word(1'b0, 32'h1234_5678);
    repeat (3) ring_align();
    ring_rst_n = 1'b1;
    repeat (2) ring_align();
    ring_word(1'b0, 32'h0000_0071);
    ring_word(1'b0, 32'h0000_0051);
    expect_register(REG_CONTROL, CONTROL_RESET, "ring_reset, mid-request");

    // A read of this node in the first cycle after a reset
    ring_reset(5);
    ring_request(NODE_ID, REG_ID, 1'b0, 32'hffff_ffff, 0);
    ring_align();

    // A write of this node in the first cycle after a reset
    ring_reset(5);
    ring_write(REG_CONTROL, 32'h0000_0051);
    expect_register(REG_CONTROL, 32'h0000_0051, "ring_reset, write after reset");

    // Requests for a node beyond this one pass unchanged
    ring_reset(5);
    ring_request(8'h21, REG_CONTROL, 1'b1, 32'h0000_0000, 0);
    ring_request(8'h21, REG_ID, 1'b0, 32'hcafe_f00d, 1);
    expect_register(REG_CONTROL, CONTROL_RESET, "ring_reset, after requests for node 21");
    ring_write(REG_CONTROL, 32'h0000_0071);
    ring_request(8'h1f, REG_CONTROL, 1'b1, 32'h0000_0000, 2);
    ring_request(8'h00, REG_CONTROL, 1'b0, 32'h0bad_0bad, 0);
    expect_register(REG_CONTROL, 32'h0000_0071, "ring_reset, after requests for other nodes");

    // Answered requests, stray data words and a broken request
    ring_word(1'b1, command(NODE_ID, REG_CONTROL, 1'b1) | 32'h0000_4000);
    ring_word(1'b0, 32'h0000_0000);
    ring_word(1'b0, 32'h0000_0010);
    ring_word(1'b1, command(NODE_ID, REG_CONTROL, 1'b1));
    ring_request(NODE_ID, REG_CONTROL, 1'b0, 32'h0000_0000, 1);
    ring_align();
    if (ring_read_values.size() > 0)
      value = ring_read_values.pop_back();
    if (value !== 32'h0000_0071)
      miss($sformatf("ring_reset: CONTROL reads %h after a broken request, expected 00000071", value));

    // Ring resets while a page waits for a lane. The core keeps its copy or takes the restored
    // one, and both enable the engine, so the fifth page must be dispatched during the reset.
    ring_write(REG_CONTROL, CONTROL_RESET);
    wait_idle();
    for (int attempt = 0; attempt < 6; attempt++) begin
      started = source_pages_started;
      for (int page = 0; page < 5; page++)
        queue_page(codes, (5 * attempt + page) % set_pages[codes], 'h0e40 + 8 * attempt + page);
      wait (source_pages_started == started + 1);
      repeat (attempt) ring_align();
      ring_rst_n = 1'b0;
      repeat (150) ring_align();
      if (source_pages_started != started + 5)
        miss($sformatf("ring_reset: %0d of 5 pages started during a ring reset of 150 cycles (attempt %0d)",
                       source_pages_started - started, attempt));
      ring_rst_n = 1'b1;
      repeat (2) ring_align();
      wait_idle();
    end

    // With test_mode the synchronizer is bypassed, so a write in the first cycle after the
    // pin rises is taken
    test_mode = 1'b1;
    ring_align();
    ring_rst_n = 1'b0;
    repeat (4) ring_align();
    ring_rst_n = 1'b1;
    ring_write(REG_CONTROL, 32'h0000_0051);
    expect_register(REG_CONTROL, 32'h0000_0051, "ring_reset, write in the first cycle after a test-mode reset");
    test_mode = 1'b0;

    wait_idle();
    settle();
    check_counters("ring_reset, pages in flight", -1, -1, -1, -1);

    // Counters kept through ring resets: three failed pages and two passed
    races = load_set("races");
    ring_write(REG_CONTROL, CONTROL_RESET);
    restart_core();
    queue_page(races, RACE_MISMATCH, 'h0e80);
    queue_page(races, 4, 'h0e81);
    queue_page(races, RACE_SHORT_HEADER, 'h0e82);
    queue_page(races, 5, 'h0e83);
    queue_page(races, RACE_MISMATCH, 'h0e84);
    wait_idle();
    settle();
    check_counters("ring_reset, before the counter reads", -1, -1, -1, -1);
    read_counters(kept);
    if (kept[REG_FAILED - REG_PAGES_IN] !== 32'd3)
      miss($sformatf("ring_reset: PAGES_FAILED reads %0d before the ring resets, expected 3", kept[REG_FAILED - REG_PAGES_IN]));
    for (int index = 0; index < 8; index++) begin
      address = index < 4 ? REG_PAGES_IN + 8'(index) : REG_LANE_PAGES + 8'(index - 4);
      ring_reset(index % 2 == 0 ? 4 : 30);
      expect_register(address, kept[index], "ring_reset, counter read in the first cycle after release");
      repeat (20) ring_align();
      expect_register(address, kept[index], "ring_reset, counter read 20 cycles after release");
    end
    ring_reset(4);
    expect_register(REG_FAILED, 32'd3, "ring_reset, PAGES_FAILED read in the first cycle after release");

    // Requests cut by a ring reset, for a node beyond this one and for this node. The data word
    // comes during the reset, in the first cycle after it, three cycles later, or never.
    for (int cut = 0; cut < 32; cut++) begin
      where = $sformatf("ring_reset, %s of node %h cut, data word %s, reset %0d cycles after the command",
                        cut % 2 ? "read" : "write", cut % 4 < 2 ? 8'h21 : NODE_ID,
                        cut / 4 % 4 == 0 ? "during the reset" : cut / 4 % 4 == 1 ? "in the first cycle after"
                        : cut / 4 % 4 == 2 ? "three cycles after" : "never sent", cut / 16);
      ring_write(REG_CONTROL, 32'h0000_0051);
      ring_word(1'b1, command(cut % 4 < 2 ? 8'h21 : NODE_ID, REG_CONTROL, cut % 2 == 0));
      repeat (cut / 16) ring_align();
      ring_rst_n = 1'b0;
      if (cut / 4 % 4 == 0)
        ring_word(1'b0, 32'h0000_0031);
      repeat (5) ring_align();
      ring_rst_n = 1'b1;
      repeat (2) ring_align();
      if (cut / 4 % 4 == 2)
        repeat (3) ring_align();
      if (cut / 4 % 4 == 1 || cut / 4 % 4 == 2)
        ring_word(1'b0, 32'h0000_0031);
      ring_request(8'h21, REG_ID, 1'b0, 32'h600d_0000 + cut, 0);
      expect_register(REG_CONTROL, CONTROL_RESET, where);
      ring_request(8'h21, REG_CONTROL, 1'b1, 32'h0000_0031, 0);
      ring_write(REG_CONTROL, 32'h0000_0031);
      expect_register(REG_CONTROL, 32'h0000_0031, where);
      read_counters(values);
      for (int index = 0; index < 8; index++)
        if (values[index] !== kept[index])
          miss($sformatf("%s: counter %0d reads %0d, expected %0d", where, index, values[index], kept[index]));
    end
    ring_write(REG_CONTROL, CONTROL_RESET);
    finish_run();
  endtask

  // PAGES_IN to LAST_FAILURE, then LANE_PAGES0 to LANE_PAGES3
  task automatic read_counters(output logic [31:0] values [8]);
    for (int index = 0; index < 4; index++)
      ring_read(REG_PAGES_IN + 8'(index), values[index]);
    for (int lane = 0; lane < 4; lane++)
      ring_read(REG_LANE_PAGES + 8'(lane), values[4 + lane]);
  endtask

  // Each page goes to the single lane that the mask enables; the next mask is written while the
  // page still holds its lane, so no page is ever dispatched under a mask of the past
  task automatic run_ring();
    int errors;
    int lanes [6];

    errors = load_set("errors");
    boot(CONTROL_RESET);

    // Reset values
    expect_register(REG_ID, ID_VALUE, "ring, reset value");
    expect_register(REG_CONTROL, CONTROL_RESET, "ring, reset value");
    for (int address = 2; address <= 12; address++)
      expect_register(8'(address), 32'h0, "ring, reset value");
    expect_register(8'h7f, 32'h0, "ring, unused address");
    expect_register(8'hff, 32'h0, "ring, unused address");

    // CONTROL and the read-only registers
    ring_write(REG_CONTROL, 32'hffff_ffff);
    expect_register(REG_CONTROL, 32'h0000_00f1, "ring, CONTROL all ones");
    ring_write(REG_CONTROL, 32'h0000_0030);
    expect_register(REG_CONTROL, 32'h0000_0030, "ring, CONTROL mask only");
    ring_write(REG_CONTROL, 32'h0000_0000);
    expect_register(REG_CONTROL, 32'h0000_0000, "ring, CONTROL zero");
    ring_write(REG_ID, 32'h0000_0000);
    ring_write(REG_PAGES_IN, 32'h0000_1234);
    ring_write(8'h06, 32'hffff_ffff);
    expect_register(REG_ID, ID_VALUE, "ring, ID after a write");
    expect_register(REG_PAGES_IN, 32'h0, "ring, PAGES_IN after a write");
    expect_register(8'h06, 32'h0, "ring, unused address after a write");
    ring_request(NODE_ID, REG_CONTROL, 1'b1, 32'h0000_0011, 3);
    expect_register(REG_CONTROL, 32'h0000_0011, "ring, write with a gap");

    // A core reset starts dispatch under the single-lane mask
    core_reset_assert();
    repeat (6) @(posedge clk);
    core_reset_release();

    lanes = '{0, 1, 3, 3, 2, 0};
    for (int page = 0; page < 6; page++) begin
      queue_page(errors, page, -1);
      source_hold_at = source_sent + 255;
      wait (source_pages_started == page + 1);
      if (page < 5)
        ring_write(REG_CONTROL, 32'h0000_0001 | (32'h10 << lanes[page + 1]));
      settle();
      source_hold_at = FOREVER;
      wait_idle();
    end
    settle();
    check_counters("ring, page mix", 2, 1, 1, 2);
    ring_write(REG_CONTROL, CONTROL_RESET);
    expect_register(REG_CONTROL, CONTROL_RESET, "ring, CONTROL restored");
    finish_run();
  endtask

  task automatic run_lanes();
    int workload;
    int earlier [4];
    int later [4];
    int page;

    workload = load_set("workload");
    boot(CONTROL_RESET);

    // Lanes 1 and 3 disabled in mid-traffic
    for (page = 0; page < 6; page++)
      queue_page(workload, page % set_pages[workload], 'h1a00 + page);
    wait (source_pages_started == 3);
    ring_write(REG_CONTROL, 32'h0000_0051);
    wait_idle();
    settle();
    check_counters("lanes, after disabling lanes 1 and 3", -1, -1, -1, -1);
    read_lane_pages(earlier);

    // Traffic with lanes 1 and 3 off
    for (page = 6; page < 10; page++)
      queue_page(workload, page % set_pages[workload], 'h1a00 + page);
    wait_idle();
    settle();
    read_lane_pages(later);
    if (later[1] != earlier[1] || later[3] != earlier[3])
      miss($sformatf("lanes: disabled lanes took pages, LANE_PAGES1 %0d to %0d, LANE_PAGES3 %0d to %0d",
                     earlier[1], later[1], earlier[3], later[3]));
    if (later[0] + later[2] != earlier[0] + earlier[2] + 4)
      miss($sformatf("lanes: lanes 0 and 2 went from %0d to %0d pages, expected 4 more",
                     earlier[0] + earlier[2], later[0] + later[2]));

    // Enabled again in mid-traffic, behind two slow pages on lanes 0 and 2
    earlier = later;
    for (page = 10; page < 16; page++)
      queue_page(workload, page % set_pages[workload], 'h1a00 + page);
    wait (source_pages_started == 12);
    ring_write(REG_CONTROL, CONTROL_RESET);
    wait_idle();
    settle();
    check_counters("lanes, end", -1, -1, -1, -1);
    read_lane_pages(later);
    if (later[1] <= earlier[1] || later[3] <= earlier[3])
      miss($sformatf("lanes: lanes 1 and 3 took no page once enabled again, LANE_PAGES1 %0d to %0d, LANE_PAGES3 %0d to %0d",
                     earlier[1], later[1], earlier[3], later[3]));
    finish_run();
  endtask

  // SEQUENCE
  initial begin
    rst_n              = 1'b1;
    ring_rst_n         = 1'b1;
    res_ready          = 1'b0;
    ring_in_valid      = 1'b0;
    ring_in_first      = 1'b0;
    ring_in_data       = '0;
    scan_en            = 1'b0;
    test_mode          = 1'b0;
    scan_in            = '0;
    streams_on         = 1'b0;
    source_offer       = 1'b0;
    source_word        = '0;
    compressed_offer   = 1'b0;
    compressed_word    = '0;
    source_gap_pct     = 0;
    compressed_gap_pct = 0;
    source_sent        = 0;
    compressed_sent    = 0;
    ready_pct          = 100;
    ready_block        = 1'b0;
    trickle_cycles     = 0;
    misses             = 0;
    reported           = '{default: 1'b0};
    cycle              = 0;
    last_result_cycle  = 0;
    reset_seen         = 1'b0;
    reset_edges        = 0;
    ring_armed         = 1'b0;
    ring_framed        = 1'b0;
    ring_pending       = 1'b0;
    ring_command       = '0;
    control_model      = CONTROL_RESET;
    expect_ring_valid  = 1'b0;
    expect_ring_first  = 1'b0;
    expect_ring_data   = '0;
    expect_ring_read   = 1'b0;
    expect_ring_known  = 1'b0;
    watchdog_cycles    = 150000;
    clear_core_state();

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    $display("run %s, seed %0d, clk period %0.3f ns", test_name, seed, clk_period_ns);

    case (test_name)
      "workload":   run_workload();
      "mixed":      run_mixed();
      "errors":     run_errors();
      "framing":    run_framing();
      "races":      run_races();
      "order":      run_order();
      "core_reset": run_core_reset();
      "ring_reset": run_ring_reset();
      "ring":       run_ring();
      "lanes":      run_lanes();
      default: begin
        $display("unknown run %s", test_name);
        $display("BENCH FAIL");
        $finish;
      end
    endcase
  end

endmodule
