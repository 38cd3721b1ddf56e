// Core control and result path
module vu_core
  import vu_pkg::*;
#(
  parameter int LANES     = 12,
  parameter int DATA_W    = 32,
  parameter int OUT_DEPTH = 8,
  parameter int VIN_W     = DATA_W + 15
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    lp_mode,
  input  logic                    confirmed,
  input  logic                    halt,

  input  logic                    cmd_valid,
  input  logic [CMD_W-1:0]        cmd_data,
  output logic                    cmd_pop,

  input  logic                    vin_valid,
  output logic                    vin_ready,
  input  logic [VIN_W-1:0]        vin_data,
  output logic                    vout_valid,
  input  logic                    vout_ready,
  output logic [DATA_W-1:0]       vout_data,

  output logic [LANES-1:0]        lane_en,
  output logic [LANES-1:0]        lane_valid,
  output logic [2:0]              lane_op,
  output logic [RAM_AW-1:0]       lane_addr,
  output logic [DATA_W-1:0]       lane_operand,
  input  logic [LANES*DATA_W-1:0] lane_result,

  output logic [31:0]             status
);

  localparam int OUT_AW  = $clog2(OUT_DEPTH);
  localparam int SHIFT_W = $clog2(DATA_W);
  localparam int DEPTH   = 5;

  // Split the input beat
  logic [3:0]        beat_lane;
  logic [2:0]        beat_op;
  logic [RAM_AW-1:0] beat_addr;
  logic [DATA_W-1:0] beat_operand;

  assign {beat_lane, beat_op, beat_addr, beat_operand} = vin_data;

  // Lane slot: every cycle, or every second cycle in step with the divider
  logic slot_q, slot, run_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_q <= 1'b0;
      run_q  <= 1'b0;
    end else begin
      slot_q <= ~slot_q;
      run_q  <= 1'b1;
    end
  end

  assign slot = !lp_mode || slot_q;

  // Commands that change the result path wait until it is drained
  logic [LANES-1:0]   lane_en_q;
  logic [SHIFT_W-1:0] shift_q;
  logic [15:0]        ops_done_q;
  logic [DEPTH-1:0]   flight_q;
  logic               cap_valid_q, sum_valid_q;
  logic               drained, cmd_wait;
  logic [1:0]         cmd_code;

  assign cmd_code = cmd_data[CMD_W-1 -: 2];
  assign drained  = flight_q == '0 && !cap_valid_q && !sum_valid_q;
  assign cmd_wait = cmd_valid && (cmd_code == CMD_LANE_EN || cmd_code == CMD_SHIFT);
  assign cmd_pop  = cmd_valid && (!cmd_wait || drained);

  // Input beat
  logic [OUT_AW:0]  outstanding_q;
  logic             vin_fire, vout_fire;
  logic [LANES-1:0] beat_mask;

  assign vin_ready = run_q && confirmed && !halt && slot && !cmd_wait
                     && outstanding_q < (OUT_AW+1)'(OUT_DEPTH);
  assign vin_fire  = vin_valid && vin_ready;

  always_comb begin
    for (int i = 0; i < LANES; i++)
      beat_mask[i] = lane_en_q[i] && (beat_lane == 4'hf || beat_lane == 4'(i));
  end

  // Issue to the lanes, held for a whole slot
  logic [LANES-1:0]  iss_valid_q;
  logic [2:0]        iss_op_q;
  logic [RAM_AW-1:0] iss_addr_q;
  logic [DATA_W-1:0] iss_operand_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      iss_valid_q <= '0;
      flight_q    <= '0;
    end else if (slot) begin
      iss_valid_q <= vin_fire ? beat_mask : '0;
      flight_q    <= {flight_q[DEPTH-2:0], vin_fire};
    end
  end

  always_ff @(posedge clk) begin
    if (vin_fire) begin
      iss_op_q      <= beat_op;
      iss_addr_q    <= beat_addr;
      iss_operand_q <= beat_operand;
    end
  end

  assign lane_valid   = iss_valid_q;
  assign lane_op      = iss_op_q;
  assign lane_addr    = iss_addr_q;
  assign lane_operand = iss_operand_q;
  assign lane_en      = lane_en_q;

  // Collect lane results four slots after issue
  logic                            capture;
  logic [(2*LANES-1)*DATA_W-1:0]   tree;

  assign capture = slot && flight_q[DEPTH-1];

  for (genvar i = 0; i < LANES; i++) begin : gen_capture
    logic [DATA_W-1:0] lres_q;

    always_ff @(posedge clk) begin
      if (capture) lres_q <= lane_en_q[i] ? lane_result[i*DATA_W +: DATA_W] : '0;
    end

    assign tree[(LANES-1+i)*DATA_W +: DATA_W] = lres_q;
  end

  // Sum the lanes in a balanced tree
  for (genvar k = 0; k < LANES - 1; k++) begin : gen_tree
    assign tree[k*DATA_W +: DATA_W] = tree[(2*k+1)*DATA_W +: DATA_W]
                                    + tree[(2*k+2)*DATA_W +: DATA_W];
  end

  logic [DATA_W-1:0] sum_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cap_valid_q <= 1'b0;
      sum_valid_q <= 1'b0;
    end else begin
      cap_valid_q <= capture;
      sum_valid_q <= cap_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (cap_valid_q) sum_q <= tree[DATA_W-1:0];
  end

  // Output queue, sized to the credit limit
  logic [DATA_W-1:0] out_mem_q [OUT_DEPTH];
  logic [OUT_AW-1:0] out_wr_q, out_rd_q;
  logic [OUT_AW:0]   out_count_q;

  assign vout_valid = out_count_q != '0;
  assign vout_data  = out_mem_q[out_rd_q];
  assign vout_fire  = vout_valid && vout_ready;

  always_ff @(posedge clk) begin
    if (sum_valid_q) out_mem_q[out_wr_q] <= sum_q >> shift_q;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_wr_q      <= '0;
      out_rd_q      <= '0;
      out_count_q   <= '0;
      outstanding_q <= '0;
    end else begin
      if (sum_valid_q) out_wr_q <= out_wr_q + 1'b1;
      if (vout_fire)   out_rd_q <= out_rd_q + 1'b1;
      out_count_q   <= out_count_q + sum_valid_q - vout_fire;
      outstanding_q <= outstanding_q + vin_fire - vout_fire;
    end
  end

  // Command registers and counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_en_q  <= '1;
      shift_q    <= '0;
      ops_done_q <= '0;
    end else begin
      if (cmd_pop && cmd_code == CMD_LANE_EN) lane_en_q <= cmd_data[LANES-1:0];
      if (cmd_pop && cmd_code == CMD_SHIFT)   shift_q   <= cmd_data[SHIFT_W-1:0];
      if (cmd_pop && cmd_code == CMD_COUNT_CLEAR) ops_done_q <= '0;
      else if (vout_fire)                         ops_done_q <= ops_done_q + 1'b1;
    end
  end

  always_comb begin
    status              = '0;
    status[15:0]        = ops_done_q;
    status[16 +: LANES] = lane_en_q;
  end

endmodule
