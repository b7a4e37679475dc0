// Reset enable cases that fail

module enables_bad (
  input  logic       hclk,
  input  logic       hresetn,
  input  logic       start,
  input  logic [7:0] data,
  output logic [7:0] command,
  output logic       request,
  output logic [3:0] count,
  output logic [1:0] fill
);

  logic reset;
  assign reset = !hresetn;

  // Load the command only out of reset, with no reset of its own
  always_ff @(posedge hclk) begin
    if (hresetn && start) begin
      command <= data;
    end
  end

  // Raise the request from the reset port through its data
  always_ff @(posedge hclk) begin
    request <= start ? hresetn : request;
  end

  // Clear the count while out of reset, the wrong way round
  always_ff @(posedge hclk) begin
    if (hresetn) begin
      count <= 4'd0;
    end else if (start) begin
      count <= count + 4'd1;
    end
  end

  // Keep one register on the reset, which must not be reported
  always_ff @(posedge hclk) begin
    if (reset) begin
      fill <= 2'b00;
    end else begin
      fill <= {fill[0], 1'b1};
    end
  end

endmodule
