// Reset enable case without the reset port

module enables_no_reset (
  input  logic       hclk,
  input  logic       start,
  input  logic [7:0] data,
  output logic [7:0] command
);

  // Load the command on start
  always_ff @(posedge hclk) begin
    if (start) begin
      command <= data;
    end
  end

endmodule
