// Scan flops with a clock-to-output delay

`timescale 1ns/10ps

// Wrap the kit's scan flops
// The kit's models switch Q with zero delay, so a flop whose clock passes fewer
// buffers of the clock tree updates its Q in an earlier delta cycle than the
// next flop of the chain samples it, and the bit is lost. The simulation copy
// of the netlist names these wrappers instead, and each adds 100 ps on Q.
module scan_sdfrbpq_1 (output Q, input CLK, input D, input RESET_B, input SCD, input SCE);
  wire q_cell;
  sg13g2_sdfrbpq_1 flop (.Q(q_cell), .CLK(CLK), .D(D), .RESET_B(RESET_B), .SCD(SCD), .SCE(SCE));
  assign #0.1 Q = q_cell;
endmodule

module scan_sdfrbpq_2 (output Q, input CLK, input D, input RESET_B, input SCD, input SCE);
  wire q_cell;
  sg13g2_sdfrbpq_2 flop (.Q(q_cell), .CLK(CLK), .D(D), .RESET_B(RESET_B), .SCD(SCD), .SCE(SCE));
  assign #0.1 Q = q_cell;
endmodule
