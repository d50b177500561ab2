// Persistence rasterizer slice: 32 columns by 256 rows of 16-bit cells in
// eight banks. Runs are split into 16-row groups, weighted by energy over
// height and added into the banks, and on a frame request the map is streamed
// out 16 cells a beat while every cell is written back decayed. Control words
// and counters cross between hclk and clk_rast in two loops that never stop.
module rast_slice #(
  parameter int SCAN_CHAINS = 10
) (
  input  logic                   clk_rast,
  input  logic                   rst_rast_n,
  input  logic                   run_valid,
  output logic                   run_ready,
  input  logic [47:0]            run_data,
  input  logic                   hclk,
  input  logic                   hresetn,
  input  logic                   hsel,
  input  logic [11:0]            haddr,
  input  logic [1:0]             htrans,
  input  logic                   hwrite,
  input  logic [2:0]             hsize,
  input  logic [31:0]            hwdata,
  input  logic                   hready,
  output logic                   hreadyout,
  output logic                   hresp,
  output logic [31:0]            hrdata,
  output logic                   map_valid,
  output logic                   map_last,
  input  logic                   map_ready,
  output logic [255:0]           map_data,
  input  logic                   frame_req,
  output logic                   irq,
  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  localparam int BANKS = 8;

  // dep_en, slice and decay, as CTRL resets
  localparam logic [7:0] CTRL_DEFAULT = 8'h80;

  // Scan chains are stitched into the netlist after the floorplan.
  assign scan_out = '0;

  // resets
  logic rast_rst_n;
  logic hclk_rst_n;
  logic rast_clear_h_n;
  logic hclk_clear_rast_n;
  logic rast_loop_clear_n;
  logic hclk_loop_clear_n;

  reset_sync #(
    .STAGES (2)
  ) u_rast_reset (
    .clk       (clk_rast),
    .raw_n     (rst_rast_n),
    .test_mode (test_mode),
    .rst_n     (rast_rst_n)
  );

  reset_sync #(
    .STAGES (1)
  ) u_hclk_reset (
    .clk       (hclk),
    .raw_n     (hresetn),
    .test_mode (test_mode),
    .rst_n     (hclk_rst_n)
  );

  reset_sync #(
    .STAGES (2)
  ) u_rast_clear_h (
    .clk       (hclk),
    .raw_n     (rst_rast_n),
    .test_mode (test_mode),
    .rst_n     (rast_clear_h_n)
  );

  reset_sync #(
    .STAGES (2)
  ) u_hclk_clear_rast (
    .clk       (clk_rast),
    .raw_n     (hresetn),
    .test_mode (test_mode),
    .rst_n     (hclk_clear_rast_n)
  );

  // Either reset clears its own half of both loops and the other half too.
  assign rast_loop_clear_n = rast_rst_n & hclk_clear_rast_n;
  assign hclk_loop_clear_n = hclk_rst_n & rast_clear_h_n;

  // register port and crossings
  logic [7:0]  ctrl_word;
  logic [7:0]  ctrl_copy;
  logic        ctrl_valid;
  logic [81:0] counter_word;
  logic [81:0] mirror_word;
  logic        mirror_valid;

  ahb_regs u_ahb_regs (
    .clk          (hclk),
    .rst_n        (hclk_rst_n),
    .hsel         (hsel),
    .haddr        (haddr),
    .htrans       (htrans),
    .hwrite       (hwrite),
    .hsize        (hsize),
    .hwdata       (hwdata),
    .hready       (hready),
    .hreadyout    (hreadyout),
    .hresp        (hresp),
    .hrdata       (hrdata),
    .ctrl_word    (ctrl_word),
    .mirror_word  (mirror_word),
    .mirror_valid (mirror_valid),
    .irq          (irq)
  );

  word_crossing #(
    .WIDTH   (8),
    .DEFAULT (CTRL_DEFAULT)
  ) u_ctrl_crossing (
    .src_clk     (hclk),
    .src_clear_n (hclk_loop_clear_n),
    .src_word    (ctrl_word),
    .dst_clk     (clk_rast),
    .dst_clear_n (rast_loop_clear_n),
    .dst_word    (ctrl_copy),
    .dst_valid   (ctrl_valid),
    .scan_en     (scan_en)
  );

  word_crossing #(
    .WIDTH   (82),
    .DEFAULT ('0)
  ) u_count_crossing (
    .src_clk     (clk_rast),
    .src_clear_n (rast_loop_clear_n),
    .src_word    (counter_word),
    .dst_clk     (hclk),
    .dst_clear_n (hclk_loop_clear_n),
    .dst_word    (mirror_word),
    .dst_valid   (mirror_valid),
    .scan_en     (scan_en)
  );

  // control copy fields
  logic       dep_en;
  logic [2:0] slice;
  logic [3:0] decay;

  assign dep_en = ctrl_copy[7];
  assign slice = ctrl_copy[6:4];
  assign decay = ctrl_copy[3:0];

  // input FIFO and decoder
  logic        ready;
  logic        clear_done;
  logic        head_valid;
  logic [47:0] head_data;
  logic        pop;
  logic [4:0]  fifo_count;
  logic        dep_grant;
  logic        beat_valid;
  logic [12:0] beat_height;
  logic [15:0] beat_energy;
  logic [3:0]  beat_group;
  logic [4:0]  beat_column;
  logic [11:0] beat_start;
  logic [11:0] beat_end;
  logic [31:0] drop_count;

  assign ready = clear_done & ctrl_valid;

  run_fifo u_run_fifo (
    .clk        (clk_rast),
    .rst_n      (rast_rst_n),
    .scan_en    (scan_en),
    .accept_en  (ready),
    .run_valid  (run_valid),
    .run_ready  (run_ready),
    .run_data   (run_data),
    .head_valid (head_valid),
    .head_data  (head_data),
    .pop        (pop),
    .count      (fifo_count)
  );

  run_decoder u_run_decoder (
    .clk        (clk_rast),
    .rst_n      (rast_rst_n),
    .head_valid (head_valid),
    .head_data  (head_data),
    .pop        (pop),
    .ctrl_valid (ctrl_valid),
    .dep_en     (dep_en),
    .slice      (slice),
    .dep_grant  (dep_grant),
    .busy       (),
    .out_valid  (beat_valid),
    .out_height (beat_height),
    .out_energy (beat_energy),
    .out_group  (beat_group),
    .out_column (beat_column),
    .out_start  (beat_start),
    .out_end    (beat_end),
    .drop_count (drop_count)
  );

  // reciprocal and weight broadcast
  logic        bc_valid;
  logic [33:0] bc_weight;
  logic [3:0]  bc_group;
  logic [4:0]  bc_column;
  logic [11:0] bc_start;
  logic [11:0] bc_end;

  recip_unit u_recip_unit (
    .clk        (clk_rast),
    .rst_n      (rast_rst_n),
    .in_valid   (beat_valid),
    .in_height  (beat_height),
    .in_energy  (beat_energy),
    .in_group   (beat_group),
    .in_column  (beat_column),
    .in_start   (beat_start),
    .in_end     (beat_end),
    .out_valid  (bc_valid),
    .out_weight (bc_weight),
    .out_group  (bc_group),
    .out_column (bc_column),
    .out_start  (bc_start),
    .out_end    (bc_end)
  );

  // arbiter and sweep
  logic [1:0]   owner_q;
  logic         sweep_request;
  logic         sweep_grant;
  logic         op_valid;
  logic [8:0]   op_addr;
  logic [3:0]   decay_shift;
  logic [7:0]   sat_flags;
  logic [31:0]  sat_count;
  logic [255:0] raw_words;
  logic [15:0]  frame_count;
  logic         frame_active;

  bank_arbiter u_bank_arbiter (
    .clk           (clk_rast),
    .rst_n         (rast_rst_n),
    .sweep_request (sweep_request),
    .fifo_count    (fifo_count),
    .sat_flags     (sat_flags),
    .owner_q       (owner_q),
    .dep_grant     (dep_grant),
    .sweep_grant   (sweep_grant),
    .sat_count     (sat_count)
  );

  readout_sweep u_readout_sweep (
    .clk           (clk_rast),
    .rst_n         (rast_rst_n),
    .scan_en       (scan_en),
    .frame_req     (frame_req),
    .decay         (decay),
    .sweep_grant   (sweep_grant),
    .dep_grant     (dep_grant),
    .sweep_request (sweep_request),
    .op_valid      (op_valid),
    .op_addr       (op_addr),
    .decay_shift   (decay_shift),
    .raw_words     (raw_words),
    .map_valid     (map_valid),
    .map_last      (map_last),
    .map_ready     (map_ready),
    .map_data      (map_data),
    .frame_count   (frame_count),
    .frame_active  (frame_active),
    .clear_done    (clear_done)
  );

  // bank lanes
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    bank_lane #(
      .BANK (b)
    ) u_bank_lane (
      .clk         (clk_rast),
      .rst_n       (rast_rst_n),
      .bc_valid    (bc_valid),
      .bc_weight   (bc_weight),
      .bc_group    (bc_group),
      .bc_column   (bc_column),
      .bc_start    (bc_start),
      .bc_end      (bc_end),
      .owner       (owner_q),
      .op_valid    (op_valid),
      .op_addr     (op_addr),
      .decay_shift (decay_shift),
      .raw_word    (raw_words[32*b+:32]),
      .sat_flag    (sat_flags[b])
    );
  end

  // counter loop word
  assign counter_word = {drop_count, sat_count, frame_count, ready, frame_active};

endmodule
