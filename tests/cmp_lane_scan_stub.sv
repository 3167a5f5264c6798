// Lane stand-in for the top's scan shift, with short chains of known length.
module cmp_lane #(
  parameter int LANE = 0
) (
  input  logic         clk,
  input  logic         ring_clk,
  input  logic         rst_n,
  input  logic         rst_early_n,
  input  logic         ring_rst_n,
  input  logic [127:0] s_axis_tdata,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic         s_axis_tlast,
  input  logic [8:0]   s_axis_tuser,
  output logic         out_valid,
  output logic [127:0] out_data,
  output logic         out_header,
  input  logic         credit_return,
  output logic         sync_hold,
  output logic [7:0]   sync_frame,
  input  logic         sync_go,
  input  logic         sync_drop,
  input  logic         ring_in_valid,
  input  logic [31:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [31:0]  ring_out_data,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  // FUNCTION OUTPUTS
  assign s_axis_tready = 1'b0;
  assign out_valid = 1'b0;
  assign out_data = '0;
  assign out_header = 1'b0;
  assign sync_hold = 1'b0;
  assign sync_frame = '0;
  assign ring_out_valid = 1'b0;
  assign ring_out_data = '0;

  // SCAN CHAINS
  // Chain j of lane K holds 4K+j+1 flops, one more than the number of the
  // top chain it forms, so no two top chains have the same length. The
  // flops hold while scan_en is low, so a lane pin that loses scan_en fails
  // the shift too.
  for (genvar chain = 0; chain < 4; chain++) begin : g_chain
    localparam int LENGTH = 4 * LANE + chain + 1;

    logic [LENGTH-1:0] stages;
    logic [LENGTH:0]   shifted;

    assign shifted = {stages, scan_in[chain]};
    assign scan_out[chain] = stages[LENGTH-1];

    if (chain < 3) begin : g_main
      always_ff @(posedge clk) begin
        if (scan_en) begin
          stages <= shifted[LENGTH-1:0];
        end
      end
    end else begin : g_ring
      always_ff @(posedge ring_clk) begin
        if (scan_en) begin
          stages <= shifted[LENGTH-1:0];
        end
      end
    end
  end

endmodule
