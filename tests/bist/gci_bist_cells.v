// Delayed-output storage cells

// The kit's flip-flops and latches switch Q in the same time step as their clock pin, and the clock tree buffers
// have no delay either, so a register whose clock passes more buffers could see its source's new value. Each
// storage cell of the netlist is renamed to one of these wrappers, which holds the kit's own cell and delays its
// outputs by 100 ps, so every clock edge has reached every pin before any register output moves.

`timescale 1ns/1ps

module gci_bist_dfrbp_1 (Q, Q_N, CLK, D, RESET_B);
  output Q, Q_N;
  input  CLK, D, RESET_B;
  wire   q_cell, q_n_cell;

  sg13g2_dfrbp_1 u_cell (.Q(q_cell), .Q_N(q_n_cell), .CLK(CLK), .D(D), .RESET_B(RESET_B));
  assign #0.1 Q = q_cell;
  assign #0.1 Q_N = q_n_cell;
endmodule

module gci_bist_dfrbp_2 (Q, Q_N, CLK, D, RESET_B);
  output Q, Q_N;
  input  CLK, D, RESET_B;
  wire   q_cell, q_n_cell;

  sg13g2_dfrbp_2 u_cell (.Q(q_cell), .Q_N(q_n_cell), .CLK(CLK), .D(D), .RESET_B(RESET_B));
  assign #0.1 Q = q_cell;
  assign #0.1 Q_N = q_n_cell;
endmodule

module gci_bist_dfrbpq_1 (Q, CLK, D, RESET_B);
  output Q;
  input  CLK, D, RESET_B;
  wire   q_cell;

  sg13g2_dfrbpq_1 u_cell (.Q(q_cell), .CLK(CLK), .D(D), .RESET_B(RESET_B));
  assign #0.1 Q = q_cell;
endmodule

module gci_bist_dfrbpq_2 (Q, CLK, D, RESET_B);
  output Q;
  input  CLK, D, RESET_B;
  wire   q_cell;

  sg13g2_dfrbpq_2 u_cell (.Q(q_cell), .CLK(CLK), .D(D), .RESET_B(RESET_B));
  assign #0.1 Q = q_cell;
endmodule

module gci_bist_sdfrbp_1 (Q, Q_N, CLK, D, RESET_B, SCD, SCE);
  output Q, Q_N;
  input  CLK, D, RESET_B, SCD, SCE;
  wire   q_cell, q_n_cell;

  sg13g2_sdfrbp_1 u_cell (.Q(q_cell), .Q_N(q_n_cell), .CLK(CLK), .D(D), .RESET_B(RESET_B), .SCD(SCD), .SCE(SCE));
  assign #0.1 Q = q_cell;
  assign #0.1 Q_N = q_n_cell;
endmodule

module gci_bist_sdfrbp_2 (Q, Q_N, CLK, D, RESET_B, SCD, SCE);
  output Q, Q_N;
  input  CLK, D, RESET_B, SCD, SCE;
  wire   q_cell, q_n_cell;

  sg13g2_sdfrbp_2 u_cell (.Q(q_cell), .Q_N(q_n_cell), .CLK(CLK), .D(D), .RESET_B(RESET_B), .SCD(SCD), .SCE(SCE));
  assign #0.1 Q = q_cell;
  assign #0.1 Q_N = q_n_cell;
endmodule

module gci_bist_sdfrbpq_1 (Q, CLK, D, RESET_B, SCD, SCE);
  output Q;
  input  CLK, D, RESET_B, SCD, SCE;
  wire   q_cell;

  sg13g2_sdfrbpq_1 u_cell (.Q(q_cell), .CLK(CLK), .D(D), .RESET_B(RESET_B), .SCD(SCD), .SCE(SCE));
  assign #0.1 Q = q_cell;
endmodule

module gci_bist_sdfrbpq_2 (Q, CLK, D, RESET_B, SCD, SCE);
  output Q;
  input  CLK, D, RESET_B, SCD, SCE;
  wire   q_cell;

  sg13g2_sdfrbpq_2 u_cell (.Q(q_cell), .CLK(CLK), .D(D), .RESET_B(RESET_B), .SCD(SCD), .SCE(SCE));
  assign #0.1 Q = q_cell;
endmodule

module gci_bist_sdfbbp_1 (Q, Q_N, CLK, D, RESET_B, SCD, SCE, SET_B);
  output Q, Q_N;
  input  CLK, D, RESET_B, SCD, SCE, SET_B;
  wire   q_cell, q_n_cell;

  sg13g2_sdfbbp_1 u_cell (.Q(q_cell), .Q_N(q_n_cell), .CLK(CLK), .D(D), .RESET_B(RESET_B), .SCD(SCD), .SCE(SCE), .SET_B(SET_B));
  assign #0.1 Q = q_cell;
  assign #0.1 Q_N = q_n_cell;
endmodule

module gci_bist_dlhq_1 (Q, D, GATE);
  output Q;
  input  D, GATE;
  wire   q_cell;

  sg13g2_dlhq_1 u_cell (.Q(q_cell), .D(D), .GATE(GATE));
  assign #0.1 Q = q_cell;
endmodule

module gci_bist_dlhr_1 (Q, Q_N, D, GATE, RESET_B);
  output Q, Q_N;
  input  D, GATE, RESET_B;
  wire   q_cell, q_n_cell;

  sg13g2_dlhr_1 u_cell (.Q(q_cell), .Q_N(q_n_cell), .D(D), .GATE(GATE), .RESET_B(RESET_B));
  assign #0.1 Q = q_cell;
  assign #0.1 Q_N = q_n_cell;
endmodule

module gci_bist_dlhrq_1 (Q, D, GATE, RESET_B);
  output Q;
  input  D, GATE, RESET_B;
  wire   q_cell;

  sg13g2_dlhrq_1 u_cell (.Q(q_cell), .D(D), .GATE(GATE), .RESET_B(RESET_B));
  assign #0.1 Q = q_cell;
endmodule

module gci_bist_dllr_1 (Q, Q_N, D, GATE_N, RESET_B);
  output Q, Q_N;
  input  D, GATE_N, RESET_B;
  wire   q_cell, q_n_cell;

  sg13g2_dllr_1 u_cell (.Q(q_cell), .Q_N(q_n_cell), .D(D), .GATE_N(GATE_N), .RESET_B(RESET_B));
  assign #0.1 Q = q_cell;
  assign #0.1 Q_N = q_n_cell;
endmodule

module gci_bist_dllrq_1 (Q, D, GATE_N, RESET_B);
  output Q;
  input  D, GATE_N, RESET_B;
  wire   q_cell;

  sg13g2_dllrq_1 u_cell (.Q(q_cell), .D(D), .GATE_N(GATE_N), .RESET_B(RESET_B));
  assign #0.1 Q = q_cell;
endmodule

// Bond pad, a physical cell with no kit model
module bondpad_70x70 (pad);
  inout pad;
endmodule
