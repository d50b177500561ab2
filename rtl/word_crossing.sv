// Carries a whole word between two asynchronous clocks, over and over, with
// a two-phase toggle handshake. The source loads its held register only after
// the previous transfer has been acknowledged, then flips the request. The
// destination copies the held word when the synchronized request differs from
// its acknowledge, so the held word never changes while it is sampled.
module word_crossing #(
  parameter int WIDTH = 8,
  parameter logic [WIDTH-1:0] DEFAULT = '0
) (
  input  logic             src_clk,
  input  logic             src_clear_n,
  input  logic [WIDTH-1:0] src_word,
  input  logic             dst_clk,
  input  logic             dst_clear_n,
  output logic [WIDTH-1:0] dst_word,
  output logic             dst_valid,
  input  logic             scan_en
);

  logic             req_toggle;
  logic             ack_toggle;
  logic             ack_sync;
  logic             req_sync;
  logic             load;
  logic             held_clk;
  logic [WIDTH-1:0] held;

  // source side
  sync_2ff u_ack_sync (
    .clk     (src_clk),
    .clear_n (src_clear_n),
    .d       (ack_toggle),
    .q       (ack_sync)
  );

  assign load = src_clear_n & (req_toggle == ack_sync);

  always_ff @(posedge src_clk) begin
    if (!src_clear_n) begin
      req_toggle <= 1'b0;
    end else if (load) begin
      req_toggle <= ~req_toggle;
    end
  end

  clock_gate u_held_gate (
    .clk       (src_clk),
    .enable    (load),
    .scan_en   (scan_en),
    .gated_clk (held_clk)
  );

  // The held word has no reset, because a reset would change it while the
  // destination may be sampling it.
  always_ff @(posedge held_clk) begin
    held <= src_word;
  end

  // destination side
  sync_2ff u_req_sync (
    .clk     (dst_clk),
    .clear_n (dst_clear_n),
    .d       (req_toggle),
    .q       (req_sync)
  );

  always_ff @(posedge dst_clk) begin
    if (!dst_clear_n) begin
      ack_toggle <= 1'b0;
      dst_valid <= 1'b0;
      dst_word <= DEFAULT;
    end else if (req_sync != ack_toggle) begin
      ack_toggle <= req_sync;
      dst_valid <= 1'b1;
      dst_word <= held;
    end
  end

endmodule
