// Page dispatch and the eight-entry order queue that holds each page's lane, tag and result.
module cve_top_order_queue (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             engine_enable,
  input  logic [3:0]       lane_enable,

  input  logic             source_taken,
  input  logic             source_first,
  input  logic             source_end,
  input  logic [1:0]       source_framing,
  input  logic [15:0]      source_tag,
  output logic [3:0]       source_lane_valid,     // send the beat to this lane

  input  logic             compressed_taken,
  input  logic             compressed_end,
  input  logic [1:0]       compressed_framing,
  output logic [1:0]       compressed_lane,
  output logic [3:0]       tail_next,             // pages dispatched after this cycle, modulo 16

  input  logic [3:0]       first_issued,          // first compressed transfer of the page sent
  output logic [3:0]       source_started,        // the page's first source beat was sent
  output logic [3:0]       lane_stop,             // result arrived or abort sent, one cycle
  output logic [3:0]       lane_abort,
  input  logic [3:0]       abort_at_lane,         // abort in the lane-facing register

  input  logic [3:0]       lane_result_valid,
  input  logic [3:0][7:0]  lane_result_code,
  input  logic [3:0][12:0] lane_result_offset,

  output logic             head_valid,
  output logic [63:0]      head_word,
  output logic [1:0]       head_lane,
  input  logic             head_taken
);

  localparam logic [7:0] CODE_SOURCE_SHORT = 8'h91;
  localparam logic [7:0] CODE_SOURCE_LONG  = 8'h92;
  localparam logic [7:0] CODE_OVERSIZE     = 8'h93;
  localparam logic [7:0] CODE_KEEP         = 8'h94;

  logic reset;

  assign reset = !rst_n;

  // LANE RESULT REGISTERS
  logic [3:0]       result_valid;
  logic [3:0][7:0]  result_code;
  logic [3:0][12:0] result_offset;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid  <= '0;
      result_code   <= '0;
      result_offset <= '0;
    end else begin
      result_valid  <= lane_result_valid;
      result_code   <= lane_result_code;
      result_offset <= lane_result_offset;
    end
  end

  // POINTERS
  // Four bits each, so that a full queue differs from an empty one.
  logic [3:0] tail;
  logic [3:0] head;
  logic [3:0] source_pointer;
  logic [3:0] compressed_pointer;
  logic [2:0] source_index;
  logic [2:0] compressed_index;
  logic [2:0] head_index;
  logic       full;

  assign source_index     = source_pointer[2:0];
  assign compressed_index = compressed_pointer[2:0];
  assign head_index       = head[2:0];
  assign full             = tail == {!head[3], head[2:0]};

  // ENTRY STATE
  logic [7:0]       entry_valid;
  logic [7:0][1:0]  entry_lane;
  logic [7:0][15:0] entry_tag;
  logic [7:0]       entry_source_started;
  logic [7:0][1:0]  entry_source_framing;
  logic [7:0][1:0]  entry_compressed_framing;
  logic [7:0][7:0]  entry_code;
  logic [7:0][12:0] entry_offset;

  logic [7:0]       entry_complete;
  logic [7:0]       entry_live;          // the lane still works on the page
  logic [7:0]       entry_abort;
  logic [7:0][3:0]  entry_lane_select;

  // DISPATCH
  // Lowest-numbered free lane that CONTROL enables. A lane stays busy until an
  // abort sent for its page has reached it. The lane may report that page just
  // before, and a late abort must never meet the next page's first beat.
  logic [3:0] lane_busy;
  logic [3:0] lane_free;
  logic       dispatch;
  logic [1:0] dispatch_lane;

  always_comb begin
    lane_busy = lane_abort | abort_at_lane;
    for (int e = 0; e < 8; e++)
      if (entry_valid[e] && !entry_complete[e])
        lane_busy = lane_busy | entry_lane_select[e];
  end

  assign lane_free = ~lane_busy & lane_enable;
  assign dispatch  = engine_enable && lane_free != 4'd0 && !full;

  always_comb begin
    if (lane_free[0])
      dispatch_lane = 2'd0;
    else if (lane_free[1])
      dispatch_lane = 2'd1;
    else if (lane_free[2])
      dispatch_lane = 2'd2;
    else
      dispatch_lane = 2'd3;
  end

  // ENTRIES
  for (genvar e = 0; e < 8; e++) begin : gen_entry
    logic        valid;
    logic [1:0]  lane;
    logic [15:0] tag;
    logic        source_done;
    logic        compressed_done;
    logic        lane_done;
    logic        started;
    logic        first_sent;
    logic        abort_sent;
    logic [1:0]  source_framing_code;
    logic [1:0]  compressed_framing_code;
    logic [7:0]  code;
    logic [12:0] offset;

    logic allocate;
    logic tag_write;
    logic result_write;
    logic source_step;
    logic compressed_step;
    logic tag_clk;
    logic result_clk;

    assign entry_valid[e]              = valid;
    assign entry_lane[e]               = lane;
    assign entry_tag[e]                = tag;
    assign entry_source_started[e]     = started;
    assign entry_source_framing[e]     = source_framing_code;
    assign entry_compressed_framing[e] = compressed_framing_code;
    assign entry_code[e]               = code;
    assign entry_offset[e]             = offset;

    assign entry_lane_select[e] = 4'b0001 << lane;
    assign entry_complete[e]    = source_done && compressed_done && lane_done;
    assign entry_live[e]        = valid && !lane_done && !abort_sent;
    assign entry_abort[e]       = entry_live[e] && first_sent
                                  && (source_framing_code != 2'd0 || compressed_framing_code != 2'd0);

    assign allocate        = dispatch && tail[2:0] == 3'(e);
    assign tag_write       = source_taken && source_first && source_index == 3'(e);
    assign result_write    = valid && !lane_done && result_valid[lane];
    assign source_step     = source_taken && source_index == 3'(e);
    assign compressed_step = compressed_taken && compressed_index == 3'(e);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid                   <= 1'b0;
        lane                    <= '0;
        source_done             <= 1'b0;
        compressed_done         <= 1'b0;
        lane_done               <= 1'b0;
        started                 <= 1'b0;
        first_sent              <= 1'b0;
        abort_sent              <= 1'b0;
        source_framing_code     <= '0;
        compressed_framing_code <= '0;
      end else if (allocate) begin
        valid                   <= 1'b1;
        lane                    <= dispatch_lane;
        source_done             <= 1'b0;
        compressed_done         <= 1'b0;
        lane_done               <= 1'b0;
        started                 <= 1'b0;
        first_sent              <= 1'b0;
        abort_sent              <= 1'b0;
        source_framing_code     <= '0;
        compressed_framing_code <= '0;
      end else begin
        if (head_taken && head_index == 3'(e))
          valid <= 1'b0;
        if (source_step && source_first)
          started <= 1'b1;
        if (source_step && source_end) begin
          source_done         <= 1'b1;
          source_framing_code <= source_framing;
        end
        if (compressed_step && compressed_end)
          compressed_done <= 1'b1;
        if (compressed_step && compressed_framing_code == 2'd0)
          compressed_framing_code <= compressed_framing;
        if (result_write)
          lane_done <= 1'b1;
        if (entry_live[e] && first_issued[lane])
          first_sent <= 1'b1;
        if (entry_abort[e])
          abort_sent <= 1'b1;
      end
    end

    cve_clock_gate u_tag_gate (
      .clk       (clk),
      .enable    (tag_write),
      .reset     (reset),
      .scan_en   (scan_en),
      .gated_clk (tag_clk)
    );

    always_ff @(posedge tag_clk) begin
      if (!rst_n)
        tag <= '0;
      else
        tag <= source_tag;
    end

    cve_clock_gate u_result_gate (
      .clk       (clk),
      .enable    (result_write),
      .reset     (reset),
      .scan_en   (scan_en),
      .gated_clk (result_clk)
    );

    always_ff @(posedge result_clk) begin
      if (!rst_n) begin
        code   <= '0;
        offset <= '0;
      end else begin
        code   <= result_code[lane];
        offset <= result_offset[lane];
      end
    end
  end

  // POINTER UPDATE
  logic [3:0] source_pointer_next;
  logic [3:0] compressed_pointer_next;

  assign tail_next               = tail + 4'(dispatch);
  assign source_pointer_next     = source_pointer + 4'(source_taken && source_end);
  assign compressed_pointer_next = compressed_pointer + 4'(compressed_taken && compressed_end);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail               <= '0;
      head               <= '0;
      source_pointer     <= '0;
      compressed_pointer <= '0;
    end else begin
      tail               <= tail_next;
      source_pointer     <= source_pointer_next;
      compressed_pointer <= compressed_pointer_next;
      if (head_taken)
        head <= head + 4'd1;
    end
  end

  // STEERING
  // A page's first source beat always reaches its lane before the first compressed
  // transfer, so any beat that arrives after the lane has reported is not a first
  // beat, and the idle lane drops it.
  assign source_lane_valid = source_taken ? entry_lane_select[source_index] : 4'd0;
  assign compressed_lane   = entry_lane[compressed_index];

  // LANE CONTROL
  logic [3:0] abort_request;
  logic [3:0] started_request;

  always_comb begin
    abort_request   = '0;
    started_request = '0;
    for (int e = 0; e < 8; e++) begin
      if (entry_abort[e])
        abort_request = abort_request | entry_lane_select[e];
      if (entry_live[e] && entry_source_started[e])
        started_request = started_request | entry_lane_select[e];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_abort     <= '0;
      source_started <= '0;
    end else begin
      lane_abort     <= abort_request;
      source_started <= started_request;
    end
  end

  assign lane_stop = result_valid | lane_abort;

  // HEAD ENTRY
  // A framing code outranks the lane's result and reports offset 0.
  logic [7:0]  framing_code;
  logic [7:0]  final_code;
  logic [12:0] final_offset;

  always_comb begin
    case (entry_source_framing[head_index])
      2'd1:    framing_code = CODE_SOURCE_SHORT;
      2'd2:    framing_code = CODE_SOURCE_LONG;
      default: case (entry_compressed_framing[head_index])
                 2'd1:    framing_code = CODE_OVERSIZE;
                 2'd2:    framing_code = CODE_KEEP;
                 default: framing_code = 8'h00;
               endcase
    endcase
  end

  assign final_code   = framing_code != 8'h00 ? framing_code : entry_code[head_index];
  assign final_offset = framing_code != 8'h00 ? 13'd0 : entry_offset[head_index];

  assign head_valid = entry_valid[head_index] && entry_complete[head_index];
  assign head_lane  = entry_lane[head_index];
  assign head_word  = {19'd0, final_offset, final_code, 7'd0, final_code == 8'h00, entry_tag[head_index]};

endmodule
