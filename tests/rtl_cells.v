`timescale 1ns/1ps

// KIT CELL MODELS FOR RTL SIMULATION
// The RTL instantiates one logic cell of the kit, the OR that brings late ports into a clock gate's enable (the
// partition's root gate and the top's ingress gate). The project's own RTL simulations read this model with
// tests/scan/icg_cells.v; the netlist simulations write every logic cell from Liberty and must not read this file.
module OR2x2_ASAP7_75t_R (Y, A, B);
  output Y;
  input  A;
  input  B;

  assign Y = A | B;
endmodule
