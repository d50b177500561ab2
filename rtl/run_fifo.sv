// Input FIFO of 16 runs between the acquisition stream and the decoder. Each
// entry has its own clock gate that opens only for the push into it, so the
// storage takes no enable muxes. The head is read through a mux on the read
// pointer, and the occupancy goes to the arbiter.
module run_fifo (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        accept_en,
  input  logic        run_valid,
  output logic        run_ready,
  input  logic [47:0] run_data,
  output logic        head_valid,
  output logic [47:0] head_data,
  input  logic        pop,
  output logic [4:0]  count
);

  localparam int DEPTH = 16;

  logic [3:0]  write_ptr;
  logic [3:0]  read_ptr;
  logic        push;
  logic        take;
  logic [47:0] entry [DEPTH];

  assign run_ready = accept_en & ~count[4];
  assign push = run_valid & run_ready;
  assign head_valid = (count != 5'd0);
  assign take = pop & head_valid;

  // pointers and occupancy
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= 4'd0;
      read_ptr <= 4'd0;
      count <= 5'd0;
    end else begin
      if (push) begin
        write_ptr <= write_ptr + 4'd1;
      end
      if (take) begin
        read_ptr <= read_ptr + 4'd1;
      end
      if (push && !take) begin
        count <= count + 5'd1;
      end else if (take && !push) begin
        count <= count - 5'd1;
      end
    end
  end

  // storage
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic        entry_clk;
    logic [47:0] stored;

    clock_gate u_gate (
      .clk       (clk),
      .enable    (push && (write_ptr == 4'(i))),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= run_data;
    end

    assign entry[i] = stored;
  end

  assign head_data = entry[read_ptr];

endmodule
