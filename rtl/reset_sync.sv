// Reset synchronizer with a registered fan-out of synchronous resets.
module reset_sync #(
  parameter int OUTPUTS = 1,
  parameter bit FANOUT = 1'b1
) (
  input  logic               clk,
  input  logic               rst_n,           // port reset, asynchronous
  output logic [OUTPUTS-1:0] rst_early_out_n, // one cycle ahead of rst_out_n
  output logic [OUTPUTS-1:0] rst_out_n
);

  logic rst_sync_n;

  sync_2ff u_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (rst_sync_n)
  );

  // FAN-OUT
  // Each output has its own register in both stages, so the flow can place
  // it beside the logic that it resets.
  if (FANOUT) begin : g_fanout
    always_ff @(posedge clk) begin
      rst_early_out_n <= {OUTPUTS{rst_sync_n}};
      rst_out_n <= rst_early_out_n;
    end
  end else begin : g_direct
    assign rst_early_out_n = {OUTPUTS{rst_sync_n}};
    assign rst_out_n = {OUTPUTS{rst_sync_n}};
  end

endmodule
