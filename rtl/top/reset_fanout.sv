// ============================================================================
// reset_fanout.sv
// Synchronized reset copies, one per unit
// ============================================================================
module reset_fanout #(
  parameter int COPIES = 1
) (
  input  logic              clk,
  input  logic              rst_n_in,
  input  logic              rst_sync_n,
  input  logic              test_mode,
  output logic [COPIES-1:0] rst_n_out
);

  // Each copy is reset by the synchronizer's output and set on the next
  // edge, so assertion stays asynchronous and release follows the
  // synchronizer by one cycle in every unit at once. The path from the
  // synchronizer to a copy has a full cycle to cross the die, and each
  // copy then drives only the tree of its own unit.
  logic [COPIES-1:0] copy;

  for (genvar c = 0; c < COPIES; c++) begin : g_copy
    always_ff @(posedge clk or negedge rst_sync_n) begin
      if (!rst_sync_n) begin
        copy[c] <= 1'b0;
      end else begin
        copy[c] <= 1'b1;
      end
    end
  end

  // Scan controls every reset from its pin
  assign rst_n_out = test_mode ? {COPIES{rst_n_in}} : copy;

endmodule
