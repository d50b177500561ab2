// Issues the bank ops that are not deposits: zero writes to all 512 addresses
// after reset, and for each frame reads of addresses 0 to 511 that the lanes
// write back decayed. A read goes out only while a credit is left, so the
// six-entry output FIFO never overflows. The raw words enter the FIFO three
// cycles after their op, already in the bit-plane order of the map stream.
module readout_sweep (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         frame_req,
  input  logic [3:0]   decay,
  input  logic         sweep_grant,
  input  logic         dep_grant,
  output logic         sweep_request,
  output logic         op_valid,
  output logic [8:0]   op_addr,
  output logic [3:0]   decay_shift,
  input  logic [255:0] raw_words,
  output logic         map_valid,
  output logic         map_last,
  input  logic         map_ready,
  output logic [255:0] map_data,
  output logic [15:0]  frame_count,
  output logic         frame_active,
  output logic         clear_done
);

  localparam int ENTRIES = 6;

  // A credit comes back five cycles after its op is issued (op register, R, A,
  // FIFO write, pop), so six credits keep one read a cycle.
  localparam logic [2:0] CREDITS = 3'd6;

  logic         clearing;
  logic [8:0]   address;
  logic [2:0]   credit;
  logic         issue;
  logic         issue_read;
  logic         frame_start;
  logic         pop;
  logic         last_pop;
  logic [3:0]   read_pipe;
  logic [3:0]   last_pipe;
  logic         write_en;
  logic [256:0] write_word;
  logic [2:0]   write_ptr;
  logic [ENTRIES-1:0] read_select;
  logic [2:0]   fill;
  logic [256:0] entry [ENTRIES];

  assign frame_start = frame_req & clear_done & ~frame_active;
  assign issue = sweep_request & sweep_grant & (clearing | (credit != 3'd0));
  assign issue_read = issue & ~clearing;
  assign pop = map_valid & map_ready;
  assign last_pop = pop & map_last;

  // clear and sweep sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clearing <= 1'b1;
      sweep_request <= 1'b1;
      address <= 9'd0;
      clear_done <= 1'b0;
      frame_active <= 1'b0;
      decay_shift <= 4'd0;
    end else begin
      if (issue) begin
        address <= address + 9'd1;
      end
      if (issue && address == 9'd511) begin
        sweep_request <= 1'b0;
        clearing <= 1'b0;
      end else if (frame_start) begin
        sweep_request <= 1'b1;
      end

      // The arbiter grants deposits only once the last clear write has landed.
      if (!clearing && dep_grant) begin
        clear_done <= 1'b1;
      end

      if (frame_start) begin
        frame_active <= 1'b1;
        decay_shift <= decay;
      end else if (last_pop) begin
        frame_active <= 1'b0;
      end
    end
  end

  // bank ops
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_valid <= 1'b0;
      op_addr <= 9'd0;
    end else begin
      op_valid <= issue;
      op_addr <= address;
    end
  end

  // credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit <= CREDITS;
    end else if (issue_read && !pop) begin
      credit <= credit - 3'd1;
    end else if (pop && !issue_read) begin
      credit <= credit + 3'd1;
    end
  end

  // The raw word of an op in cycle u is valid in u + 3 and written at its end.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pipe <= 4'd0;
      last_pipe <= 4'd0;
    end else begin
      read_pipe <= {read_pipe[2:0], issue_read};
      last_pipe <= {last_pipe[2:0], issue_read && address == 9'd511};
    end
  end

  assign write_en = read_pipe[3];

  // Cell i of a beat is word half i of the raw words, and the stream wants
  // bit p of cell i at 16 p + i.
  for (genvar p = 0; p < 16; p++) begin : g_plane
    for (genvar i = 0; i < 16; i++) begin : g_cell
      assign write_word[16*p+i] = raw_words[16*i+p];
    end
  end

  assign write_word[256] = last_pipe[3];

  // output FIFO
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= 3'd0;
      read_select <= ENTRIES'(1);
      fill <= 3'd0;
    end else begin
      if (write_en) begin
        write_ptr <= (write_ptr == 3'(ENTRIES - 1)) ? 3'd0 : write_ptr + 3'd1;
      end
      if (pop) begin
        read_select <= {read_select[ENTRIES-2:0], read_select[ENTRIES-1]};
      end
      if (write_en && !pop) begin
        fill <= fill + 3'd1;
      end else if (pop && !write_en) begin
        fill <= fill - 3'd1;
      end
    end
  end

  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic         entry_clk;
    logic [256:0] stored;

    clock_gate u_gate (
      .clk       (clk),
      .enable    (write_en && (write_ptr == 3'(i))),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= write_word;
    end

    assign entry[i] = stored;
  end

  // Head of the FIFO, an AND-OR mux on a one-hot read pointer
  logic [256:0] head;

  always_comb begin
    head = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      head = head | (entry[i] & {257{read_select[i]}});
    end
  end

  assign map_valid = (fill != 3'd0);
  assign map_data = head[255:0];
  // The entries have no reset, so map_last is held low while the FIFO is empty to keep it known.
  assign map_last = map_valid & head[256];

  // completed frames
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_count <= 16'd0;
    end else if (last_pop) begin
      frame_count <= frame_count + 16'd1;
    end
  end

endmodule
