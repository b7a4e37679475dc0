// Kernel command capture check

module command_capture_check #(
  parameter WINDOW = 3
) (
  input  wire in_clk,
  input  wire in_hclk,
  output wire trigger
);

  // Choose the clk phase once per trace. With hclk levels of exactly four
  // steps the harness puts every hclk edge between two clk rising edges, and
  // the inverted clk puts every hclk edge on a clk rising edge instead.
  (* anyconst *) wire clock_inverted;
  wire clk = in_clk ^ clock_inverted;

  wire [1:0]  access_state;
  wire        access_request;
  wire        access_acknowledge;
  wire        kernel_write;
  wire [2:0]  kernel_index;
  wire [7:0]  kernel_bin;
  wire [27:0] kernel_write_data;
  wire [27:0] access_data;

  // Leave every other input unconnected, so that it is made free
  render_engine dut (
    .clk                                      (clk),
    .hclk                                     (in_hclk),
    .\u_sequencer.u_kernel_access.state       (access_state),
    .\u_sequencer.u_kernel_access.request     (access_request),
    .\u_sequencer.u_kernel_access.acknowledge (access_acknowledge),
    .\u_sequencer.u_kernel_access.access_data (access_data),
    .kernel_write                             (kernel_write),
    .kernel_index                             (kernel_index),
    .kernel_bin                               (kernel_bin),
    .kernel_write_data                        (kernel_write_data)
  );

  // Capture condition of kernel_access, IDLE being state 0
  wire [39:0] command = {kernel_write, kernel_index, kernel_bin, kernel_write_data};
  wire        capture = access_state == 2'd0 && access_request && !access_acknowledge;

  reg        clk_previous = 1'b0;
  reg        capture_previous = 1'b0;
  reg [39:0] command_previous = 40'd0;
  reg [27:0] access_data_previous = 28'd0;
  reg [4:0]  since_change = 5'd31;
  reg [4:0]  since_taken = 5'd31;

  // The capture registers load at the step at which clk rises, with the
  // command of the step before
  wire taken = !clk_previous && clk && capture_previous;
  wire changed = command != command_previous;

  // Count the steps since the last change and the last capture
  always @($global_clock) begin
    clk_previous <= clk;
    capture_previous <= capture;
    command_previous <= command;
    access_data_previous <= access_data;
    if (changed) begin
      since_change <= 5'd1;
    end else if (since_change != 5'd31) begin
      since_change <= since_change + 5'd1;
    end
    if (taken) begin
      since_taken <= 5'd1;
    end else if (since_taken != 5'd31) begin
      since_taken <= since_taken + 5'd1;
    end
  end

  // Flag a change within WINDOW steps before or after a capture, a step
  // being half a clk period
  wire change_before = taken && (changed || since_change <= WINDOW);
  wire change_after = changed && (taken || since_taken <= WINDOW);

  // Tie the capture condition to the register that it loads
  wire capture_mismatch = taken ? access_data != command_previous[27:0]
                                 : access_data != access_data_previous;

  assign trigger = change_before || change_after || capture_mismatch;

  always @* assert (!trigger);

endmodule
