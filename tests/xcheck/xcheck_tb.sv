// Four-state start of the slice: control outputs known once reset has acted
`timescale 1ns/1ps

module xcheck_tb;

  localparam real RAST_PERIOD = 12.0;
  localparam real HCLK_PERIOD = 20.0;
  localparam real MIN_RESET = 80.0;
  localparam int CONTROLS = 6;
  localparam int MAX_REPORTS = 4;

  // clocks
  logic clk_rast = 1'b0;
  logic hclk = 1'b0;

  always #(RAST_PERIOD / 2) clk_rast = ~clk_rast;
  always #(HCLK_PERIOD / 2) hclk = ~hclk;

  // design
  logic         rst_rast_n;
  logic         hresetn;
  logic         run_valid;
  logic [47:0]  run_data;
  logic         hsel;
  logic [11:0]  haddr;
  logic [1:0]   htrans;
  logic         hwrite;
  logic [2:0]   hsize;
  logic [31:0]  hwdata;
  logic         map_ready;
  logic         frame_req;
  wire          run_ready;
  wire          hreadyout;
  wire          hresp;
  wire  [31:0]  hrdata;
  wire          map_valid;
  wire          map_last;
  wire  [255:0] map_data;
  wire          irq;
  wire  [9:0]   scan_out;

  rast_slice dut (
    .clk_rast   (clk_rast),
    .rst_rast_n (rst_rast_n),
    .run_valid  (run_valid),
    .run_ready  (run_ready),
    .run_data   (run_data),
    .hclk       (hclk),
    .hresetn    (hresetn),
    .hsel       (hsel),
    .haddr      (haddr),
    .htrans     (htrans),
    .hwrite     (hwrite),
    .hsize      (hsize),
    .hwdata     (hwdata),
    .hready     (1'b1),
    .hreadyout  (hreadyout),
    .hresp      (hresp),
    .hrdata     (hrdata),
    .map_valid  (map_valid),
    .map_last   (map_last),
    .map_ready  (map_ready),
    .map_data   (map_data),
    .frame_req  (frame_req),
    .irq        (irq),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (10'd0),
    .scan_out   (scan_out)
  );

  // X monitor
  // Control outputs are sampled half a nanosecond off every edge and every
  // memory model event, from the release of both resets on.
  string names [CONTROLS] = '{"run_ready", "map_valid", "map_last", "hreadyout", "hresp", "irq"};
  int    unknown [CONTROLS];
  bit    released = 1'b0;
  int    samples = 0;

  initial begin
    #0.5;
    forever begin
      logic [CONTROLS-1:0] controls;
      #1;
      if (released) begin
        controls = {run_ready, map_valid, map_last, hreadyout, hresp, irq};
        samples++;
        for (int i = 0; i < CONTROLS; i++) begin
          if ($isunknown(controls[CONTROLS-1-i])) begin
            unknown[i]++;
            if (unknown[i] <= MAX_REPORTS) begin
              $display("XCHECK FAIL %s is %b at %0.1f ns", names[i], controls[CONTROLS-1-i], $realtime);
            end
          end
        end
      end
    end
  end

  // AHB transfers, driven at the falling edge
  // Address and data inputs are X whenever the protocol leaves them free.
  task automatic ahb_idle();
    hsel = 1'b0;
    htrans = 2'b00;
    haddr = 'x;
    hwrite = 1'bx;
    hsize = 'x;
  endtask

  task automatic ahb_address(logic [11:0] address, logic write);
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = address;
    hwrite = write;
    hsize = 3'b010;
  endtask

  task automatic ahb_write(logic [11:0] address, logic [31:0] data);
    @(negedge hclk);
    ahb_address(address, 1'b1);
    @(negedge hclk);
    ahb_idle();
    hwdata = data;
    @(negedge hclk);
    hwdata = 'x;
  endtask

  task automatic ahb_read(logic [11:0] address, output logic [31:0] data);
    @(negedge hclk);
    ahb_address(address, 1'b0);
    @(negedge hclk);
    ahb_idle();
    data = hrdata;
  endtask

  task automatic register_read(logic [11:0] address, string name);
    logic [31:0] data;
    ahb_read(address, data);
    $display("%s read %h at %0.1f ns", name, data, $realtime);
    if ($isunknown(data)) begin
      $error("XCHECK FAIL %s read back unknown bits", name);
    end
  endtask

  // One run into slice 0, rows 10 to 40
  task automatic send_run();
    bit accepted = 1'b0;
    @(negedge clk_rast);
    run_valid = 1'b1;
    run_data = {8'd0, 12'd10, 12'd40, 16'd1000};
    for (int cycle = 0; cycle < 64 && !accepted; cycle++) begin
      accepted = run_ready === 1'b1;
      @(negedge clk_rast);
    end
    run_valid = 1'b0;
    run_data = 'x;
    if (!accepted) begin
      $error("XCHECK FAIL run not accepted");
    end
  endtask

  task automatic wait_run_ready(int limit);
    for (int cycle = 0; cycle < limit; cycle++) begin
      @(negedge clk_rast);
      if (run_ready === 1'b1) begin
        $display("run_ready at %0.1f ns", $realtime);
        return;
      end
    end
    $error("XCHECK FAIL run_ready not high within %0d cycles", limit);
  endtask

  // Frame with map_ready high, frame_req held until beat 0 is taken
  task automatic read_frame(int limit);
    int beats = 0;
    frame_req = 1'b1;
    for (int cycle = 0; cycle < limit; cycle++) begin
      @(negedge clk_rast);
      if (map_valid === 1'b1 && map_ready) begin
        beats++;
        frame_req = 1'b0;
        if (map_last === 1'b1) begin
          $display("frame of %0d beats ends at %0.1f ns", beats, $realtime);
          return;
        end
      end
    end
    frame_req = 1'b0;
    $error("XCHECK FAIL frame not finished within %0d cycles (%0d beats)", limit, beats);
  endtask

  // watchdog
  initial begin
    #100us;
    $fatal(1, "XCHECK FAIL watchdog");
  end

  initial begin
    int failed;

    // both resets from time 0 for their minimum length
    rst_rast_n = 1'b0;
    hresetn = 1'b0;
    run_valid = 1'b0;
    run_data = 'x;
    map_ready = 1'b1;
    frame_req = 1'b0;
    hwdata = 'x;
    ahb_idle();
    #(MIN_RESET);
    rst_rast_n = 1'b1;
    hresetn = 1'b1;
    released = 1'b1;

    register_read(12'h000, "CTRL");
    register_read(12'h004, "STATUS");
    ahb_write(12'h00C, 32'h0000_0007);
    ahb_write(12'h000, 32'h0000_0101);
    wait_run_ready(2000);
    send_run();
    repeat (40) @(negedge clk_rast);
    read_frame(1500);
    repeat (100) @(negedge hclk);
    register_read(12'h008, "IRQ_STATUS");
    register_read(12'h018, "FRAME");
    repeat (20) @(negedge hclk);

    failed = 0;
    for (int i = 0; i < CONTROLS; i++) begin
      $display("%s unknown in %0d of %0d samples", names[i], unknown[i], samples);
      failed += unknown[i] != 0;
    end
    if (failed != 0) begin
      $error("XCHECK FAIL %0d control outputs unknown after reset", failed);
    end else begin
      $display("XCHECK PASS %0d samples from %0.1f ns to %0.1f ns", samples, MIN_RESET, $realtime);
    end
    $finish;
  end

endmodule
