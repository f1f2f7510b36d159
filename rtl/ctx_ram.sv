// Context state memory

module ctx_ram (
  input  logic        clk,
  input  logic        read_enable,
  input  logic [5:0]  read_address,
  output logic [48:0] read_data,
  input  logic        write_enable,
  input  logic [5:0]  write_address,
  input  logic [48:0] write_data
);

  logic [14:0] unused_columns;

  // write only the low 49 columns
  fakeregfile_64x64 u_macro (
    .rclk(clk),
    .ren_in(read_enable),
    .raddr_in(read_address),
    .rdata_out({unused_columns, read_data}),
    .wclk(clk),
    .wen_in(write_enable),
    .waddr_in(write_address),
    .wdata_in({15'd0, write_data}),
    .wmask_in({15'd0, {49{1'b1}}})
  );

endmodule
