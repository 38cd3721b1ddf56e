// Vector unit smoke testbench

`timescale 1ps/1ps

module vu_tb;

  import vu_pkg::*;

`ifdef VU_TB_FULL
  localparam int LANES      = FULL_LANES;
  localparam int DATA_W     = FULL_DATA_W;
`else
  localparam int LANES      = REDUCED_LANES;
  localparam int DATA_W     = REDUCED_DATA_W;
`endif
  localparam int FIFO_DEPTH = 8;
  localparam int OUT_DEPTH  = 8;
  localparam int VIN_W      = DATA_W + 15;
  localparam int SHIFT_W    = $clog2(DATA_W);

  // Register map
  localparam logic [7:0] ADDR_CONFIG      = 8'h00;
  localparam logic [7:0] ADDR_CTRL        = 8'h01;
  localparam logic [7:0] ADDR_STATUS      = 8'h02;
  localparam logic [7:0] ADDR_LANE_EN     = 8'h10;
  localparam logic [7:0] ADDR_SHIFT       = 8'h11;
  localparam logic [7:0] ADDR_COUNT_CLEAR = 8'h12;
  localparam logic [7:0] ADDR_CMD_SPARE   = 8'h13;
  localparam logic [31:0] CONFIG_WORD = {8'(LANES), 8'(DATA_W), 8'(FIFO_DEPTH), 8'(OUT_DEPTH)};

  // Clock periods from the SDC (ps)
  localparam int CORE_HALF   = 900;
  localparam int CORE_PERIOD = 2 * CORE_HALF;
  localparam int RBUS_HALF   = 1000;

  // A reset of one domain alone reaches the other domain on the third edge of that domain's
  // clock, or on the fourth when the first synchronizer stage misses
  localparam int CROSS_EDGES = 3;

  // The other side's ready flag reaches a port through a two-stage synchronizer, so the port
  // closes after the second edge of its clock, one before that side takes the crossing reset
  localparam int FLAG_EDGES = 2;

  // A STATUS read returns a word the core held within this many periods of each clock
  localparam int STATUS_CORE_PERIODS = 6;
  localparam int STATUS_RBUS_PERIODS = 8;

  // A register input that changes this close before its clock edge is taken as unknown (ps)
  localparam int SETUP_WINDOW = 50;

  // Word pool the stream works on
  localparam int POOL = 16;

  // Ports
  logic              clk_core = 0, rst_core_n;
  logic              clk_rbus = 0, rst_rbus_n;
  logic              lp_mode = 0;
  logic              rbus_valid = 0, rbus_write = 0;
  logic [7:0]        rbus_addr = '0;
  logic [31:0]       rbus_wdata = '0;
  logic              rbus_ready, rbus_rvalid;
  logic [31:0]       rbus_rdata;
  logic              vin_valid = 0, vin_ready;
  logic [VIN_W-1:0]  vin_data = '0;
  logic              vout_valid, vout_ready = 0;
  logic [DATA_W-1:0] vout_data;

  vector_unit #(
    .LANES      (LANES),
    .DATA_W     (DATA_W),
    .FIFO_DEPTH (FIFO_DEPTH),
    .OUT_DEPTH  (OUT_DEPTH)
  ) dut (.*);

  vu_ref #(.LANES(LANES), .DATA_W(DATA_W)) ref_model ();

  // Multicycle paths of the configuration registers, with the SDC's multiplier
  vu_config_check #(.CYCLES(`VU_CONFIG_CYCLES), .WIDTH(LANES), .NAME("lane_en_q")) lane_en_check (
    .clk(clk_core), .source(dut.u_core.lane_en_q), .capture(dut.u_core.capture));
  vu_config_check #(.CYCLES(`VU_CONFIG_CYCLES), .WIDTH(SHIFT_W), .NAME("shift_q")) shift_check (
    .clk(clk_core), .source(dut.u_core.shift_q), .capture(dut.u_core.sum_valid_q));

  // SRAM model errors
  int unsigned ram_error [LANES];
  int unsigned ram_errors;

  for (genvar i = 0; i < LANES; i++) begin : gen_ram_errors
    assign ram_error[i] = dut.gen_lane[i].u_lane.u_ram.core.errors;
  end

  always_comb begin
    ram_errors = 0;
    for (int i = 0; i < LANES; i++) ram_errors += ram_error[i];
  end

  // Bookkeeping
  bit          checks_on = 0;
  int unsigned errors = 0;
  int unsigned max_errors = 20;
  int unsigned beats_in = 0, beats_out = 0;
  int unsigned cmds_written = 0, cmds_popped = 0, cmds_lost = 0;
  int unsigned reads_checked = 0, status_reads = 0;
  int unsigned first_cycle_refused = 0, first_cycle_accepted = 0;
  int unsigned seed = 1;
  int unsigned scale = 1;

  task automatic fail(input string what);
    errors++;
    $display("%0t vu_tb: ERROR %s", $time, what);
    if (errors >= max_errors) begin
      $display("vu_tb: FAIL (%0d errors, stopped early)", errors);
      $fatal(1);
    end
  endtask

  // Core clock, edges on even picoseconds
  always #CORE_HALF clk_core = ~clk_core;

  // Register bus clock with a drifting half period. Its edges fall on odd picoseconds and every
  // reset edge on an even one, so a reset never lands on a register bus clock edge.
  int rbus_half = RBUS_HALF;
  int drift_step = 14;
  bit drift_on = 1;

  initial begin
    #1;
    forever begin
      #rbus_half clk_rbus = ~clk_rbus;
      if (clk_rbus && drift_on) begin
        rbus_half += drift_step;
        if (rbus_half > 1700 || rbus_half < 300) begin
          drift_step = -drift_step;
          rbus_half += 2 * drift_step;
        end
      end
    end
  end

  // Hold the register bus period, which takes effect from the next low phase
  task automatic hold_rbus_half(input int half);
    drift_on = 0;
    rbus_half = half;
    repeat (2) @(posedge clk_rbus);
  endtask

  // Edge times, and the last 32 register bus periods, initially the longest of the range
  time core_rise = 0, rbus_rise = 0;
  int  rbus_period [32];
  int  rbus_period_at = 0;

  initial foreach (rbus_period[i]) rbus_period[i] = 3400;

  always @(posedge clk_core) core_rise = $time;

  always @(posedge clk_rbus) begin
    if (rbus_rise != 0) begin
      rbus_period[rbus_period_at] = int'($time - rbus_rise);
      rbus_period_at = (rbus_period_at + 1) % 32;
    end
    rbus_rise = $time;
  end

  function automatic time status_age_limit();
    int longest;
    longest = 0;
    foreach (rbus_period[i]) if (rbus_period[i] > longest) longest = rbus_period[i];
    return STATUS_CORE_PERIODS * CORE_PERIOD + STATUS_RBUS_PERIODS * longest;
  endfunction

  // Distance from a time to the nearest core clock edge
  function automatic int core_edge_distance(input time t);
    int phase;
    phase = int'((t + CORE_HALF) % CORE_PERIOD);
    return phase < CORE_PERIOD - phase ? phase : CORE_PERIOD - phase;
  endfunction

  // Randomness
  integer rng = 1;

  function automatic int unsigned rand32();
    return $random(rng);
  endfunction

  function automatic int unsigned urand(input int unsigned range);
    return rand32() % range;
  endfunction

  // Stream source
  bit               stream_on = 0;
  int unsigned      vin_stall_pct = 25;
  logic [VIN_W-1:0] expected_beat [$];
  logic [DATA_W-1:0] expected_word [$];

  function automatic logic [VIN_W-1:0] make_beat();
    logic [3:0]        lane;
    logic [2:0]        op;
    logic [7:0]        addr;
    logic [DATA_W-1:0] operand;
    logic [VIN_W-1:0]  beat;
    int                pick;

    pick = urand(10);
    if (pick < 5)      lane = 4'hf;
    else if (pick < 9) lane = 4'(urand(LANES));
    else               lane = 4'(LANES + urand(15 - LANES));
    op      = 3'(urand(8));
    addr    = 8'(urand(POOL) * 13);
    operand = DATA_W'(rand32());
    beat    = {lane, op, addr, operand};

    // Fall back to a broadcast load where a word is not known yet
    if (!ref_model.readable(beat)) beat = {4'hf, OP_LOAD, addr, operand};
    return beat;
  endfunction

  // Directed beats go first, then broadcast loads of the word pool, then random beats
  logic [VIN_W-1:0] beat_queue [$];
  logic [7:0]       load_queue [$];

  function automatic logic [VIN_W-1:0] load_beat(input logic [7:0] addr);
    return {4'hf, OP_LOAD, addr, DATA_W'(rand32())};
  endfunction

  // Drive after each core edge and hold the beat until it is taken
  initial begin
    bit taken;
    forever begin
      @(posedge clk_core);
      taken = vin_valid && vin_ready;
      #1;
      if (taken) vin_valid = 0;
      if (!vin_valid && beat_queue.size() > 0) begin
        vin_data  = beat_queue.pop_front();
        vin_valid = 1;
      end else if (!vin_valid && load_queue.size() > 0) begin
        vin_data  = load_beat(load_queue.pop_front());
        vin_valid = 1;
      end else if (!vin_valid && stream_on && urand(100) >= vin_stall_pct) begin
        vin_data  = make_beat();
        vin_valid = 1;
      end
    end
  end

  // Sink with random back-pressure
  int unsigned vout_stall_pct = 30;

  initial begin
    forever begin
      @(posedge clk_core);
      #1 vout_ready <= urand(100) >= vout_stall_pct;
    end
  end

  // Reference STATUS words, each with the time from which the core holds it
  time         status_since [$];
  logic [31:0] status_value [$];

  function automatic logic [31:0] status_word();
    logic [31:0] word;
    word = '0;
    word[15:0]        = ref_model.ops_done;
    word[16 +: LANES] = ref_model.lane_en;
    return word;
  endfunction

  task automatic note_status();
    logic [31:0] word;
    word = status_word();
    if (status_value.size() == 0 || status_value[status_value.size() - 1] !== word) begin
      status_since.push_back($time);
      status_value.push_back(word);
    end
    while (status_since.size() > 1 && status_since[1] + 200000 < $time) begin
      void'(status_since.pop_front());
      void'(status_value.pop_front());
    end
  endtask

  // Check that the core held a word at some time from lo to hi
  function automatic bit status_held(input logic [31:0] word, input time lo, input time hi);
    for (int i = 0; i < status_value.size(); i++) begin
      if (status_since[i] > hi) break;
      if (status_value[i] === word && (i == status_value.size() - 1 || status_since[i + 1] > lo))
        return 1;
    end
    return 0;
  endfunction

  function automatic logic [31:0] status_at(input time t);
    status_at = 'x;
    for (int i = 0; i < status_value.size() && status_since[i] <= t; i++) status_at = status_value[i];
  endfunction

  // Crossing resets as the running domain sees them: edges of its clock since the other domain's
  // reset fell, the edge on which it must take it, and whether its port must stay shut
  int  rbus_reset_edge = -1, rbus_reset_take = CROSS_EDGES;
  int  core_reset_edge = -1, core_reset_take = CROSS_EDGES;
  bit  core_shut = 0, rbus_shut = 0;
  int  miss_next = -1;
  int unsigned window_beats = 0, window_pops = 0, window_requests = 0, window_cmds = 0;
  int unsigned took_beats = 0, took_requests = 0;
  bit          rbus_reset_on = 0, read_reset_due = 0;
  int unsigned core_takes = 0, rbus_takes = 0, late_core_takes = 0, late_rbus_takes = 0;
  time         core_fall = 0, status_floor = 0, window_floor = 0;
  time         last_pop_time = 0;

  // Last command write that the bus took, and the edge after a core reset that took it (0
  // outside that window)
  logic [17:0] bus_cmd_word = 'x;
  time         bus_cmd_time = 0;
  int          bus_cmd_edge = 0;

  // A command popped on the edge just before rst_core_n may be undone by the reset or left in
  // the FIFO, so it may be popped once more after the reset. A directed step can also allow one
  // command that a register bus reset met at the edge that takes it.
  logic [17:0] spare_cmd = 'x;
  bit          spare_ok = 0;
  int unsigned spare_pops = 0;

  // Results captured for a directed step
  bit                capture_on = 0;
  logic [DATA_W-1:0] captured [$];

  // Core-side monitor: beats, results, commands and the status count
  int unsigned core_edges = 0;
  logic [17:0] pending_cmd [$];
  logic [17:0] last_pop_cmd = 'x;
  logic [DATA_W-1:0] last_vout_data;
  bit last_vout_stalled = 0;
  bit last_vin_fire = 0;

  // Sample the divided clock away from the core edge, where it settles
  logic clk_div_before;

  always @(negedge clk_core) clk_div_before = dut.clk_div;

  always @(posedge clk_core) begin
    logic [DATA_W-1:0] exp_word;
    logic [VIN_W-1:0]  exp_beat;
    logic [17:0]       cmd, want;
    bit                clear;

    // Ports stay known
    if (checks_on && ^{vin_ready, vout_valid} === 1'bx)
      fail($sformatf("unknown vin_ready/vout_valid (%b %b)", vin_ready, vout_valid));

    if (rbus_reset_edge >= 0) rbus_reset_edge++;
    core_edges++;

    // Core reset closes the core ports
    if (!rst_core_n && vin_ready) fail("vin_ready high during core reset");
    if (!rst_core_n && vout_valid) fail("vout_valid high during core reset");

    // Once the core side has taken a register bus reset, vin_ready stays low until both sides
    // are up. Until it takes it, the core side keeps its own side of the FIFO.
    if (core_shut && rst_rbus_n && dut.u_core_xrst.xrst_n && dut.u_rbus_xrst.xrst_n) begin
      core_shut = 0;
      rbus_reset_on = 0;
    end
    if (core_shut && vin_ready)
      fail("vin_ready high after the core side took the register bus reset, before both sides are up");
    if (vin_ready && !(dut.u_cmd_fifo.rrst_n && (dut.u_cmd_fifo.wrst_n || rbus_reset_edge >= 0)))
      fail("vin_ready high before both sides of the command FIFO are out of reset");

    // The FIFO's read side is reset on the edge that takes a register bus reset, and by
    // nothing else
    if (read_reset_due && (dut.u_cmd_fifo.rrst_n !== 1'b0 || dut.u_cmd_fifo.rgray_rst_n !== 1'b0))
      fail($sformatf("command FIFO read side not reset on the edge that took the register bus reset (rrst_n %b, rgray_rst_n %b)",
                     dut.u_cmd_fifo.rrst_n, dut.u_cmd_fifo.rgray_rst_n));
    read_reset_due = 0;
    // The read side's reset comes from a synchronizer without a reset, so it is unknown until the
    // power-on request has passed it
    if (checks_on && !core_shut && (dut.u_cmd_fifo.rrst_n === 1'b0 || dut.u_cmd_fifo.rgray_rst_n === 1'b0 ||
        (core_edges > CROSS_EDGES && (dut.u_cmd_fifo.rrst_n !== 1'b1 || dut.u_cmd_fifo.rgray_rst_n !== 1'b1))))
      fail($sformatf("command FIFO read side in reset (rrst_n %b, rgray_rst_n %b) while the core side has taken no register bus reset",
                     dut.u_cmd_fifo.rrst_n, dut.u_cmd_fifo.rgray_rst_n));

    // Low-power mode takes a beat every second core cycle at most, in the
    // slot that ends on a rising edge of the divided clock
    if (lp_mode && vin_valid && vin_ready && last_vin_fire)
      fail("two beats in consecutive core cycles in low-power mode");
    if (lp_mode && vin_valid && vin_ready && clk_div_before !== 1'b0)
      fail("beat taken in low-power mode outside the slot before a divided clock edge");
    last_vin_fire = vin_valid && vin_ready;

    // Beat accepted
    if (vin_valid && vin_ready) begin
      ref_model.apply_beat(vin_data, exp_word);
      expected_beat.push_back(vin_data);
      expected_word.push_back(exp_word);
      beats_in++;
      if (rbus_reset_edge > 0) window_beats++;
    end

    // Result delivered
    clear = 0;
    if (vout_valid && vout_ready) begin
      if (expected_word.size() == 0) begin
        fail($sformatf("vout word %h with no beat outstanding", vout_data));
      end else begin
        exp_word = expected_word.pop_front();
        exp_beat = expected_beat.pop_front();
        if (vout_data !== exp_word)
          fail($sformatf("vout %h, expected %h for beat lane %h op %0d addr %h operand %h",
                         vout_data, exp_word, exp_beat[VIN_W-1 -: 4], exp_beat[VIN_W-5 -: 3],
                         exp_beat[DATA_W +: 8], exp_beat[DATA_W-1:0]));
      end
      beats_out++;
      if (capture_on) captured.push_back(vout_data);
    end

    // Held result must not change before it is taken
    if (last_vout_stalled && rst_core_n && !(vout_valid && vout_data === last_vout_data))
      fail("vout_valid or vout_data changed while stalled");
    last_vout_stalled = rst_core_n && vout_valid && !vout_ready;
    last_vout_data    = vout_data;

    // Command popped: it must be the oldest one written and not yet popped or lost, or the one
    // spare command allowed. Where the spare and the oldest are the same word, the oldest is
    // taken and the spare stays allowed for the next pop.
    if (dut.u_core.cmd_pop) begin
      cmd = dut.u_core.cmd_data;
      want = 'x;
      if (spare_ok && cmd === spare_cmd && !(pending_cmd.size() > 0 && pending_cmd[0] === cmd)) begin
        want = cmd;
        spare_ok = 0;
        spare_pops++;
        $display("%0t vu_tb: command %h popped again or as met by the reset, allowed", $time, cmd);
      end else begin
        if (spare_ok && cmd !== spare_cmd) spare_ok = 0;
        if (pending_cmd.size() == 0) begin
          fail($sformatf("command %h popped with none outstanding (stale FIFO entry)", cmd));
        end else begin
          want = pending_cmd.pop_front();
          if (cmd !== want) fail($sformatf("command %h popped, expected %h", cmd, want));
        end
      end
      cmds_popped++;
      last_pop_time = $time;
      last_pop_cmd  = cmd;
      if (rbus_reset_edge > 0) window_pops++;

      // Apply what the bus wrote, so a replayed entry also shows in the results
      if (want !== 'x) begin
        case (want[17:16])
          2'd0: ref_model.lane_en = want[LANES-1:0];
          2'd1: ref_model.shift   = want[SHIFT_W-1:0];
          2'd2: clear = 1;
          default: ;
        endcase
      end
    end

    // Done count, cleared in preference to counting
    if (clear) ref_model.ops_done = '0;
    else if (vout_valid && vout_ready) ref_model.ops_done++;
    note_status();

    // The core side takes the register bus reset on this edge: what it popped up to here is
    // executed, and the rest of the FIFO is lost
    if (rbus_reset_edge == rbus_reset_take) begin
      if (rst_core_n) begin
        $display("%0t vu_tb: core side took the register bus reset on edge %0d: %0d beats and %0d commands taken since, %0d commands lost",
                 $time, rbus_reset_take, window_beats, window_pops, pending_cmd.size());
        core_takes++;
        late_core_takes += rbus_reset_take > CROSS_EDGES;
      end
      cmds_lost += pending_cmd.size();
      pending_cmd.delete();
      spare_ok = 0;
      took_beats = window_beats;
      core_shut = 1;
      read_reset_due = rst_core_n;
      rbus_reset_edge = -1;
    end
  end

  // Register bus monitor
  logic       ctrl_model = 0;
  logic [7:0] read_addr [$];
  time        read_lo [$], read_hi [$];
  bit         read_last = 0;

  always @(posedge clk_rbus) begin
    time lo, hi, base;

    if (checks_on && ^{rbus_ready, rbus_rvalid} === 1'bx)
      fail($sformatf("unknown rbus_ready/rbus_rvalid (%b %b)", rbus_ready, rbus_rvalid));

    if (core_reset_edge >= 0) core_reset_edge++;

    // Register bus reset closes the bus
    if (!rst_rbus_n && rbus_ready) fail("rbus_ready high during register bus reset");
    if (!rst_rbus_n && rbus_rvalid) fail("rbus_rvalid high during register bus reset");

    // Once the register bus side has taken a core reset, rbus_ready stays low until both sides
    // are up
    if (rbus_shut && rst_core_n && dut.u_core_xrst.xrst_n && dut.u_rbus_xrst.xrst_n) rbus_shut = 0;
    if (rbus_shut && rbus_ready)
      fail("rbus_ready high after the register bus side took the core reset, before both sides are up");
    if (rbus_ready && !(dut.u_cmd_fifo.wrst_n && dut.u_cmd_fifo.rrst_n))
      fail("rbus_ready high before both sides of the command FIFO are out of reset");

    // Only a register bus reset resets the FIFO's write side
    if (checks_on && !rbus_reset_on && (dut.u_cmd_fifo.wrst_n !== 1'b1 || dut.u_cmd_fifo.wgray_rst_n !== 1'b1))
      fail($sformatf("command FIFO write side in reset (wrst_n %b, wgray_rst_n %b) with no register bus reset under way",
                     dut.u_cmd_fifo.wrst_n, dut.u_cmd_fifo.wgray_rst_n));

    // Read data, exactly one cycle after the request
    if (read_last && !rbus_rvalid) fail("no rbus_rvalid in the cycle after a read");
    read_last = rst_rbus_n && rbus_valid && rbus_ready && !rbus_write;
    if (rbus_rvalid) begin
      if (read_addr.size() == 0) fail("rbus_rvalid with no read outstanding");
      else check_read(read_addr.pop_front(), rbus_rdata, read_lo.pop_front(), read_hi.pop_front());
    end

    // Request accepted. A command written before this side takes a core reset stays in the FIFO
    // and runs after the reset, and a read then returns the last word from before the reset.
    if (rbus_valid && rbus_ready) begin
      if (core_reset_edge > 0) window_requests++;
      if (rbus_write) begin
        if (rbus_addr[7:2] == 6'b000100) begin
          pending_cmd.push_back({rbus_addr[1:0], rbus_wdata[15:0]});
          cmds_written++;
          bus_cmd_word = {rbus_addr[1:0], rbus_wdata[15:0]};
          bus_cmd_time = $time;
          bus_cmd_edge = core_reset_edge > 0 ? core_reset_edge : 0;
          if (core_reset_edge > 0) window_cmds++;
        end
        if (rbus_addr == ADDR_CTRL) ctrl_model <= rbus_wdata[0];
      end else begin
        // Bound the STATUS word: within the age limit and after the last core reset, or before
        // the core reset that this side has yet to take
        if (core_reset_edge > 0) begin
          base = core_fall;
          hi   = core_fall - 1;
          lo   = window_floor;
        end else begin
          base = $time;
          hi   = $time;
          lo   = status_floor;
        end
        if (base > status_age_limit() && base - status_age_limit() > lo) lo = base - status_age_limit();
        read_addr.push_back(rbus_addr);
        read_lo.push_back(lo);
        read_hi.push_back(hi);
      end
    end

    // The register bus side takes the core reset on this edge
    if (core_reset_edge == core_reset_take) begin
      if (rst_rbus_n) begin
        $display("%0t vu_tb: register bus side took the core reset on edge %0d: %0d requests taken since, %0d of them commands kept",
                 $time, core_reset_take, window_requests, window_cmds);
        rbus_takes++;
        late_rbus_takes += core_reset_take > CROSS_EDGES;
      end
      took_requests = window_requests;
      rbus_shut = 1;
      core_reset_edge = -1;
    end
  end

  task automatic check_read(input logic [7:0] addr, input logic [31:0] data, input time lo,
                            input time hi);
    reads_checked++;
    case (addr)
      ADDR_CONFIG:
        if (data !== CONFIG_WORD) fail($sformatf("CONFIG read %h, expected %h", data, CONFIG_WORD));
      ADDR_CTRL:
        if (data !== {31'd0, ctrl_model}) fail($sformatf("CTRL read %h, expected %h", data, ctrl_model));
      ADDR_STATUS: begin
        status_reads++;
        if (^data === 1'bx)
          fail($sformatf("STATUS read %h has unknown bits", data));
        else if (!status_held(data, lo, hi))
          fail($sformatf("STATUS read %h, but the core held no such word from %0t to %0t (%h at the end)",
                         data, lo, hi, status_at(hi)));
      end
      default:
        if (data !== '0) fail($sformatf("read of unmapped %h returned %h", addr, data));
    endcase
  endtask

  // Register bus master
  bit rbus_main_wants = 0, rbus_bg_busy = 0, rbus_bg_on = 0;

  // One access: hold the request until it is taken. A read returns without
  // data if a register bus reset drops its response.
  task automatic rbus_access(input logic write, input logic [7:0] addr, input logic [31:0] data,
                             output logic [31:0] rdata, output bit done);
    done = 0;
    rdata = 'x;
    rbus_valid <= 1;
    rbus_write <= write;
    rbus_addr  <= addr;
    rbus_wdata <= data;
    forever begin
      @(posedge clk_rbus);
      if (rbus_valid && rbus_ready) break;
    end
    #1 rbus_valid <= 0;
    if (!write) begin
      @(posedge clk_rbus);
      if (!rbus_rvalid) return;
      rdata = rbus_rdata;
    end
    done = 1;
  endtask

  task automatic rbus_take();
    rbus_main_wants = 1;
    wait (!rbus_bg_busy);
  endtask

  task automatic rbus_write_reg(input logic [7:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    bit          done;
    rbus_take();
    @(posedge clk_rbus);
    #1 rbus_access(1, addr, data, unused, done);
    rbus_main_wants = 0;
  endtask

  task automatic rbus_read_reg(input logic [7:0] addr, output logic [31:0] data);
    bit done;
    rbus_take();
    @(posedge clk_rbus);
    #1 rbus_access(0, addr, '0, data, done);
    rbus_main_wants = 0;
  endtask

  // Background traffic: reads, and command writes of the current settings
  initial begin
    logic [31:0] rdata;
    logic [7:0]  addr;
    logic [31:0] data;
    bit          write, done;
    forever begin
      @(posedge clk_rbus);
      if (rbus_bg_on && !rbus_main_wants && urand(100) < 40) begin
        rbus_bg_busy = 1;
        case (urand(8))
          0: begin write = 0; addr = ADDR_CONFIG; end
          1: begin write = 0; addr = ADDR_CTRL; end
          2, 3: begin write = 0; addr = ADDR_STATUS; end
          4: begin write = 0; addr = 8'(8'h20 + urand(8'h40)); end
          5: begin write = 1; addr = ADDR_CMD_SPARE; end
          6: begin write = 1; addr = ADDR_SHIFT; end
          default: begin write = 1; addr = ADDR_LANE_EN; end
        endcase
        data = rand32();
        if (addr == ADDR_SHIFT)   data[15:0] = 16'(ref_model.shift);
        if (addr == ADDR_LANE_EN) data[15:0] = 16'(ref_model.lane_en);
        #1 rbus_access(write, addr, data, rdata, done);
        rbus_bg_busy = 0;
      end
    end
  end

  // Resets

  // Hold the first synchronizer stage of the other domain's crossing reset at its old value
  // for one edge, as a metastable stage may resolve. That side then takes the reset on its
  // fourth edge. Directed steps choose with miss_next, otherwise it is random.
  function automatic bit pick_miss();
    bit miss;
    miss = miss_next >= 0 ? miss_next != 0 : urand(2) != 0;
    miss_next = -1;
    return miss;
  endfunction

  task automatic hold_first_stage(input bit core_side);
    if (core_side) begin
      force dut.u_core_xrst.rst_meta_q = 1'b1;
      @(posedge clk_core);
      #1 release dut.u_core_xrst.rst_meta_q;
    end else begin
      force dut.u_rbus_xrst.rst_meta_q = 1'b1;
      @(posedge clk_rbus);
      #1 release dut.u_rbus_xrst.rst_meta_q;
    end
  endtask

  // Offer a load across a core reset, since the held beat may read a forgotten word
  bit offer_across_reset = 1;

  // Core reset: the core drops what it held, and the FIFO keeps its commands for after the
  // reset. The register bus keeps working until its side takes the reset.
  always @(negedge rst_core_n) begin
    logic [VIN_W-1:0] beat;
    int lost;
    bit miss;
    lost = 0;
    while (expected_beat.size() > 0) begin
      beat = expected_beat.pop_front();
      void'(expected_word.pop_front());
      ref_model.forget(beat);
      lost++;
    end
    ref_model.core_reset();
    note_status();

    if (offer_across_reset) begin
      vin_data  = load_beat(8'(urand(POOL) * 13));
      vin_valid = 1;
    end

    $display("%0t vu_tb: core reset drops %0d beats, keeps %0d commands", $time, lost, pending_cmd.size());
    last_vout_stalled = 0;

    // Allow the command popped on the nearest edge to run again after the reset
    if (last_pop_time == core_rise && $time - core_rise < CORE_HALF && last_pop_cmd !== 'x) begin
      spare_cmd = last_pop_cmd;
      spare_ok  = 1;
    end

    // STATUS from here on must show a word from after the reset
    core_fall    = $time;
    window_floor = status_floor;
    status_floor = $time;

    // Count the register bus edges until its side takes the reset
    miss = pick_miss();
    if (miss && rst_rbus_n === 1'b1 && dut.u_rbus_xrst.rst_meta_q === 1'b1) begin
      fork
        hold_first_stage(1'b0);
      join_none
    end else begin
      miss = 0;
    end
    core_reset_edge = 0;
    core_reset_take = CROSS_EDGES + miss;
    window_requests = 0;
    window_cmds     = 0;

    #1;
    if (vin_ready !== 1'b0 || vout_valid !== 1'b0)
      fail($sformatf("vin_ready %b, vout_valid %b just after rst_core_n fell", vin_ready, vout_valid));
  end

  // Register bus reset: reads not yet answered and the control register. The core keeps
  // popping commands until its side takes the reset.
  always @(negedge rst_rbus_n) begin
    bit miss;
    $display("%0t vu_tb: register bus reset with %0d commands waiting, drops %0d reads",
             $time, pending_cmd.size(), read_addr.size());
    read_addr.delete();
    read_lo.delete();
    read_hi.delete();
    read_last = 0;
    ctrl_model <= 0;
    rbus_reset_on = 1;

    // Count the core edges until its side takes the reset
    miss = pick_miss();
    if (miss && rst_core_n === 1'b1 && dut.u_core_xrst.rst_meta_q === 1'b1) begin
      fork
        hold_first_stage(1'b1);
      join_none
    end else begin
      miss = 0;
    end
    rbus_reset_edge = 0;
    rbus_reset_take = CROSS_EDGES + miss;
    window_beats    = 0;
    window_pops     = 0;

    #1;
    if (rbus_ready !== 1'b0 || rbus_rvalid !== 1'b0)
      fail($sformatf("rbus_ready %b, rbus_rvalid %b just after rst_rbus_n fell", rbus_ready, rbus_rvalid));
    if (dut.u_cmd_fifo.wrst_n !== 1'b0)
      fail($sformatf("command FIFO write side not in reset just after rst_rbus_n fell (wrst_n %b)",
                     dut.u_cmd_fifo.wrst_n));
  end

  // The write pointer is reset only while the read side is, so that the core never sees it
  // move back
  always @(negedge dut.u_cmd_fifo.wgray_rst_n) begin
    if (checks_on && dut.u_cmd_fifo.rrst_n !== 1'b0)
      fail($sformatf("wgray_q reset while the command FIFO read side is out of reset (rrst_n %b)",
                     dut.u_cmd_fifo.rrst_n));
  end

  // Reset-domain crossings. While a domain is out of reset, the inputs of its registers that
  // only its own reset clears change on its own clock edges. A change between edges can only
  // come from the other domain's reset, and in silicon each flip-flop would resolve it on its
  // own, so one within the setup window makes those registers unknown here. The testbench's
  // own inputs are not watched, since it drives them between edges.
  wire             watch_vin_ready = dut.u_core.vin_ready;
  wire             watch_confirmed = dut.u_core.confirmed;
  wire             watch_halt      = dut.u_core.halt;
  wire             watch_cmd_valid = dut.u_core.cmd_valid;
  wire             watch_cmd_pop   = dut.u_core.cmd_pop;
  wire [CMD_W-1:0] watch_cmd_word  = dut.u_core.cmd_pop ? dut.u_core.cmd_data : '0;
  wire [31:0]      watch_status    = dut.u_status_hs.dst_data;

  // With +rdc_observe a change is still an error, but leaves the registers known, so that the
  // other checks of a failing run stay meaningful
  bit          rdc_observe = 0;
  time         core_async_at = 0, rbus_async_at = 0;
  bit [7:0]    core_async = '0, rbus_async = '0;
  string       watch_name [8] = '{"vin_ready", "confirmed", "halt", "cmd_valid", "cmd_pop",
                                  "cmd_data at a pop", "rbus_ready", "STATUS read data"};
  int unsigned rdc_changes = 0, rdc_unknown = 0;

  task automatic async_change(input int index);
    if (!checks_on) return;
    if (index < 6 && rst_core_n === 1'b1 && dut.u_core.rst_n === 1'b1 && $time != core_rise) begin
      core_async[index] = 1'b1;
      core_async_at = $time;
    end
    if (index >= 6 && rst_rbus_n === 1'b1 && dut.u_rbus.rst_n === 1'b1 && $time != rbus_rise) begin
      rbus_async[index] = 1'b1;
      rbus_async_at = $time;
    end
  endtask

  function automatic string changed_names(input bit [7:0] mask);
    changed_names = "";
    for (int i = 0; i < 8; i++) begin
      if (mask[i] && changed_names == "") changed_names = watch_name[i];
      else if (mask[i])                   changed_names = {changed_names, ", ", watch_name[i]};
    end
  endfunction

  always @(watch_vin_ready) async_change(0);
  always @(watch_confirmed) async_change(1);
  always @(watch_halt)      async_change(2);
  always @(watch_cmd_valid) async_change(3);
  always @(watch_cmd_pop)   async_change(4);
  always @(watch_cmd_word)  async_change(5);
  always @(rbus_ready)      async_change(6);
  always @(watch_status)    async_change(7);

  always @(posedge clk_core) begin
    if (core_async != '0 && rst_core_n === 1'b1 && dut.u_core.rst_n === 1'b1) begin
      fail($sformatf("%s changed %0d ps before a clk_core edge with the core domain out of reset",
                     changed_names(core_async), $time - core_async_at));
      core_async = '0;
      rdc_changes++;
      if ($time - core_async_at < SETUP_WINDOW) begin
        rdc_unknown++;
        if (!rdc_observe) begin
          #1;
          force dut.u_core.outstanding_q = 'x;
          force dut.u_core.flight_q      = 'x;
          force dut.u_core.iss_valid_q   = 'x;
          force dut.u_core.lane_en_q     = 'x;
          force dut.u_core.shift_q       = 'x;
          force dut.u_core.ops_done_q    = 'x;
          #1;
          release dut.u_core.outstanding_q;
          release dut.u_core.flight_q;
          release dut.u_core.iss_valid_q;
          release dut.u_core.lane_en_q;
          release dut.u_core.shift_q;
          release dut.u_core.ops_done_q;
        end
      end
    end else begin
      core_async = '0;
    end
  end

  always @(posedge clk_rbus) begin
    if (rbus_async != '0 && rst_rbus_n === 1'b1 && dut.u_rbus.rst_n === 1'b1) begin
      fail($sformatf("%s changed %0d ps before a clk_rbus edge with the register bus domain out of reset",
                     changed_names(rbus_async), $time - rbus_async_at));
      rbus_async = '0;
      rdc_changes++;
      if ($time - rbus_async_at < SETUP_WINDOW) begin
        rdc_unknown++;
        if (!rdc_observe) begin
          #1;
          force dut.u_rbus.ctrl_q   = 1'bx;
          force dut.u_rbus.rvalid_q = 1'bx;
          force dut.u_rbus.rdata_q  = 'x;
          #1;
          release dut.u_rbus.ctrl_q;
          release dut.u_rbus.rvalid_q;
          release dut.u_rbus.rdata_q;
        end
      end
    end else begin
      rbus_async = '0;
    end
  end

  // Move a reset edge to an even picosecond at least 20 ps from any core clock edge
  task automatic clear_of_edges();
    if ($time % 2) #1;
    while (core_edge_distance($time) < 20) #2;
  endtask

  // Wait a number of core cycles and move off the edge
  task automatic core_cycles(input int n);
    repeat (n) @(posedge clk_core);
    #250;
  endtask

  // Hold a reset for a random time, asserted anywhere in the core cycle, and if asked at least
  // until the other side has taken it
  task automatic pulse_reset(input bit core, input int cycles, input bit until_taken);
    #(2 * urand(CORE_HALF));
    clear_of_edges();
    if (core) rst_core_n = 0;
    else      rst_rbus_n = 0;
    if (core) repeat (cycles) @(posedge clk_core);
    else      repeat (cycles) @(posedge clk_rbus);
    if (until_taken) wait ((core ? core_reset_edge : rbus_reset_edge) < 0);
    #(2 + 2 * urand(150));
    clear_of_edges();
    if (core) rst_core_n = 1;
    else      rst_rbus_n = 1;
  endtask

  // Request on the port behind a reset at the first edge after it ends
  task automatic first_cycle_write();
    @(posedge clk_rbus);
    if (rbus_valid && rbus_ready) begin
      first_cycle_accepted++;
      $display("%0t vu_tb: first register bus cycle after reset accepted", $time);
    end else begin
      first_cycle_refused++;
      $display("%0t vu_tb: first register bus cycle after reset refused", $time);
    end
    if (!(rbus_valid && rbus_ready)) begin
      forever begin
        @(posedge clk_rbus);
        if (rbus_ready) break;
      end
    end
    #1 rbus_valid <= 0;
  endtask

  task automatic first_cycle_beat();
    @(posedge clk_core);
    if (vin_valid && vin_ready) begin
      first_cycle_accepted++;
      $display("%0t vu_tb: first core cycle after reset accepted a beat", $time);
    end else begin
      first_cycle_refused++;
      $display("%0t vu_tb: first core cycle after reset refused", $time);
    end
  endtask

  // Checks at quiet points

  // Stop the stream and the background bus traffic, and let both drain
  task automatic drain(input string where);
    int timeout;
    stream_on = 0;
    rbus_bg_on = 0;
    wait (!rbus_bg_busy);
    timeout = 0;
    while ((vin_valid || beat_queue.size() > 0 || expected_word.size() > 0 || pending_cmd.size() > 0)
           && timeout < 4000) begin
      @(posedge clk_core);
      timeout++;
    end
    if (timeout >= 4000) begin
      fail($sformatf("%s: no drain (vin_valid %b, %0d results, %0d commands outstanding)",
                     where, vin_valid, expected_word.size(), pending_cmd.size()));

      // Count the commands that never ran as lost, so that later steps start from a model that
      // matches the FIFO
      cmds_lost += pending_cmd.size();
      pending_cmd.delete();
    end
    core_cycles(4);
  endtask

  // Poll STATUS until it shows the model's enables and count
  task automatic check_status(input string where);
    logic [31:0] data, want;
    int tries;
    tries = 0;
    do begin
      rbus_read_reg(ADDR_STATUS, data);
      want = status_word();
      tries++;
    end while (data !== want && tries < 40);
    if (data !== want) fail($sformatf("%s: STATUS %h, expected %h", where, data, want));
    else $display("%0t vu_tb: %s: STATUS %h as expected", $time, where, data);
  endtask

  // STATUS reads offered from the release of a reset and held: the first is taken as soon as
  // rbus_ready is high, the rest back to back. Each is checked against the reference by the
  // monitor, and against want as well where nothing runs.
  logic [31:0] got [$];

  task automatic status_burst(input string where, input int count, input bit exact,
                              input logic [31:0] want);
    int  refused, taken, edges;
    bit  last_taken;
    refused = 0;
    taken = 0;
    edges = 0;
    last_taken = 0;
    got.delete();
    rbus_valid = 1;
    rbus_write = 0;
    rbus_addr  = ADDR_STATUS;
    rbus_wdata = '0;
    while (got.size() < count && edges < 2000) begin
      @(posedge clk_rbus);
      edges++;
      if (last_taken && rbus_rvalid) got.push_back(rbus_rdata);
      last_taken = rbus_valid && rbus_ready;
      if (last_taken) begin
        taken++;
        if (taken == count) #1 rbus_valid = 0;
      end else if (rbus_valid && taken == 0) begin
        refused++;
      end else if (rbus_valid) begin
        fail($sformatf("%s: STATUS read %0d refused after %0d back to back", where, taken + 1, taken));
      end
    end
    rbus_valid = 0;
    if (refused > 0) first_cycle_refused++;
    else             first_cycle_accepted++;
    if (got.size() < count) begin
      fail($sformatf("%s: %0d of %0d STATUS reads answered", where, got.size(), count));
    end else if (exact) begin
      for (int i = 0; i < count; i++)
        if (got[i] !== want) fail($sformatf("%s: STATUS read %0d returned %h, expected %h", where, i + 1, got[i], want));
    end
    if (got.size() > 0)
      $display("%0t vu_tb: %s: STATUS after %0d refused cycles: %h, last %h", $time, where, refused,
               got[0], got[got.size() - 1]);
  endtask

  // Count lane clock edges against core clock edges
  int unsigned lane_edge_count = 0, gated_edge_count = 0;

  always @(posedge dut.clk_lane) lane_edge_count++;
  always @(posedge dut.gen_lane[0].clk_gated) gated_edge_count++;

  task automatic check_lane_rate(input string where);
    int core_edges, lane_edges, gated_edges;
    core_edges = 200;
    @(negedge clk_core);
    lane_edges = lane_edge_count;
    gated_edges = gated_edge_count;
    repeat (core_edges) @(negedge clk_core);
    lane_edges = lane_edge_count - lane_edges;
    gated_edges = gated_edge_count - gated_edges;
    if (lane_edges != (lp_mode ? 100 : 200))
      fail($sformatf("%s: %0d lane clock edges in %0d core cycles", where, lane_edges, core_edges));
    else
      $display("%0t vu_tb: %s: lane clock %0d edges in %0d core cycles, lane 0 %0d", $time, where,
               lane_edges, core_edges, gated_edges);
  endtask

  // Sequence
  task automatic load_pool();
    int timeout;
    for (int a = 0; a < POOL; a++) load_queue.push_back(8'(a * 13));
    timeout = 0;
    while ((load_queue.size() > 0 || vin_valid) && timeout < 2000) begin
      @(posedge clk_core);
      timeout++;
    end
    if (timeout >= 2000) fail("word pool load did not finish");
    core_cycles(1);
  endtask

  task automatic full_reset(input bit lp);
    core_cycles(0);
    clear_of_edges();
    rst_core_n = 0;
    rst_rbus_n = 0;
    lp_mode = lp;
    core_cycles(5);
    clear_of_edges();
    if (urand(2)) begin
      rst_rbus_n = 1;
      core_cycles(1 + urand(4));
      clear_of_edges();
      rst_core_n = 1;
    end else begin
      rst_core_n = 1;
      core_cycles(1 + urand(4));
      clear_of_edges();
      rst_rbus_n = 1;
    end
    core_cycles(2);
  endtask

  task automatic run_traffic(input string where, input int beats);
    int target;
    target = beats_out + beats * scale;
    stream_on  = 1;
    rbus_bg_on = 1;
    while (beats_out < target) @(posedge clk_core);
    $display("%0t vu_tb: %s: %0d beats done, rbus half period %0d ps", $time, where, beats_out,
             rbus_half);
  endtask

  // Both pointers at 5 with older commands left in every slot, then one
  // domain's reset alone while the stream runs
  task automatic fifo_at_five(input bit core, input string where);
    rbus_bg_on = 0;
    drain({where, " before"});
    full_reset(lp_mode);
    load_pool();

    // Fill all eight slots; slots 5 to 7 would be harmful if replayed
    for (int i = 0; i < 5; i++) rbus_write_reg(ADDR_COUNT_CLEAR, 32'(i));
    rbus_write_reg(ADDR_SHIFT, 32'd5);
    rbus_write_reg(ADDR_LANE_EN, 32'd1);
    rbus_write_reg(ADDR_SHIFT, 32'd2);
    drain({where, " slots filled"});

    // Reset both: pointers go to zero and the slots keep their words
    full_reset(lp_mode);
    rbus_write_reg(ADDR_SHIFT, 32'd3);
    rbus_write_reg(ADDR_LANE_EN, 32'd2);
    rbus_write_reg(ADDR_COUNT_CLEAR, 32'd0);
    rbus_write_reg(ADDR_LANE_EN, 32'd3);
    rbus_write_reg(ADDR_SHIFT, 32'd0);
    drain({where, " five written"});
    if (dut.u_cmd_fifo.wbin !== 4'd5 || dut.u_cmd_fifo.rbin !== 4'd5)
      fail($sformatf("%s: pointers at %0d and %0d, expected 5", where,
                     dut.u_cmd_fifo.wbin, dut.u_cmd_fifo.rbin));
    else
      $display("%0t vu_tb: %s: both FIFO pointers at 5", $time, where);

    // One reset alone with a write held across it
    run_traffic({where, " before reset"}, 20);
    rbus_take();
    rbus_valid <= 1;
    rbus_write <= 1;
    rbus_addr  <= ADDR_COUNT_CLEAR;
    rbus_wdata <= 32'h5a5a;
    pulse_reset(core, 3 + urand(4), 0);
    fork
      if (core) first_cycle_beat();
      first_cycle_write();
    join
    rbus_main_wants = 0;
    run_traffic({where, " after reset"}, 60);
    drain({where, " after"});
    check_status({where, " after"});
    if (dut.u_cmd_fifo.rbin !== dut.u_cmd_fifo.wbin)
      fail($sformatf("%s: FIFO pointers differ after drain (%0d, %0d)", where,
                     dut.u_cmd_fifo.wbin, dut.u_cmd_fifo.rbin));
  endtask

  // Mid-traffic reset of one domain and an access at the first edge after it
  task automatic reset_alone(input bit core, input string where);
    run_traffic({where, " before"}, 40);
    rbus_take();
    rbus_valid <= 1;
    rbus_write <= 1;
    rbus_addr  <= core ? ADDR_COUNT_CLEAR : ADDR_SHIFT;
    rbus_wdata <= core ? 32'h1234 : 32'(ref_model.shift);
    pulse_reset(core, 3 + urand(8), 0);
    fork
      if (core) first_cycle_beat();
      first_cycle_write();
    join
    rbus_main_wants = 0;
    run_traffic({where, " after"}, 60);
  endtask

  // One reset alone, quiet or in mid-traffic, then STATUS read from the release on
  task automatic status_after_reset(input bit core, input bit in_traffic, input string where);
    if (in_traffic) begin
      run_traffic({where, " before"}, 20);
    end else begin
      drain({where, " before"});
      offer_across_reset = 0;
    end
    rbus_take();

    // Hold the reset until the other side has taken it, so that the bus has closed before the
    // reads are offered
    pulse_reset(core, 3 + urand(6), 1);
    status_burst(where, 6, !in_traffic, status_word());
    rbus_main_wants = 0;
    offer_across_reset = 1;
    if (in_traffic) run_traffic({where, " after"}, 20);
  endtask

  // Resets of either domain at random points, with reconfiguration between
  task automatic reset_storm(input string where, input int count);
    bit core;
    for (int i = 0; i < count; i++) begin
      core = urand(2);
      reset_alone(core, $sformatf("%s %0d %s", where, i, core ? "core" : "rbus"));
      if (urand(2)) rbus_write_reg(ADDR_LANE_EN, 32'(urand(1 << LANES)));
      if (urand(2)) rbus_write_reg(ADDR_SHIFT, 32'(urand(DATA_W)));
    end
    rbus_write_reg(ADDR_LANE_EN, '1);
    drain(where);
    check_status(where);
  endtask

  // Change enables and shift through the FIFO while the stream runs
  task automatic reconfigure(input string where);
    for (int i = 0; i < 6; i++) begin
      run_traffic(where, 15);
      case (urand(3))
        0: rbus_write_reg(ADDR_LANE_EN, 32'(urand(1 << LANES)));
        1: rbus_write_reg(ADDR_SHIFT, 32'(urand(DATA_W)));
        default: rbus_write_reg(ADDR_COUNT_CLEAR, '0);
      endcase
    end
    rbus_write_reg(ADDR_LANE_EN, '1);
    drain(where);
    check_status(where);
  endtask

  // Halt holds off the stream
  task automatic halt_test(input string where);
    int taken;
    logic [31:0] data;
    stream_on = 1;
    rbus_write_reg(ADDR_CTRL, 32'd1);
    rbus_read_reg(ADDR_CTRL, data);
    core_cycles(8);
    taken = beats_in;
    core_cycles(100);
    if (beats_in != taken) fail($sformatf("%s: %0d beats taken while halted", where, beats_in - taken));
    rbus_write_reg(ADDR_CTRL, 32'd0);
    run_traffic({where, " released"}, 20);
  endtask

  // Directed steps, each from a quiet point with every result taken at once

  task automatic quiet(input string where);
    drain(where);
    vout_stall_pct = 0;
    offer_across_reset = 0;
  endtask

  // Release a reset a few register bus cycles on
  task automatic release_later(input bit core);
    repeat (4) @(posedge clk_rbus);
    #2;
    clear_of_edges();
    if (core) rst_core_n = 1;
    else      rst_rbus_n = 1;
  endtask

  // STATUS after each reset alone: 16 beats to lanes that do not exist, every result taken, then
  // rst_rbus_n for about 11 ns and a STATUS read from the release on, then the same for
  // rst_core_n. The register bus runs at about 2200 ps.
  task automatic status_directed();
    logic [31:0] want;
    quiet("STATUS directed");
    hold_rbus_half(1100);
    full_reset(0);
    for (int i = 0; i < 16; i++)
      beat_queue.push_back({4'(12 + i % 3), OP_ADD, 8'(i * 13), DATA_W'(rand32())});
    drain("STATUS directed, 16 beats");
    want = status_word();
    if (want[15:0] != 16'd16) fail($sformatf("STATUS directed: reference count %0d, expected 16", want[15:0]));

    rbus_take();
    clear_of_edges();
    rst_rbus_n = 0;
    #11000;
    clear_of_edges();
    rst_rbus_n = 1;
    status_burst("STATUS directed, after rst_rbus_n", 6, 1, want);
    rbus_main_wants = 0;
    core_cycles(10);

    rbus_take();
    clear_of_edges();
    rst_core_n = 0;
    #11000;
    clear_of_edges();
    rst_core_n = 1;
    want = status_word();
    status_burst("STATUS directed, after rst_core_n", 6, 1, want);
    rbus_main_wants = 0;
    drift_on = 1;
  endtask

  // Case A: rst_rbus_n falls just before or after a core edge while beats stream in. The core
  // takes a beat on each of the first two edges after it, and on none after them.
  task automatic case_a(input int offset, input bit miss);
    string where;
    int    waited;
    where = $sformatf("case A, rst_rbus_n %0d ps from a beat", offset);
    quiet(where);
    for (int a = 0; a < 8; a++) beat_queue.push_back(load_beat(8'(a * 13)));

    // Wait for the first beat, then drop the reset near the next edge
    waited = 0;
    do begin
      @(posedge clk_core);
      waited++;
    end while (!(vin_valid && vin_ready) && waited < 100);
    if (waited >= 100) fail({where, ": no beat taken"});
    miss_next = miss;
    #(CORE_PERIOD + offset) rst_rbus_n = 0;
    #1 wait (rbus_reset_edge < 0);
    if (took_beats != FLAG_EDGES)
      fail($sformatf("%s: beats taken on %0d of the %0d clk_core edges up to the one on which the core side took the reset, expected on the first %0d",
                     where, took_beats, rbus_reset_take, FLAG_EDGES));
    else
      $display("%0t vu_tb: %s: %0d beats taken on the edges after it, as expected", $time, where, took_beats);
    release_later(0);
    drain(where);
    check_status(where);
  endtask

  // Case B: rst_rbus_n falls just before or after the core edge that pops a LANE_EN or SHIFT,
  // which must be executed either way
  task automatic case_b(input int offset, input bit shift_cmd, input bit miss);
    string       where, name;
    logic [31:0] value;
    time         pop_edge;
    int          waited;
    if (shift_cmd) name = "SHIFT";
    else           name = "LANE_EN";
    where = $sformatf("case B, rst_rbus_n %0d ps from a %s pop", offset, name);
    quiet(where);
    if (shift_cmd) value = 32'((ref_model.shift + 1 + urand(DATA_W - 1)) % DATA_W);
    else           value = 32'((ref_model.lane_en + 1 + urand((1 << LANES) - 1)) % (1 << LANES));
    fork
      rbus_write_reg(shift_cmd ? ADDR_SHIFT : ADDR_LANE_EN, value);
    join_none

    // Find the cycle that ends in the pop
    waited = 0;
    do begin
      @(negedge clk_core);
      waited++;
    end while (dut.u_core.cmd_pop !== 1'b1 && waited < 200);
    if (waited >= 200) fail({where, ": command never reached the FIFO head"});
    pop_edge = $time + CORE_HALF;
    miss_next = miss;
    #(CORE_HALF + offset) rst_rbus_n = 0;
    #1 wait (rbus_reset_edge < 0);
    if (last_pop_time != pop_edge)
      fail($sformatf("%s: not popped on the clk_core edge at %0t", where, pop_edge));
    release_later(0);
    drain(where);
    check_status(where);
    if (shift_cmd) begin
      vout_stall_pct = 30;
      run_traffic(where, 10);
      drain(where);
    end
  endtask

  // Case C: rst_core_n falls just before or after a register bus edge with a request offered
  // and held. The bus takes it on each of the first two edges after it and on none after them.
  // A read returns its data, a CTRL write is kept and a command write runs after the reset.
  task automatic case_c(input int offset, input int kind, input bit miss);
    string       where, name;
    logic [7:0]  addr;
    logic        write;
    logic [31:0] data;
    bit          found;
    case (kind)
      0: begin name = "STATUS read"; write = 0; addr = ADDR_STATUS; data = '0; end
      1: begin name = "CTRL write"; write = 1; addr = ADDR_CTRL; data = 32'd1; end
      2: begin name = "CONFIG read"; write = 0; addr = ADDR_CONFIG; data = '0; end
      default: begin name = "LANE_EN write"; write = 1; addr = ADDR_LANE_EN; data = 32'd1; end
    endcase
    where = $sformatf("case C, rst_core_n %0d ps from a %s", offset, name);
    quiet(where);
    rbus_take();

    // Find a register bus edge whose reset time is clear of core edges, and offer the request
    found = 0;
    for (int tries = 0; tries < 100 && !found; tries++) begin
      @(negedge clk_rbus);
      found = core_edge_distance($time + rbus_half + offset) >= 30;
    end
    if (!found) fail({where, ": no register bus edge clear of the core clock"});
    rbus_valid = 1;
    rbus_write = write;
    rbus_addr  = addr;
    rbus_wdata = data;
    miss_next = miss;
    #(rbus_half + offset) rst_core_n = 0;
    #1 wait (core_reset_edge < 0);
    @(posedge clk_rbus);
    #1 rbus_valid = 0;
    rbus_main_wants = 0;
    if (took_requests != FLAG_EDGES)
      fail($sformatf("%s: taken on %0d of the %0d clk_rbus edges up to the one on which the register bus side took the reset, expected on the first %0d",
                     where, took_requests, core_reset_take, FLAG_EDGES));
    else
      $display("%0t vu_tb: %s: %0d requests taken on the edges after it, as expected", $time, where,
               took_requests);
    release_later(1);
    if (kind == 3) drain(where);
    check_status(where);

    // LANE_EN runs after the reset, so the core's enables follow the write
    if (kind == 3 && took_requests > 0 && ref_model.lane_en !== LANES'(1))
      fail($sformatf("%s: LANE_EN write not executed after the reset, lane enables %h", where,
                     ref_model.lane_en));

    // CTRL keeps what was written before the register bus side took the reset
    if (kind == 1) begin
      rbus_read_reg(ADDR_CTRL, data);
      if (took_requests > 0 && data !== 32'd1)
        fail($sformatf("%s: CTRL %h after the core reset, expected 1", where, data));
      rbus_write_reg(ADDR_CTRL, 32'd0);
    end
  endtask

  // Check that a LANE_EN write has run: STATUS shows its enables, a load to each lane gives its
  // operand where the lane is enabled and 0 where it is not, and a broadcast load of 1 gives the
  // number of enabled lanes. SHIFT is 0 after the core reset.
  task automatic check_lane_write(input string where, input logic [LANES-1:0] lanes);
    logic [31:0]       data;
    logic [DATA_W-1:0] want [LANES + 1];
    int                tries, waited, mismatches;

    drain(where);
    tries = 0;
    do begin
      rbus_read_reg(ADDR_STATUS, data);
      tries++;
    end while (data[16 +: LANES] !== lanes && tries < 40);
    if (data[16 +: LANES] !== lanes)
      fail($sformatf("%s: STATUS %h after the reset, lane enables %h, expected %h as written",
                     where, data, data[16 +: LANES], lanes));
    else
      $display("%0t vu_tb: %s: STATUS %h shows the lane enables written", $time, where, data);

    captured.delete();
    capture_on = 1;
    for (int i = 0; i < LANES; i++) begin
      beat_queue.push_back({4'(i), OP_LOAD, 8'(i * 13), DATA_W'(8'h51 + i)});
      want[i] = lanes[i] ? DATA_W'(8'h51 + i) : '0;
    end
    beat_queue.push_back({4'hf, OP_LOAD, 8'(LANES * 13), DATA_W'(1)});
    want[LANES] = DATA_W'($countones(lanes));
    waited = 0;
    while (captured.size() < LANES + 1 && waited < 2000) begin
      @(posedge clk_core);
      waited++;
    end
    capture_on = 0;
    if (captured.size() < LANES + 1) begin
      fail($sformatf("%s: %0d of %0d results after the reset", where, captured.size(), LANES + 1));
    end else begin
      mismatches = 0;
      for (int i = 0; i < LANES + 1; i++) begin
        if (captured[i] !== want[i]) begin
          fail($sformatf("%s: result %0d is %h, expected %h with lane enables %h", where, i,
                         captured[i], want[i], lanes));
          mismatches++;
        end
      end
      if (mismatches == 0)
        $display("%0t vu_tb: %s: %0d results follow the lane enables written", $time, where,
                 LANES + 1);
    end
  endtask

  // Find a register bus edge whose time plus offset is clear of the core clock, and stop at the
  // falling edge before it
  task automatic find_rbus_edge(input string where, input int offset);
    bit found;
    found = 0;
    for (int tries = 0; tries < 100 && !found; tries++) begin
      @(negedge clk_rbus);
      found = core_edge_distance($time + rbus_half + offset) >= 30;
    end
    if (!found) fail({where, ": no register bus edge clear of the core clock"});
  endtask

  // Find a register bus edge that comes first to last ps after a core edge, and stop at the
  // falling edge before it
  task automatic find_rbus_edge_after_core(input string where, input int first, input int last);
    int phase;
    bit found;
    found = 0;
    for (int tries = 0; tries < 100 && !found; tries++) begin
      @(negedge clk_rbus);
      phase = int'(($time + rbus_half + CORE_HALF) % CORE_PERIOD);
      found = phase >= first && phase <= last;
    end
    if (!found)
      fail($sformatf("%s: no register bus edge %0d to %0d ps after a core edge", where, first, last));
  endtask

  // Case D: rst_core_n falls near a register bus edge with a CTRL write and then a LANE_EN
  // write offered back to back, and stays asserted for five register bus edges. With the reset
  // before the CTRL write's edge the bus takes the LANE_EN write on the second edge after the
  // assertion, otherwise on the first. Either way the write must run after the reset.
  int unsigned lane_first = 0, lane_second = 0;

  task automatic case_d(input int offset, input bit miss);
    string            where;
    logic [LANES-1:0] lanes;
    logic [17:0]      word;
    int               edges, taken_edge;
    bit               ctrl_taken;

    lanes = LANES'(1 + urand((1 << LANES) - 2));
    word  = {2'd0, 16'(lanes)};
    where = $sformatf("case D, rst_core_n %0d ps from a CTRL write ahead of LANE_EN %h", offset, lanes);
    quiet(where);
    rbus_take();
    find_rbus_edge(where, offset);

    // Offer the CTRL write, with the reset before its edge or after it
    rbus_valid = 1;
    rbus_write = 1;
    rbus_addr  = ADDR_CTRL;
    rbus_wdata = '0;
    miss_next  = miss;
    edges = 0;
    if (offset < 0) begin
      #(rbus_half + offset) rst_core_n = 0;
      @(posedge clk_rbus);
      edges = 1;
    end else begin
      @(posedge clk_rbus);
    end
    ctrl_taken = rbus_valid && rbus_ready;

    // Offer the LANE_EN write right behind it and hold it to the third edge at most
    #1;
    rbus_addr  = ADDR_LANE_EN;
    rbus_wdata = 32'(lanes);
    if (offset > 0) #(offset - 1) rst_core_n = 0;
    if (!ctrl_taken) fail({where, ": CTRL write not taken on its edge"});
    taken_edge = 0;
    while (edges < 3 && taken_edge == 0) begin
      @(posedge clk_rbus);
      edges++;
      if (rbus_valid && rbus_ready) taken_edge = edges;
    end
    #1 rbus_valid = 0;

    // Hold the reset for five register bus edges
    while (edges < 5) begin
      @(posedge clk_rbus);
      edges++;
    end
    #2;
    clear_of_edges();
    rst_core_n = 1;
    rbus_main_wants = 0;

    if (taken_edge == 0 || bus_cmd_word !== word || bus_cmd_edge != taken_edge) begin
      fail($sformatf("%s: LANE_EN write not taken on the first two clk_rbus edges after the assertion",
                     where));
    end else begin
      $display("%0t vu_tb: %s: LANE_EN write taken on clk_rbus edge %0d after the assertion",
               $time, where, taken_edge);
      if (taken_edge == 1) lane_first++;
      else                 lane_second++;
    end
    check_lane_write(where, lanes);
  endtask

  // Case E: rst_core_n held for less than one register bus period, with a LANE_EN write offered
  // as it ends. The bus takes the write after the reset has ended and before it closes, on the
  // second edge after the assertion where the reset spans an edge and on the first otherwise.
  // The register bus runs at 2200 ps.
  int unsigned short_first = 0, short_second = 0;

  task automatic case_e(input int offset, input bit miss);
    string            where;
    logic [LANES-1:0] lanes;
    logic [17:0]      word;
    time              fall, rise, edge_at;
    int               edges, taken_edge;

    lanes = LANES'(1 + urand((1 << LANES) - 2));
    word  = {2'd0, 16'(lanes)};
    where = $sformatf("case E, short rst_core_n from %0d ps of a clk_rbus edge, LANE_EN %h", offset, lanes);
    quiet(where);
    hold_rbus_half(1100);
    rbus_take();
    find_rbus_edge(where, offset);

    // Assert near the edge, and release before the next edge or mid-cycle after it
    edge_at = $time + rbus_half;
    miss_next = miss;
    #(rbus_half + offset) rst_core_n = 0;
    fall = $time;
    edges = 0;
    if (offset < 0) begin
      @(posedge clk_rbus);
      edges = 1;
      #(rbus_half + 100);
    end else begin
      #(edge_at + 2 * rbus_half - 140 - $time);
    end
    clear_of_edges();
    rst_core_n = 1;
    rise = $time;
    rbus_valid = 1;
    rbus_write = 1;
    rbus_addr  = ADDR_LANE_EN;
    rbus_wdata = 32'(lanes);
    if (rise - fall >= 2 * rbus_half)
      fail($sformatf("%s: reset held %0d ps, not less than a clk_rbus period", where, rise - fall));

    // The write is due on the next edge
    taken_edge = 0;
    while (edges < 3 && taken_edge == 0) begin
      @(posedge clk_rbus);
      edges++;
      if (rbus_valid && rbus_ready) taken_edge = edges;
    end
    #1 rbus_valid = 0;
    rbus_main_wants = 0;

    if (taken_edge == 0 || bus_cmd_word !== word || bus_cmd_edge != taken_edge || bus_cmd_time <= rise) begin
      fail($sformatf("%s: LANE_EN write not taken after the %0d ps reset and on the first two clk_rbus edges after the assertion",
                     where, rise - fall));
    end else begin
      $display("%0t vu_tb: %s: reset held %0d ps, LANE_EN write taken on clk_rbus edge %0d after the assertion",
               $time, where, rise - fall, taken_edge);
      if (taken_edge == 1) short_first++;
      else                 short_second++;
    end
    check_lane_write(where, lanes);
    drift_on = 1;
  endtask

  // Write-side registers of the command FIFO in one vector, flags first and then the slots.
  // tb.mk defines VU_TB_COMMIT_STAGE where the RTL under test has wcommit_q and push_kept_q, and
  // stops where it has only one of them. Without the define their bits stay 0.
  localparam int PTR_W     = $clog2(FIFO_DEPTH) + 1;
  localparam int COMMIT_AT = PTR_W;
  localparam int FULL_AT   = 2 * PTR_W;
  localparam int PUSH_AT   = FULL_AT + 1;
  localparam int KEPT_AT   = FULL_AT + 2;
  localparam int SYNC_AT   = FULL_AT + 3;
  localparam int SYNC2_AT  = SYNC_AT + PTR_W;
  localparam int FLAGS_W   = SYNC2_AT + PTR_W;
  localparam int SIDE_W    = FLAGS_W + FIFO_DEPTH * CMD_W;

  function automatic logic [SIDE_W-1:0] fifo_write_regs();
    logic [SIDE_W-1:0] state;
    state = '0;
    state[0 +: PTR_W]        = dut.u_cmd_fifo.wgray_q;
`ifdef VU_TB_COMMIT_STAGE
    state[COMMIT_AT +: PTR_W] = dut.u_cmd_fifo.wcommit_q;
    state[KEPT_AT]           = dut.u_cmd_fifo.push_kept_q;
`endif
    state[FULL_AT]           = dut.u_cmd_fifo.full_q;
    state[PUSH_AT]           = dut.u_cmd_fifo.push_q;
    state[SYNC_AT +: PTR_W]  = dut.u_cmd_fifo.u_rptr_sync.sync_q;
    state[SYNC2_AT +: PTR_W] = dut.u_cmd_fifo.u_rptr_sync.sync2_q;
    for (int i = 0; i < FIFO_DEPTH; i++) state[FLAGS_W + i * CMD_W +: CMD_W] = dut.u_cmd_fifo.mem_q[i];
    return state;
  endfunction

  function automatic string fifo_write_names();
`ifdef VU_TB_COMMIT_STAGE
    return $sformatf("wgray_q, wcommit_q, full_q, push_q, push_kept_q, u_rptr_sync.sync_q, u_rptr_sync.sync2_q, slots 0 to %0d",
                     FIFO_DEPTH - 1);
`else
    return $sformatf("wgray_q, full_q, push_q, u_rptr_sync.sync_q, u_rptr_sync.sync2_q, slots 0 to %0d (the RTL under test has no wcommit_q or push_kept_q)",
                     FIFO_DEPTH - 1);
`endif
  endfunction

  function automatic string flag_name(input int index);
    if (index < COMMIT_AT) return $sformatf("wgray_q[%0d]", index);
    if (index < FULL_AT)   return $sformatf("wcommit_q[%0d]", index - COMMIT_AT);
    if (index == FULL_AT)  return "full_q";
    if (index == PUSH_AT)  return "push_q";
    if (index == KEPT_AT)  return "push_kept_q";
    if (index < SYNC2_AT)  return $sformatf("u_rptr_sync.sync_q[%0d]", index - SYNC_AT);
    return $sformatf("u_rptr_sync.sync2_q[%0d]", index - SYNC2_AT);
  endfunction

  function automatic string flag_values(input logic [SIDE_W-1:0] state);
    flag_values = $sformatf("wgray_q %b", state[0 +: PTR_W]);
`ifdef VU_TB_COMMIT_STAGE
    flag_values = {flag_values, $sformatf(", wcommit_q %b", state[COMMIT_AT +: PTR_W])};
`endif
    flag_values = {flag_values, $sformatf(", full_q %b, push_q %b", state[FULL_AT], state[PUSH_AT])};
`ifdef VU_TB_COMMIT_STAGE
    flag_values = {flag_values, $sformatf(", push_kept_q %b", state[KEPT_AT])};
`endif
  endfunction

  // Write the registers directly, so that each value holds until its next edge
  task automatic set_fifo_write_regs(input logic [SIDE_W-1:0] state);
    logic [SIDE_W-1:0] now;
    now = fifo_write_regs();
    if (state[0 +: PTR_W] !== now[0 +: PTR_W]) dut.u_cmd_fifo.wgray_q = state[0 +: PTR_W];
`ifdef VU_TB_COMMIT_STAGE
    if (state[COMMIT_AT +: PTR_W] !== now[COMMIT_AT +: PTR_W])
      dut.u_cmd_fifo.wcommit_q = state[COMMIT_AT +: PTR_W];
    if (state[KEPT_AT] !== now[KEPT_AT]) dut.u_cmd_fifo.push_kept_q = state[KEPT_AT];
`else
    if (state[COMMIT_AT +: PTR_W] !== now[COMMIT_AT +: PTR_W] || state[KEPT_AT] !== now[KEPT_AT])
      fail("wcommit_q or push_kept_q set, but the RTL under test has neither");
`endif
    if (state[FULL_AT] !== now[FULL_AT]) dut.u_cmd_fifo.full_q = state[FULL_AT];
    if (state[PUSH_AT] !== now[PUSH_AT]) dut.u_cmd_fifo.push_q = state[PUSH_AT];
    if (state[SYNC_AT +: PTR_W] !== now[SYNC_AT +: PTR_W])
      dut.u_cmd_fifo.u_rptr_sync.sync_q = state[SYNC_AT +: PTR_W];
    if (state[SYNC2_AT +: PTR_W] !== now[SYNC2_AT +: PTR_W])
      dut.u_cmd_fifo.u_rptr_sync.sync2_q = state[SYNC2_AT +: PTR_W];
    for (int i = 0; i < FIFO_DEPTH; i++)
      if (state[FLAGS_W + i * CMD_W +: CMD_W] !== now[FLAGS_W + i * CMD_W +: CMD_W])
        dut.u_cmd_fifo.mem_q[i] = state[FLAGS_W + i * CMD_W +: CMD_W];
  endtask

  // Check that the registers named above set the slot address, so that a write-side register
  // the testbench does not name shows up as a mismatch
  function automatic logic [PTR_W-1:0] gray_to_bin(input logic [PTR_W-1:0] gray);
    for (int i = PTR_W - 1; i >= 0; i--)
      gray_to_bin[i] = (i == PTR_W - 1) ? gray[i] : gray_to_bin[i + 1] ^ gray[i];
  endfunction

`ifdef VU_TB_COMMIT_STAGE
  wire [PTR_W-1:0] address_count = dut.u_cmd_fifo.wcommit_q;
  wire             address_push  = dut.u_cmd_fifo.push_kept_q;
`else
  wire [PTR_W-1:0] address_count = dut.u_cmd_fifo.wgray_q;
  wire             address_push  = dut.u_cmd_fifo.push_q;
`endif
  bit              address_mismatch = 0;

  always @(negedge clk_rbus) begin
    if (checks_on && !address_mismatch && ^{address_count, address_push, dut.u_cmd_fifo.waddr} !== 1'bx &&
        dut.u_cmd_fifo.waddr !== gray_to_bin(address_count) + PTR_W'(address_push)) begin
      address_mismatch = 1;
      fail($sformatf("command FIFO slot address %0d, but the count %b and push %b the testbench reads give %0d",
                     dut.u_cmd_fifo.waddr, address_count, address_push,
                     gray_to_bin(address_count) + PTR_W'(address_push)));
    end
  end

  // Commands the core pops in a directed step
  logic [17:0] popped [$];
  bit          popped_on = 0;

  always @(posedge clk_core) if (popped_on && dut.u_core.cmd_pop) popped.push_back(dut.u_core.cmd_data);

  // Case G: rst_core_n asserted after the core side has taken a register bus reset and before
  // the register bus side has reset wgray_q. With clk_rbus at 3400 ps the register bus side
  // sees the down flag late, so the core reset can meet each stage of that wait. The read side
  // must stay in reset until wgray_q is reset, because the core would otherwise sample a
  // pointer that jumps by several bits.
  bit               take_watch = 0, wgray_cleared = 0;
  time              take_at = 0, wgray_cleared_at = 0, read_release_at = 0;
  logic [PTR_W-1:0] wgray_seen, wgray_rclk_seen;

  always @(dut.u_cmd_fifo.wgray_q) begin
    if (take_watch && dut.u_cmd_fifo.rrst_n !== 1'b0)
      fail($sformatf("case G: wgray_q moved from %h to %h with the read side out of reset (rrst_n %b)",
                     wgray_seen, dut.u_cmd_fifo.wgray_q, dut.u_cmd_fifo.rrst_n));
    wgray_seen = dut.u_cmd_fifo.wgray_q;
  end

  // Check the core's copy of wgray_q, which must move by one bit at most while it is sampled
  always @(dut.u_cmd_fifo.wgray_rclk) begin
    if (take_watch && dut.u_cmd_fifo.rrst_n === 1'b1 && $countones(dut.u_cmd_fifo.wgray_rclk ^ wgray_rclk_seen) > 1)
      fail($sformatf("case G: the core's copy of wgray_q jumped from %h to %h", wgray_rclk_seen,
                     dut.u_cmd_fifo.wgray_rclk));
    wgray_rclk_seen = dut.u_cmd_fifo.wgray_rclk;
  end

  always @(negedge dut.u_cmd_fifo.wgray_rst_n) begin
    if (take_watch && !wgray_cleared) wgray_cleared_at = $time;
    wgray_cleared = 1;
  end

  always @(posedge dut.u_cmd_fifo.rrst_n) begin
    if (take_watch && !wgray_cleared)
      fail($sformatf("case G: command FIFO read side left reset %0d ps after the take, before wgray_q was reset",
                     $time - take_at));
    read_release_at = $time;
  end

  task automatic case_g(input int width, input int edges);
    string            where;
    logic [LANES-1:0] lanes;
    logic [17:0]      word;
    logic [PTR_W-1:0] wgray_before;
    time              fall, rise;
    int               written, waited;
    bit               aimed;

    where = $sformatf("case G, rst_core_n %0d ps wide after clk_rbus edge %0d from the take", width, edges);
    quiet(where);
    hold_rbus_half(1700);

    // Run SHIFT commands until a reset of wgray_q changes two bits or more
    written = 0;
    while (written < 3 || $countones(dut.u_cmd_fifo.wgray_q) < 2) begin
      written++;
      rbus_write_reg(ADDR_SHIFT, 32'(1 + written % (DATA_W - 1)));
      drain(where);
    end
    wgray_before = dut.u_cmd_fifo.wgray_q;

    // Assert the register bus reset and wait for the core side to take it
    miss_next = 0;
    clear_of_edges();
    rst_rbus_n = 0;
    waited = 0;
    do begin
      @(posedge clk_core);
      #1 waited++;
    end while (dut.u_cmd_fifo.rrst_n !== 1'b0 && waited < 8);
    if (dut.u_cmd_fifo.rrst_n !== 1'b0) fail({where, ": core side never took the register bus reset"});
    take_at = core_rise;
    wgray_cleared = 0;
    take_watch = 1;
    popped.delete();
    popped_on = 1;

    // Release rst_rbus_n after the third clk_rbus edge, and pulse rst_core_n about 300 ps after
    // the chosen edge
    fork
      begin
        repeat (3) @(posedge clk_rbus);
        #2;
        clear_of_edges();
        rst_rbus_n = 1;
      end
      begin
        repeat (edges) @(posedge clk_rbus);
        #300;
        clear_of_edges();
        aimed = dut.u_cmd_fifo.rrst_n === 1'b0 && !wgray_cleared;
        miss_next = 0;
        rst_core_n = 0;
        fall = $time;
        #(width);
        clear_of_edges();
        rst_core_n = 1;
        rise = $time;
      end
    join

    waited = 0;
    while (!wgray_cleared && waited < 40) begin
      @(posedge clk_rbus);
      waited++;
    end
    if (!wgray_cleared) fail({where, ": wgray_q not reset within 40 clk_rbus edges"});
    if (!aimed)
      fail($sformatf("%s: rst_core_n asserted %0d ps after the take, not before the wgray_q reset at %0d ps",
                     where, fall - take_at, wgray_cleared_at - take_at));

    // Wait for the bus to reopen, then the FIFO must be empty at 0
    waited = 0;
    while (rbus_ready !== 1'b1 && waited < 60) begin
      @(posedge clk_rbus);
      waited++;
    end
    take_watch = 0;
    if (rbus_ready !== 1'b1) fail({where, ": register bus did not reopen after both resets"});
    if (dut.u_cmd_fifo.wgray_q !== '0 || dut.u_cmd_fifo.rgray_q !== '0 || dut.u_cmd_fifo.empty_q !== 1'b1)
      fail($sformatf("%s: command FIFO at wgray %h, rgray %h, empty %b after both resets, expected empty at 0",
                     where, dut.u_cmd_fifo.wgray_q, dut.u_cmd_fifo.rgray_q, dut.u_cmd_fifo.empty_q));
    else
      $display("%0t vu_tb: %s: rst_core_n %0d to %0d ps after the take, wgray_q %h reset at %0d ps, read side released at %0d ps",
               $time, where, fall - take_at, rise - take_at, wgray_before, wgray_cleared_at - take_at,
               read_release_at - take_at);

    // STATUS, then a LANE_EN write that must run as written and alone
    check_status(where);
    lanes = LANES'(1 + urand((1 << LANES) - 2));
    word  = {2'd0, 16'(lanes)};
    rbus_write_reg(ADDR_LANE_EN, 32'(lanes));
    check_lane_write(where, lanes);
    popped_on = 0;
    if (popped.size() != 1 || popped[0] !== word)
      fail($sformatf("%s: %0d commands executed after the reset (first %h), expected LANE_EN %h alone",
                     where, popped.size(), popped.size() > 0 ? popped[0] : 18'hx, word));
    drift_on = 1;
  endtask

  // Cases F, H and I: rst_rbus_n falls 1 ps before the clk_rbus edge of a LANE_EN write of 2. In
  // case F it is the only write: eight SHIFT writes of 0 have run, so every slot holds one and both
  // pointers are at 8. In case H a SHIFT of 0 was taken on the edge before, so its write is still
  // in flight and no count includes it yet. In case I the core has not popped, every slot is full
  // and the write waits. Reference runs record what the write-side registers of fifo_write_regs
  // take on that edge: with the reset 1 ps after it, 1 ps before it, and in cases H and I 1 ps
  // before it with push held as if confirmed were still high, since the clear of rbus_up_q may
  // reach the write enable late. A register that the reset does not clear at once and whose value
  // differs between these runs had its input change in the setup window. Each outcome of those
  // registers (a flag bit old or new, a slot old, new or mixed) is then set just after the edge in
  // a run of its own. The core side's first synchronizer stage misses the request, so the core pops
  // once more before it takes the reset. Case F lets the LANE_EN write that the reset met run as
  // written, as the bus may take it where the reset reaches it late. Case H runs at 2000 ps and
  // again at 620 ps. At 2000 ps a SHIFT counted on the edge is shown too late for the core to pop
  // it, so only the run at 620 ps shows that a word shown after the reset runs whole, and that run
  // fails if no outcome executes the SHIFT.
  localparam int MAX_OUTCOMES = 64;
  localparam int RUN_AFTER = 0, RUN_BEFORE = 1, RUN_LATE = 2, RUN_OUTCOME = 3;
  localparam int STEP_F = 0, STEP_H = 1, STEP_I = 2;

  string step_name [3] = '{"F", "H", "I"};

  logic [SIDE_W-1:0] side_before, side_taken, side_cleared, side_early, side_late;
  int                outcome_bits [$];
  int                outcome_slots [$], choice_first [$], choice_count [$];
  logic [CMD_W-1:0]  choice_word [$];
  int                outcome_total = 0, outcomes_executing = 0;
  logic [17:0]       written_cmds [$];

  // Command push as the bus would give it with confirmed still high
  logic late_push;

  always @* late_push = rbus_valid && rbus_write && rbus_addr[7:2] == 6'b000100 && !dut.u_cmd_fifo.full;

  function automatic logic [PTR_W-1:0] bin_to_gray(input logic [PTR_W-1:0] bin);
    return bin ^ (bin >> 1);
  endfunction

  // Writes counted before the edge, and the slot that takes the LANE_EN write
  function automatic int window_count(input int step);
    case (step)
      STEP_F:  return FIFO_DEPTH;
      STEP_H:  return 3;
      default: return 3 + FIFO_DEPTH;
    endcase
  endfunction

  function automatic int window_slot(input int step);
    return (window_count(step) + (step == STEP_H)) % FIFO_DEPTH;
  endfunction

  // Expected flags around the edge. Before it, wgray_q (and wcommit_q) count the writes that
  // have run, and in case H the SHIFT is in slot 3 with push_q (and push_kept_q) set. On the
  // edge with the reset after it, wcommit_q counts that SHIFT and wgray_q shows it one edge
  // later; without wcommit_q, wgray_q counts and shows it at once. In cases F and H the LANE_EN
  // write sets push_q (and push_kept_q) and fills the next slot. Case I has full_q set and no
  // push, and keeps them on the edge.
  function automatic logic [SIDE_W-1:0] window_flags(input logic [SIDE_W-1:0] now, input int step,
                                                     input bit after_edge);
    logic [SIDE_W-1:0] want;
    logic [PTR_W-1:0]  shown, counted;
    bit                pushed;
    pushed  = after_edge ? step != STEP_I : step == STEP_H;
    want    = now;
    shown   = bin_to_gray(PTR_W'(window_count(step)));
    counted = step == STEP_H && after_edge ? bin_to_gray(PTR_W'(window_count(step) + 1)) : shown;
`ifdef VU_TB_COMMIT_STAGE
    want[0 +: PTR_W]         = shown;
    want[COMMIT_AT +: PTR_W] = counted;
    want[KEPT_AT]            = pushed;
`else
    want[0 +: PTR_W]         = counted;
`endif
    want[FULL_AT] = step == STEP_I;
    want[PUSH_AT] = pushed;
    if (step == STEP_H && !after_edge) want[FLAGS_W + 3 * CMD_W +: CMD_W] = {2'd1, 16'd0};
    if (step != STEP_I && after_edge) want[FLAGS_W + window_slot(step) * CMD_W +: CMD_W] = {2'd0, 16'd2};
    return want;
  endfunction

  // Mix two words: the command code from one and the data bits from the other, or, where they
  // differ on one side only, the upper half of the differing bits from one
  function automatic logic [CMD_W-1:0] mix_word(input logic [CMD_W-1:0] first,
                                                 input logic [CMD_W-1:0] second);
    logic [CMD_W-1:0] diff, mask;
    int               half, taken;
    diff = first ^ second;
    mask = {2'b11, {(CMD_W - 2){1'b0}}};
    if ((diff & mask) == '0 || (diff & ~mask) == '0) begin
      mask  = '0;
      half  = $countones(diff) / 2;
      taken = 0;
      for (int i = CMD_W - 1; i >= 0; i--) begin
        if (diff[i] && taken < half) begin
          mask[i] = 1'b1;
          taken++;
        end
      end
    end
    return (first & mask) | (second & ~mask);
  endfunction

  function automatic bit slot_has(input int first, input logic [CMD_W-1:0] word);
    for (int i = first; i < choice_word.size(); i++) if (choice_word[i] === word) return 1;
    return 0;
  endfunction

  // List the registers whose input changed in the window, and what each may resolve to
  task automatic find_outcomes(input string where);
    logic [SIDE_W-1:0] cleared;
    logic [CMD_W-1:0]  seen [3];
    string             text;
    int                first, count;

    outcome_bits.delete();
    outcome_slots.delete();
    choice_first.delete();
    choice_count.delete();
    choice_word.delete();
    text = "";

    // Flags, bit by bit, leaving out those that the reset clears at once
    cleared = side_taken ^ side_cleared;
    for (int i = 0; i < FLAGS_W; i++) begin
      if (cleared[i]) continue;
      if (side_taken[i] !== side_early[i] || side_taken[i] !== side_late[i]) begin
        outcome_bits.push_back(i);
        text = {text, " ", flag_name(i), " 0 or 1,"};
      end
    end

    // Slots: each value seen, and each pair of them mixed both ways
    for (int s = 0; s < FIFO_DEPTH; s++) begin
      seen[0] = side_taken[FLAGS_W + s * CMD_W +: CMD_W];
      seen[1] = side_late[FLAGS_W + s * CMD_W +: CMD_W];
      seen[2] = side_early[FLAGS_W + s * CMD_W +: CMD_W];
      if (seen[0] === seen[1] && seen[0] === seen[2]) continue;
      first = choice_word.size();
      foreach (seen[i]) if (!slot_has(first, seen[i])) choice_word.push_back(seen[i]);
      count = choice_word.size() - first;
      for (int i = 0; i < count; i++) begin
        for (int j = i + 1; j < count; j++) begin
          if (!slot_has(first, mix_word(choice_word[first + i], choice_word[first + j])))
            choice_word.push_back(mix_word(choice_word[first + i], choice_word[first + j]));
          if (!slot_has(first, mix_word(choice_word[first + j], choice_word[first + i])))
            choice_word.push_back(mix_word(choice_word[first + j], choice_word[first + i]));
        end
      end
      outcome_slots.push_back(s);
      choice_first.push_back(first);
      choice_count.push_back(choice_word.size() - first);
      text = {text, $sformatf(" slot %0d", s)};
      for (int i = first; i < choice_word.size(); i++) text = {text, $sformatf(" %h", choice_word[i])};
      text = {text, ","};
    end

    outcome_total = 1 << outcome_bits.size();
    foreach (choice_count[i]) outcome_total *= choice_count[i];
    if (outcome_bits.size() == 0 && outcome_slots.size() == 0) begin
      fail({where, ": no register input of the command FIFO changed in the setup window"});
      outcome_total = 0;
    end else if (outcome_total > MAX_OUTCOMES) begin
      fail($sformatf("%s: %0d outcomes, more than the %0d this step runs", where, outcome_total,
                     MAX_OUTCOMES));
      outcome_total = 0;
    end else begin
      $display("%0t vu_tb: %s: %0d outcomes of the edge:%s", $time, where, outcome_total,
               text.substr(0, text.len() - 2));
    end
  endtask

  // Registers of one outcome, on top of what the reset before the edge leaves
  task automatic outcome_state(input int outcome, output logic [SIDE_W-1:0] state, output string text);
    int rest, pick;
    state = side_early;
    rest  = outcome;
    text  = "";
    foreach (outcome_bits[i]) begin
      state[outcome_bits[i]] = rest % 2;
      rest /= 2;
      text = {text, $sformatf("%s %0d, ", flag_name(outcome_bits[i]), state[outcome_bits[i]])};
    end
    foreach (outcome_slots[i]) begin
      pick = rest % choice_count[i];
      rest /= choice_count[i];
      state[FLAGS_W + outcome_slots[i] * CMD_W +: CMD_W] = choice_word[choice_first[i] + pick];
      text = {text, $sformatf("slot %0d %h, ", outcome_slots[i], choice_word[choice_first[i] + pick])};
    end
    text = text.substr(0, text.len() - 3);
  endtask

  // One run from a full reset. Case F: eight SHIFT writes of 0 run, and the LANE_EN write
  // follows. Case H: three SHIFT writes of 0 run, a fourth is taken, and the LANE_EN write
  // follows on the next edge. Case I: three SHIFT writes of 0 run, then eight wait in the FIFO
  // and the LANE_EN write waits on the bus.
  task automatic window_run(input int step, input int kind, input int outcome);
    string             where, text;
    logic [17:0]       word, shift_word, command;
    logic [31:0]       data;
    logic [LANES-1:0]  lanes_before, lanes_want;
    logic [SIDE_W-1:0] now, want;
    time               edge_at;
    int                count, executed, errors_before, lead;
    bit                taken;

    word       = {2'd0, 16'd2};
    shift_word = {2'd1, 16'd0};
    written_cmds.delete();
    case (kind)
      RUN_AFTER:  text = "rst_rbus_n 1 ps after the edge";
      RUN_BEFORE: text = "rst_rbus_n 1 ps before the edge";
      RUN_LATE:   text = "rst_rbus_n 1 ps before the edge, push late";
      default:    text = $sformatf("outcome %0d of %0d", outcome + 1, outcome_total);
    endcase
    where = $sformatf("case %s at %0d ps, %s", step_name[step], 2 * rbus_half, text);

    // Fill every slot with a SHIFT of 0, and for cases H and I start again from empty pointers
    full_reset(0);
    for (int i = 0; i < FIFO_DEPTH; i++) rbus_write_reg(ADDR_SHIFT, '0);
    drain({where, ", slots filled"});
    for (int i = 0; i < FIFO_DEPTH; i++)
      if (dut.u_cmd_fifo.mem_q[i] !== shift_word)
        fail($sformatf("%s: slot %0d holds %h after %0d SHIFT writes of 0", where, i,
                       dut.u_cmd_fifo.mem_q[i], FIFO_DEPTH));
    if (step != STEP_F) begin
      full_reset(0);
      for (int i = 0; i < 3; i++) rbus_write_reg(ADDR_SHIFT, '0);
      drain({where, ", three SHIFT writes"});
    end
    count = step == STEP_F ? FIFO_DEPTH : 3;
    if (dut.u_cmd_fifo.wbin !== PTR_W'(count) || dut.u_cmd_fifo.rbin !== PTR_W'(count))
      fail($sformatf("%s: FIFO pointers at %0d and %0d, expected %0d", where, dut.u_cmd_fifo.wbin,
                     dut.u_cmd_fifo.rbin, count));
    lanes_before = ref_model.lane_en;
    popped.delete();
    popped_on = 1;

    // Case I: hide the FIFO from the core until the reset edge has passed, and fill it
    if (step == STEP_I) begin
      force dut.u_core.cmd_valid = 1'b0;
      for (int i = 0; i < FIFO_DEPTH; i++) begin
        rbus_write_reg(ADDR_SHIFT, '0);
        written_cmds.push_back(shift_word);
      end
      repeat (2) @(posedge clk_rbus);
    end

    // Offer the writes, the LANE_EN write for the edge at edge_at. Where clk_rbus is faster than
    // clk_core, that edge comes 40 to 400 ps after a core edge, so that a word that the write side
    // shows up to two clk_rbus edges (1240 ps at 620 ps) later is sampled on the first core edge
    // after the reset and can still be popped. Case H finds the SHIFT write's edge one clk_rbus
    // period earlier.
    lead = step == STEP_H ? CORE_PERIOD - 2 * rbus_half : 0;
    rbus_take();
    if (2 * rbus_half < CORE_PERIOD) find_rbus_edge_after_core(where, 40 + lead, 400 + lead);
    else                             find_rbus_edge(where, step == STEP_H ? 2 * rbus_half - 1 : -1);
    edge_at = $time + (step == STEP_H ? 3 : 1) * rbus_half;
    rbus_valid = 1;
    rbus_write = 1;
    if (step == STEP_H) begin
      rbus_addr  = ADDR_SHIFT;
      rbus_wdata = '0;
      @(posedge clk_rbus);
      if (rbus_valid && rbus_ready) written_cmds.push_back(shift_word);
      else fail({where, ": SHIFT write not taken on the edge before the LANE_EN write"});
      #1;
    end
    rbus_addr  = ADDR_LANE_EN;
    rbus_wdata = 32'(word[15:0]);
    miss_next  = 1;
    #(edge_at - 2 - $time);
    now = fifo_write_regs();
    if (kind == RUN_AFTER) side_before = now;
    else if (now !== side_before)
      fail($sformatf("%s: write side %h before the edge, %h in the first run", where, now, side_before));
    if (step == STEP_I && rbus_ready !== 1'b0) fail({where, ": FIFO not full before the edge"});
    want = window_flags(now, step, 0);
    if (now !== want)
      fail($sformatf("%s: %s, slot 3 %h before the edge, expected %s and %h", where, flag_values(now),
                     now[FLAGS_W + 3 * CMD_W +: CMD_W], flag_values(want), want[FLAGS_W + 3 * CMD_W +: CMD_W]));

    // Assert the reset 1 ps before the edge, where asked with push as confirmed had it. In case F
    // the write that the reset meets may still run, once and as written.
    if (kind != RUN_AFTER) begin
      #1 rst_rbus_n = 0;
      if (kind == RUN_LATE) force dut.u_cmd_fifo.push = late_push;
      if (step == STEP_F) begin
        written_cmds.push_back(word);
        spare_cmd = word;
        spare_ok  = 1;
      end
    end
    @(posedge clk_rbus);
    taken = rbus_valid && rbus_ready;
    #1;
    if (kind == RUN_LATE) release dut.u_cmd_fifo.push;
    rbus_valid = 0;
    now = fifo_write_regs();
    case (kind)
      RUN_AFTER: begin
        side_taken = now;
        want = window_flags(now, step, 1);
        if (now !== want)
          fail($sformatf("%s: %s, slot %0d %h after the edge, expected %s and %h", where,
                         flag_values(now), window_slot(step), now[FLAGS_W + window_slot(step) * CMD_W +: CMD_W],
                         flag_values(want), want[FLAGS_W + window_slot(step) * CMD_W +: CMD_W]));
        rst_rbus_n = 0;
        #1 side_cleared = fifo_write_regs();
        if (taken) written_cmds.push_back(word);
        if (taken == (step == STEP_I))
          fail({where, step == STEP_I ? ": write taken with the FIFO full" : ": write not taken"});
        else if (taken && (bus_cmd_time != edge_at || bus_cmd_word !== word))
          fail({where, ": the bus did not take the write on the edge before the reset"});
      end
      RUN_BEFORE: side_early = now;
      RUN_LATE:   side_late = now;
      default: begin
        outcome_state(outcome, now, text);
        set_fifo_write_regs(now);
        if (fifo_write_regs() !== now)
          fail($sformatf("%s: write side %h, not the outcome %h", where, fifo_write_regs(), now));
        $display("%0t vu_tb: %s: %s", $time, where, text);
      end
    endcase
    if (kind != RUN_AFTER && taken) fail({where, ": the bus took the write with the reset asserted"});

    // Let the core pop from the next edge on
    if (step == STEP_I) begin
      @(posedge clk_core);
      #0 release dut.u_core.cmd_valid;
    end

    // Release, let the core side take the reset, and read STATUS once it is current
    release_later(0);
    rbus_main_wants = 0;
    wait (rbus_reset_edge < 0);
    if (rbus_reset_take != CROSS_EDGES + 1)
      fail($sformatf("%s: first synchronizer stage of u_core_xrst not held, reset taken on edge %0d",
                     where, rbus_reset_take));
    drain(where);
    popped_on = 0;
    core_cycles(24);
    rbus_read_reg(ADDR_STATUS, data);
    spare_ok = 0;

    // Each command executed must be the next one written, and STATUS must follow them
    errors_before = errors;
    executed = 0;
    lanes_want = lanes_before;
    while (executed < popped.size() && executed < written_cmds.size()
           && popped[executed] === written_cmds[executed]) begin
      command = popped[executed];
      if (command[17:16] == CMD_LANE_EN) lanes_want = command[LANES-1:0];
      executed++;
    end
    if (executed < popped.size()) begin
      command = popped[executed];
      if (executed < written_cmds.size())
        fail($sformatf("%s: command %h executed, only %h as written may be", where, command,
                       written_cmds[executed]));
      else
        fail($sformatf("%s: command %h executed, beyond the %0d written", where, command,
                       written_cmds.size()));
    end
    if (data[16 +: LANES] !== lanes_want)
      fail($sformatf("%s: STATUS %h after the reset, lane enables %h, only %h were written", where, data,
                     data[16 +: LANES], lanes_want));
    if (errors == errors_before)
      $display("%0t vu_tb: %s: %0d of %0d commands executed as written, STATUS %h", $time, where,
               executed, written_cmds.size(), data);
    if (kind == RUN_OUTCOME && executed > 0) outcomes_executing++;
  endtask

  task automatic case_window(input int step, input int half);
    string where;
    where = $sformatf("case %s at %0d ps", step_name[step], 2 * half);
    quiet(where);
    $display("%0t vu_tb: %s: write-side registers %s", $time, where, fifo_write_names());
    hold_rbus_half(half);
    window_run(step, RUN_AFTER, 0);
    window_run(step, RUN_BEFORE, 0);

    // Hold push late in cases H and I only. Case F has no write in flight, so push_q is 0 before
    // the edge and a late enable only repeats the write of the run with the reset after it.
    if (step == STEP_F) side_late = side_taken;
    else                window_run(step, RUN_LATE, 0);
    find_outcomes(where);
    outcomes_executing = 0;
    for (int k = 0; k < outcome_total; k++) window_run(step, RUN_OUTCOME, k);
    $display("%0t vu_tb: %s: commands executed in %0d of %0d outcomes", $time, where,
             outcomes_executing, outcome_total);

    // Fail the fast run of case H if no outcome executes the SHIFT, since it would then check
    // no word shown after the reset
    if (step == STEP_H && 2 * half < CORE_PERIOD && outcome_total > 0 && outcomes_executing == 0)
      fail({where, ": the SHIFT written before the LANE_EN write executed in no outcome"});
    drift_on = 1;
  endtask

  // Reset offsets from a running clock's edge: even for clk_core, odd for clk_rbus, so that a
  // reset edge stays on an even picosecond
  int core_offsets [6] = '{-20, -8, -2, 2, 8, 20};
  int rbus_offsets [6] = '{-21, -7, -1, 1, 7, 21};

  // Case D offers the LANE_EN write 1 ps after the CTRL write's edge, so its later resets start
  // at 3 ps
  int lane_offsets [6] = '{-21, -7, -1, 3, 9, 21};

  // Case G holds rst_rbus_n to the third clk_rbus edge after the take, so the register bus side
  // leaves its own reset on the fifth, has the down flag in its first stage on the sixth and
  // resets wgray_q on the eighth
  int core_widths [3] = '{200, 1000, 2500};
  int take_edges [4]  = '{0, 4, 6, 7};

  task automatic directed_pass();
    $display("%0t vu_tb: ---- directed (func) ----", $time);
    drain("directed start");
    full_reset(0);
    load_pool();
    status_directed();
    load_pool();
    foreach (core_offsets[i]) case_a(core_offsets[i], i % 2);
    foreach (core_offsets[i]) case_b(core_offsets[i], i % 2, i % 3 == 0);
    foreach (rbus_offsets[i]) begin
      case_c(rbus_offsets[i], i % 4, i % 2);
      case_c(rbus_offsets[i], (i + 2) % 4, (i + 1) % 2);
    end
    foreach (lane_offsets[i]) case_d(lane_offsets[i], i % 2);
    if (lane_first == 0 || lane_second == 0)
      fail($sformatf("case D: LANE_EN write taken on the first edge %0d times and on the second %0d times, expected both",
                     lane_first, lane_second));
    foreach (rbus_offsets[i]) case_e(rbus_offsets[i], (i + 1) % 2);
    if (short_first == 0 || short_second == 0)
      fail($sformatf("case E: LANE_EN write taken on the first edge %0d times and on the second %0d times, expected both",
                     short_first, short_second));
    case_window(STEP_F, 310);
    foreach (core_widths[i]) foreach (take_edges[j]) case_g(core_widths[i], take_edges[j]);
    case_window(STEP_H, 1000);
    case_window(STEP_H, 310);
    case_window(STEP_I, 1000);
    vout_stall_pct = 30;
    offer_across_reset = 1;
    rbus_write_reg(ADDR_LANE_EN, '1);
    drain("directed end");
    check_status("directed end");
  endtask

  task automatic mode_pass(input bit lp);
    string m;
    m = lp ? "lowpower" : "func";
    $display("%0t vu_tb: ---- lp_mode %0d (%s) ----", $time, lp, m);
    rbus_bg_on = 0;
    stream_on = 0;
    drain({m, " start"});
    full_reset(lp);
    load_pool();
    check_lane_rate(m);
    run_traffic({m, " traffic"}, 200);
    reconfigure({m, " reconfigure"});
    halt_test({m, " halt"});
    reset_alone(1, {m, " core reset"});
    load_pool();
    reset_alone(0, {m, " rbus reset"});
    reset_alone(1, {m, " core reset again"});
    load_pool();
    run_traffic({m, " traffic"}, 100);
    status_after_reset(1, 0, {m, " quiet core reset"});
    status_after_reset(0, 0, {m, " quiet rbus reset"});
    status_after_reset(1, 1, {m, " core reset in traffic"});
    load_pool();
    status_after_reset(0, 1, {m, " rbus reset in traffic"});
    fifo_at_five(0, {m, " fifo at 5, rbus reset"});
    fifo_at_five(1, {m, " fifo at 5, core reset"});
    reset_storm({m, " reset storm"}, 12);
    drain({m, " end"});
    check_status({m, " end"});
  endtask

  // Assert both resets at time zero with a real edge
  initial begin
    rst_core_n = 0;
    rst_rbus_n = 0;
    #1 checks_on = 1;
    note_status();
  end

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    rng = seed;
    if (!$value$plusargs("scale=%d", scale)) scale = 1;
    if (!$value$plusargs("max_errors=%d", max_errors)) max_errors = 20;
    rdc_observe = $test$plusargs("rdc_observe");
    $display("vu_tb: LANES %0d DATA_W %0d FIFO_DEPTH %0d, seed %0d, scale %0d", LANES, DATA_W,
             FIFO_DEPTH, seed, scale);
    if (rdc_observe) $display("vu_tb: reset-domain crossings are reported without making registers unknown");

    mode_pass(0);
    mode_pass(1);
    directed_pass();

    rbus_bg_on = 0;
    stream_on = 0;
    drain("final");
    if (ref_model.unknown_reads != 0)
      fail($sformatf("%0d beats read words the model does not know", ref_model.unknown_reads));
    if (ram_errors != 0) fail($sformatf("%0d SRAM access errors", ram_errors));
    $display("vu_tb: multicycle %0d: lane_en_q %0d captures, each launched %0d or more cycles before; shift_q %0d captures, %0d or more",
             `VU_CONFIG_CYCLES, lane_en_check.captures, lane_en_check.youngest, shift_check.captures,
             shift_check.youngest);
    if (lane_en_check.violations + shift_check.violations != 0)
      fail("a configuration register changed inside its multicycle window");
    if (lane_en_check.captures == 0 || shift_check.captures == 0)
      fail("a configuration register multicycle was never exercised");
    $display("vu_tb: %0d beats in, %0d out, %0d commands written, %0d popped, %0d lost, %0d popped again, %0d reads checked, %0d of STATUS",
             beats_in, beats_out, cmds_written, cmds_popped, cmds_lost, spare_pops, reads_checked, status_reads);
    $display("vu_tb: first cycle after reset: %0d refused, %0d accepted", first_cycle_refused,
             first_cycle_accepted);
    $display("vu_tb: crossing resets taken: %0d register bus resets by the core side, %0d core resets by the register bus side, %0d and %0d on the fourth edge",
             core_takes, rbus_takes, late_core_takes, late_rbus_takes);
    if (late_core_takes == 0 || late_rbus_takes == 0)
      fail("no crossing reset was taken on the fourth edge");
    $display("vu_tb: register inputs changed between clock edges %0d times, %0d within the setup window",
             rdc_changes, rdc_unknown);
    if (errors == 0) begin
      $display("vu_tb: PASS");
      $finish;
    end else begin
      $display("vu_tb: FAIL (%0d errors)", errors);
      $fatal(1);
    end
  end

  // Time-out
  initial begin
    #1;
    #(scale * 200us);
    fail("time-out");
    $display("vu_tb: FAIL (time-out)");
    $fatal(1);
  end

endmodule
