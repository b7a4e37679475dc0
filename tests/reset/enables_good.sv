// Reset enable cases that pass

module enables_good (
  input  logic       hclk,
  input  logic       hresetn,
  input  logic       start,
  input  logic       clear,
  input  logic [7:0] data,
  output logic [7:0] command,
  output logic [1:0] fill,
  output logic [2:0] state
);

  logic reset;
  assign reset = !hresetn;

  // Load the command on start alone
  always_ff @(posedge hclk) begin
    if (start) begin
      command <= data;
    end
  end

  // Shift ones in after the reset, which synthesis folds into the first bit's data
  always_ff @(posedge hclk) begin
    if (reset) begin
      fill <= 2'b00;
    end else begin
      fill <= {fill[0], 1'b1};
    end
  end

  // Clear on either reset, which synthesis merges into one reset pin
  always_ff @(posedge hclk) begin
    if (reset || clear) begin
      state <= 3'd0;
    end else if (start) begin
      state <= state + 3'd1;
    end
  end

endmodule
