// LSU testbench

`timescale 1ns / 1ps

// Names that revision B renames, and the reset behaviour that revision C changes
`ifdef LSU_REV_C
  `define LSU_REV_B
`endif
`ifdef LSU_REV_B
  `define LSU_PENDING pending_q
  `define LSU_SLOTS   slot_q
  `define LSU_STAGE1  meta_q
  `define LSU_STAGE2  sync_q
  `define LSU_TOGGLE  req_toggle_q
`else
  `define LSU_PENDING pend_q
  `define LSU_SLOTS   mem_q
  `define LSU_STAGE1  sync_q
  `define LSU_STAGE2  sync2_q
  `define LSU_TOGGLE  req_q
`endif

// tb.mk defines LSU_FIFO_PUSH_KEPT where the request FIFO under test has push_q and push_kept_q,
// and LSU_HS_PEND where the answer handshake has pend_q and src_up_q. Earlier RTL has neither.

module lsu_tb;
  import lsu_pkg::*;

  parameter bit FULL = 1'b0;

  localparam int ADDR_W     = FULL ? FULL_ADDR_W     : REDUCED_ADDR_W;
  localparam int DATA_W     = FULL ? FULL_DATA_W     : REDUCED_DATA_W;
  localparam int TAG_W      = FULL ? FULL_TAG_W      : REDUCED_TAG_W;
  localparam int SQ_DEPTH   = FULL ? FULL_SQ_DEPTH   : REDUCED_SQ_DEPTH;
  localparam int LQ_DEPTH   = FULL ? FULL_LQ_DEPTH   : REDUCED_LQ_DEPTH;
  localparam int FIFO_DEPTH = FULL ? FULL_FIFO_DEPTH : REDUCED_FIFO_DEPTH;
  localparam int REFRESH_W  = FULL ? FULL_REFRESH_W  : REDUCED_REFRESH_W;
  localparam int NPOOL      = 6;
  localparam int NTAGS      = 2**TAG_W;
  localparam int REQ_W      = 1 + ADDR_W + DATA_W;

  localparam logic [1:0] KIND_IDLE  = 2'd0;
  localparam logic [1:0] KIND_LOAD  = 2'd1;
  localparam logic [1:0] KIND_STORE = 2'd2;

  int seed = 1;
  int count = 20000;

  function automatic int rnd(input int n);
    rnd = $unsigned($random(seed)) % n;
  endfunction

  // Clocks at unrelated periods that drift
  logic clk_core = 1'b0;
  logic clk_mem  = 1'b0;
  real  core_half = 5.0;
  real  mem_half  = 6.85;

  function automatic real drift(input real half, input real low, input real high);
    drift = half + (rnd(21) - 10) * 0.01;
    if (drift < low)  drift = low;
    if (drift > high) drift = high;
  endfunction

  realtime core_last = 0, core_next = 0, mem_last = 0, mem_next = 0;
  bit      drift_on = 1'b1;

  initial forever begin
    core_next = $realtime + core_half;
    #(core_half) clk_core = ~clk_core;
    core_last = $realtime;
    if (!clk_core && drift_on) core_half = drift(core_half, 3.5, 6.5);
  end

  initial forever begin
    mem_next = $realtime + mem_half;
    #(mem_half) clk_mem = ~clk_mem;
    mem_last = $realtime;
    if (!clk_mem && drift_on) mem_half = drift(mem_half, 4.5, 9.5);
  end

  // Move a reset edge off any clock edge, so that the testbench and the design agree on the cycle
  task automatic clear_of_edges();
    while ($realtime - core_last < 0.05 || core_next - $realtime < 0.05
           || $realtime - mem_last < 0.05 || mem_next - $realtime < 0.05)
      #0.1;
  endtask

  // Crossing reset latency: the other domain takes a reset by its fourth rising clock edge
  localparam int CROSS_EDGES = 4;

  // A register input that changes this close before its clock edge is taken as unknown
  localparam real SETUP_WINDOW = 0.5;

  realtime core_rise = -1.0, mem_rise = -1.0;

  always @(posedge clk_core) core_rise = $realtime;
  always @(posedge clk_mem)  mem_rise  = $realtime;

  // Wait until just before a rising edge of the other clock, clear of this clock's edges, and
  // report whether the other domain is then busy at that edge
  task automatic before_other_edge(input bit of_mem, output bit busy);
    bit placed;
    placed = 1'b0;
    busy   = 1'b0;
    for (int tries = 0; tries < 200 && !busy; tries++) begin
      if (of_mem) begin
        @(negedge clk_mem);
        #0.01;
        #(mem_next - $realtime - 0.05 - rnd(40) * 0.01);
        placed = $realtime - core_last >= 0.05 && core_next - $realtime >= 0.05;
        busy   = placed && dut.u_mem.fifo_pop === 1'b1;
      end else begin
        @(negedge clk_core);
        #0.01;
        #(core_next - $realtime - 0.05 - rnd(40) * 0.01);
        placed = $realtime - mem_last >= 0.05 && mem_next - $realtime >= 0.05;
        busy   = placed && dut.u_core.take === 1'b1;
      end
    end
    if (!placed) clear_of_edges();
  endtask

  // Device under test
  logic              rst_core_n;
  logic              rst_mem_n;
  logic              cg_bypass  = 1'b0;
  logic              req_valid  = 1'b0;
  logic              req_store  = 1'b0;
  logic [ADDR_W-1:0] req_addr   = '0;
  logic [DATA_W-1:0] req_wdata  = '0;
  logic [TAG_W-1:0]  req_tag    = '0;
  wire               req_ready;
  wire               rsp_valid;
  wire  [TAG_W-1:0]  rsp_tag;
  wire  [DATA_W-1:0] rsp_data;
  wire               mem_req_valid;
  logic              mem_req_ready = 1'b0;
  wire               mem_req_write;
  wire  [ADDR_W-1:0] mem_req_addr;
  wire  [DATA_W-1:0] mem_req_wdata;
  logic              mem_rsp_valid = 1'b0;
  logic [DATA_W-1:0] mem_rsp_data  = '0;
  wire               mem_refresh;

  lsu #(
    .ADDR_W     (ADDR_W),
    .DATA_W     (DATA_W),
    .TAG_W      (TAG_W),
    .SQ_DEPTH   (SQ_DEPTH),
    .LQ_DEPTH   (LQ_DEPTH),
    .FIFO_DEPTH (FIFO_DEPTH),
    .REFRESH_W  (REFRESH_W)
  ) dut (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .clk_mem       (clk_mem),
    .rst_mem_n     (rst_mem_n),
    .cg_bypass     (cg_bypass),
    .req_valid     (req_valid),
    .req_ready     (req_ready),
    .req_store     (req_store),
    .req_addr      (req_addr),
    .req_wdata     (req_wdata),
    .req_tag       (req_tag),
    .rsp_valid     (rsp_valid),
    .rsp_tag       (rsp_tag),
    .rsp_data      (rsp_data),
    .mem_req_valid (mem_req_valid),
    .mem_req_ready (mem_req_ready),
    .mem_req_write (mem_req_write),
    .mem_req_addr  (mem_req_addr),
    .mem_req_wdata (mem_req_wdata),
    .mem_rsp_valid (mem_rsp_valid),
    .mem_rsp_data  (mem_rsp_data),
    .mem_refresh   (mem_refresh)
  );

  lsu_ref #(.DATA_W(DATA_W), .TAG_W(TAG_W), .NPOOL(NPOOL)) u_ref ();

  task automatic fail(input string message);
    u_ref.errors++;
    $display("%0t lsu_tb: ERROR %s", $time, message);
  endtask

  // Few addresses, so that requests collide
  logic [ADDR_W-1:0] pool [NPOOL];

  function automatic int pool_index(input logic [ADDR_W-1:0] addr);
    pool_index = -1;
    for (int i = NPOOL - 1; i >= 0; i--) if (pool[i] == addr) pool_index = i;
  endfunction

  // Count in the low byte, so that no two recent stores carry the same data and the order
  // check after a reset can tell them apart
  int data_count = 0;

  function automatic logic [DATA_W-1:0] nonzero_data();
    logic [DATA_W-1:0] value;
    value = DATA_W'({$random(seed), $random(seed)});
    data_count = data_count % 255 + 1;
    value[7:0] = 8'(data_count);
    return value;
  endfunction

  // Requests to offer, in order
  typedef struct packed {
    logic [1:0]        kind;
    logic [7:0]        idx;
    logic [DATA_W-1:0] data;
    logic [15:0]       cycles;
  } item_t;

  logic [$bits(item_t)-1:0] stim [$];

  task automatic push_store(input int idx, input logic [DATA_W-1:0] data);
    item_t item;
    item.kind = KIND_STORE; item.idx = 8'(idx); item.data = data; item.cycles = 0;
    stim.push_back(item);
  endtask

  task automatic push_load(input int idx);
    item_t item;
    item.kind = KIND_LOAD; item.idx = 8'(idx); item.data = '0; item.cycles = 0;
    stim.push_back(item);
  endtask

  task automatic push_idle(input int cycles);
    item_t item;
    item.kind = KIND_IDLE; item.idx = 0; item.data = '0; item.cycles = 16'(cycles);
    stim.push_back(item);
  endtask

  function automatic item_t random_request();
    item_t item;
    item.kind   = rnd(100) < 45 ? KIND_STORE : KIND_LOAD;
    item.idx    = 8'(rnd(NPOOL));
    item.data   = nonzero_data();
    item.cycles = 0;
    return item;
  endfunction

  // Requester
  int    core_cycle = 0;
  int    progress   = 0;
  bit    offering   = 1'b0;
  item_t current;
  int    idle_left  = 0;
  int    last_tag   = 0;
  int    first_wait = -1;
  string first_label;
  int    first_checked = 0;
  int    mem_reset_edges = -1;

  function automatic int free_tag();
    free_tag = -1;
    for (int k = 1; k <= NTAGS; k++)
      if (free_tag < 0 && u_ref.tag_free((last_tag + k) % NTAGS)) free_tag = (last_tag + k) % NTAGS;
  endfunction

  always @(posedge clk_core) begin
    int tag;
    item_t head;
    core_cycle++;

    // Ports in reset take nothing: at once in a core reset, and in a memory reset once the core
    // side has taken it
    if (mem_reset_edges >= 0) mem_reset_edges++;
    if (rst_mem_n) mem_reset_edges = -1;
    if (!rst_core_n && req_ready === 1'b1)
      fail("req_ready high during the core reset");
    if (mem_reset_edges > CROSS_EDGES && req_ready === 1'b1)
      fail($sformatf("req_ready high %0d core edges into the memory reset", mem_reset_edges));
    if (!rst_core_n && rsp_valid === 1'b1)
      fail("rsp_valid high during the core reset");
    if (rst_core_n && ($isunknown(req_ready) || $isunknown(rsp_valid)))
      fail("unknown value on req_ready or rsp_valid");

    if (rst_core_n && rsp_valid === 1'b1) begin
      u_ref.respond(rsp_tag, rsp_data);
      progress = core_cycle;
    end

    if (!rst_core_n) begin
      offering  = 1'b0;
      idle_left = 0;
      req_valid <= 1'b0;
    end else begin
      if (offering && req_ready === 1'b1) begin
        if (current.kind == KIND_STORE) u_ref.take_store(current.idx, current.data);
        else                            u_ref.take_load(current.idx, req_tag);
        if (first_wait >= 0) begin
          $display("%0t lsu_tb: first cycle after %s: request offered at once, taken after %0d cycles",
                   $time, first_label, first_wait);
          first_wait = -1;
          first_checked++;
        end
        offering  = 1'b0;
        progress  = core_cycle;
        req_valid <= 1'b0;
      end else if (offering && first_wait >= 0) begin
        first_wait++;
      end

      if (!offering) begin
        if (idle_left > 0) begin
          idle_left--;
        end else if (stim.size() > 0) begin
          head = stim[0];
          if (head.kind == KIND_IDLE) begin
            idle_left = head.cycles;
            void'(stim.pop_front());
          end else begin
            tag = head.kind == KIND_LOAD ? free_tag() : rnd(NTAGS);
            if (tag >= 0) begin
              current = stim.pop_front();
              offering = 1'b1;
              if (current.kind == KIND_LOAD) last_tag = tag;
              req_valid <= 1'b1;
              req_store <= current.kind == KIND_STORE;
              req_addr  <= pool[current.idx];
              req_wdata <= current.kind == KIND_STORE ? current.data : DATA_W'($random(seed));
              req_tag   <= TAG_W'(tag);
            end
          end
        end
      end
    end
  end

  // No port takes a transfer while the logic behind it is in reset. Every request taken is
  // checked against both reset inputs as they stood before the edge.
  int core_assert_edges = 0, mem_assert_edges = 0;
  int taken_in_core_reset = 0, taken_in_mem_reset = 0;

  always @(posedge clk_core) begin
    core_assert_edges = rst_core_n ? 0 : core_assert_edges + 1;
    mem_assert_edges  = rst_mem_n ? 0 : mem_assert_edges + 1;
    if (req_valid === 1'b1 && req_ready === 1'b1) begin
      if (!rst_core_n) begin
        taken_in_core_reset++;
        fail($sformatf("request taken while rst_core_n is asserted, core edge %0d of the reset",
                       core_assert_edges));
      end
      if (!rst_mem_n) begin
        taken_in_mem_reset++;
        fail($sformatf("request taken while rst_mem_n is asserted, core edge %0d of the reset",
                       mem_assert_edges));
      end
    end
  end

  // The memory side may still pop requests that the core pushed before its own reset
  int pops_in_core_reset = 0;

  always @(posedge clk_mem) pops_in_core_reset += !rst_core_n && dut.u_mem.fifo_pop === 1'b1;

  // Memory: in order, random readiness and read latency, contents kept over its own reset
  typedef struct packed {
    logic [DATA_W-1:0] value;
    logic [31:0]       ready_at;
  } read_t;

  logic [$bits(read_t)-1:0] readq [$];
  logic [DATA_W-1:0] mem_array [NPOOL];
  int                mem_cycle = 0;
  int                ready_pct = 70;
  int                lat_max   = 4;
  bit                held = 1'b0;
  logic [ADDR_W+DATA_W:0] held_payload;
  bit                mem_reset_seen = 1'b0;
  int                last_ready_at = 0;

  always @(posedge clk_mem) begin
    read_t read;
    int idx;
    mem_cycle++;
    if (!rst_mem_n) begin
      if (mem_req_valid === 1'b1) fail("mem_req_valid high during the memory reset");
      readq.delete();
      held = 1'b0;
      mem_rsp_valid <= 1'b0;
      mem_req_ready <= rnd(100) < ready_pct;
    end else begin
      if ($isunknown(mem_req_valid)) fail("unknown value on mem_req_valid");

      // An offered request stays valid and unchanged until taken
      if (held && !mem_reset_seen
          && (mem_req_valid !== 1'b1 || {mem_req_write, mem_req_addr, mem_req_wdata} !== held_payload))
        fail("memory request withdrawn or changed before it was taken");
      mem_reset_seen = 1'b0;

      if (mem_req_valid === 1'b1 && mem_req_ready) begin
        idx = pool_index(mem_req_addr);
        if (idx < 0) begin
          fail($sformatf("memory request to unknown address %h", mem_req_addr));
        end else if (mem_req_write) begin
          mem_array[idx] = mem_req_wdata;
          u_ref.memory_write(idx, mem_req_wdata);
        end else begin
          read.value = mem_array[idx];
          read.ready_at = mem_cycle + 1 + rnd(lat_max);
          if (read.ready_at < last_ready_at) read.ready_at = last_ready_at;
          last_ready_at = read.ready_at;
          readq.push_back(read);
        end
        held = 1'b0;
        progress = core_cycle;
      end else if (mem_req_valid === 1'b1) begin
        held = 1'b1;
        held_payload = {mem_req_write, mem_req_addr, mem_req_wdata};
      end else begin
        held = 1'b0;
      end

      if (readq.size() > 0) read = readq[0];
      if (readq.size() > 0 && read.ready_at <= mem_cycle) begin
        mem_rsp_valid <= 1'b1;
        mem_rsp_data  <= read.value;
        void'(readq.pop_front());
      end else begin
        mem_rsp_valid <= 1'b0;
        mem_rsp_data  <= DATA_W'($random(seed));
      end
      mem_req_ready <= rnd(100) < ready_pct;
    end
  end

  // Refresh pulses come every 2**REFRESH_W cycles of the memory clock divided by four
  int refresh_last   = -1;
  int refresh_pulses = 0;
  bit refresh_prev   = 1'b0;

  always @(posedge clk_mem) begin
    if (!rst_mem_n) begin
      refresh_last = -1;
    end else if (mem_refresh === 1'b1 && !refresh_prev) begin
      if (refresh_last >= 0 && mem_cycle - refresh_last != 4 * 2**REFRESH_W)
        fail($sformatf("refresh after %0d memory cycles, expected %0d",
                       mem_cycle - refresh_last, 4 * 2**REFRESH_W));
      refresh_last = mem_cycle;
      refresh_pulses++;
    end
    refresh_prev = mem_refresh === 1'b1;
  end

  // Internal checks and coverage
  int forwards = 0, aborts = 0, stalls = 0, drain_wins = 0, sq_full = 0;
  int gated_edges = 0, core_edges = 0, fifo_full = 0;

  always @(posedge clk_core) begin
    core_edges++;
    if (dut.u_core.fifo_push && dut.fifo_level == FIFO_DEPTH) fail("request FIFO overflow");
    if (dut.core_up_q && dut.u_core.ans_valid && dut.u_core.lq_count_q == 0)
      fail("answer arrived with no load waiting");
    forwards   += rst_core_n && dut.u_core.forward;
    aborts     += rst_core_n && dut.u_core.abort;
    stalls     += rst_core_n && dut.u_core.stall;
    drain_wins += rst_core_n && dut.u_core.grant && dut.u_core.drain_turn_q && req_valid;
    sq_full    += rst_core_n && dut.u_core.sq_count_q == SQ_DEPTH;
    fifo_full  += rst_core_n && dut.fifo_level == FIFO_DEPTH;
  end

  always @(posedge dut.clk_sq) gated_edges++;

  // Reset-domain crossings. The inputs of the registers that no crossing reset clears change
  // only on their own clock edges while their domain is out of reset. A change between edges
  // can only come from the other domain's reset, and in silicon each flip-flop resolves it on
  // its own, so one within the setup window makes those registers unknown here.
  wire              mem_pop     = dut.u_mem.fifo_pop;
  wire              mem_pend    = dut.u_mem.pend_inc;
  wire [REQ_W-1:0]  mem_load    = dut.u_mem.fifo_pop ? dut.u_mem.fifo_rdata : '0;
  wire              core_take   = dut.u_core.take;
  wire              core_grant  = dut.u_core.grant;
  wire              core_pop    = dut.u_core.lq_pop;
  wire [DATA_W-1:0] core_answer = dut.u_core.answer ? dut.u_core.ans_data : '0;

  // With +rdc_observe a crossing is still an error, but leaves the registers known, so that
  // the other checks of a run that fails on a crossing stay meaningful
  bit rdc_observe = 1'b0;

  realtime mem_async = -1.0, core_async = -1.0;
  string   mem_async_name, core_async_name;
  int      rdc_changes = 0, rdc_unknown = 0;

  task automatic async_change(input bit mem_side, input string name);
    if (mem_side && rst_mem_n === 1'b1 && dut.mem_rst_n === 1'b1 && $realtime != mem_rise) begin
      mem_async = $realtime;
      mem_async_name = name;
    end
    if (!mem_side && rst_core_n === 1'b1 && dut.core_rst_n === 1'b1 && $realtime != core_rise) begin
      core_async = $realtime;
      core_async_name = name;
    end
  endtask

  always @(mem_pop)     async_change(1'b1, "fifo_pop");
  always @(mem_pend)    async_change(1'b1, "pend_inc");
  always @(mem_load)    async_change(1'b1, "fifo_rdata at a pop");
  always @(core_take)   async_change(1'b0, "take");
  always @(core_grant)  async_change(1'b0, "grant");
  always @(core_pop)    async_change(1'b0, "lq_pop");
  always @(core_answer) async_change(1'b0, "ans_data at an answer");
  always @(req_ready)   async_change(1'b0, "req_ready");

  always @(posedge clk_mem) begin
    if (mem_async >= 0) begin
      fail($sformatf("%s changed %.2f ns before a clk_mem edge with the memory domain out of reset",
                     mem_async_name, $realtime - mem_async));
      rdc_changes++;
      if ($realtime - mem_async < SETUP_WINDOW) rdc_unknown++;
      if ($realtime - mem_async < SETUP_WINDOW && !rdc_observe) begin
        #0.001;
        force dut.u_mem.out_valid_q = 1'bx;
        force dut.u_mem.out_write_q = 1'bx;
        force dut.u_mem.out_addr_q  = 'x;
        force dut.u_mem.out_wdata_q = 'x;
        force dut.u_mem.`LSU_PENDING = 'x;
        #0.001;
        release dut.u_mem.out_valid_q;
        release dut.u_mem.out_write_q;
        release dut.u_mem.out_addr_q;
        release dut.u_mem.out_wdata_q;
        release dut.u_mem.`LSU_PENDING;
      end
      mem_async = -1.0;
    end
  end

  always @(posedge clk_core) begin
    if (core_async >= 0) begin
      fail($sformatf("%s changed %.2f ns before a clk_core edge with the core domain out of reset",
                     core_async_name, $realtime - core_async));
      rdc_changes++;
      if ($realtime - core_async < SETUP_WINDOW) rdc_unknown++;
      if ($realtime - core_async < SETUP_WINDOW && !rdc_observe) begin
        #0.001;
        force dut.u_core.sq_valid_q   = 'x;
        force dut.u_core.sq_head_q    = 'x;
        force dut.u_core.sq_tail_q    = 'x;
        force dut.u_core.sq_count_q   = 'x;
        force dut.u_core.lq_head_q    = 'x;
        force dut.u_core.lq_tail_q    = 'x;
        force dut.u_core.lq_count_q   = 'x;
        force dut.u_core.drain_turn_q = 1'bx;
        force dut.u_core.rsp_data_q   = 'x;
        #0.001;
        release dut.u_core.sq_valid_q;
        release dut.u_core.sq_head_q;
        release dut.u_core.sq_tail_q;
        release dut.u_core.sq_count_q;
        release dut.u_core.lq_head_q;
        release dut.u_core.lq_tail_q;
        release dut.u_core.lq_count_q;
        release dut.u_core.drain_turn_q;
        release dut.u_core.rsp_data_q;
      end
      core_async = -1.0;
    end
  end

  always @(posedge clk_mem) begin
    if (dut.u_mem.ret_write && dut.u_mem.ret_wptr_q - dut.u_mem.ret_rptr_q == LQ_DEPTH)
      fail("return buffer overflow");
  end

  // Resets, each asserted and released at an arbitrary point of the cycle or asserted just before
  // an edge of the other clock
  int core_resets = 0, mem_resets = 0;
  int near_core = 0, near_mem = 0, near_pop = 0, near_pop_read = 0, near_take = 0;
  int short_core = 0, short_mem = 0;
  int late_by_core = 0, late_by_mem = 0;

  // Hold the first synchronizer stage of the other domain's crossing reset controller at its old
  // value for one edge, at random, as a metastable first stage may resolve in silicon. That side
  // then takes the reset on the fourth edge of its clock instead of the third.
  task automatic miss_first_stage(input bit of_core);
    if (rnd(2) != 0) return;
    if (of_core && rst_core_n && dut.u_core_xrst.rst_meta_q === 1'b1) begin
      late_by_core++;
      fork
        begin
          force dut.u_core_xrst.rst_meta_q = 1'b1;
          @(posedge clk_core);
          #0.001;
          release dut.u_core_xrst.rst_meta_q;
        end
      join_none
    end
    if (!of_core && rst_mem_n && dut.u_mem_xrst.rst_meta_q === 1'b1) begin
      late_by_mem++;
      fork
        begin
          force dut.u_mem_xrst.rst_meta_q = 1'b1;
          @(posedge clk_mem);
          #0.001;
          release dut.u_mem_xrst.rst_meta_q;
        end
      join_none
    end
  endtask

  task automatic first_access(input string label);
    item_t item;
    idle_left = 0;
    if (!offering) begin
      item = random_request();
      stim.push_front(item);
    end
    first_wait  = 0;
    first_label = label;
  endtask

  // Where a reset pulse goes: anywhere in the cycle, just before an edge of the other clock, or
  // just after one and released before its own clock's next edge, so that it is shorter than
  // the other clock's period
  localparam int ANYWHERE = 0, NEAR_EDGE = 1, SHORT = 2;

  task automatic after_other_edge(input bit of_mem, output bit placed);
    placed = 1'b0;
    for (int tries = 0; tries < 200 && !placed; tries++) begin
      if (of_mem) begin
        @(posedge clk_mem);
        placed = !clk_core && core_next - $realtime > 0.3 && core_next - $realtime < 2.0;
      end else begin
        @(posedge clk_core);
        placed = !clk_mem && mem_next - $realtime > 0.3 && mem_next - $realtime < 2.0;
      end
    end
    #0.1;
    clear_of_edges();
  endtask

  task automatic pulse_core_reset(input int hold, input int place);
    bit busy;
    if (place == NEAR_EDGE) begin
      before_other_edge(1'b1, busy);
      near_core++;
      near_pop += busy;
      near_pop_read += busy && !dut.u_mem.fifo_rdata[REQ_W-1];
    end else if (place == SHORT) begin
      after_other_edge(1'b1, busy);
      short_core += busy;
    end else begin
      #(rnd(1000) * 0.01);
      clear_of_edges();
    end
    rst_core_n = 1'b0;
    miss_first_stage(1'b0);
    u_ref.core_reset();
    core_resets++;
    if (place == SHORT) begin
      if (clk_core) @(negedge clk_core);
      #(core_next - $realtime - 0.1);
    end else begin
      repeat (hold) @(posedge clk_core);
      #(rnd(900) * 0.01);
    end
    clear_of_edges();
    rst_core_n = 1'b1;
    first_access("core reset");
  endtask

  task automatic pulse_mem_reset(input int hold, input int place);
    bit busy;
    if (place == NEAR_EDGE) begin
      before_other_edge(1'b0, busy);
      near_mem++;
      near_take += busy;
    end else if (place == SHORT) begin
      after_other_edge(1'b0, busy);
      short_mem += busy;
    end else begin
      #(rnd(1000) * 0.01);
      clear_of_edges();
    end
    rst_mem_n = 1'b0;
    miss_first_stage(1'b1);
    mem_reset_edges = 0;
    u_ref.mem_reset();

`ifndef LSU_REV_C
    // Requests taken before the core side takes the reset are treated like those before it.
    // Revision C takes none, so a load taken after the assertion must never be aborted there.
    fork
      begin
        repeat (CROSS_EDGES) @(posedge clk_core);
        #0.001;
        u_ref.mem_reset();
      end
    join_none
`endif
    readq.delete();
    mem_reset_seen = 1'b1;
    refresh_last = -1;
    mem_resets++;
    if (place == SHORT) begin
      if (clk_mem) @(negedge clk_mem);
      #(mem_next - $realtime - 0.1);
    end else begin
      repeat (hold) @(posedge clk_mem);
      #(rnd(900) * 0.01);
    end
    clear_of_edges();
    rst_mem_n = 1'b1;
    first_access("memory reset");
  endtask

  // Wait until the requester has offered everything
  task automatic wait_offered();
    while (stim.size() > 0 || offering || idle_left > 0) @(posedge clk_core);
  endtask

  // Wait until every load is answered and every store is at memory
  task automatic wait_quiet(input string label);
    int start;
    wait_offered();
    start = core_cycle;
    while ((u_ref.owed_count() > 0 || u_ref.pending.size() > 0) && core_cycle - start < 20000)
      @(posedge clk_core);
    if (core_cycle - start >= 20000)
      fail($sformatf("%s: %0d loads and %0d stores still waiting", label,
                     u_ref.owed_count(), u_ref.pending.size()));
    repeat (10) @(posedge clk_core);
  endtask

  task automatic phase(input string label);
    $display("%0t lsu_tb: ---- %s", $time, label);
  endtask

  // Resets at the edge that launches a word across. Each case runs with the reset 1 ps after
  // the edge, 1 ps before it, and 1 ps before it with the late inputs (those that fall through
  // logic rather than through a register's own reset) held at their old value until 1 ps after
  // it. A register that differs between these runs and that the reset does not clear at once
  // had its input change in the setup window. Each outcome of those registers is then set just
  // after the edge in a run of its own, and the words that cross are checked.
  localparam int PTR_W    = $clog2(FIFO_DEPTH) + 1;
  localparam int SLOTS_AT = 3 * PTR_W + 2;
  localparam int FIFO_W   = SLOTS_AT + FIFO_DEPTH * REQ_W;
  localparam int STATE_W  = FIFO_W > 2 + DATA_W ? FIFO_W : 2 + DATA_W;
  localparam int MAX_OUTCOMES = 64;

  localparam int AFTER_EDGE = 0, BEFORE_EDGE = 1, LATE_HELD = 2, OUTCOME_SET = 3;
  localparam int POINTER = 0, DATA_WORD = 1, REQUEST_WORD = 2;

  typedef logic [STATE_W-1:0] state_t;
  typedef logic [REQ_W-1:0]   field_t;

  bit      directed_on = 1'b0;
  realtime pattern_at  = 0;
  realtime run_start   = 0;
  realtime edge_offset = 0;
  int      directed_runs = 0, directed_outcomes = 0;
  int      xrst_edges    = 0;

  logic [ADDR_W+DATA_W-1:0] mem_writes [$];
  logic [TAG_W+DATA_W-1:0]  responses  [$];
  logic [ADDR_W+DATA_W-1:0] in_flight  [$];

  logic              late_push, late_valid, late_ack, late_up;
  logic [REQ_W-1:0]  late_wdata;

  string  field_name  [$];
  int     field_at    [$];
  int     field_width [$];
  int     field_kind  [$];
  field_t value_list  [$];
  int     value_first [$];
  int     value_count [$];
  state_t outcome_state [$];
  string  outcome_text  [$];

  // Record memory writes and responses
  always @(posedge clk_mem)
    if (directed_on && rst_mem_n && mem_req_valid === 1'b1 && mem_req_ready && mem_req_write === 1'b1)
      mem_writes.push_back({mem_req_addr, mem_req_wdata});

  always @(posedge clk_core)
    if (directed_on && rst_core_n && rsp_valid === 1'b1) responses.push_back({rsp_tag, rsp_data});

  // Stop the drift and run clk_core at 4000 ps and clk_mem at 5000 ps, with clk_mem rising
  // 500 ps after a clk_core edge. No rising edge then comes within 500 ps of the other clock's,
  // and the pattern repeats every 20 ns.
  task automatic fix_clocks();
    realtime fall, rise;
    drift_on  = 1'b0;
    core_half = 2.0;
    mem_half  = 2.5;
    repeat (2) @(posedge clk_core);
    repeat (2) @(posedge clk_mem);
    @(posedge clk_core);
    pattern_at = $realtime;

    // Stretch one low phase of clk_mem to move its rising edge
    @(posedge clk_mem);
    #0.1;
    fall = mem_last + mem_half;
    rise = pattern_at + 0.5;
    while (rise < fall + 2.5) rise += 4.0;
    mem_half = rise - fall;
    @(negedge clk_mem);
    #0.1 mem_half = 2.5;
    @(posedge clk_mem);
    if ($rtoi(($realtime - pattern_at) * 1000.0 + 0.5) % 4000 != 500)
      fail($sformatf("clk_mem rises %.3f ns after the clk_core pattern start, not 0.5 ns past a clk_core edge",
                     $realtime - pattern_at));
    $display("%0t lsu_tb: clocks fixed at 4.0 and 5.0 ns, clk_mem rising 0.5 ns after clk_core", $time);
  endtask

  task automatic set_pool(input int index, input logic [ADDR_W-1:0] address, input logic [DATA_W-1:0] data);
    pool[index]      = address;
    mem_array[index] = data;
  endtask

  // Reset both domains, bring the link up and start on the first core edge of the pattern
  task automatic directed_start();
    int cycles;
    clear_of_edges();
    rst_core_n = 1'b0;
    rst_mem_n  = 1'b0;
    u_ref.core_reset();
    u_ref.mem_reset();
    u_ref.pending.delete();
    u_ref.maybe.delete();
    readq.delete();
    mem_reset_seen = 1'b1;
    repeat (3) @(posedge clk_mem);
    #1.0 clear_of_edges();
    rst_mem_n = 1'b1;
    repeat (2) @(posedge clk_core);
    #1.0 clear_of_edges();
    rst_core_n = 1'b1;

    cycles = 0;
    while (dut.core_up_q !== 1'b1 && cycles < 400) begin
      @(posedge clk_core);
      cycles++;
    end
    if (dut.core_up_q !== 1'b1) fail("directed run: the link did not come up after a reset of both domains");
    for (int i = 0; i < NPOOL; i++) begin
      u_ref.ref_mem[i]   = mem_array[i];
      u_ref.uncertain[i] = 1'b0;
    end
    ready_pct = 100;
    lat_max   = 1;
    last_tag  = 0;
    mem_writes.delete();
    responses.delete();
    do @(posedge clk_core); while ($rtoi(($realtime - pattern_at) * 1000.0 + 0.5) % 20000 != 0);
    run_start = $realtime;
    directed_runs++;
  endtask

  task automatic wait_link_down_up(input string where);
    int cycles;
    cycles = 0;
    while (dut.core_up_q !== 1'b0 && cycles < 100) begin
      @(posedge clk_core);
      cycles++;
    end
    while (dut.core_up_q !== 1'b1 && cycles < 600) begin
      @(posedge clk_core);
      cycles++;
    end
    if (dut.core_up_q !== 1'b1) fail({where, ": the link did not go down and come up again"});
  endtask

  // Registers of the request FIFO's write side
  function automatic state_t fifo_state();
    state_t state;
    state = '0;
    state[0 +: PTR_W] = dut.u_req_fifo.wgray_q;
`ifdef LSU_FIFO_PUSH_KEPT
    state[PTR_W]     = dut.u_req_fifo.push_q;
    state[PTR_W + 1] = dut.u_req_fifo.push_kept_q;
`endif
    state[PTR_W + 2 +: PTR_W]     = dut.u_req_fifo.u_rptr_sync.`LSU_STAGE1;
    state[2 * PTR_W + 2 +: PTR_W] = dut.u_req_fifo.u_rptr_sync.`LSU_STAGE2;
    for (int i = 0; i < FIFO_DEPTH; i++) state[SLOTS_AT + i * REQ_W +: REQ_W] = dut.u_req_fifo.`LSU_SLOTS[i];
    return state;
  endfunction

  task automatic set_fifo_state(input state_t state);
    if (state[0 +: PTR_W] !== dut.u_req_fifo.wgray_q) dut.u_req_fifo.wgray_q = state[0 +: PTR_W];
`ifdef LSU_FIFO_PUSH_KEPT
    if (state[PTR_W] !== dut.u_req_fifo.push_q) dut.u_req_fifo.push_q = state[PTR_W];
    if (state[PTR_W + 1] !== dut.u_req_fifo.push_kept_q) dut.u_req_fifo.push_kept_q = state[PTR_W + 1];
`endif
    if (state[PTR_W + 2 +: PTR_W] !== dut.u_req_fifo.u_rptr_sync.`LSU_STAGE1)
      dut.u_req_fifo.u_rptr_sync.`LSU_STAGE1 = state[PTR_W + 2 +: PTR_W];
    if (state[2 * PTR_W + 2 +: PTR_W] !== dut.u_req_fifo.u_rptr_sync.`LSU_STAGE2)
      dut.u_req_fifo.u_rptr_sync.`LSU_STAGE2 = state[2 * PTR_W + 2 +: PTR_W];
    for (int i = 0; i < FIFO_DEPTH; i++)
      if (state[SLOTS_AT + i * REQ_W +: REQ_W] !== dut.u_req_fifo.`LSU_SLOTS[i])
        dut.u_req_fifo.`LSU_SLOTS[i] = state[SLOTS_AT + i * REQ_W +: REQ_W];
  endtask

  // Registers of the answer handshake's source
  function automatic state_t answer_state();
    state_t state;
    state = '0;
    state[0] = dut.u_ret_hs.`LSU_TOGGLE;
`ifdef LSU_HS_PEND
    state[1] = dut.u_ret_hs.pend_q;
`endif
    state[2 +: DATA_W] = dut.u_ret_hs.hold_q;
    return state;
  endfunction

  task automatic set_answer_state(input state_t state);
    if (state[0] !== dut.u_ret_hs.`LSU_TOGGLE) dut.u_ret_hs.`LSU_TOGGLE = state[0];
`ifdef LSU_HS_PEND
    if (state[1] !== dut.u_ret_hs.pend_q) dut.u_ret_hs.pend_q = state[1];
`endif
    if (state[2 +: DATA_W] !== dut.u_ret_hs.hold_q) dut.u_ret_hs.hold_q = state[2 +: DATA_W];
  endtask

  task automatic add_field(input string name, input int at, input int width, input int kind);
    field_name.push_back(name);
    field_at.push_back(at);
    field_width.push_back(width);
    field_kind.push_back(kind);
  endtask

  task automatic fifo_fields();
    field_name.delete(); field_at.delete(); field_width.delete(); field_kind.delete();
    add_field("wgray_q", 0, PTR_W, POINTER);
    add_field("push_q", PTR_W, 1, POINTER);
    add_field("push_kept_q", PTR_W + 1, 1, POINTER);
    add_field("u_rptr_sync stage 1", PTR_W + 2, PTR_W, POINTER);
    add_field("u_rptr_sync stage 2", 2 * PTR_W + 2, PTR_W, POINTER);
    for (int i = 0; i < FIFO_DEPTH; i++)
      add_field($sformatf("slot %0d", i), SLOTS_AT + i * REQ_W, REQ_W, REQUEST_WORD);
  endtask

  task automatic answer_fields();
    field_name.delete(); field_at.delete(); field_width.delete(); field_kind.delete();
    add_field("req_q", 0, 1, POINTER);
    add_field("pend_q", 1, 1, POINTER);
    add_field("hold_q", 2, DATA_W, DATA_WORD);
  endtask

  function automatic field_t field_mask(input int f);
    return field_width[f] >= REQ_W ? '1 : (field_t'(1) << field_width[f]) - 1;
  endfunction

  function automatic field_t get_field(input state_t state, input int f);
    return field_t'(state >> field_at[f]) & field_mask(f);
  endfunction

  function automatic state_t put_field(input state_t state, input int f, input field_t value);
    state_t mask;
    mask = state_t'(field_mask(f)) << field_at[f];
    return (state & ~mask) | ((state_t'(value & field_mask(f)) << field_at[f]) & mask);
  endfunction

  // Place the bits of an index on the set bits of a mask, lowest first
  function automatic field_t spread(input int index, input field_t mask);
    int n;
    spread = '0;
    n = 0;
    for (int b = 0; b < REQ_W; b++)
      if (mask[b]) begin
        spread[b] = index[n];
        n++;
      end
  endfunction

  // Split a word's changed bits in two groups, at the data field of a request where both parts
  // changed and otherwise between the upper and the lower half of the changed bits
  function automatic int split_at(input field_t changed, input int kind, input int width);
    int seen;
    field_t low;
    low = (field_t'(1) << DATA_W) - 1;
    if (kind == REQUEST_WORD && (changed & low) != '0 && (changed & ~low) != '0) return DATA_W;
    seen = 0;
    for (int b = width - 1; b >= 0; b--)
      if (changed[b]) begin
        seen++;
        if (seen == ($countones(changed) + 1) / 2) return b;
      end
    return 0;
  endfunction

  function automatic string show_field(input int f, input field_t value);
    if (field_kind[f] == REQUEST_WORD)
      return $sformatf("%s {write %b, address %h, data %h}", field_name[f], value[ADDR_W + DATA_W],
                       value[DATA_W +: ADDR_W], value[DATA_W-1:0]);
    if (field_kind[f] == DATA_WORD) return $sformatf("%s %h", field_name[f], value[DATA_W-1:0]);
    if (field_width[f] == 1) return $sformatf("%s %b", field_name[f], value[0]);
    return $sformatf("%s %b", field_name[f], value[PTR_W-1:0]);
  endfunction

  // List every outcome of the registers whose input changed in the setup window: each changed
  // pointer or flag bit old or new, and each changed word old, new, or with some of its changed
  // bits new and the rest old, both ways round
  task automatic list_outcomes(input string where, input state_t taken, input state_t taken_reset,
                               input state_t cleared, input state_t late);
    state_t changed, state;
    field_t old_value, new_value, late_value, mask, diff, upper, value;
    int     total, index, split, first;
    bit     known;
    string  text;

    changed = ((taken ^ cleared) | (taken ^ late) | (cleared ^ late)) & ~(taken ^ taken_reset);
    outcome_state.delete();
    outcome_text.delete();
    value_list.delete();
    value_first.delete();
    value_count.delete();

    for (int f = 0; f < field_name.size(); f++) begin
      old_value  = get_field(cleared, f);
      new_value  = get_field(taken, f);
      late_value = get_field(late, f);
      mask       = get_field(changed, f);
      first      = value_list.size();
      value_first.push_back(first);
      if (mask == '0) begin
        value_list.push_back(old_value);
      end else if (field_kind[f] == POINTER) begin
        for (int n = 0; n < 2**$countones(mask); n++) value_list.push_back(old_value ^ spread(n, mask));
      end else begin
        if (((old_value ^ new_value) & mask) == '0) new_value = late_value;
        diff = (old_value ^ new_value) & mask;
        value_list.push_back(old_value);
        value_list.push_back(new_value);
        if ($countones(diff) > 1) begin
          split = split_at(diff, field_kind[f], field_width[f]);
          upper = diff & ~((field_t'(1) << split) - 1);
          value_list.push_back(old_value ^ upper);
          value_list.push_back(old_value ^ (diff & ~upper));
        end
        known = 1'b0;
        for (int n = first; n < value_list.size(); n++) known |= value_list[n] === late_value;
        if (!known) value_list.push_back(late_value);
      end
      value_count.push_back(value_list.size() - first);
      if (value_count[f] > 1) begin
        text = show_field(f, value_list[first]);
        for (int n = first + 1; n < value_list.size(); n++) text = {text, ", ", show_field(f, value_list[n])};
        $display("%0t lsu_tb: %s: %s changed in the setup window, outcomes %s", $time, where, field_name[f], text);
      end
    end

    total = 1;
    foreach (value_count[f]) total *= value_count[f];
    if (total == 1) begin
      fail({where, ": no register input changed in the setup window"});
      return;
    end
    if (total > MAX_OUTCOMES) begin
      fail($sformatf("%s: %0d outcomes, more than the %0d that are run", where, total, MAX_OUTCOMES));
      return;
    end

    for (int n = 0; n < total; n++) begin
      state = cleared;
      index = n;
      text  = "";
      for (int f = 0; f < field_name.size(); f++) begin
        value = value_list[value_first[f] + index % value_count[f]];
        index = index / value_count[f];
        state = put_field(state, f, value);
        if (value_count[f] > 1 && text == "") text = show_field(f, value);
        else if (value_count[f] > 1)          text = {text, ", ", show_field(f, value)};
      end
      outcome_state.push_back(state);
      outcome_text.push_back(text);
    end
  endtask

  // Core reset with the memory side's first crossing reset stage missing the request once
  task automatic core_reset_now();
    rst_core_n = 1'b0;
    u_ref.core_reset();
    fork
      begin
        xrst_edges = 0;
        if (dut.u_mem_xrst.rst_meta_q !== 1'b1) fail("the first stage of u_mem_xrst is not high before the core reset");
        force dut.u_mem_xrst.rst_meta_q = 1'b1;
        @(posedge clk_mem);
        #0.001;
        release dut.u_mem_xrst.rst_meta_q;
        xrst_edges = 1;
        while (dut.mem_xrst_n === 1'b1 && xrst_edges < 10) begin
          @(posedge clk_mem);
          #0.001;
          xrst_edges++;
        end
      end
    join_none
  endtask

  task automatic mem_reset_now();
    rst_mem_n = 1'b0;
    mem_reset_edges = 0;
    u_ref.mem_reset();
    readq.delete();
    mem_reset_seen = 1'b1;
    refresh_last = -1;
  endtask

  function automatic string show_write(input logic [ADDR_W+DATA_W-1:0] write);
    return $sformatf("%h to %h", write[DATA_W-1:0], write[DATA_W +: ADDR_W]);
  endfunction

  // Drained store: stores fill every FIFO slot and memory takes them, then a store of 3c to 55
  // is drained into slot 0, alone or on the edge right after the push of the store before it,
  // and rst_core_n falls at the edge that pushes it
  task automatic push_run(input bit back_to_back, input int place, input state_t outcome, input string label,
                          output state_t after_edge, output state_t after_reset, output state_t ahead);
    string where, allowed;
    int    fill, cycles, first, taken;
    bit    found, pushing, pushed;
    logic [ADDR_W+DATA_W-1:0] after_store, write;
    realtime edge_at;

    if (back_to_back) where = {"store pushed right after another, ", label};
    else              where = {"store pushed alone, ", label};
    for (int i = 0; i < 4; i++) set_pool(i, ADDR_W'(8'h10 + i), '0);
    set_pool(4, ADDR_W'(8'h55), '0);
    set_pool(5, ADDR_W'(8'h66), '0);
    directed_start();

    // Fill every slot, each store to one of the first four addresses
    fill = back_to_back ? FIFO_DEPTH - 1 : FIFO_DEPTH;
    for (int i = 0; i < fill; i++) push_store(i % 4, DATA_W'(8'ha0 + i));
    cycles = 0;
    while (mem_writes.size() < fill && cycles < 50 * FIFO_DEPTH) begin
      @(posedge clk_core);
      cycles++;
    end
    repeat (6) @(posedge clk_core);
    if (mem_writes.size() != fill) fail($sformatf("%s: memory took %0d of %0d stores", where, mem_writes.size(), fill));
    for (int i = 0; i < fill && i < mem_writes.size(); i++)
      if (mem_writes[i] !== {ADDR_W'(8'h10 + i % 4), DATA_W'(8'ha0 + i)})
        fail($sformatf("%s: memory took %s as store %0d", where, show_write(mem_writes[i]), i));

    // Find the edge that pushes the store of 3c to 55
    in_flight.delete();
    if (back_to_back) begin
      push_store((FIFO_DEPTH - 1) % 4, DATA_W'(8'ha0 + FIFO_DEPTH - 1));
      in_flight.push_back({ADDR_W'(8'h10 + (FIFO_DEPTH - 1) % 4), DATA_W'(8'ha0 + FIFO_DEPTH - 1)});
    end
    push_store(4, DATA_W'(8'h3c));
    in_flight.push_back({ADDR_W'(8'h55), DATA_W'(8'h3c)});
    found  = 1'b0;
    pushed = 1'b0;
    for (int n = 0; n < 100 && !found; n++) begin
      @(posedge clk_core);
      #0.1;
      pushing = dut.u_req_fifo.push === 1'b1;
      found   = pushing && dut.u_req_fifo.wdata === {1'b1, ADDR_W'(8'h55), DATA_W'(8'h3c)};
      if (!found) pushed = pushing;
    end
    if (!found) begin
      fail({where, ": the store of 3c to 55 was never pushed"});
      return;
    end
    if (pushed != back_to_back)
      fail($sformatf("%s: push on the edge before the store of 3c to 55 is %b", where, pushed));
    edge_at = core_last + 2 * core_half;
    #(edge_at - 0.002 - $realtime);
    ahead = fifo_state();
    edge_offset = edge_at - run_start;
    first = mem_writes.size();

    // Reset the core side 1 ps before or after the edge
    if (place != AFTER_EDGE) begin
      #0.001;
      if (place == LATE_HELD) begin
        late_push  = dut.u_req_fifo.push;
        late_wdata = dut.u_req_fifo.wdata;
        force dut.u_req_fifo.push  = late_push;
        force dut.u_req_fifo.wdata = late_wdata;
      end
      core_reset_now();
    end
    @(posedge clk_core);
    #0.001;
    after_edge = fifo_state();
    if (place == LATE_HELD) begin
      release dut.u_req_fifo.push;
      release dut.u_req_fifo.wdata;
    end
    if (place == AFTER_EDGE) begin
      core_reset_now();
      #0.001;
    end
    after_reset = fifo_state();
    if (place == OUTCOME_SET) begin
      set_fifo_state(outcome);
      if (fifo_state() !== outcome) fail({where, ": the outcome could not be set"});
    end

    // Release, then send a store of 5c to 12 once the link is up again
    repeat (3) @(posedge clk_core);
    #1.0 clear_of_edges();
    rst_core_n = 1'b1;
    wait_link_down_up(where);
    if (xrst_edges != CROSS_EDGES)
      fail($sformatf("%s: first stage of u_mem_xrst not held, memory side reset on its edge %0d", where, xrst_edges));
    after_store = {ADDR_W'(8'h12), DATA_W'(8'h5c)};
    push_store(2, DATA_W'(8'h5c));
    wait_quiet(where);

    // Memory takes the stores in flight in order, each once, up to one that is lost, and then
    // the store after the reset
    taken = 0;
    while (first + taken < mem_writes.size() && taken < in_flight.size()
           && mem_writes[first + taken] === in_flight[taken])
      taken++;
    if (first + taken < mem_writes.size() && mem_writes[first + taken] !== after_store) begin
      write   = mem_writes[first + taken];
      allowed = show_write(after_store);
      if (taken < in_flight.size()) allowed = {show_write(in_flight[taken]), " or ", allowed};
      fail($sformatf("%s: memory took a write of %s, where only %s may come", where, show_write(write), allowed));
    end else if (mem_writes.size() != first + taken + 1) begin
      fail($sformatf("%s: memory took %0d writes after the edge, expected %0d of the stores in flight and then %s",
                     where, mem_writes.size() - first, taken, show_write(after_store)));
    end else begin
      $display("%0t lsu_tb: %s: memory took %0d of %0d stores in flight as written, then %s", $time, where,
               taken, in_flight.size(), show_write(after_store));
    end
  endtask

  // Load answer: a load of 21 (tag 1) is answered 5a, which stays in hold_q, and a load of 42
  // (tag 2) is answered c3. rst_mem_n falls at the clk_mem edge on which u_ret_hs takes that
  // answer or, where the handshake offers it an edge later, at that later edge.
  task automatic answer_run(input bit offer_edge, input int place, input state_t outcome, input string label,
                            output state_t after_edge, output state_t after_reset, output state_t ahead);
    string where;
    int    cycles;
    bit    found;
    realtime edge_at;
    logic [TAG_W+DATA_W-1:0] second;

    if (offer_edge) where = {"answer offered, ", label};
    else            where = {"answer taken, ", label};
    set_pool(0, ADDR_W'(8'h21), DATA_W'(8'h5a));
    set_pool(1, ADDR_W'(8'h42), DATA_W'(8'hc3));
    for (int i = 2; i < NPOOL; i++) set_pool(i, ADDR_W'(8'h60 + i), '0);
    directed_start();

    // First load, answered and acknowledged
    push_load(0);
    cycles = 0;
    while (responses.size() < 1 && cycles < 200) begin
      @(posedge clk_core);
      cycles++;
    end
    repeat (8) @(posedge clk_core);
    if (responses.size() != 1 || responses[0] !== {TAG_W'(1), DATA_W'(8'h5a)})
      fail($sformatf("%s: the load of 21 was not answered once with tag 1 and 5a", where));
    if (dut.u_ret_hs.hold_q !== DATA_W'(8'h5a)) fail($sformatf("%s: hold_q holds %h, not 5a", where, dut.u_ret_hs.hold_q));

    // Find the clk_mem edge that takes the second answer
    push_load(1);
    found = 1'b0;
    for (int n = 0; n < 200 && !found; n++) begin
      @(posedge clk_mem);
      #0.1;
      found = dut.u_ret_hs.src_valid === 1'b1 && dut.u_ret_hs.src_ready === 1'b1;
    end
    if (!found || dut.u_ret_hs.src_data !== DATA_W'(8'hc3)) begin
      fail({where, ": u_ret_hs was never offered c3"});
      return;
    end
    edge_at = mem_last + (offer_edge ? 4 : 2) * mem_half;
    #(edge_at - 0.002 - $realtime);
    ahead = answer_state();
    edge_offset = edge_at - run_start;

    // Reset the memory side 1 ps before or after the edge
    if (place != AFTER_EDGE) begin
      #0.001;
      if (place == LATE_HELD) begin
        late_valid = dut.u_ret_hs.src_valid;
        late_ack   = dut.u_ret_hs.u_ack_sync.`LSU_STAGE2;
        force dut.u_ret_hs.src_valid = late_valid;
        force dut.u_ret_hs.u_ack_sync.`LSU_STAGE2 = late_ack;
`ifdef LSU_HS_PEND
        late_up = dut.u_ret_hs.src_up_q;
        force dut.u_ret_hs.src_up_q = late_up;
`endif
      end
      mem_reset_now();
    end
    @(posedge clk_mem);
    #0.001;
    after_edge = answer_state();
    if (place == LATE_HELD) begin
      // Put back the value that the asserted reset holds, because a released register keeps the
      // forced value until its next edge
      release dut.u_ret_hs.src_valid;
      release dut.u_ret_hs.u_ack_sync.`LSU_STAGE2;
      if (dut.u_ret_hs.src_rst_n === 1'b0) dut.u_ret_hs.u_ack_sync.`LSU_STAGE2 = 1'b0;
`ifdef LSU_HS_PEND
      release dut.u_ret_hs.src_up_q;
      if (dut.u_ret_hs.src_rst_n === 1'b0) dut.u_ret_hs.src_up_q = 1'b0;
`endif
    end
    if (place == AFTER_EDGE) begin
      mem_reset_now();
      #0.001;
    end
    after_reset = answer_state();
    if (place == OUTCOME_SET) begin
      set_answer_state(outcome);
      if (answer_state() !== outcome) fail({where, ": the outcome could not be set"});
    end

    // Release, then load both addresses again once the link is up
    repeat (3) @(posedge clk_mem);
    #1.0 clear_of_edges();
    rst_mem_n = 1'b1;
    wait_link_down_up(where);
    push_load(0);
    push_load(1);
    wait_quiet(where);

    // Tag 2 gets c3 or an abort with 00, and the loads after the reset get memory's data
    second = responses.size() > 1 ? responses[1] : '0;
    if (responses.size() > 1 && second[DATA_W +: TAG_W] == TAG_W'(2)
        && second[DATA_W-1:0] !== DATA_W'(8'hc3) && second[DATA_W-1:0] !== '0)
      fail($sformatf("%s: rsp gave tag 2 the data %h, where only c3 from memory or an abort with 00 may come",
                     where, second[DATA_W-1:0]));
    if (responses.size() != 4 || second[DATA_W +: TAG_W] != TAG_W'(2)
        || responses[2] !== {TAG_W'(3), DATA_W'(8'h5a)} || responses[3] !== {TAG_W'(4), DATA_W'(8'hc3)}) begin
      fail($sformatf("%s: %0d responses after the first, expected tag 2, then tag 3 with 5a and tag 4 with c3",
                     where, responses.size() - 1));
      foreach (responses[i]) begin
        second = responses[i];
        $display("%0t lsu_tb: %s: response %0d tag %0d data %h", $time, where, i,
                 second[DATA_W +: TAG_W], second[DATA_W-1:0]);
      end
    end else begin
      $display("%0t lsu_tb: %s: tag 2 got %h, the loads after the reset got 5a and c3", $time, where,
               second[DATA_W-1:0]);
    end
  endtask

  task automatic directed_run(input bit answer_side, input bit variant, input int place, input state_t outcome,
                              input string label, output state_t after_edge, output state_t after_reset,
                              output state_t ahead);
    if (answer_side) answer_run(variant, place, outcome, label, after_edge, after_reset, ahead);
    else             push_run(variant, place, outcome, label, after_edge, after_reset, ahead);
  endtask

  // Run the three placements of the reset, list the outcomes and run each of them
  task automatic directed_case(input bit answer_side, input bit variant, input string where);
    state_t  taken, taken_reset, cleared, late, ahead, first_ahead, unused;
    realtime first_offset;

    if (answer_side) answer_fields();
    else             fifo_fields();

    directed_run(answer_side, variant, AFTER_EDGE, '0, "reset 1 ps after the edge", taken, taken_reset, first_ahead);
    first_offset = edge_offset;
    directed_run(answer_side, variant, BEFORE_EDGE, '0, "reset 1 ps before the edge", cleared, unused, ahead);
    if (ahead !== first_ahead || edge_offset != first_offset)
      fail({where, ": the run with the reset before the edge differs before the edge"});
    directed_run(answer_side, variant, LATE_HELD, '0, "reset 1 ps before the edge, late inputs held", late, unused, ahead);
    if (ahead !== first_ahead || edge_offset != first_offset)
      fail({where, ": the run with the late inputs held differs before the edge"});

    list_outcomes(where, taken, taken_reset, cleared, late);
    $display("%0t lsu_tb: %s: %0d outcomes", $time, where, outcome_state.size());
    for (int n = 0; n < outcome_state.size(); n++) begin
      directed_run(answer_side, variant, OUTCOME_SET, outcome_state[n],
                   $sformatf("outcome %0d of %0d (%s)", n + 1, outcome_state.size(), outcome_text[n]),
                   unused, unused, ahead);
      if (ahead !== first_ahead || edge_offset != first_offset)
        fail($sformatf("%s: the run of outcome %0d differs before the edge", where, n + 1));
      directed_outcomes++;
    end
  endtask

  // Watchdog
  bit random_phase = 1'b0;

  always @(posedge clk_core) begin
    if (core_cycle - progress > 50000) begin
      fail("no progress for 50000 core cycles");
      $finish;
    end
  end

  initial begin
    int value;
    int start;
    rst_core_n = 1'b0;
    rst_mem_n  = 1'b0;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("count=%d", count));
    rdc_observe = $test$plusargs("rdc_observe");
    cg_bypass = seed % 2 == 0;
    $display("lsu_tb: %s size, seed %0d, %0d requests, cg_bypass %0d",
             FULL ? "full" : "reduced", seed, count, cg_bypass);
    if (rdc_observe) $display("lsu_tb: reset-domain crossings are recorded without making registers unknown");

    for (int i = 0; i < NPOOL; i++) begin
      do pool[i] = ADDR_W'($random(seed)); while (pool_index(pool[i]) != i);
      mem_array[i] = '0;
    end

    // Power-on reset, released in each domain at its own time
    #(37.0 + rnd(20));
    rst_mem_n = 1'b1;
    #(rnd(40));
    rst_core_n = 1'b1;

    phase("youngest older store is forwarded (model: forward from the oldest match)");
    // Fill the request FIFO first, so that the stores stay in the store queue
    ready_pct = 0;
    for (int i = 0; i <= FIFO_DEPTH; i++) push_store(5, nonzero_data());
    push_store(0, 8'h11); push_store(0, 8'h22); push_load(0);
    push_store(1, 8'h33); push_store(0, 8'h44); push_load(0); push_load(1); push_load(2);
    value = forwards;
    repeat (60 + 2 * FIFO_DEPTH) @(posedge clk_core);
    if (forwards == value) fail("the load behind two stores to its address was not forwarded");
    ready_pct = 100;
    wait_quiet("forward");

    phase("store then load to one address at every gap (model: forward missing, drain race)");
    ready_pct = 100;
    for (int gap = 0; gap <= 6; gap++) begin
      push_store(2, nonzero_data());
      if (gap > 0) push_idle(gap);
      push_load(2);
      push_idle(8);
    end
    wait_quiet("gap");

    phase("request FIFO fills behind a stalled memory (model: room check without stage 1)");
    ready_pct = 0;
    for (int i = 0; i < FIFO_DEPTH + 2; i++) push_store(3, nonzero_data());
    for (int i = 0; i < 4; i++) push_load(4 + i % 2);
    start = core_cycle;
    while (stalls == 0 && core_cycle - start < 2000) @(posedge clk_core);
    if (stalls == 0) fail("the FIFO never filled");
    repeat (50) @(posedge clk_core);
    ready_pct = 60;
    wait_quiet("fifo");

    phase("reads at memory across a core reset (model: stale answers after the core comes up)");
    ready_pct = 100;
    lat_max = 60;
    push_load(0); push_load(1); push_load(2); push_load(3);
    wait_offered();
    start = core_cycle;
    while (readq.size() < 2 && core_cycle - start < 500) @(posedge clk_core);
    if (readq.size() < 2) fail("memory never held two reads");
    pulse_core_reset(3, ANYWHERE);
    wait_quiet("core reset");
    lat_max = 4;

    phase("loads waiting across a memory reset (model: core up before its loads are flushed)");
    ready_pct = 0;
    push_store(0, nonzero_data()); push_store(1, nonzero_data()); push_load(4); push_load(5);
    push_store(4, nonzero_data()); push_load(0);
    wait_offered();
    ready_pct = 100;
    lat_max = 30;
    start = core_cycle;
    while (readq.size() < 1 && core_cycle - start < 500) @(posedge clk_core);
    pulse_mem_reset(4, ANYWHERE);
    push_load(4); push_load(1);
    wait_quiet("memory reset");

    // A short memory reset while every load-queue entry waits
    ready_pct = 0;
    for (int i = 0; i < LQ_DEPTH; i++) push_load(i % NPOOL);
    start = core_cycle;
    while (dut.u_core.lq_count_q != LQ_DEPTH && core_cycle - start < 2000) @(posedge clk_core);
    if (dut.u_core.lq_count_q != LQ_DEPTH) fail("the load queue never filled");
    pulse_mem_reset(0, ANYWHERE);
    ready_pct = 100;
    for (int i = 0; i < LQ_DEPTH; i++) push_load(i % NPOOL);
    wait_quiet("short memory reset");
    lat_max = 4;

    phase("each reset alone just before an edge of the other clock, in mid-traffic");
    ready_pct = 100;
    lat_max = 3;
    for (int round = 0; round < 8; round++) begin
      for (int i = 0; i < 24; i++) stim.push_back(random_request());
      repeat (10 + rnd(20)) @(posedge clk_core);
      pulse_core_reset(1 + rnd(3), NEAR_EDGE);
      for (int i = 0; i < 24; i++) stim.push_back(random_request());
      repeat (20 + rnd(20)) @(posedge clk_core);
      pulse_mem_reset(1 + rnd(3), NEAR_EDGE);
    end
    wait_quiet("resets near an edge");
    if (near_pop == 0) fail("no core reset came just before a clk_mem edge that pops the FIFO");
    if (near_take == 0) fail("no memory reset came just before a clk_core edge that takes a request");

    phase("short reset of each domain while the other clock is slow");
    for (int round = 0; round < 16; round++) begin
      core_half = 3.5;
      mem_half  = 9.5;
      for (int i = 0; i < 16; i++) stim.push_back(random_request());
      repeat (10 + rnd(20)) @(posedge clk_core);
      pulse_core_reset(0, SHORT);
      wait_quiet("short core reset");
    end
    for (int round = 0; round < 16; round++) begin
      core_half = 6.5;
      mem_half  = 4.5;
      for (int i = 0; i < 16; i++) stim.push_back(random_request());
      repeat (10 + rnd(20)) @(posedge clk_core);
      pulse_mem_reset(0, SHORT);
      wait_quiet("short memory reset");
    end
    if (short_core == 0 || short_mem == 0) fail("no reset ended before the other clock's next edge");

    phase("random traffic with stalls, drifting clocks and resets of each domain");
    random_phase = 1'b1;
    fork
      begin
        for (int n = 0; n < count; n++) begin
          item_t item;
          if (n % 200 == 0) begin
            ready_pct = 20 + rnd(81);
            lat_max   = 1 + rnd(rnd(4) == 0 ? 40 : 6);
          end
          item = random_request();
          stim.push_back(item);
          if (rnd(4) == 0) push_idle(1 + rnd(6));
          while (stim.size() > 8) @(posedge clk_core);
        end
        wait_offered();
        random_phase = 1'b0;
      end
      begin
        while (random_phase) begin
          repeat (300 + rnd(1500)) @(posedge clk_core);
          if (random_phase) begin
            if (rnd(2) == 0) pulse_core_reset(1 + rnd(6), rnd(2));
            else             pulse_mem_reset(1 + rnd(6), rnd(2));
          end
        end
      end
    join

    phase("drain");
    ready_pct = 100;
    lat_max = 2;
    wait_quiet("drain");

    // Memory holds the youngest store to every address whose stores were not lost
    for (int i = 0; i < NPOOL; i++)
      if (!u_ref.uncertain[i] && mem_array[i] !== u_ref.ref_mem[i])
        fail($sformatf("memory address %0d holds %h, expected %h", i, mem_array[i], u_ref.ref_mem[i]));

    phase("rst_core_n at the edge that pushes a drained store, each outcome of the write side");
    directed_on = 1'b1;
    fix_clocks();
    directed_case(1'b0, 1'b0, "store pushed alone");
    directed_case(1'b0, 1'b1, "store pushed right after another");

    phase("rst_mem_n at the edge that takes or offers a load answer, each outcome of the source side");
    directed_case(1'b1, 1'b0, "answer taken");
`ifdef LSU_HS_PEND
    directed_case(1'b1, 1'b1, "answer offered");
`else
    $display("%0t lsu_tb: answer offered: not run, the handshake takes and offers a word on one edge", $time);
`endif
    directed_on = 1'b0;

    $display("lsu_tb: stores %0d taken, %0d at memory, %0d lost to resets",
             u_ref.stores_taken, u_ref.stores_done, u_ref.stores_lost);
    $display("lsu_tb: loads %0d taken, %0d answered, %0d forwarded, %0d aborted, %0d unchecked after a reset",
             u_ref.loads_taken, u_ref.loads_answered, forwards, u_ref.loads_aborted, u_ref.loads_unchecked);
    $display("lsu_tb: resets %0d core, %0d memory, %0d first-cycle accesses taken",
             core_resets, mem_resets, first_checked);
    $display("lsu_tb: resets just before an edge of the other clock: %0d core (%0d at a pop, %0d of them a read), %0d memory (%0d at a take)",
             near_core, near_pop, near_pop_read, near_mem, near_take);
    $display("lsu_tb: resets ended before the other clock's next edge: %0d core, %0d memory",
             short_core, short_mem);
    $display("lsu_tb: resets taken by the other side on its fourth edge: %0d core, %0d memory",
             late_by_mem, late_by_core);
    $display("lsu_tb: register inputs changed between clock edges %0d times, %0d within the setup window",
             rdc_changes, rdc_unknown);
    $display("lsu_tb: requests taken while a reset input was asserted: %0d in rst_core_n, %0d in rst_mem_n",
             taken_in_core_reset, taken_in_mem_reset);
    $display("lsu_tb: memory-side pops while rst_core_n was asserted: %0d", pops_in_core_reset);
    $display("lsu_tb: cycles with stage 1 stalled %0d, request FIFO full %0d, store queue full %0d, drain won %0d",
             stalls, fifo_full, sq_full, drain_wins);
    $display("lsu_tb: store-queue clock edges %0d of %0d core edges, refresh pulses %0d",
             gated_edges, core_edges, refresh_pulses);
    $display("lsu_tb: resets at a launch edge: %0d directed runs, %0d outcomes set after the edge",
             directed_runs, directed_outcomes);
    if (first_checked < core_resets + mem_resets)
      fail("a request offered after a reset was never taken");
    if (refresh_pulses < 2) fail("mem_refresh never pulsed");
    if (!cg_bypass && gated_edges >= core_edges) fail("the store-queue clock was never gated");

    if (u_ref.errors == 0) $display("lsu_tb: PASS");
    else                   $display("lsu_tb: FAIL with %0d errors", u_ref.errors);
    $finish;
  end

endmodule
