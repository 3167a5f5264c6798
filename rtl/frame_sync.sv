// Starts the four lanes together on the frame number of the last lane to hold a start beat.
module frame_sync (
  input  logic            clk,
  input  logic            rst_n,
  input  logic [3:0]      sync_hold,
  input  logic [3:0][7:0] sync_frame,
  output logic [3:0]      sync_go,
  output logic [3:0]      sync_drop
);

  // INPUT REGISTERS
  logic [3:0]      hold;
  logic [3:0]      hold_previous;
  logic [3:0][7:0] frame;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold <= 4'd0;
      hold_previous <= 4'd0;
    end else begin
      hold <= sync_hold;
      hold_previous <= hold;
    end
  end

  always_ff @(posedge clk) begin
    frame <= sync_frame;
  end

  // LAST ARRIVAL
  // Lanes hold until they are told otherwise, so the set of four is
  // completed by the lanes whose hold rose last. Of those, the lowest
  // lane number wins.
  logic [3:0] arrived;
  logic [7:0] last_frame;

  assign arrived = hold & ~hold_previous;

  assign last_frame = arrived[0] ? frame[0] : arrived[1] ? frame[1] : arrived[2] ? frame[2] : frame[3];

  // TARGET
  logic       target_valid;
  logic [7:0] target;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      target_valid <= 1'b0;
    end else if (&hold) begin
      target_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (&hold && !target_valid) begin
      target <= last_frame;
    end
  end

  // DECISION
  // After a pulse the input registers still show the old hold and frame
  // for two cycles. Decisions wait four, so a lane has three cycles from
  // sync_go or sync_drop to change sync_hold.
  logic [3:0] match;
  logic [2:0] guard;
  logic       decide;
  logic [3:0] drop;
  logic       go;
  genvar      index;

  for (index = 0; index < 4; index++) begin : g_match
    assign match[index] = frame[index] == target;
  end

  assign decide = target_valid && guard == 3'd0;
  assign drop = hold & ~match & {4{decide}};
  assign go = decide && &hold && &match;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      guard <= 3'd0;
    end else if (drop != 4'd0 || go) begin
      guard <= 3'd4;
    end else if (guard != 3'd0) begin
      guard <= guard - 3'd1;
    end
  end

  // OUTPUT REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sync_go <= 4'd0;
      sync_drop <= 4'd0;
    end else begin
      sync_go <= {4{go}};
      sync_drop <= drop;
    end
  end

endmodule
