// Toggle handshake for load answers
module lsu_handshake #(
  parameter int WIDTH = 64
) (
  input  logic             src_clk,
  input  logic             src_rst_n,
  input  logic             req_rst_n,
  input  logic             src_valid,
  output logic             src_ready,
  input  logic [WIDTH-1:0] src_data,

  input  logic             dst_clk,
  input  logic             dst_rst_n,
  input  logic             ack_rst_n,
  output logic             dst_valid,
  input  logic             dst_ready,
  output logic [WIDTH-1:0] dst_data
);

  logic             req_q, ack_q, pend_q, src_up_q;
  logic             req_dst, ack_src;
  logic [WIDTH-1:0] hold_q;

  // Source side up, cleared at once by the local reset
  always_ff @(posedge src_clk or negedge src_rst_n) begin
    if (!src_rst_n) src_up_q <= 1'b0;
    else            src_up_q <= 1'b1;
  end

  // Source: take a word once the last one is acknowledged, and offer it on the next edge only
  // while the source side is up. A word taken on an edge that the local reset can cut is
  // therefore never offered, and an offered word stays in hold_q until it is acknowledged.
  assign src_ready = !pend_q && req_q == ack_src;

  always_ff @(posedge src_clk or negedge req_rst_n) begin
    if (!req_rst_n) begin
      pend_q <= 1'b0;
      req_q  <= 1'b0;
      hold_q <= '0;
    end else if (pend_q) begin
      if (src_up_q) begin
        pend_q <= 1'b0;
        req_q  <= ~req_q;
      end
    end else if (src_valid && src_ready) begin
      pend_q <= 1'b1;
      hold_q <= src_data;
    end
  end

  lsu_sync u_req_sync (
    .clk     (dst_clk),
    .rst_n   (dst_rst_n),
    .d       (req_q),
    .sync2_q (req_dst)
  );

  // Destination: a word is offered while the request and acknowledge differ
  assign dst_valid = req_dst != ack_q;
  assign dst_data  = hold_q;

  always_ff @(posedge dst_clk or negedge ack_rst_n) begin
    if (!ack_rst_n)                  ack_q <= 1'b0;
    else if (dst_valid && dst_ready) ack_q <= req_dst;
  end

  lsu_sync u_ack_sync (
    .clk     (src_clk),
    .rst_n   (src_rst_n),
    .d       (ack_q),
    .sync2_q (ack_src)
  );

endmodule
