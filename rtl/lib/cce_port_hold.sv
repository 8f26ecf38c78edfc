// Boundary register of an input field that must hold its value until the next load
//
// The field is registered at every edge, straight from its port, so that no
// clock gate enabled from an input port takes its setup time out of the port's
// budget. A second register, whose gate is enabled by the registered valid, holds
// the last loaded value. The output equals what one register loaded with the valid
// would hold: the new value from the edge that registers the valid on, the held
// one otherwise.
module cce_port_hold #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             boundary_clk,  // clk through an open gate, for the boundary register
  input  logic             scan_en,
  input  logic             loaded,     // the valid, registered at the same edge as the field
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] boundary;
  logic [WIDTH-1:0] held;
  logic             hold_clk;

  always_ff @(posedge boundary_clk) begin
    boundary <= d;
  end

  cce_clock_gate u_hold_gate (
    .clk       (clk),
    .enable    (loaded),
    .scan_en   (scan_en),
    .gated_clk (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    held <= boundary;
  end

  assign q = loaded ? boundary : held;

endmodule
