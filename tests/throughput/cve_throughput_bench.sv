module cve_throughput_bench #(
  parameter bit NETLIST = 1'b0,
  parameter int BYTES   = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  output logic         src_valid,
  output logic         src_first,
  output logic [127:0] src_data,
  output logic         cmp_valid,
  output logic         cmp_first,
  output logic         cmp_last,
  output logic [3:0]   cmp_count,
  output logic [127:0] cmp_data,
  input  logic         cmp_credit,
  input  logic         res_valid,
  input  logic [7:0]   res_code,
  input  logic [12:0]  res_offset
);

  localparam int MAX_SOURCE_BEATS     = 8192;
  localparam int MAX_COMPRESSED_BEATS = 8192;
  localparam int MAX_RESULTS          = 64;
  localparam int MAX_TRANSFERS        = 256;
  localparam int CREDIT_DELAY         = 4;      // lane credit to the next transfer, as through the staging banks
  localparam int PAGE_GAP             = 16;
  localparam int RUN_CYCLES           = 20000;

  longint cycle;
  int     misses;
  int     pulses;
  bit     done;
  string  label;

  initial begin
    cycle  = 0;
    misses = 0;
    pulses = 0;
    done   = 1'b0;
    label  = NETLIST ? "netlist" : $sformatf("bytes=%0d", BYTES);
  end

  always @(posedge clk)
    cycle++;

  always @(negedge clk)
    if (rst_n === 1'b1 && res_valid === 1'b1)
      pulses++;

  // PAGES
  logic [147:0] file_source     [0:MAX_SOURCE_BEATS];
  logic [75:0]  file_compressed [0:MAX_COMPRESSED_BEATS];
  logic [63:0]  file_result     [0:MAX_RESULTS];
  logic [127:0] page_source     [256];
  logic [132:0] page_transfers  [MAX_TRANSFERS];     // last, count, data
  int           transfer_count;
  logic [7:0]   expect_code;
  logic [12:0]  expect_offset;

  function automatic int read_set(input string folder, input string name);
    file_source[0]     = '0;
    file_compressed[0] = '0;
    file_result[0]     = '0;
    $readmemh({folder, "/", name, ".src.hex"}, file_source);
    $readmemh({folder, "/", name, ".cmp.hex"}, file_compressed);
    $readmemh({folder, "/", name, ".res.hex"}, file_result);
    if (file_result[0] > MAX_RESULTS || file_compressed[0] > MAX_COMPRESSED_BEATS
        || file_source[0] != 256 * file_result[0])
      return 0;
    return int'(file_result[0]);
  endfunction

  // Words pair up into transfers as in the staging banks: even word low, odd word high
  function automatic bit load_page(input int index);
    int   word_at;
    int   page;
    int   words;
    int   bytes;
    logic [75:0] word;

    for (int i = 0; i < 256; i++)
      page_source[i] = file_source[1 + 256 * index + i][127:0];
    word_at = 1;
    page    = 0;
    while (page < index && word_at <= int'(file_compressed[0])) begin
      if (file_compressed[word_at][72])
        page++;
      word_at++;
    end
    words          = 0;
    transfer_count = 0;
    do begin
      if (word_at > int'(file_compressed[0]))
        return 1'b0;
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
    return word[72];
  endfunction

  // ONE PAGE
  // Source beats go one a cycle from the first, and compressed transfers from
  // the same cycle as long as the lane's credits allow. The count runs from
  // the clock edge that takes the first source beat (src_first, with cmp_first
  // on the same edge) to the edge that first sees res_valid high.
  logic [20:0] result;
  longint      cycles;
  bit          timed_out;

  task automatic run_page();
    int      source_sent;
    int      transfers_sent;
    int      credits;
    bit      reported;
    longint  started;
    logic [CREDIT_DELAY-1:0] credit_pipe;

    source_sent    = 0;
    transfers_sent = 0;
    credits        = 4;
    credit_pipe    = '0;
    reported       = 1'b0;
    timed_out      = 1'b0;
    @(negedge clk);
    started = cycle;
    while (!reported) begin
      if (res_valid === 1'b1) begin
        reported = 1'b1;
        result   = {res_code, res_offset};
        cycles   = cycle - started;
      end
      credits    += int'(credit_pipe[CREDIT_DELAY-1]);
      credit_pipe = {credit_pipe[CREDIT_DELAY-2:0], cmp_credit === 1'b1};

      src_valid = source_sent < 256;
      src_first = source_sent == 0;
      src_data  = source_sent < 256 ? page_source[source_sent] : '0;
      if (source_sent < 256)
        source_sent++;

      cmp_valid = !reported && credits > 0 && transfers_sent < transfer_count;
      cmp_first = cmp_valid && transfers_sent == 0;
      cmp_last  = cmp_valid && page_transfers[transfers_sent][132];
      cmp_count = cmp_valid ? page_transfers[transfers_sent][131:128] : '0;
      cmp_data  = cmp_valid ? page_transfers[transfers_sent][127:0] : '0;
      if (cmp_valid) begin
        credits--;
        transfers_sent++;
      end

      if (!reported && cycle - started > RUN_CYCLES) begin
        timed_out = 1'b1;
        break;
      end
      @(negedge clk);
    end
    src_valid = 1'b0;
    src_first = 1'b0;
    src_data  = '0;
    cmp_valid = 1'b0;
    cmp_first = 1'b0;
    cmp_last  = 1'b0;
    cmp_count = '0;
    cmp_data  = '0;
    repeat (PAGE_GAP) @(negedge clk);
  endtask

  // ALL PAGES
  string  folder;
  string  set_names [2] = '{"zeros", "mixed"};
  string  page_name;
  int     pages;
  int     page_count;
  int     pulses_before;
  longint set_cycles;

  initial begin
    src_valid  = 1'b0;
    src_first  = 1'b0;
    src_data   = '0;
    cmp_valid  = 1'b0;
    cmp_first  = 1'b0;
    cmp_last   = 1'b0;
    cmp_count  = '0;
    cmp_data   = '0;
    page_count = 0;
    if (!$value$plusargs("cases=%s", folder))
      folder = "tests/cases";

    wait (rst_n === 1'b1);
    repeat (8) @(negedge clk);

    foreach (set_names[set_index]) begin
      pages = read_set(folder, set_names[set_index]);
      if (pages == 0) begin
        $display("MISS %s: case set %s/%s is missing, empty or too large", label, folder, set_names[set_index]);
        misses++;
      end
      set_cycles = 0;
      for (int page = 0; page < pages; page++) begin
        page_name = $sformatf("%s_%0d", set_names[set_index], page);
        if (!load_page(page)) begin
          $display("MISS %s %s: compressed page runs past the end of its set", label, page_name);
          misses++;
          continue;
        end

        pulses_before = pulses;
        run_page();
        if (timed_out) begin
          $display("MISS %s %s: no result within %0d cycles", label, page_name, RUN_CYCLES);
          misses++;
          continue;
        end
        if (result !== {expect_code, expect_offset}) begin
          $display("MISS %s %s: code %h offset %0d, expected code %h offset %0d", label, page_name,
                   result[20:13], result[12:0], expect_code, expect_offset);
          misses++;
        end
        if (pulses - pulses_before != 1) begin
          $display("MISS %s %s: %0d res_valid pulses for one page", label, page_name, pulses - pulses_before);
          misses++;
        end
        $display("FIGURE %s %s cycles=%0d", page_name, label, cycles);
        set_cycles += cycles;
        page_count++;
      end
      $display("FIGURE %s %s cycles=%0d", set_names[set_index], label, set_cycles);
    end
    if (page_count == 0) begin
      $display("MISS %s: no page measured", label);
      misses++;
    end
    done = 1'b1;
  end

endmodule
