// Repeating snapshot of the core counters into ring-domain mirrors.
module cve_top_snapshot #(
  parameter int WIDTH = 248
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             ring_clk,
  input  logic             mirror_rst_n,     // core reset in the ring domain
  input  logic             ring_rst_n,       // holds the rounds
  input  logic             scan_en,

  input  logic [WIDTH-1:0] counters,
  output logic [WIDTH-1:0] mirror
);

  // The ring side toggles the request after each copy, and the core answers
  // by taking a snapshot and toggling the acknowledge. The snapshot is held
  // from the acknowledge until the next request, so the ring copies a stable word.

  // CORE SIDE
  logic             request_seen;
  logic             acknowledge;
  logic             capture;
  logic             core_reset;
  logic             snapshot_clk;
  logic [WIDTH-1:0] snapshot;
  logic             request;

  cve_sync u_request_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (request),
    .data_out (request_seen)
  );

  assign capture    = request_seen != acknowledge;
  assign core_reset = !rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n)
      acknowledge <= 1'b0;
    else
      acknowledge <= request_seen;
  end

  cve_clock_gate u_snapshot_gate (
    .clk       (clk),
    .enable    (capture),
    .reset     (core_reset),
    .scan_en   (scan_en),
    .gated_clk (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    if (!rst_n)
      snapshot <= '0;
    else
      snapshot <= counters;
  end

  // RING SIDE
  // The core reset clears this side too, so both toggles restart together. A
  // ring reset only holds the request and the mirror, and a round that it
  // interrupts is completed after the release.
  logic acknowledge_seen;
  logic copy;
  logic mirror_reset;
  logic mirror_clk;

  cve_sync u_acknowledge_sync (
    .clk      (ring_clk),
    .rst_n    (mirror_rst_n),
    .data_in  (acknowledge),
    .data_out (acknowledge_seen)
  );

  assign copy         = ring_rst_n && acknowledge_seen == request;
  assign mirror_reset = !mirror_rst_n;

  always_ff @(posedge ring_clk) begin
    if (!mirror_rst_n)
      request <= 1'b0;
    else if (copy)
      request <= !request;
  end

  cve_clock_gate u_mirror_gate (
    .clk       (ring_clk),
    .enable    (copy),
    .reset     (mirror_reset),
    .scan_en   (scan_en),
    .gated_clk (mirror_clk)
  );

  always_ff @(posedge mirror_clk) begin
    if (!mirror_rst_n)
      mirror <= '0;
    else
      mirror <= snapshot;
  end

endmodule
