module cve_lane_latency_tb;

  localparam int MAX_SOURCE_BEATS     = 8192;
  localparam int MAX_COMPRESSED_BEATS = 8192;
  localparam int MAX_RESULTS          = 64;
  localparam int MAX_TRANSFERS        = 256;
  localparam int MAX_MATCHES          = 4096;
  localparam int CREDIT_DELAY         = 4;      // lane credit to the next transfer, as through the staging banks
  localparam int RESULT_DELAY         = 2;      // first compare to res_valid: checker result and port registers
  localparam int RUN_CYCLES           = 20000;
  localparam logic [7:0] CODE_MISMATCH = 8'h81;

  // CLOCK
  logic   clk;
  longint cycle;

  initial begin
    clk   = 1'b0;
    cycle = 0;
    forever #0.588 clk = ~clk;
  end

  always @(posedge clk)
    cycle++;

  // LANES
  // Both lanes see the same inputs, driven and sampled on the falling edge so
  // that no clock-tree delta can race the testbench.
  logic         rst_n;
  logic         src_valid;
  logic         src_first;
  logic [127:0] src_data;
  logic         cmp_valid;
  logic         cmp_first;
  logic         cmp_last;
  logic [3:0]   cmp_count;
  logic [127:0] cmp_data;

  logic         rtl_credit;
  logic         rtl_valid;
  logic [7:0]   rtl_code;
  logic [12:0]  rtl_offset;
  logic         netlist_credit;
  logic         netlist_valid;
  logic [7:0]   netlist_code;
  logic [12:0]  netlist_offset;

  cve_lane rtl (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (4'b0),
    .scan_out   (),
    .src_valid  (src_valid),
    .src_first  (src_first),
    .src_data   (src_data),
    .cmp_valid  (cmp_valid),
    .cmp_first  (cmp_first),
    .cmp_last   (cmp_last),
    .cmp_count  (cmp_count),
    .cmp_data   (cmp_data),
    .abort      (1'b0),
    .cmp_credit (rtl_credit),
    .res_valid  (rtl_valid),
    .res_code   (rtl_code),
    .res_offset (rtl_offset)
  );

  cve_lane_netlist netlist (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (4'b0),
    .scan_out   (),
    .src_valid  (src_valid),
    .src_first  (src_first),
    .src_data   (src_data),
    .cmp_valid  (cmp_valid),
    .cmp_first  (cmp_first),
    .cmp_last   (cmp_last),
    .cmp_count  (cmp_count),
    .cmp_data   (cmp_data),
    .abort      (1'b0),
    .cmp_credit (netlist_credit),
    .res_valid  (netlist_valid),
    .res_code   (netlist_code),
    .res_offset (netlist_offset)
  );

  // PORT COMPARE
  int misses;
  int port_misses;

  always @(negedge clk) begin
    if (rst_n === 1'b1 && (netlist_credit !== rtl_credit || netlist_valid !== rtl_valid
        || rtl_valid === 1'b1 && {netlist_code, netlist_offset} !== {rtl_code, rtl_offset})) begin
      if (port_misses < 10)
        $display("MISS cycle %0d: netlist ports credit %b result %b %h %0d, RTL %b %b %h %0d", cycle,
                 netlist_credit, netlist_valid, netlist_code, netlist_offset,
                 rtl_credit, rtl_valid, rtl_code, rtl_offset);
      port_misses++;
    end
  end

  // MATCH START AND FIRST COMPARE
  // Taken from the RTL lane, as the RTL test does: the start is the cycle the
  // decoder hands over the complete distance.
  logic [1:0]  op_kind;
  logic [8:0]  op_length;
  logic [12:0] compare_position;

  assign op_kind          = rtl.u_checker.op_kind;
  assign op_length        = rtl.u_checker.op_length;
  assign compare_position = rtl.u_checker.compare_position;

  bit     tracking;
  int     position;
  longint waiting_start[$];
  int     waiting_position[$];
  longint start_at [int];
  longint compare_at [int];

  always @(negedge clk) begin
    if (tracking) begin
      if (rtl.u_checker.op_valid === 1'b1) begin
        case (op_kind)
          2'd0: position += 1;
          2'd1: begin
            waiting_start.push_back(cycle);
            waiting_position.push_back(position);
            position += int'(op_length);
          end
          default: position = 0;
        endcase
      end
      if (rtl.u_checker.compare_valid === 1'b1 && rtl.u_checker.compare_first === 1'b1) begin
        if (waiting_start.size() == 0) begin
          $display("MISS first window at position %0d with no match waiting", compare_position);
          misses++;
        end else begin
          if (int'(compare_position) != waiting_position[0]) begin
            $display("MISS first window at position %0d, the oldest match starts at %0d",
                     compare_position, waiting_position[0]);
            misses++;
          end
          start_at[waiting_position[0]]   = waiting_start[0];
          compare_at[waiting_position[0]] = cycle;
          void'(waiting_start.pop_front());
          void'(waiting_position.pop_front());
        end
      end
    end
  end

  // PAGES
  logic [147:0] file_source     [0:MAX_SOURCE_BEATS];
  logic [75:0]  file_compressed [0:MAX_COMPRESSED_BEATS];
  logic [63:0]  file_result     [0:MAX_RESULTS];
  logic [127:0] page_source     [256];
  logic [132:0] page_transfers  [MAX_TRANSFERS];     // last, count, data
  int           transfer_count;
  logic [7:0]   expect_code;
  logic [12:0]  expect_offset;

  function automatic int read_set(input string name);
    file_source[0]     = '0;
    file_compressed[0] = '0;
    file_result[0]     = '0;
    $readmemh({"tests/cases/", name, ".src.hex"}, file_source);
    $readmemh({"tests/cases/", name, ".cmp.hex"}, file_compressed);
    $readmemh({"tests/cases/", name, ".res.hex"}, file_result);
    if (file_source[0] > MAX_SOURCE_BEATS || file_compressed[0] > MAX_COMPRESSED_BEATS
        || file_result[0] > MAX_RESULTS)
      return 0;
    return int'(file_result[0]);
  endfunction

  // Words pair up into transfers as in the staging banks: even word low, odd word high
  function automatic void load_page(input int index);
    int   word_at;
    int   page;
    int   words;
    int   bytes;
    logic [75:0] word;

    for (int i = 0; i < 256; i++)
      page_source[i] = file_source[1 + 256 * index + i][127:0];
    word_at = 1;
    page    = 0;
    while (page < index) begin
      if (file_compressed[word_at][72])
        page++;
      word_at++;
    end
    words = 0;
    transfer_count = 0;
    do begin
      word  = file_compressed[word_at];
      bytes = $countones(word[71:64]);
      if (words % 2 == 0)
        page_transfers[transfer_count] = {1'b0, 4'(bytes - 1), 64'h0, word[63:0]};
      else
        page_transfers[transfer_count] = {1'b0, 4'(8 + bytes - 1), word[63:0], page_transfers[transfer_count][63:0]};
      page_transfers[transfer_count][132] = word[72];
      if (words % 2 == 1 || word[72])
        transfer_count++;
      words++;
      word_at++;
    end while (!word[72] && transfer_count < MAX_TRANSFERS);
    expect_code   = file_result[1 + index][31:24];
    expect_offset = file_result[1 + index][44:32];
  endfunction

  // RUNS
  // One page per run. A planted run inverts the source byte at a match's first
  // position, so that the match's first compare shows on res_valid as a data
  // mismatch at that offset. Nothing before it changes: no earlier literal or
  // window reads that byte, and the decoder never sees the source.
  logic [20:0] rtl_result;
  logic [20:0] netlist_result;
  longint      rtl_result_at;
  longint      netlist_result_at;
  bit          run_timed_out;

  task automatic run_page(input int flip);
    int      source_sent;
    int      transfers_sent;
    int      credits;
    bit      rtl_done;
    bit      netlist_done;
    longint  started;
    logic [CREDIT_DELAY-1:0] credit_pipe;

    position = 0;
    waiting_start.delete();
    waiting_position.delete();
    start_at.delete();
    compare_at.delete();
    tracking = 1'b1;

    source_sent    = 0;
    transfers_sent = 0;
    credits        = 4;
    credit_pipe    = '0;
    rtl_done       = 1'b0;
    netlist_done   = 1'b0;
    run_timed_out  = 1'b0;
    started        = cycle;
    while (!(rtl_done && netlist_done)) begin
      @(negedge clk);
      if (rtl_valid === 1'b1 && !rtl_done) begin
        rtl_done      = 1'b1;
        rtl_result    = {rtl_code, rtl_offset};
        rtl_result_at = cycle;
      end
      if (netlist_valid === 1'b1 && !netlist_done) begin
        netlist_done      = 1'b1;
        netlist_result    = {netlist_code, netlist_offset};
        netlist_result_at = cycle;
      end
      credits    += int'(credit_pipe[CREDIT_DELAY-1]);
      credit_pipe = {credit_pipe[CREDIT_DELAY-2:0], rtl_credit === 1'b1};

      src_valid = source_sent < 256;
      src_first = source_sent == 0;
      src_data  = source_sent < 256 ? page_source[source_sent] : '0;
      if (flip >= 0 && source_sent == flip / 16)
        src_data[8 * (flip % 16) +: 8] = ~src_data[8 * (flip % 16) +: 8];
      if (source_sent < 256)
        source_sent++;

      // The top stops a page's transfers once its lane has reported
      cmp_valid = !rtl_done && !netlist_done && credits > 0 && transfers_sent < transfer_count;
      cmp_first = cmp_valid && transfers_sent == 0;
      cmp_last  = cmp_valid && page_transfers[transfers_sent][132];
      cmp_count = cmp_valid ? page_transfers[transfers_sent][131:128] : '0;
      cmp_data  = cmp_valid ? page_transfers[transfers_sent][127:0] : '0;
      if (cmp_valid) begin
        credits--;
        transfers_sent++;
      end

      if (cycle - started > RUN_CYCLES) begin
        run_timed_out = 1'b1;
        break;
      end
    end
    src_valid   = 1'b0;
    src_first   = 1'b0;
    src_data    = '0;
    cmp_valid   = 1'b0;
    cmp_first   = 1'b0;
    cmp_last    = 1'b0;
    cmp_count   = '0;
    cmp_data    = '0;
    repeat (16) @(negedge clk);
    tracking = 1'b0;
  endtask

  // MAIN
  // The clean run of a page lists its matches, and every match then gets a
  // planted run. Parts share the planted runs out by match number.
  int     limit;
  int     part;
  int     parts;
  int     worst;
  int     match_count;
  int     pages;
  int     match_positions [$];
  longint clean_latency [int];
  int     latency;
  int     rtl_latency;
  string  set_names [2] = '{"zeros", "mixed"};
  string  page_name;

  initial begin
    rst_n       = 1'b0;
    src_valid   = 1'b0;
    src_first   = 1'b0;
    src_data    = '0;
    cmp_valid   = 1'b0;
    cmp_first   = 1'b0;
    cmp_last    = 1'b0;
    cmp_count   = '0;
    cmp_data    = '0;
    tracking    = 1'b0;
    misses      = 0;
    port_misses = 0;
    worst       = 0;
    match_count = 0;
    if (!$value$plusargs("limit=%d", limit))
      limit = 6;
    if (!$value$plusargs("part=%d", part))
      part = 0;
    if (!$value$plusargs("parts=%d", parts))
      parts = 1;

    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    repeat (8) @(negedge clk);

    foreach (set_names[set_index]) begin
      pages = read_set(set_names[set_index]);
      if (pages == 0) begin
        $display("MISS case set %s is missing or too large", set_names[set_index]);
        misses++;
      end
      for (int page = 0; page < pages; page++) begin
        page_name = $sformatf("%s %0d", set_names[set_index], page);
        load_page(page);

        // Clean run
        run_page(-1);
        if (run_timed_out || rtl_result != {expect_code, expect_offset} || netlist_result != rtl_result) begin
          $display("MISS %s: clean run gave RTL %h, netlist %h, expected %h%s", page_name,
                   rtl_result, netlist_result, {expect_code, expect_offset}, run_timed_out ? ", timed out" : "");
          misses++;
        end
        if (waiting_start.size() != 0) begin
          $display("MISS %s: %0d matches never reached their first compare", page_name, waiting_start.size());
          misses++;
        end
        match_positions.delete();
        clean_latency.delete();
        foreach (start_at[position_key]) begin
          match_positions.push_back(position_key);
          clean_latency[position_key] = compare_at[position_key] - start_at[position_key];
        end
        match_positions.sort();

        // Planted runs
        foreach (match_positions[number]) begin
          if (number % parts != part)
            continue;
          run_page(match_positions[number]);
          if (run_timed_out || !start_at.exists(match_positions[number])) begin
            $display("MISS %s match %0d at byte %0d: no result or no first compare%s", page_name, number,
                     match_positions[number], run_timed_out ? ", timed out" : "");
            misses++;
            continue;
          end
          if (rtl_result != {CODE_MISMATCH, 13'(match_positions[number])}
              || rtl_result_at != compare_at[match_positions[number]] + RESULT_DELAY) begin
            $display("MISS %s match %0d at byte %0d: RTL result %h in cycle %0d, first compare in cycle %0d",
                     page_name, number, match_positions[number], rtl_result, rtl_result_at,
                     compare_at[match_positions[number]]);
            misses++;
          end
          if (netlist_result != rtl_result) begin
            $display("MISS %s match %0d at byte %0d: netlist result %h, RTL %h", page_name, number,
                     match_positions[number], netlist_result, rtl_result);
            misses++;
          end
          // The netlist's first compare is its own result less the two result registers.
          // Its decoder has no port, so the start is the RTL lane's on the same inputs.
          rtl_latency = int'(compare_at[match_positions[number]] - start_at[match_positions[number]]);
          latency     = int'(netlist_result_at - RESULT_DELAY - start_at[match_positions[number]]);
          if (rtl_latency != clean_latency[match_positions[number]]) begin
            $display("MISS %s match %0d at byte %0d: RTL latency %0d planted, %0d clean", page_name, number,
                     match_positions[number], rtl_latency, clean_latency[match_positions[number]]);
            misses++;
          end
          $display("LATENCY %s match %0d at byte %0d: %0d cycles, RTL %0d", page_name, number,
                   match_positions[number], latency, rtl_latency);
          if (latency > worst)
            worst = latency;
          match_count++;
        end
      end
    end

    // Verdict
    misses += port_misses;
    if (port_misses > 0)
      $display("MISS netlist and RTL ports differ in %0d cycles", port_misses);
    if (match_count == 0) begin
      $display("MISS no match measured");
      misses++;
    end
    if (worst > limit) begin
      $display("MISS worst latency %0d cycles, above the limit of %0d", worst, limit);
      misses++;
    end
    $display("FIGURE match_latency_netlist %0d", worst);
    $display("FIGURE match_count_netlist %0d", match_count);
    if (misses == 0)
      $display("LATENCY PASS");
    else
      $display("LATENCY FAIL");
    $finish;
  end

endmodule
