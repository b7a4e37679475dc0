// Synchronizer with metastable capture

module synchronizer #(
  parameter int WIDTH = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             reset,
  input  logic [WIDTH-1:0] async_in,
  output logic [WIDTH-1:0] sync_out
);

  logic [WIDTH-1:0] stage1;
  logic [WIDTH-1:0] stage2;
  logic [WIDTH-1:0] missed;

  // Left undriven, so that the proof chooses it at every edge
  logic [WIDTH-1:0] miss;

  // Let the first stage miss a changed input at one edge, as a metastable
  // capture may, but never at two edges in a row
  always_ff @(posedge clk) begin
    if (reset) begin
      stage1 <= RESET_VALUE;
      stage2 <= RESET_VALUE;
      missed <= '0;
    end else begin
      for (int i = 0; i < WIDTH; i++) begin
        if (miss[i] && !missed[i] && async_in[i] != stage1[i]) begin
          missed[i] <= 1'b1;
        end else begin
          stage1[i] <= async_in[i];
          missed[i] <= 1'b0;
        end
      end
      stage2 <= stage1;
    end
  end

  assign sync_out = stage2;

endmodule
