// Vector lane
module vu_lane
  import vu_pkg::*;
#(
  parameter int DATA_W = 32
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              in_valid,
  input  logic [2:0]        in_op,
  input  logic [RAM_AW-1:0] in_addr,
  input  logic [DATA_W-1:0] in_operand,
  output logic [DATA_W-1:0] result
);

  localparam int HALF_W  = DATA_W / 2;
  localparam int QUART_W = DATA_W / 4;
  localparam int PART_W  = HALF_W + QUART_W;
  localparam int SHIFT_W = $clog2(DATA_W);

  // Stage 1: operation from the core
  logic              v1_q;
  logic [2:0]        op1_q;
  logic [RAM_AW-1:0] addr1_q;
  logic [DATA_W-1:0] opd1_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) v1_q <= 1'b0;
    else        v1_q <= in_valid;
  end

  always_ff @(posedge clk) begin
    op1_q   <= in_op;
    addr1_q <= in_addr;
    opd1_q  <= in_operand;
  end

  // Register file: a load writes, every other operation reads
  logic [RAM_W-1:0] ram_wdata, ram_rdata;
  logic             ram_we;

  // Icarus does not see package names inside a port connection
  assign ram_we = v1_q && op1_q == OP_LOAD;

  always_comb begin
    ram_wdata              = '0;
    ram_wdata[DATA_W-1:0]  = opd1_q;
  end

  fakeram7_256x32 u_ram (
    .clk     (clk),
    .ce_in   (v1_q),
    .we_in   (ram_we),
    .addr_in (addr1_q),
    .wd_in   (ram_wdata),
    .rd_out  (ram_rdata)
  );

  // Stage 2: operand and read word
  logic              v2_q;
  logic [2:0]        op2_q;
  logic [DATA_W-1:0] opd2_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) v2_q <= 1'b0;
    else        v2_q <= v1_q;
  end

  always_ff @(posedge clk) begin
    op2_q  <= op1_q;
    opd2_q <= opd1_q;
  end

  logic [DATA_W-1:0] word;
  logic [DATA_W-1:0] alu;
  logic [PART_W-1:0] part_low, part_high;

  // Multiply in two halves of the operand, summed with the accumulator in stage 4
  assign word      = ram_rdata[DATA_W-1:0];
  assign part_low  = word[HALF_W-1:0] * opd2_q[QUART_W-1:0];
  assign part_high = word[HALF_W-1:0] * opd2_q[HALF_W-1:QUART_W];

  always_comb begin
    case (op2_q)
      OP_ADD:  alu = word + opd2_q;
      OP_SUB:  alu = word - opd2_q;
      OP_MAX:  alu = (word > opd2_q) ? word : opd2_q;
      OP_XOR:  alu = word ^ opd2_q;
      OP_SHR:  alu = word >> opd2_q[SHIFT_W-1:0];
      default: alu = opd2_q;
    endcase
  end

  // Stage 3: ALU result and partial products
  logic              v3_q;
  logic [2:0]        op3_q;
  logic [DATA_W-1:0] alu3_q;
  logic [PART_W-1:0] low3_q, high3_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) v3_q <= 1'b0;
    else        v3_q <= v2_q;
  end

  always_ff @(posedge clk) begin
    op3_q   <= op2_q;
    alu3_q  <= alu;
    low3_q  <= part_low;
    high3_q <= part_high;
  end

  // Stage 4: accumulator and result
  logic [DATA_W-1:0] acc_q;
  logic [DATA_W-1:0] res_q;
  logic [DATA_W-1:0] acc_sum, low_ext, high_ext;

  always_comb begin
    low_ext                    = '0;
    high_ext                   = '0;
    low_ext[PART_W-1:0]        = low3_q;
    high_ext[DATA_W-1:QUART_W] = high3_q[DATA_W-QUART_W-1:0];
  end

  assign acc_sum = acc_q + low_ext + high_ext;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_q <= '0;
      res_q <= '0;
    end else if (!v3_q) begin
      res_q <= '0;
    end else begin
      case (op3_q)
        OP_MAC: begin
          acc_q <= acc_sum;
          res_q <= acc_sum;
        end
        OP_ACCRD: begin
          acc_q <= '0;
          res_q <= acc_q;
        end
        default: res_q <= alu3_q;
      endcase
    end
  end

  assign result = res_q;

endmodule
