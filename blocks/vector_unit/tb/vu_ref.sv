// Vector unit reference model

`timescale 1ps/1ps

module vu_ref #(
  parameter int LANES  = 2,
  parameter int DATA_W = 8,
  parameter int WORDS  = 256
) ();

  localparam int VIN_W   = DATA_W + 15;
  localparam int HALF_W  = DATA_W / 2;
  localparam int SHIFT_W = $clog2(DATA_W);

  localparam logic [2:0] OP_LOAD  = 3'd0;
  localparam logic [2:0] OP_ADD   = 3'd1;
  localparam logic [2:0] OP_SUB   = 3'd2;
  localparam logic [2:0] OP_MAC   = 3'd3;
  localparam logic [2:0] OP_MAX   = 3'd4;
  localparam logic [2:0] OP_XOR   = 3'd5;
  localparam logic [2:0] OP_SHR   = 3'd6;
  localparam logic [2:0] OP_ACCRD = 3'd7;

  // Architectural state
  logic [DATA_W-1:0]  mem   [LANES][WORDS];
  bit                 known [LANES][WORDS];
  logic [DATA_W-1:0]  acc   [LANES];
  logic [LANES-1:0]   lane_en;
  logic [SHIFT_W-1:0] shift;
  logic [15:0]        ops_done;
  int unsigned        unknown_reads = 0;

  initial begin
    for (int i = 0; i < LANES; i++)
      for (int a = 0; a < WORDS; a++) known[i][a] = 0;
    core_reset();
  end

  // Lanes a beat names, before the enable mask
  function automatic logic [LANES-1:0] targets(input logic [VIN_W-1:0] beat);
    logic [3:0] lane;
    lane = beat[VIN_W-1 -: 4];
    for (int i = 0; i < LANES; i++) targets[i] = (lane == 4'hf) || (lane == 4'(i));
  endfunction

  function automatic logic [2:0] op_of(input logic [VIN_W-1:0] beat);
    return beat[VIN_W-5 -: 3];
  endfunction

  function automatic logic [7:0] addr_of(input logic [VIN_W-1:0] beat);
    return beat[DATA_W +: 8];
  endfunction

  // Check that every lane a read beat names holds a known word
  function automatic bit readable(input logic [VIN_W-1:0] beat);
    logic [LANES-1:0] t;
    t = targets(beat);
    if (op_of(beat) == OP_LOAD || op_of(beat) == OP_ACCRD) return 1;
    for (int i = 0; i < LANES; i++)
      if (t[i] && !known[i][addr_of(beat)]) return 0;
    return 1;
  endfunction

  // Apply one accepted beat and return the word it must produce
  task automatic apply_beat(input logic [VIN_W-1:0] beat, output logic [DATA_W-1:0] expected);
    logic [LANES-1:0]  mask;
    logic [2:0]        op;
    logic [7:0]        addr;
    logic [DATA_W-1:0] operand, word, result, sum;
    logic [DATA_W-1:0] product;

    mask    = targets(beat) & lane_en;
    op      = op_of(beat);
    addr    = addr_of(beat);
    operand = beat[DATA_W-1:0];
    sum     = '0;

    for (int i = 0; i < LANES; i++) begin
      if (mask[i]) begin
        word = mem[i][addr];
        if (op != OP_LOAD && op != OP_ACCRD && !known[i][addr]) unknown_reads++;
        product = word[HALF_W-1:0] * operand[HALF_W-1:0];
        case (op)
          OP_LOAD: begin
            mem[i][addr]   = operand;
            known[i][addr] = 1;
            result         = operand;
          end
          OP_ADD:  result = word + operand;
          OP_SUB:  result = word - operand;
          OP_MAC: begin
            acc[i] = acc[i] + product;
            result = acc[i];
          end
          OP_MAX:  result = (word > operand) ? word : operand;
          OP_XOR:  result = word ^ operand;
          OP_SHR:  result = word >> operand[SHIFT_W-1:0];
          default: begin
            result = acc[i];
            acc[i] = '0;
          end
        endcase
        sum = sum + result;
      end
    end

    expected = sum >> shift;
  endtask

  // Forget the words that a lost load may or may not have written
  task automatic forget(input logic [VIN_W-1:0] beat);
    logic [LANES-1:0] t;
    t = targets(beat);
    if (op_of(beat) == OP_LOAD)
      for (int i = 0; i < LANES; i++)
        if (t[i]) known[i][addr_of(beat)] = 0;
  endtask

  // Core reset: the SRAMs keep their words
  task automatic core_reset();
    for (int i = 0; i < LANES; i++) acc[i] = '0;
    lane_en  = '1;
    shift    = '0;
    ops_done = '0;
  endtask

endmodule
