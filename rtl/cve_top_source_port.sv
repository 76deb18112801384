// Source stream input register, page framing of source runs and 0x91/0x92.
module cve_top_source_port (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         src_tvalid,
  output logic         src_tready,
  input  logic [127:0] src_tdata,
  input  logic         src_tlast,
  input  logic [15:0]  src_tuser,

  input  logic [3:0]   tail_next,         // pages dispatched after this cycle, modulo 16
  output logic         beat_taken,
  output logic         beat_first,
  output logic         beat_end,          // last beat of its page
  output logic [1:0]   beat_framing,      // 0 none, 1 short page, 2 long page
  output logic [127:0] beat_data,
  output logic [15:0]  beat_tag,
  output logic         page_accepted      // a page was taken at the pins last cycle
);

  localparam logic [1:0] FRAMING_SHORT = 2'd1;
  localparam logic [1:0] FRAMING_LONG  = 2'd2;

  // PIN POSITION
  // A later page of a long run (continuation) exists only at its 256th beat.
  // Its earlier beats are dropped, and that beat alone goes on, as the first
  // and last beat of the page, with the tag held from the page's first beat.
  logic       taken;
  logic [7:0] position;
  logic       continuation;
  logic       full;
  logic       pin_first;
  logic       pin_end;
  logic       pin_drop;
  logic [1:0] pin_framing;

  assign taken     = src_tvalid && src_tready;
  assign full      = position == 8'd255;
  assign pin_first = continuation ? full : position == 8'd0;
  assign pin_end   = full || (src_tlast && !continuation);
  assign pin_drop  = continuation && !full;

  always_comb begin
    if (continuation || (full && !src_tlast))
      pin_framing = FRAMING_LONG;
    else if (src_tlast && !full)
      pin_framing = FRAMING_SHORT;
    else
      pin_framing = 2'd0;
  end

  logic [7:0] position_next;
  logic       continuation_next;

  always_comb begin
    position_next     = position;
    continuation_next = continuation;
    if (taken) begin
      position_next = src_tlast || full ? 8'd0 : position + 8'd1;
      if (src_tlast)
        continuation_next = 1'b0;
      else if (full)
        continuation_next = 1'b1;
    end
  end

  // READY
  // The pins count page ends themselves, so the ready register holds exactly when
  // the next beat at the pins is dropped or its page has a lane. Every beat taken
  // at the pins then goes on in the next cycle, and no page waits in the input register.
  logic       ready;
  logic [3:0] pin_pointer;
  logic [3:0] pin_pointer_next;

  assign pin_pointer_next = pin_pointer + 4'(taken && pin_end);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready        <= 1'b0;
      pin_pointer  <= '0;
      position     <= '0;
      continuation <= 1'b0;
    end else begin
      ready        <= (continuation_next && position_next != 8'd255) || pin_pointer_next != tail_next;
      pin_pointer  <= pin_pointer_next;
      position     <= position_next;
      continuation <= continuation_next;
    end
  end

  assign src_tready = ready && rst_n;

  // INPUT REGISTER
  logic beat_valid;
  logic beat_drop;
  logic tag_load;
  logic reset;
  logic input_clk;
  logic tag_clk;

  assign reset    = !rst_n;
  assign tag_load = ready && (!continuation || position == 8'd0);

  cve_clock_gate u_input_gate (
    .clk       (clk),
    .enable    (ready),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (input_clk)
  );

  cve_clock_gate u_tag_gate (
    .clk       (clk),
    .enable    (tag_load),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (tag_clk)
  );

  always_ff @(posedge input_clk) begin
    if (!rst_n) begin
      beat_data    <= '0;
      beat_first   <= 1'b0;
      beat_end     <= 1'b0;
      beat_drop    <= 1'b0;
      beat_framing <= '0;
    end else begin
      beat_data    <= src_tdata;
      beat_first   <= pin_first;
      beat_end     <= pin_end;
      beat_drop    <= pin_drop;
      beat_framing <= pin_framing;
    end
  end

  always_ff @(posedge tag_clk) begin
    if (!rst_n)
      beat_tag <= '0;
    else
      beat_tag <= src_tuser;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      beat_valid <= 1'b0;
    else
      beat_valid <= src_tvalid && ready;
  end

  assign beat_taken    = beat_valid && !beat_drop;
  assign page_accepted = beat_taken && beat_first;

endmodule
