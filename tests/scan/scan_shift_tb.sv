// Scan shift through every chain of a placed netlist
`timescale 1ns/1ps

module scan_shift_tb;

  // Chain lengths and inversions come from the netlist.
  `include "scan_table.svh"

  localparam real PERIOD_NS = 10.0;
  localparam bit [7:0] PATTERN = 8'b1000_1011;
  localparam int PATTERN_REPEATS = 3;
  localparam int WALK_START = 8 * PATTERN_REPEATS + 8;
  localparam int SEQUENCE = WALK_START + 3 * CHAINS + 16;

  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  `include "scan_dut.svh"

  // Shift mode runs both clocks at the shift period, in phase.
  always #(PERIOD_NS / 2) clk = ~clk;
  always #(PERIOD_NS / 2) cfg_clk = ~cfg_clk;

  // The pattern three times, then a walking one that starts later on each chain,
  // so that two chains swapped or shorted do not return each other's data.
  function automatic bit stimulus(int chain, int cycle);
    if (cycle < 8 * PATTERN_REPEATS) begin
      return PATTERN[cycle % 8];
    end
    return cycle == WALK_START + 3 * chain;
  endfunction

  int failures [CHAINS];
  int compared [CHAINS];

  initial begin
    int cycle;

    for (int chain = 0; chain < CHAINS; chain++) begin
      failures[chain] = 0;
      compared[chain] = 0;
    end

    // Inputs change at the falling edge. After rising edge e the last flop of a chain of
    // length L holds the bit that was driven before edge e - L + 1.
    for (cycle = 0; cycle < LONGEST + SEQUENCE; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int entered;
        bit expected;
        entered = cycle - CHAIN_LENGTH[chain];
        if (entered >= 0 && entered < SEQUENCE) begin
          expected = stimulus(chain, entered) ^ CHAIN_INVERTS[chain];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            if (failures[chain] < 4) begin
              $display("chain %0d: scan_out %b after %0d shifts, expected %b (bit %0d in)",
                       chain, scan_out[chain], cycle, expected, entered);
            end
            failures[chain]++;
          end
        end
        scan_in[chain] = cycle < SEQUENCE ? stimulus(chain, cycle) : 1'b0;
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops, %0d bits compared, %0d wrong",
               chain, CHAIN_LENGTH[chain], compared[chain], failures[chain]);
      if (failures[chain] != 0 || compared[chain] != SEQUENCE) begin
        $error("chain %0d does not return the pattern", chain);
      end
    end
    $display("scan shift done: %0d chains, %0d shifts", CHAINS, cycle);
    $finish;
  end

endmodule
