// Hand-over assertions inside the slice, bound to the RTL only
`timescale 1ns/1ps

module lane_handover_check (
  input logic       clk,
  input logic       rst_n,
  input logic [1:0] owner,
  input logic       beat_valid_q,
  input logic       op_valid,
  input logic       r_dep_q,
  input logic       a_dep_q,
  input logic       w_dep_q,
  input logic       r_swp_q,
  input logic       a_swp_q,
  input logic       raw_valid_q
);

  localparam logic [1:0] OWNER_DEP = 2'd0;

  // The sweep's decayed word sits in the port 0 register one cycle after RAW
  logic p_swp_q;

  always_ff @(posedge clk) begin
    p_swp_q <= rst_n & raw_valid_q;
  end

  always @(negedge clk) begin
    if (rst_n) begin
      if (beat_valid_q && owner != OWNER_DEP)
        $error("deposit beat at the owner mux while deposits do not own the banks");
      if (op_valid && owner == OWNER_DEP)
        $error("sweep or clear op at the owner mux while deposits own the banks");
      if ((r_dep_q || a_dep_q || w_dep_q) && (r_swp_q || a_swp_q || raw_valid_q || p_swp_q))
        $error("deposit and sweep in flight together");
    end
  end

endmodule

module arbiter_turn_check (
  input logic clk,
  input logic rst_n,
  input logic sweep_request,
  input logic dep_grant,
  input logic sweep_grant,
  input logic sharing
);

  // Decoder grants in a row while the banks are shared, and sweep grants since the last burst
  int grants;
  int sweeps;

  always @(posedge clk) begin
    if (!rst_n) begin
      grants = 0;
      sweeps = 1;
    end else begin
      if (sharing && dep_grant) begin
        if (grants == 0 && sweeps == 0)
          $error("burst without a sweep grant since the last one");
        grants = grants + 1;
        sweeps = 0;
      end else begin
        if (grants != 0 && grants != 4)
          $error("burst of %0d decoder grants", grants);
        grants = 0;
      end
      if (sweep_grant && !dep_grant)
        sweeps = sweeps + 1;
    end
  end

endmodule

bind bank_lane lane_handover_check u_lane_handover_check (
  .clk          (clk),
  .rst_n        (rst_n),
  .owner        (owner),
  .beat_valid_q (beat_valid_q),
  .op_valid     (op_valid),
  .r_dep_q      (r_dep_q),
  .a_dep_q      (a_dep_q),
  .w_dep_q      (w_dep_q),
  .r_swp_q      (r_swp_q),
  .a_swp_q      (a_swp_q),
  .raw_valid_q  (raw_valid_q)
);

bind bank_arbiter arbiter_turn_check u_arbiter_turn_check (
  .clk           (clk),
  .rst_n         (rst_n),
  .sweep_request (sweep_request),
  .dep_grant     (dep_grant),
  .sweep_grant   (sweep_grant),
  .sharing       (sharing)
);
