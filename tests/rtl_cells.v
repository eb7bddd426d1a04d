`timescale 1ns/1ps

// KIT CELL MODELS FOR RTL SIMULATION
// The partition's RTL instantiates one logic cell of the kit, the OR ahead of its root clock gate. The project's
// own RTL simulations read this model with tests/scan/icg_cells.v; the netlist simulations write every logic cell
// from Liberty and must not read this file.
module OR2x2_ASAP7_75t_R (Y, A, B);
  output Y;
  input  A;
  input  B;

  assign Y = A | B;
endmodule
