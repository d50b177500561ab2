// Deposit of one row lane: weight scaled by the row's coverage in sixteenths.
module row_lane #(
  parameter int LANE = 0
) (
  input  logic        clk,
  input  logic        in_valid,
  input  logic [33:0] in_weight,
  input  logic [3:0]  in_group,
  input  logic [11:0] in_start,
  input  logic [11:0] in_end,
  output logic [15:0] dep_value
);

  localparam logic [3:0] LANE_ROW = 4'(LANE);

  // Coverage of row 16 g + LANE
  logic [7:0] row;
  logic       above_start;
  logic       below_end;
  logic [3:0] low_sixteenth;
  logic [3:0] high_sixteenth;
  logic       overlap;
  logic [4:0] coverage;

  assign row = {in_group, LANE_ROW};
  assign above_start = (in_start[11:4] > row);
  assign below_end = (in_end[11:4] < row);
  assign low_sixteenth = (in_start[11:4] == row) ? in_start[3:0] : 4'd0;
  assign high_sixteenth = (in_end[11:4] == row) ? in_end[3:0] : 4'd15;
  assign overlap = in_valid & ~above_start & ~below_end & (high_sixteenth >= low_sixteenth);
  assign coverage = overlap ? 5'(high_sixteenth - low_sixteenth) + 5'd1 : 5'd0;

  // Scale and round to nearest
  // A deposit never exceeds its run's energy (r <= 2^29 / m and coverage <= h), so it fits 16 bits.
  logic [38:0] product;
  logic [15:0] deposit;

  assign product = in_weight * coverage;
  assign deposit = 16'((product + 39'h1_0000) >> 17);

  always_ff @(posedge clk) begin
    dep_value <= deposit;
  end

endmodule
