// Asynchronous FIFO with Gray pointers
module vu_async_fifo #(
  parameter int WIDTH = 18,
  parameter int DEPTH = 8
) (
  input  logic             wclk,
  input  logic             wrst_n,
  input  logic             wgray_rst_n,
  input  logic             push,
  input  logic [WIDTH-1:0] wdata,
  output logic             full,

  input  logic             rclk,
  input  logic             rrst_n,
  input  logic             rgray_rst_n,
  input  logic             pop,
  output logic [WIDTH-1:0] rdata,
  output logic             empty
);

  localparam int AW = $clog2(DEPTH);

  logic [WIDTH-1:0] mem_q [DEPTH];

  logic [AW:0] wgray_q, wcommit_q, wbin, waddr, waddr_next;
  logic [AW:0] rgray_q, rbin, rbin_next, rgray_next;
  logic [AW:0] rgray_wclk, wgray_rclk;
  logic        wpush, push_q, push_kept_q, full_q, empty_q;

  // Only Gray counts are stored, so no binary register can merge with a top bit
  function automatic logic [AW:0] gray_to_bin(logic [AW:0] gray);
    for (int i = AW; i >= 0; i--)
      gray_to_bin[i] = (i == AW) ? gray[i] : gray_to_bin[i+1] ^ gray[i];
  endfunction

  function automatic logic [AW:0] bin_to_gray(logic [AW:0] bin);
    bin_to_gray = (bin >> 1) ^ bin;
  endfunction

  // Write side. A slot is written on one edge, counted into wcommit_q on the next from push_q,
  // which the local reset clears at once, and shown in wgray_q on the edge after. A write that
  // the reset can cut is therefore never shown. The slot address counts push_kept_q, the same
  // registered push reset only with the pointers, and full_q is also reset only with them, so
  // the local reset moves neither the address nor the enable of a write in flight.
  assign wbin       = gray_to_bin(wcommit_q);
  assign waddr      = wbin + {{AW{1'b0}}, push_kept_q};
  assign wpush      = push & ~full_q;
  assign waddr_next = waddr + {{AW{1'b0}}, wpush};

  always_ff @(posedge wclk or negedge wrst_n) begin
    if (!wrst_n) push_q <= 1'b0;
    else         push_q <= wpush;
  end

  always_ff @(posedge wclk or negedge wgray_rst_n) begin
    if (!wgray_rst_n) push_kept_q <= 1'b0;
    else              push_kept_q <= wpush;
  end

  // Count committed writes, and launch the pointer from a register of its own
  always_ff @(posedge wclk or negedge wgray_rst_n) begin
    if (!wgray_rst_n) begin
      wcommit_q <= '0;
      wgray_q   <= '0;
    end else begin
      wcommit_q <= bin_to_gray(wbin + {{AW{1'b0}}, push_q});
      wgray_q   <= wcommit_q;
    end
  end

  // Count the slot written but not yet committed as used
  always_ff @(posedge wclk or negedge wgray_rst_n) begin
    if (!wgray_rst_n) full_q <= 1'b0;
    else              full_q <= bin_to_gray(waddr_next) == {~rgray_wclk[AW:AW-1], rgray_wclk[AW-2:0]};
  end

  always_ff @(posedge wclk) begin
    if (wpush) mem_q[waddr[AW-1:0]] <= wdata;
  end

  assign full = full_q;

  // Read pointer into the write clock
  vu_sync #(.WIDTH(AW + 1)) u_rptr_sync (
    .clk   (wclk),
    .rst_n (wrst_n),
    .d     (rgray_q),
    .sync2_q (rgray_wclk)
  );

  // Read side
  assign rbin       = gray_to_bin(rgray_q);
  assign rbin_next  = rbin + {{AW{1'b0}}, pop & ~empty_q};
  assign rgray_next = bin_to_gray(rbin_next);

  always_ff @(posedge rclk or negedge rgray_rst_n) begin
    if (!rgray_rst_n) rgray_q <= '0;
    else              rgray_q <= rgray_next;
  end

  always_ff @(posedge rclk or negedge rrst_n) begin
    if (!rrst_n) empty_q <= 1'b1;
    else         empty_q <= rgray_next == wgray_rclk;
  end

  assign rdata = mem_q[rbin[AW-1:0]];
  assign empty = empty_q;

  // Write pointer into the read clock
  vu_sync #(.WIDTH(AW + 1)) u_wptr_sync (
    .clk   (rclk),
    .rst_n (rrst_n),
    .d     (wgray_q),
    .sync2_q (wgray_rclk)
  );

endmodule
