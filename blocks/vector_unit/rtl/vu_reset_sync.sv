// Reset synchronizers
module vu_reset_sync (
  input  logic clk,
  input  logic arst_n,
  output logic rst_n
);

  logic rst_meta_q;
  logic rst_out_q;

  // Assert at once, release on the second clock edge
  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      rst_meta_q <= 1'b0;
      rst_out_q  <= 1'b0;
    end else begin
      rst_meta_q <= 1'b1;
      rst_out_q  <= rst_meta_q;
    end
  end

  assign rst_n = rst_out_q;

endmodule

// Crossing reset of one clock domain
module vu_cross_reset #(
  parameter bit KEEP_ON_LOCAL = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic peer_req_n,
  input  logic peer_down,
  output logic req_n,
  output logic down,
  output logic xrst_n,
  output logic launch_rst_n,
  output logic own_launch_rst_n,
  output logic peer_rst_n
);

  logic req_n_q;
  logic rst_meta_q, rst_out_q;
  logic down_meta_q, peer_down_q;
  logic xrst_q, down_q, launch_q, own_launch_q, peer_rst_q;

  // Request a crossing reset with the local reset, until the other side is seen in reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)           req_n_q <= 1'b0;
    else if (peer_down_q) req_n_q <= 1'b1;
  end

  // Take the other side's request on edges of this clock only. The local reset leaves this
  // synchronizer alone, so that a request taken before a local reset stays taken. It holds a
  // defined value two edges after the clock starts, before the local reset can be released.
  always_ff @(posedge clk) begin
    rst_meta_q <= peer_req_n;
    rst_out_q  <= rst_meta_q;
  end

  // Take the other side's state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      down_meta_q <= 1'b0;
      peer_down_q <= 1'b0;
    end else begin
      down_meta_q <= peer_down;
      peer_down_q <= down_meta_q;
    end
  end

  // Hold the receiving side in reset while either domain requests
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) xrst_q <= 1'b0;
    else        xrst_q <= rst_out_q && req_n_q;
  end

  // Report this side in reset. With KEEP_ON_LOCAL, some registers keep their state through the
  // local reset, so this side reports down only once it has taken the other side's request.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)             down_q <= !KEEP_ON_LOCAL;
    else if (KEEP_ON_LOCAL) down_q <= !rst_out_q;
    else                    down_q <= !(rst_out_q && req_n_q);
  end

  // Reset the registers that the other domain samples only while its receiving side is in
  // reset: together with this side on the other domain's request, and on this domain's own
  // request once the other side is seen in reset. The own-request launch reset leaves out the
  // other domain's request.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      launch_q     <= 1'b1;
      own_launch_q <= 1'b1;
    end else if (req_n_q) begin
      launch_q     <= rst_out_q;
      own_launch_q <= 1'b1;
    end else if (peer_down_q) begin
      launch_q     <= 1'b0;
      own_launch_q <= 1'b0;
    end
  end

  // Reset the peer-only registers on the other domain's request alone. The local reset must not
  // release them, because the other side may already have seen this side down and reset its
  // launch registers.
  always_ff @(posedge clk) peer_rst_q <= rst_out_q;

  assign req_n            = req_n_q;
  assign down             = down_q;
  assign xrst_n           = xrst_q;
  assign launch_rst_n     = launch_q;
  assign own_launch_rst_n = own_launch_q;
  assign peer_rst_n       = peer_rst_q;

endmodule
