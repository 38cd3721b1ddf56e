// Two-stage synchronizer
module vu_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] sync2_q
);

  // The output port carries the second stage's name, which synthesis gives the register
  logic [WIDTH-1:0] sync_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sync_q  <= '0;
      sync2_q <= '0;
    end else begin
      sync_q  <= d;
      sync2_q <= sync_q;
    end
  end

endmodule
