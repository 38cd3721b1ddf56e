// fakeram7_256x32 simulation model

`timescale 1ps/1ps

module fakeram7_256x32 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [31:0] wd_in,
  output logic [31:0] rd_out
);

  fakeram7_core #(
    .WORDS  (256),
    .BITS   (32),
    .ADDR_W (8),
    .KIND   ("fakeram7_256x32")
  ) core (
    .clk     (clk),
    .ce_in   (ce_in),
    .we_in   (we_in),
    .addr_in (addr_in),
    .wd_in   (wd_in),
    .rd_out  (rd_out)
  );

endmodule
