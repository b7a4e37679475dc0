// Reset synchronizer with metastable release

module reset_synchronizer #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic async_reset_n,
  output logic reset_n
);

  logic [STAGES-1:0] stages;
  logic              missed;

  // Left undriven, so that the proof chooses it at every edge
  logic              miss;

  // Let the first stage miss the release at one edge, but never at two
  always_ff @(posedge clk or negedge async_reset_n) begin
    if (!async_reset_n) begin
      stages <= '0;
      missed <= 1'b0;
    end else if (miss && !missed && !stages[0]) begin
      stages <= {stages[STAGES-2:0], 1'b0};
      missed <= 1'b1;
    end else begin
      stages <= {stages[STAGES-2:0], 1'b1};
      missed <= 1'b0;
    end
  end

  assign reset_n = stages[STAGES-1];

endmodule
