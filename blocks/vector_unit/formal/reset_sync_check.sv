// Reset synchronizer release properties

module reset_sync_check (
  input logic clk,
  input logic arst_n
);

  logic rst_n;

  vu_reset_sync dut (.clk(clk), .arst_n(arst_n), .rst_n(rst_n));

  // Find rising clock edges on the global time steps
  logic clk_before = 1'b1;
  logic rising;

  always @($global_clock) clk_before <= clk;

  assign rising = clk && !clk_before;

  // Note whether the reset input was low since the last rising edge, that edge included
  logic low_seen = 1'b1;

  always @($global_clock) low_seen <= rising ? !arst_n : (low_seen || !arst_n);

  // Start from a power-up reset. The clock toggles on every time step, and the reset input may
  // change on any step, so a release can fall on either phase or on the edge itself
  initial assume (!arst_n);

  always @($global_clock) if (!$initstate) assume (clk != $past(clk));

  always @(*) begin
    // Asserted at once, with no clock
    if (!arst_n) assert (!rst_n);

    // The second stage keeps its reset value at the edge nearest a release, so a release that
    // misses recovery can only delay the first stage by one cycle
    if (rising && low_seen) assert (!rst_n);
  end

  always @($global_clock) begin
    // Released only on a rising edge after a whole cycle out of reset
    if (!$initstate && $rose(rst_n)) assert (rising && !low_seen);

    // Never asserted while the reset input stays high
    if (!$initstate && $fell(rst_n)) assert (!arst_n);
  end

  // Show that a release is reachable
  always @(*) cover (rst_n);

  // Crossing reset controllers on the same clock and reset, of both kinds, with the other
  // domain's request and state changing at any time
  (* anyseq *) logic peer_req_n, peer_down;

  for (genvar keep = 0; keep < 2; keep++) begin : gen_cross
    logic req_n, down, xrst_n, launch_rst_n, own_launch_rst_n, peer_rst_n;

    vu_cross_reset #(.KEEP_ON_LOCAL(keep)) cross (
      .clk              (clk),
      .rst_n            (arst_n),
      .peer_req_n       (peer_req_n),
      .peer_down        (peer_down),
      .req_n            (req_n),
      .down             (down),
      .xrst_n           (xrst_n),
      .launch_rst_n     (launch_rst_n),
      .own_launch_rst_n (own_launch_rst_n),
      .peer_rst_n       (peer_rst_n)
    );

    // The request, state and resets keep their reset values at the edge nearest a release, so
    // a release that misses recovery changes none of them. It can only start the two
    // synchronizers one cycle later, as a missed sample would. The down flag of a controller
    // that keeps registers through its local reset follows a request already taken, and only
    // the other side's synchronizer samples it.
    always @(*) begin
      if (rising && low_seen)
        assert (!req_n && !xrst_n && (keep || down) && launch_rst_n && own_launch_rst_n);
    end

    // The peer-only reset changes on rising edges only, so the local reset never moves it
    always @($global_clock) if (!$initstate && $changed(peer_rst_n)) assert (rising);

    always @(*) cover (xrst_n && launch_rst_n);
    always @(*) cover (!own_launch_rst_n);
    always @(*) cover (!peer_rst_n);
  end

endmodule
