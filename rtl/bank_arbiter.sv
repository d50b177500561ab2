// Decides whether deposits or the sweep own the eight banks. The owner select
// is the one register owner_q, which drives the op muxes of every bank lane.
// A hand-over first stops the side that owns the banks, then waits out that
// side's fixed pipeline latency until its last write has landed, and only
// then moves owner_q. The saturation counter also lives here.
module bank_arbiter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        sweep_request,
  input  logic [4:0]  fifo_count,
  input  logic [7:0]  sat_flags,
  output logic [1:0]  owner_q,
  output logic        dep_grant,
  output logic        sweep_grant,
  output logic [31:0] sat_count
);

  localparam logic [1:0] OWNER_DEP = 2'd0;
  localparam logic [1:0] OWNER_SWP = 2'd1;
  localparam logic [1:0] OWNER_CLR = 2'd2;

  // Drain waits count the cycles until the last write of the old owner lands.
  // decoder register, 8 reciprocal stages, row lane, R, A, W and the L cycle
  localparam int DEP_DRAIN = 14;
  // R, A, decay, port 0 register and the landing cycle after the last sweep op
  localparam int SWEEP_DRAIN = 5;

  typedef enum logic [1:0] {
    SWEEP_OWNS,
    SWEEP_DRAINING,
    DEP_OWNS,
    DEP_DRAINING
  } phase_t;

  phase_t     phase;
  logic [3:0] drain;

  // hand-over
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= SWEEP_OWNS;
      owner_q <= OWNER_CLR;
      dep_grant <= 1'b0;
      sweep_grant <= 1'b1;
      drain <= 4'd0;
    end else begin
      case (phase)
        SWEEP_OWNS: begin
          if (!sweep_request) begin
            phase <= SWEEP_DRAINING;
            sweep_grant <= 1'b0;
            drain <= 4'(SWEEP_DRAIN - 1);
          end
        end
        SWEEP_DRAINING: begin
          if (drain == 4'd0) begin
            phase <= DEP_OWNS;
            owner_q <= OWNER_DEP;
            dep_grant <= 1'b1;
          end else begin
            drain <= drain - 4'd1;
          end
        end
        DEP_OWNS: begin
          if (sweep_request) begin
            phase <= DEP_DRAINING;
            dep_grant <= 1'b0;
            drain <= 4'(DEP_DRAIN - 1);
          end
        end
        default: begin
          if (drain == 4'd0) begin
            phase <= SWEEP_OWNS;
            owner_q <= OWNER_SWP;
            sweep_grant <= 1'b1;
          end else begin
            drain <= drain - 4'd1;
          end
        end
      endcase
    end
  end

  // saturated deposit groups
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sat_count <= 32'd0;
    end else if (|sat_flags) begin
      sat_count <= sat_count + 32'd1;
    end
  end

endmodule
