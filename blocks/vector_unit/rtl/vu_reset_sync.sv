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
module vu_cross_reset (
  input  logic clk,
  input  logic rst_n,
  input  logic peer_req_n,
  input  logic peer_down,
  output logic req_n,
  output logic down,
  output logic xrst_n,
  output logic launch_rst_n
);

  logic req_n_q;
  logic rst_meta_q, rst_out_q;
  logic down_meta_q, peer_down_q;
  logic xrst_q, down_q, launch_q;

  // Request a crossing reset with the local reset, until the other side is seen in reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)           req_n_q <= 1'b0;
    else if (peer_down_q) req_n_q <= 1'b1;
  end

  // Take the other side's request and state on edges of this clock only
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rst_meta_q  <= 1'b0;
      rst_out_q   <= 1'b0;
      down_meta_q <= 1'b0;
      peer_down_q <= 1'b0;
    end else begin
      rst_meta_q  <= peer_req_n;
      rst_out_q   <= rst_meta_q;
      down_meta_q <= peer_down;
      peer_down_q <= down_meta_q;
    end
  end

  // Hold the receiving side in reset while either domain requests, and report it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      xrst_q <= 1'b0;
      down_q <= 1'b1;
    end else begin
      xrst_q <= rst_out_q && req_n_q;
      down_q <= !(rst_out_q && req_n_q);
    end
  end

  // Reset the registers that the other domain samples only while its receiving side is in
  // reset: together with this side on the other domain's request, and on this domain's own
  // request once the other side is seen in reset. The local reset leaves them alone, because
  // every enable of theirs is held off by logic that it clears.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)           launch_q <= 1'b1;
    else if (req_n_q)     launch_q <= rst_out_q;
    else if (peer_down_q) launch_q <= 1'b0;
  end

  assign req_n        = req_n_q;
  assign down         = down_q;
  assign xrst_n       = xrst_q;
  assign launch_rst_n = launch_q;

endmodule
