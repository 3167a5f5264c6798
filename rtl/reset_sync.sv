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
  // it beside the logic that it resets. Synthesis merges equal registers
  // unless their process carries keep, and it still merges the bits of one
  // process, so every output gets a process of its own.
  if (FANOUT) begin : g_fanout
    for (genvar index = 0; index < OUTPUTS; index++) begin : g_output
      logic early_n;
      logic late_n;

      (* keep *)
      always_ff @(posedge clk) begin
        early_n <= rst_sync_n;
        late_n <= early_n;
      end

      assign rst_early_out_n[index] = early_n;
      assign rst_out_n[index] = late_n;
    end
  end else begin : g_direct
    assign rst_early_out_n = {OUTPUTS{rst_sync_n}};
    assign rst_out_n = {OUTPUTS{rst_sync_n}};
  end

endmodule
