// Reset synchronizer: asserts at once, releases on the third clock edge
module cce_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic stage1;
  logic stage2;
  logic stage3;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
      stage3 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
      stage3 <= stage2;
    end
  end

  // In test mode the pin drives the reset directly, so scan controls it. The
  // OR form equals the mux, since stage3 is low while the pin is. Written as a
  // mux, synthesis added a consensus term that passed the raw reset to the
  // output with test_mode low, where the crossing check forbids it.
  assign rst_out_n = stage3 | (test_mode & rst_in_n);

endmodule
