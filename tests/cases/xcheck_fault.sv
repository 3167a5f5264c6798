// Reset synchronizer whose last fan-out output never asserts, so the top's own logic is left out of reset.
module reset_sync #(
  parameter int OUTPUTS = 1,
  parameter bit FANOUT = 1'b1
) (
  input  logic               clk,
  input  logic               rst_n,
  output logic [OUTPUTS-1:0] rst_early_out_n,
  output logic [OUTPUTS-1:0] rst_out_n
);

  logic rst_sync_n;

  sync_2ff u_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (rst_sync_n)
  );

  // FAN-OUT
  if (FANOUT) begin : g_fanout
    always_ff @(posedge clk) begin
      rst_early_out_n <= {OUTPUTS{rst_sync_n}};
      rst_out_n <= {1'b1, {(OUTPUTS - 1){rst_sync_n}}};
    end
  end else begin : g_direct
    assign rst_early_out_n = {OUTPUTS{rst_sync_n}};
    assign rst_out_n = {OUTPUTS{rst_sync_n}};
  end

endmodule
