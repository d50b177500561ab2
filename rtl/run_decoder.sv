// Takes runs from the FIFO head, drops the ones that fail the checks, and
// splits the rest into 16-row groups that enter the reciprocal pipeline one a
// cycle. A run stays at the head while it is split and is popped together with
// its last group, so the next run follows without a gap. Issue pauses while
// the arbiter withholds the deposit grant or no control word has landed.
module run_decoder (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        head_valid,
  input  logic [47:0] head_data,
  output logic        pop,
  input  logic        ctrl_valid,
  input  logic        dep_en,
  input  logic [2:0]  slice,
  input  logic        dep_grant,
  output logic        busy,
  output logic        out_valid,
  output logic [12:0] out_height,
  output logic [15:0] out_energy,
  output logic [3:0]  out_group,
  output logic [4:0]  out_column,
  output logic [11:0] out_start,
  output logic [11:0] out_end,
  output logic [31:0] drop_count
);

  logic [7:0]  column;
  logic [11:0] start;
  logic [11:0] stop;
  logic [15:0] energy;
  logic [3:0]  next_group;
  logic [3:0]  group;
  logic        take;
  logic        drop;
  logic        last;
  logic        issue;

  // run fields
  assign column = head_data[47:40];
  assign start = head_data[39:28];
  assign stop = head_data[27:16];
  assign energy = head_data[15:0];

  // A run is judged once, on its first cycle, with the control copy of that
  // cycle. Later groups of a run that is being split are never dropped.
  assign take = head_valid & dep_grant & ctrl_valid;
  assign group = busy ? next_group : start[11:8];
  assign drop = ~busy & ((stop < start) | (column[7:5] != slice) | ~dep_en);
  assign last = drop | (group == stop[11:8]);
  assign issue = take & ~drop;
  assign pop = take & last;

  // group split
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      next_group <= 4'd0;
    end else if (take) begin
      busy <= ~last;
      next_group <= group + 4'd1;
    end
  end

  // reciprocal beat
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      out_height <= {1'b0, stop} - {1'b0, start} + 13'd1;
      out_energy <= energy;
      out_group <= group;
      out_column <= column[4:0];
      out_start <= start;
      out_end <= stop;
    end
  end

  // dropped runs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_count <= 32'd0;
    end else if (take && drop) begin
      drop_count <= drop_count + 32'd1;
    end
  end

endmodule
