// Toggle handshake for a status word
module vu_handshake #(
  parameter int WIDTH = 32
) (
  input  logic             src_clk,
  input  logic             req_rst_n,
  input  logic             src_en,
  input  logic [WIDTH-1:0] src_data,

  input  logic             dst_clk,
  input  logic             dst_rst_n,
  input  logic             ack_rst_n,
  output logic             dst_held,
  output logic [WIDTH-1:0] dst_data
);

  logic             req_q, ack_q, pend_q, held_q;
  logic             req_dst, ack_src;
  logic [WIDTH-1:0] hold_q, data_q;

  // Source: sample a word once the last one is acknowledged, and offer it on the next edge.
  // The offer needs src_en on that edge too, so a word sampled while a source reset was
  // asserting is never offered.
  always_ff @(posedge src_clk or negedge req_rst_n) begin
    if (!req_rst_n) begin
      pend_q <= 1'b0;
      req_q  <= 1'b0;
      hold_q <= '0;
    end else if (src_en) begin
      if (pend_q) begin
        pend_q <= 1'b0;
        req_q  <= ~req_q;
      end else if (req_q == ack_src) begin
        pend_q <= 1'b1;
        hold_q <= src_data;
      end
    end
  end

  vu_sync u_req_sync (
    .clk   (dst_clk),
    .rst_n (dst_rst_n),
    .d     (req_q),
    .sync2_q (req_dst)
  );

  // Destination: take the held word on each request edge
  always_ff @(posedge dst_clk or negedge ack_rst_n) begin
    if (!ack_rst_n)            ack_q <= 1'b0;
    else if (req_dst != ack_q) ack_q <= req_dst;
  end

  always_ff @(posedge dst_clk or negedge dst_rst_n) begin
    if (!dst_rst_n) begin
      held_q <= 1'b0;
      data_q <= '0;
    end else if (req_dst != ack_q) begin
      held_q <= 1'b1;
      data_q <= hold_q;
    end
  end

  // The acknowledge synchronizer keeps its state through a source reset, so that a pending
  // word is never sampled again while the destination may still be taking it
  vu_sync u_ack_sync (
    .clk   (src_clk),
    .rst_n (req_rst_n),
    .d     (ack_q),
    .sync2_q (ack_src)
  );

  assign dst_held = held_q;
  assign dst_data = data_q;

endmodule
