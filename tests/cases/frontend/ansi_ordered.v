// ANSI headers, ordered connections and selects
module sub (input wire [3:0] a, input b, output reg [1:0] y, output z);
  AND2x2_ASAP7_75t_R g0 (.A(a[0]), .B(a[3]), .Y(y[0]));
  (* keep *) OR2x2_ASAP7_75t_R g1 (.A(a[2]), .B(b), .Y(y[1]));
  assign z = a[1];
endmodule
module top (input [7:0] d, input e, output [3:0] q, output r);
  wire [3:0] w;
  wire s = e;
  assign w = {d[7], d[1:0], s};
  wire [1:0] y2;
  /* block
     comment */
  sub u0 (w, e, q[1:0], r);
  sub u1 (.a({d[6:5], y2}), .b(1'b1), .y(y2), .z());
  assign q[3:2] = {y2[0], 1'bx};
endmodule
