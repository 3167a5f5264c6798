// Per-plane run statistics and the Rice parameter that they give.
module rice_stats
  import cmp_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  // restart at a block that opens a frame
  input  logic              clear,

  // parameter of a plane about to be coded
  input  logic [3:0]        k_plane,
  output logic [3:0]        k_value,
  output logic [PLANES-1:0] fold_busy,    // a fold that is written in a later cycle

  // end of a coded plane
  input  logic              fold_valid,
  input  logic [3:0]        fold_plane,
  input  logic [9:0]        fold_last,    // position of the plane's last one
  input  logic [8:0]        fold_count    // ones in the plane, at most 326
);

  logic [PLANES-1:0][15:0] run_sum;
  logic [PLANES-1:0][5:0]  count;
  logic [PLANES-1:0][3:0]  plane_k;

  // FOLD INPUT
  // The plane's own sum and count are read here. A plane's next fold comes
  // at least eight groups later, after this one has been written.
  logic        capture_valid;
  logic [3:0]  capture_plane;
  logic [9:0]  capture_last;
  logic [8:0]  capture_count;
  logic [15:0] capture_sum;
  logic [5:0]  capture_old;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= fold_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (fold_valid) begin
      capture_plane <= fold_plane;
      capture_last <= fold_last;
      capture_count <= fold_count;
      capture_sum <= run_sum[fold_plane];
      capture_old <= count[fold_plane];
    end
  end

  // SUMS
  // The runs of a plane add up to the position after its last one, less
  // its count of ones. A coded plane has at most 326 ones, the threshold
  // clamp, so the count stays below 390 before the shift. The run sum stays
  // at most 1023 * count + 1022, so it needs 17 bits before the shift and
  // 16 after.
  logic        sum_valid;
  logic [3:0]  sum_plane;
  logic [16:0] sum_runs;
  logic [8:0]  sum_count;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= capture_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (capture_valid) begin
      sum_plane <= capture_plane;
      sum_runs <= {1'b0, capture_sum} + {7'd0, capture_last} + 17'd1 - {8'd0, capture_count};
      sum_count <= {3'd0, capture_old} + capture_count;
    end
  end

  // HALVING
  logic        halve_valid;
  logic [3:0]  halve_plane;
  logic [15:0] halve_sum;
  logic [5:0]  halve_count;
  logic [1:0]  shift;
  logic [15:0] shifted_runs;
  logic [5:0]  shifted_count;

  always_comb begin
    if (sum_count[8]) begin
      shift = 2'd3;
    end else if (sum_count[7]) begin
      shift = 2'd2;
    end else if (sum_count[6]) begin
      shift = 2'd1;
    end else begin
      shift = 2'd0;
    end
  end

  assign shifted_runs = 16'(sum_runs >> shift);
  assign shifted_count = 6'(sum_count >> shift);

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      halve_valid <= 1'b0;
    end else begin
      halve_valid <= sum_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (sum_valid) begin
      halve_plane <= sum_plane;
      halve_sum <= shifted_runs;
      halve_count <= shifted_count;
    end
  end

  // PARAMETER
  // k is worked out once per fold, from the registered result, and kept
  // per plane beside the sums.
  logic [3:0] fold_k;

  always_comb begin
    fold_k = 4'(K_MAX);
    for (int k = K_MAX - 1; k >= 0; k--) begin
      if (({10'd0, halve_count} << k) >= halve_sum) begin
        fold_k = 4'(k);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      run_sum <= '0;
      count <= '0;
      plane_k <= '0;
    end else if (halve_valid) begin
      run_sum[halve_plane] <= halve_sum;
      count[halve_plane] <= halve_count;
      plane_k[halve_plane] <= fold_k;
    end
  end

  // A fold in the capture or sum stage is still unwritten in the next
  // cycle, so the coder holds back a plane's k while its bit is set.
  assign k_value = plane_k[k_plane];

  always_comb begin
    for (int plane = 0; plane < PLANES; plane++) begin
      fold_busy[plane] = (capture_valid && capture_plane == plane[3:0]) || (sum_valid && sum_plane == plane[3:0]);
    end
  end

endmodule
