// fakeram7 behavioural core

`timescale 1ps/1ps

module fakeram7_core #(
  parameter int WORDS = 256,
  parameter int BITS = 32,
  parameter int ADDR_W = 8,
  parameter string KIND = "fakeram7"
) (
  input  logic              clk,
  input  logic              ce_in,
  input  logic              we_in,
  input  logic [ADDR_W-1:0] addr_in,
  input  logic [BITS-1:0]   wd_in,
  output logic [BITS-1:0]   rd_out
);

  logic [BITS-1:0] mem [0:WORDS-1];
  int unsigned errors = 0;
  int unsigned reads = 0;
  int unsigned writes = 0;

  // Scramble the array at time zero so that a read of an unwritten word
  // shows up as X rather than as a convenient zero.
  initial begin
    for (int i = 0; i < WORDS; i++) mem[i] = 'x;
    rd_out = 'x;
  end

  // Read the old word on a read cycle. The Liberty file gives no
  // read-during-write behaviour, so a write cycle leaves rd_out unknown.
  // rd_out holds while ce_in is low.
  always @(posedge clk) begin
    if (ce_in === 1'b1) begin
      if (^{we_in, addr_in} === 1'bx) begin
        errors++;
        $display("%0t %m: %s unknown we_in/addr_in with ce_in high (we_in=%b addr_in=%h)",
                 $time, KIND, we_in, addr_in);
        for (int i = 0; i < WORDS; i++) mem[i] <= 'x;
        rd_out <= 'x;
      end else if (addr_in >= WORDS) begin
        errors++;
        $display("%0t %m: %s address %0d out of range", $time, KIND, addr_in);
        rd_out <= 'x;
      end else if (we_in) begin
        writes++;
        mem[addr_in] <= wd_in;
        rd_out <= 'x;
      end else begin
        reads++;
        rd_out <= mem[addr_in];
      end
    end else if (ce_in !== 1'b0) begin
      errors++;
      $display("%0t %m: %s unknown ce_in", $time, KIND);
      for (int i = 0; i < WORDS; i++) mem[i] <= 'x;
      rd_out <= 'x;
    end
  end

endmodule
