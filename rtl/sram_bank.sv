// One map bank: port 0 writes whole words, port 1 reads.
module sram_bank (
  input  logic        clk,
  input  logic        read_en,
  input  logic [8:0]  read_addr,
  output logic [31:0] read_data,
  input  logic        write_en,
  input  logic [8:0]  write_addr,
  input  logic [31:0] write_data
);

  logic [31:0] unused_port0_data;

  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (clk),
    .csb0   (~write_en),
    .web0   (1'b0),
    .wmask0 (4'hF),
    .addr0  (write_addr),
    .din0   (write_data),
    .dout0  (unused_port0_data),
    .clk1   (clk),
    .csb1   (~read_en),
    .addr1  (read_addr),
    .dout1  (read_data)
  );

endmodule
