// Reciprocal pipeline that turns one group beat into its row weight.
// The height is normalized to m in [4096, 8191], a seed S ~ 2^23 / m is looked up and one
// Newton step r = S (2^24 - m S) >> 17 gives r ~ 2^29 / m, which is scaled by the energy and
// shifted back by the height's exponent. Each of the three multiplies takes two stages
// (partial products, then their sum), so the pipeline is eight stages and never stalls.
module recip_unit (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [12:0] in_height,
  input  logic [15:0] in_energy,
  input  logic [3:0]  in_group,
  input  logic [4:0]  in_column,
  input  logic [11:0] in_start,
  input  logic [11:0] in_end,
  output logic        out_valid,
  output logic [33:0] out_weight,
  output logic [3:0]  out_group,
  output logic [4:0]  out_column,
  output logic [11:0] out_start,
  output logic [11:0] out_end
);

  localparam int STAGES = 8;
  localparam int BEAT_BITS = 33;

  // Beat fields alongside the arithmetic
  logic [STAGES-1:0]                valid_q;
  logic [STAGES-1:0][BEAT_BITS-1:0] beat_q;
  logic [5:0][15:0]                 energy_q;
  logic [6:0][3:0]                  exponent_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
    end else begin
      valid_q <= {valid_q[STAGES-2:0], in_valid};
    end
  end

  always_ff @(posedge clk) begin
    beat_q <= {beat_q[STAGES-2:0], {in_group, in_column, in_start, in_end}};
    energy_q <= {energy_q[4:0], in_energy};
  end

  // Stage 1: normalize the height
  logic        zero8;
  logic        zero4;
  logic        zero2;
  logic        zero1;
  logic [12:0] shift8;
  logic [12:0] shift4;
  logic [12:0] shift2;
  logic [12:0] mantissa;
  logic [12:0] mantissa1_q;

  assign zero8 = (in_height[12:5] == 8'd0);
  assign shift8 = zero8 ? {in_height[4:0], 8'd0} : in_height;
  assign zero4 = (shift8[12:9] == 4'd0);
  assign shift4 = zero4 ? {shift8[8:0], 4'd0} : shift8;
  assign zero2 = (shift4[12:11] == 2'd0);
  assign shift2 = zero2 ? {shift4[10:0], 2'd0} : shift4;
  assign zero1 = ~shift2[12];
  assign mantissa = zero1 ? {shift2[11:0], 1'b0} : shift2;

  always_ff @(posedge clk) begin
    mantissa1_q <= mantissa;
    exponent_q <= {exponent_q[5:0], 4'd12 - {zero8, zero4, zero2, zero1}};
  end

  // Stage 2: seed lookup
  logic [10:0] seed;
  logic [10:0] seed2_q;
  logic [12:0] mantissa2_q;

  recip_seed u_seed (
    .index (mantissa1_q[11:4]),
    .seed  (seed)
  );

  always_ff @(posedge clk) begin
    seed2_q <= seed;
    mantissa2_q <= mantissa1_q;
  end

  // Stage 3: m * S as two partial products
  logic [18:0] product_low3_q;
  logic [17:0] product_high3_q;
  logic [10:0] seed3_q;

  always_ff @(posedge clk) begin
    product_low3_q <= mantissa2_q * seed2_q[5:0];
    product_high3_q <= mantissa2_q * seed2_q[10:6];
    seed3_q <= seed2_q;
  end

  // Stage 4: residual 2^24 - m * S, top 16 bits
  logic [23:0] product;
  logic [15:0] residual;
  logic [15:0] residual4_q;
  logic [10:0] seed4_q;

  assign product = 24'(product_low3_q) + {product_high3_q, 6'd0};
  // Taken modulo 2^24, which equals 2^24 - p because p lies strictly between 0 and 2^24.
  assign residual = 16'((24'd0 - product) >> 8);

  always_ff @(posedge clk) begin
    residual4_q <= residual;
    seed4_q <= seed3_q;
  end

  // Stage 5: S * t16 as two partial products
  logic [21:0] refine_low5_q;
  logic [20:0] refine_high5_q;

  always_ff @(posedge clk) begin
    refine_low5_q <= residual4_q * seed4_q[5:0];
    refine_high5_q <= residual4_q * seed4_q[10:6];
  end

  // Stage 6: reciprocal r = x >> 9
  logic [17:0] recip;
  logic [17:0] recip6_q;

  assign recip = 18'((27'(refine_low5_q) + {refine_high5_q, 6'd0}) >> 9);

  always_ff @(posedge clk) begin
    recip6_q <= recip;
  end

  // Stage 7: E * r as three partial products
  logic [21:0] scaled_low7_q;
  logic [21:0] scaled_middle7_q;
  logic [21:0] scaled_high7_q;

  always_ff @(posedge clk) begin
    scaled_low7_q <= energy_q[5] * recip6_q[5:0];
    scaled_middle7_q <= energy_q[5] * recip6_q[11:6];
    scaled_high7_q <= energy_q[5] * recip6_q[17:12];
  end

  // Stage 8: sum and exponent shift
  logic [33:0] scaled;

  assign scaled = 34'(scaled_low7_q) + {6'd0, scaled_middle7_q, 6'd0} + {scaled_high7_q, 12'd0};

  always_ff @(posedge clk) begin
    out_weight <= scaled >> exponent_q[6];
  end

  // Broadcast
  assign out_valid = valid_q[STAGES-1];
  assign out_group = beat_q[STAGES-1][32:29];
  assign out_column = beat_q[STAGES-1][28:24];
  assign out_start = beat_q[STAGES-1][23:12];
  assign out_end = beat_q[STAGES-1][11:0];

endmodule
