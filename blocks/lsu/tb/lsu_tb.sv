// LSU testbench

`timescale 1ns / 1ps

// Names that revision B renames, and the reset behaviour that revision C changes
`ifdef LSU_REV_C
  `define LSU_REV_B
`endif
`ifdef LSU_REV_B
  `define LSU_PENDING pending_q
`else
  `define LSU_PENDING pend_q
`endif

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

  initial forever begin
    core_next = $realtime + core_half;
    #(core_half) clk_core = ~clk_core;
    core_last = $realtime;
    if (!clk_core) core_half = drift(core_half, 3.5, 6.5);
  end

  initial forever begin
    mem_next = $realtime + mem_half;
    #(mem_half) clk_mem = ~clk_mem;
    mem_last = $realtime;
    if (!clk_mem) mem_half = drift(mem_half, 4.5, 9.5);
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
    if (first_checked < core_resets + mem_resets)
      fail("a request offered after a reset was never taken");
    if (refresh_pulses < 2) fail("mem_refresh never pulsed");
    if (!cg_bypass && gated_edges >= core_edges) fail("the store-queue clock was never gated");

    if (u_ref.errors == 0) $display("lsu_tb: PASS");
    else                   $display("lsu_tb: FAIL with %0d errors", u_ref.errors);
    $finish;
  end

endmodule
