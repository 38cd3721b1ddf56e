// Toggle handshake for a status word
module vu_handshake #(
  parameter int WIDTH = 32
) (
  input  logic             src_clk,
  input  logic             src_rst_n,
  input  logic [WIDTH-1:0] src_data,

  input  logic             dst_clk,
  input  logic             dst_rst_n,
  output logic [WIDTH-1:0] dst_data
);

  logic             req_q, ack_q;
  logic             req_dst, ack_src;
  logic [WIDTH-1:0] hold_q, data_q;

  // Source: sample a new word once the last one is acknowledged
  always_ff @(posedge src_clk or negedge src_rst_n) begin
    if (!src_rst_n) begin
      req_q  <= 1'b0;
      hold_q <= '0;
    end else if (req_q == ack_src) begin
      req_q  <= ~req_q;
      hold_q <= src_data;
    end
  end

  vu_sync u_req_sync (
    .clk   (dst_clk),
    .rst_n (dst_rst_n),
    .d     (req_q),
    .sync2_q (req_dst)
  );

  // Destination: take the held word on each request edge
  always_ff @(posedge dst_clk or negedge dst_rst_n) begin
    if (!dst_rst_n) begin
      ack_q  <= 1'b0;
      data_q <= '0;
    end else if (req_dst != ack_q) begin
      ack_q  <= req_dst;
      data_q <= hold_q;
    end
  end

  vu_sync u_ack_sync (
    .clk   (src_clk),
    .rst_n (src_rst_n),
    .d     (ack_q),
    .sync2_q (ack_src)
  );

  assign dst_data = data_q;

endmodule
