// AHB-Lite slave for the control and status registers, with zero wait states
// and an OKAY response to every transfer. Reads come from registers in the
// hclk domain only, the counters and status bits being mirrors that the
// counter crossing keeps fresh, so the bus never waits on clk_rast. An
// interrupt bit is set when a crossing round brings a changed counter.
module ahb_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,
  output logic [7:0]  ctrl_word,
  input  logic [81:0] mirror_word,
  input  logic        mirror_valid,
  output logic        irq
);

  localparam logic [9:0] ADDR_CTRL = 10'h000;
  localparam logic [9:0] ADDR_STATUS = 10'h001;
  localparam logic [9:0] ADDR_IRQ_STATUS = 10'h002;
  localparam logic [9:0] ADDR_IRQ_ENABLE = 10'h003;
  localparam logic [9:0] ADDR_DROP_COUNT = 10'h004;
  localparam logic [9:0] ADDR_SAT_COUNT = 10'h005;
  localparam logic [9:0] ADDR_FRAME = 10'h006;

  logic        active;
  logic        read_q;
  logic        write_q;
  logic [9:0]  addr_q;
  logic        dep_en;
  logic [2:0]  slice;
  logic [3:0]  decay;
  logic [2:0]  irq_status;
  logic [2:0]  irq_enable;
  logic [2:0]  irq_set;
  logic [31:0] drop_count;
  logic [31:0] sat_count;
  logic [15:0] frame_count;
  logic        ready;
  logic        frame_active;
  logic [31:0] last_drop_count;
  logic [31:0] last_sat_count;
  logic [15:0] last_frame_count;
  logic        last_valid;

  assign hreadyout = 1'b1;
  assign hresp = 1'b0;

  // mirror fields
  assign drop_count = mirror_word[81:50];
  assign sat_count = mirror_word[49:18];
  assign frame_count = mirror_word[17:2];
  assign ready = mirror_word[1];
  assign frame_active = mirror_word[0];

  // address phase
  assign active = hsel & hready & htrans[1];

  // The address phase is sampled even in reset, below the capture, so that a
  // transfer in the first cycle after hresetn rises is served. The registers
  // it reaches leave reset on that same edge, before its data phase. Writes
  // of any size but a word are dropped here.
  always_ff @(posedge clk) begin
    if (hready) begin
      read_q <= active & ~hwrite;
      write_q <= active & hwrite & (hsize == 3'b010);
      addr_q <= haddr[11:2];
    end else if (!rst_n) begin
      read_q <= 1'b0;
      write_q <= 1'b0;
      addr_q <= 10'd0;
    end
  end

  // data phase writes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dep_en <= 1'b1;
      slice <= 3'd0;
      decay <= 4'd0;
    end else if (write_q && addr_q == ADDR_CTRL) begin
      dep_en <= hwdata[0];
      slice <= hwdata[6:4];
      decay <= hwdata[11:8];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      irq_enable <= 3'd0;
    end else if (write_q && addr_q == ADDR_IRQ_ENABLE) begin
      irq_enable <= hwdata[2:0];
    end
  end

  assign ctrl_word = {dep_en, slice, decay};

  // Compare each round with the previous one. Neither the clear of the
  // mirrors nor the first round after it sets a bit, since mirror_valid and
  // then last_valid are still low.
  always_ff @(posedge clk) begin
    last_drop_count <= drop_count;
    last_sat_count <= sat_count;
    last_frame_count <= frame_count;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_valid <= 1'b0;
    end else begin
      last_valid <= mirror_valid;
    end
  end

  assign irq_set[0] = last_valid & mirror_valid & (frame_count != last_frame_count);
  assign irq_set[1] = last_valid & mirror_valid & (drop_count != last_drop_count);
  assign irq_set[2] = last_valid & mirror_valid & (sat_count != last_sat_count);

  // A set in the same cycle as a write of one wins over the clear.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      irq_status <= 3'd0;
    end else if (write_q && addr_q == ADDR_IRQ_STATUS) begin
      irq_status <= (irq_status & ~hwdata[2:0]) | irq_set;
    end else begin
      irq_status <= irq_status | irq_set;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      irq <= 1'b0;
    end else begin
      irq <= |(irq_status & irq_enable);
    end
  end

  // read data
  always_comb begin
    hrdata = 32'd0;
    if (read_q) begin
      case (addr_q)
        ADDR_CTRL: hrdata = {20'd0, decay, 1'b0, slice, 3'd0, dep_en};
        ADDR_STATUS: hrdata = {29'd0, mirror_valid, frame_active, ready};
        ADDR_IRQ_STATUS: hrdata = {29'd0, irq_status};
        ADDR_IRQ_ENABLE: hrdata = {29'd0, irq_enable};
        ADDR_DROP_COUNT: hrdata = drop_count;
        ADDR_SAT_COUNT: hrdata = sat_count;
        ADDR_FRAME: hrdata = {16'd0, frame_count};
        default: hrdata = 32'd0;
      endcase
    end
  end

endmodule
