// Scan shift of 0011 patterns through every chain of the slice netlist
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 10;
  localparam real SHIFT_PERIOD = 50.0;
  localparam real HCLK_OFFSET = 12.5;
  localparam int MAX_REPORTS = 8;

  // Both clocks shift at 20 MHz, hclk a quarter period behind, since the
  // two are unrelated.
  logic clk_rast = 1'b0;
  logic hclk = 1'b0;

  always #(SHIFT_PERIOD / 2) clk_rast = ~clk_rast;

  initial begin
    #(HCLK_OFFSET);
    forever #(SHIFT_PERIOD / 2) hclk = ~hclk;
  end

  // design
  logic               scan_en;
  logic               test_mode;
  logic [CHAINS-1:0]  scan_in;
  wire  [CHAINS-1:0]  scan_out;
  wire                run_ready;
  wire                hreadyout;
  wire                hresp;
  wire  [31:0]        hrdata;
  wire                map_valid;
  wire                map_last;
  wire  [255:0]       map_data;
  wire                irq;

  // Both raw resets stay released, so that only data shifted through the
  // synchronizer flops could clear anything. With +toggle_resets they take a
  // random value at every edge of both clocks instead, and every chain must
  // still shift intact. That run stands behind the hold paths that the shift
  // constraints cut from the reset pins.
  logic rst_rast_n = 1'b1;
  logic hresetn = 1'b1;
  int   reset_changes = 0;

  initial begin
    if ($test$plusargs("toggle_resets")) begin
      forever begin
        @(clk_rast or hclk);
        rst_rast_n = $urandom_range(1);
        hresetn = $urandom_range(1);
        reset_changes++;
      end
    end
  end

  rast_slice dut (
    .clk_rast   (clk_rast),
    .rst_rast_n (rst_rast_n),
    .run_valid  (1'b0),
    .run_ready  (run_ready),
    .run_data   (48'd0),
    .hclk       (hclk),
    .hresetn    (hresetn),
    .hsel       (1'b0),
    .haddr      (12'd0),
    .htrans     (2'd0),
    .hwrite     (1'b0),
    .hsize      (3'd2),
    .hwdata     (32'd0),
    .hready     (1'b1),
    .hreadyout  (hreadyout),
    .hresp      (hresp),
    .hrdata     (hrdata),
    .map_valid  (map_valid),
    .map_last   (map_last),
    .map_ready  (1'b0),
    .map_data   (map_data),
    .frame_req  (1'b0),
    .irq        (irq),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // chain table
  string chain_clock [CHAINS];
  int    chain_length [CHAINS];
  int    chain_errors [CHAINS];
  bit    chain_done [CHAINS];

  task automatic read_chains();
    string path;
    string clock;
    int    file;
    int    index;
    int    length;
    int    count;
    bit    listed [CHAINS];

    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "no +chains=FILE given");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot read %s", path);
    end
    count = 0;
    while ($fscanf(file, "%d %s %d", index, clock, length) == 3) begin
      if (index < 0 || index >= CHAINS || listed[index]) begin
        $fatal(1, "%s: chain %0d out of range or listed twice", path, index);
      end
      if (clock != "clk_rast" && clock != "hclk") begin
        $fatal(1, "%s: chain %0d on unknown clock %s", path, index, clock);
      end
      if (length < 1) begin
        $fatal(1, "%s: chain %0d has length %0d", path, index, length);
      end
      listed[index] = 1'b1;
      chain_clock[index] = clock;
      chain_length[index] = length;
      count++;
    end
    $fclose(file);
    if (count != CHAINS) begin
      $fatal(1, "%s lists %0d chains, the netlist has %0d", path, count, CHAINS);
    end
  endtask

  // Stimulus of one chain at shift cycle t. The first L cycles fill the
  // chain with ones, then 0011 follows. The ones make a chain that is
  // shorter or longer by a multiple of four fail, which the period of the
  // pattern alone would hide.
  function automatic logic stimulus(int chain, int t);
    int length = chain_length[chain];
    if (t < length) begin
      return 1'b1;
    end
    return ((t - length) % 4) >= 2;
  endfunction

  // Shift of one clock's chains
  // scan_in changes and scan_out is sampled at the falling edge, half a
  // cycle away from the flops' capture edge.
  task automatic shift_domain(string clock);
    int t = 0;
    bit busy = 1'b1;

    while (busy) begin
      if (clock == "clk_rast") begin
        @(negedge clk_rast);
      end else begin
        @(negedge hclk);
      end
      busy = 1'b0;
      for (int k = 0; k < CHAINS; k++) begin
        if (chain_clock[k] != clock) begin
          continue;
        end
        check_output(k, t);
        scan_in[k] = stimulus(k, t);
        if (t < 3 * chain_length[k]) begin
          busy = 1'b1;
        end else begin
          chain_done[k] = 1'b1;
        end
      end
      t++;
    end
  endtask

  // scan_out at cycle t must equal scan_in at cycle t - L, from the first
  // bit that has passed the whole chain on. Before that it carries the
  // unknown start state and is not judged.
  task automatic check_output(int chain, int t);
    int   length = chain_length[chain];
    logic expected;
    logic actual;

    if (t < length || t >= 3 * length) begin
      return;
    end
    expected = stimulus(chain, t - length);
    actual = scan_out[chain];
    if (actual !== expected) begin
      chain_errors[chain]++;
      if (chain_errors[chain] <= MAX_REPORTS) begin
        $display("SCAN MISMATCH chain %0d (%s, %0d flops) shift cycle %0d: scan_out %b, expected %b",
                 chain, chain_clock[chain], length, t, actual, expected);
      end
    end
  endtask

  // watchdog
  initial begin
    #1ms;
    $fatal(1, "SCAN FAIL watchdog");
  end

  initial begin
    int failed;
    bit rast_used;
    bit hclk_used;

    scan_en = 1'b1;
    test_mode = 1'b1;
    scan_in = '0;
    read_chains();
    for (int k = 0; k < CHAINS; k++) begin
      rast_used |= chain_clock[k] == "clk_rast";
      hclk_used |= chain_clock[k] == "hclk";
    end
    if (!rast_used || !hclk_used) begin
      $fatal(1, "the chain table does not cover both clocks");
    end

    fork
      shift_domain("clk_rast");
      shift_domain("hclk");
    join

    failed = 0;
    for (int k = 0; k < CHAINS; k++) begin
      $display("chain %0d  %s  %0d flops  %0d shift cycles checked  %0d mismatches",
               k, chain_clock[k], chain_length[k], 2 * chain_length[k], chain_errors[k]);
      if (chain_errors[k] != 0 || !chain_done[k]) begin
        failed++;
      end
    end
    if ($test$plusargs("toggle_resets")) begin
      $display("SCAN resets drawn at %0d clock edges", reset_changes);
      if (reset_changes == 0) begin
        failed++;
      end
    end
    if (failed != 0) begin
      $error("SCAN FAIL %0d of %0d chains", failed, CHAINS);
    end else begin
      $display("SCAN PASS %0d chains", CHAINS);
    end
    $finish;
  end

endmodule
