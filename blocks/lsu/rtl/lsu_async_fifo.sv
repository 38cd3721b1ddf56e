// Asynchronous request FIFO with Gray pointers
module lsu_async_fifo #(
  parameter int WIDTH = 97,
  parameter int DEPTH = 16
) (
  input  logic                   wclk,
  input  logic                   wrst_n,
  input  logic                   wgray_rst_n,
  input  logic                   push,
  input  logic [WIDTH-1:0]       wdata,
  output logic [$clog2(DEPTH):0] wlevel,

  input  logic                   rclk,
  input  logic                   rrst_n,
  input  logic                   rgray_rst_n,
  input  logic                   pop,
  output logic [WIDTH-1:0]       rdata,
  output logic                   empty
);

  localparam int AW = $clog2(DEPTH);

  logic [WIDTH-1:0] mem_q [DEPTH];

  logic [AW:0] wgray_q, wbin, waddr, wgray_next;
  logic [AW:0] rgray_q, rbin, rbin_next, rgray_next;
  logic [AW:0] rgray_wclk, wgray_rclk;
  logic        wpush, push_q, push_kept_q, empty_q;

  function automatic logic [AW:0] gray_to_bin(logic [AW:0] gray);
    for (int i = AW; i >= 0; i--)
      gray_to_bin[i] = (i == AW) ? gray[i] : gray_to_bin[i+1] ^ gray[i];
  endfunction

  function automatic logic [AW:0] bin_to_gray(logic [AW:0] bin);
    bin_to_gray = (bin >> 1) ^ bin;
  endfunction

  // Write side. A slot is written on one edge, and the pointer that shows it moves on the next
  // from push_q, which the local reset clears at once, so a write that the reset can cut is
  // never shown. The slot address and the level count push_kept_q, the same registered push
  // reset only with wgray_q, and the read pointer's synchronizer is reset with wgray_q too.
  // The local reset therefore moves neither the address nor the level of a write in flight. The
  // writer checks wlevel before it pushes, and a push into a full FIFO is ignored as well, so
  // that push changing during a reset never writes a slot that is shown.
  assign wbin       = gray_to_bin(wgray_q);
  assign waddr      = wbin + {{AW{1'b0}}, push_kept_q};
  assign wlevel     = waddr - gray_to_bin(rgray_wclk);
  assign wpush      = push && wlevel != (AW + 1)'(DEPTH);
  assign wgray_next = bin_to_gray(wbin + {{AW{1'b0}}, push_q});

  always_ff @(posedge wclk or negedge wrst_n) begin
    if (!wrst_n) push_q <= 1'b0;
    else         push_q <= wpush;
  end

  // The write pointer has its own reset, because the read side samples it
  always_ff @(posedge wclk or negedge wgray_rst_n) begin
    if (!wgray_rst_n) wgray_q <= '0;
    else              wgray_q <= wgray_next;
  end

  always_ff @(posedge wclk or negedge wgray_rst_n) begin
    if (!wgray_rst_n) push_kept_q <= 1'b0;
    else              push_kept_q <= wpush;
  end

  always_ff @(posedge wclk) begin
    if (wpush) mem_q[waddr[AW-1:0]] <= wdata;
  end

  // Read pointer into the write clock
  lsu_sync #(.WIDTH(AW + 1)) u_rptr_sync (
    .clk     (wclk),
    .rst_n   (wgray_rst_n),
    .d       (rgray_q),
    .sync2_q (rgray_wclk)
  );

  // Read side
  assign rbin       = gray_to_bin(rgray_q);
  assign rbin_next  = rbin + {{AW{1'b0}}, pop & ~empty_q};
  assign rgray_next = (rbin_next >> 1) ^ rbin_next;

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
  lsu_sync #(.WIDTH(AW + 1)) u_wptr_sync (
    .clk     (rclk),
    .rst_n   (rrst_n),
    .d       (wgray_q),
    .sync2_q (wgray_rclk)
  );

endmodule
