// Read-modify-write lane of one map bank, with the two row lanes that feed it.
// A deposit reads its word in R, adds both halves with saturation in A and writes from W, and a read
// of a word still in W or being written from L takes that copy; the address compares are made in R and
// registered, so A holds only the forward mux, the adders and the saturation. The sweep captures the
// raw word in A, decays it from that register one cycle later and writes it back three cycles after
// the read, and a clear writes zero.
module bank_lane #(
  parameter int BANK = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        bc_valid,
  input  logic [33:0] bc_weight,
  input  logic [3:0]  bc_group,
  input  logic [4:0]  bc_column,
  input  logic [11:0] bc_start,
  input  logic [11:0] bc_end,
  input  logic [1:0]  owner,
  input  logic        op_valid,
  input  logic [8:0]  op_addr,
  input  logic [3:0]  decay_shift,
  output logic [31:0] raw_word,
  output logic        sat_flag
);

  localparam logic [1:0] OWNER_DEP = 2'd0;
  localparam logic [1:0] OWNER_SWP = 2'd1;
  localparam logic [1:0] OWNER_CLR = 2'd2;

  // Cell decay, s = 0 leaves the cell as it is
  function automatic logic [15:0] decay_cell(input logic [15:0] value, input logic [3:0] shift);
    logic [15:0] fraction;
    fraction = value >> shift;
    if (shift == 4'd0 || value == 16'd0) begin
      return value;
    end
    if (fraction == 16'd0) begin
      return value - 16'd1;
    end
    return value - fraction;
  endfunction

  // Row lanes
  logic [15:0] dep_low;
  logic [15:0] dep_high;

  row_lane #(
    .LANE (2 * BANK)
  ) u_row_low (
    .clk       (clk),
    .in_valid  (bc_valid),
    .in_weight (bc_weight),
    .in_group  (bc_group),
    .in_start  (bc_start),
    .in_end    (bc_end),
    .dep_value (dep_low)
  );

  row_lane #(
    .LANE (2 * BANK + 1)
  ) u_row_high (
    .clk       (clk),
    .in_valid  (bc_valid),
    .in_weight (bc_weight),
    .in_group  (bc_group),
    .in_start  (bc_start),
    .in_end    (bc_end),
    .dep_value (dep_high)
  );

  // Beat register beside the row lanes
  logic       beat_valid_q;
  logic [8:0] beat_addr_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid_q <= 1'b0;
    end else begin
      beat_valid_q <= bc_valid;
    end
  end

  always_ff @(posedge clk) begin
    beat_addr_q <= {bc_group, bc_column};
  end

  // R stage: owner mux
  logic        r_dep_q;
  logic        r_swp_q;
  logic        r_clr_q;
  logic [8:0]  r_addr_q;
  logic [15:0] r_low_q;
  logic [15:0] r_high_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r_dep_q <= 1'b0;
      r_swp_q <= 1'b0;
      r_clr_q <= 1'b0;
    end else begin
      r_dep_q <= (owner == OWNER_DEP) & beat_valid_q;
      r_swp_q <= (owner == OWNER_SWP) & op_valid;
      r_clr_q <= (owner == OWNER_CLR) & op_valid;
    end
  end

  always_ff @(posedge clk) begin
    r_addr_q <= (owner == OWNER_DEP) ? beat_addr_q : op_addr;
    r_low_q <= dep_low;
    r_high_q <= dep_high;
  end

  // Macro
  logic [31:0] read_data;
  logic        w_write_q;
  logic [8:0]  w_addr_q;
  logic [31:0] w_data_q;

  sram_bank u_sram (
    .clk        (clk),
    .read_en    (r_dep_q | r_swp_q),
    .read_addr  (r_addr_q),
    .read_data  (read_data),
    .write_en   (w_write_q),
    .write_addr (w_addr_q),
    .write_data (w_data_q)
  );

  // A stage registers, forward compares made one stage early
  logic        a_dep_q;
  logic        a_swp_q;
  logic        a_clr_q;
  logic        a_match_w_q;
  logic        a_match_l_q;
  logic [8:0]  a_addr_q;
  logic [15:0] a_low_q;
  logic [15:0] a_high_q;
  logic        w_dep_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_dep_q <= 1'b0;
      a_swp_q <= 1'b0;
      a_clr_q <= 1'b0;
      a_match_w_q <= 1'b0;
      a_match_l_q <= 1'b0;
    end else begin
      a_dep_q <= r_dep_q;
      a_swp_q <= r_swp_q;
      a_clr_q <= r_clr_q;
      a_match_w_q <= r_dep_q & a_dep_q & (r_addr_q == a_addr_q);
      a_match_l_q <= r_dep_q & w_dep_q & (r_addr_q == w_addr_q);
    end
  end

  always_ff @(posedge clk) begin
    a_addr_q <= r_addr_q;
    a_low_q <= r_low_q;
    a_high_q <= r_high_q;
  end

  // A stage: add, saturate, forward
  // Each forward source gets its own adders, so the late read data passes only one adder and the
  // final select, whose controls are registered.
  logic [31:0] l_data_q;
  logic [16:0] sum_read_low;
  logic [16:0] sum_read_high;
  logic [16:0] sum_w_low;
  logic [16:0] sum_w_high;
  logic [16:0] sum_l_low;
  logic [16:0] sum_l_high;
  logic [16:0] sum_low;
  logic [16:0] sum_high;
  logic [31:0] new_word;

  assign sum_read_low = {1'b0, read_data[15:0]} + {1'b0, a_low_q};
  assign sum_read_high = {1'b0, read_data[31:16]} + {1'b0, a_high_q};
  assign sum_w_low = {1'b0, w_data_q[15:0]} + {1'b0, a_low_q};
  assign sum_w_high = {1'b0, w_data_q[31:16]} + {1'b0, a_high_q};
  assign sum_l_low = {1'b0, l_data_q[15:0]} + {1'b0, a_low_q};
  assign sum_l_high = {1'b0, l_data_q[31:16]} + {1'b0, a_high_q};

  assign sum_low = a_match_w_q ? sum_w_low : a_match_l_q ? sum_l_low : sum_read_low;
  assign sum_high = a_match_w_q ? sum_w_high : a_match_l_q ? sum_l_high : sum_read_high;
  assign new_word[15:0] = sum_low[15:0] | {16{sum_low[16]}};
  assign new_word[31:16] = sum_high[15:0] | {16{sum_high[16]}};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sat_flag <= 1'b0;
    end else begin
      sat_flag <= a_dep_q & (sum_low[16] | sum_high[16]);
    end
  end

  // Sweep raw word and decay
  logic        raw_valid_q;
  logic [8:0]  raw_addr_q;
  logic [31:0] decayed_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      raw_valid_q <= 1'b0;
    end else begin
      raw_valid_q <= a_swp_q;
    end
  end

  always_ff @(posedge clk) begin
    raw_addr_q <= a_addr_q;
    if (a_swp_q) begin
      raw_word <= read_data;
    end
  end

  assign decayed_word = {decay_cell(raw_word[31:16], decay_shift), decay_cell(raw_word[15:0], decay_shift)};

  // W stage: port 0 register
  // The sweep write-back loads it one cycle later than a deposit or clear would. The owner hand-over
  // keeps the two apart. Should they meet, the sweep wins and the word is not marked as a deposit.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w_write_q <= 1'b0;
      w_dep_q <= 1'b0;
    end else begin
      w_write_q <= raw_valid_q | a_dep_q | a_clr_q;
      w_dep_q <= a_dep_q & ~raw_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (raw_valid_q) begin
      w_addr_q <= raw_addr_q;
      w_data_q <= decayed_word;
    end else begin
      w_addr_q <= a_addr_q;
      w_data_q <= a_clr_q ? 32'd0 : new_word;
    end
  end

  // L stage: word being written by the macro
  always_ff @(posedge clk) begin
    l_data_q <= w_data_q;
  end

endmodule
