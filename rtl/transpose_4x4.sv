// Four-by-four register transpose

module transpose_4x4 #(
  parameter int WIDTH = 8
) (
  input  logic               clk,
  input  logic               hold,
  input  logic               test_mode,
  input  logic               capture,
  input  logic [1:0]         word_index,
  input  logic [4*WIDTH-1:0] word,
  input  logic               shift,
  output logic [WIDTH-1:0]   element
);

  logic [4*WIDTH-1:0] stored [3];
  logic [WIDTH-1:0]   queue [16];
  logic [2:0]         store_clk;
  logic               queue_clk;
  logic               load;

  // Keep words 0 to 2, word 3 loads the queue directly
  for (genvar b = 0; b < 3; b++) begin : g_word
    clock_gate u_clock_gate (
      .clk        (clk),
      .enable     (!hold && capture && word_index == 2'(b)),
      .test_enable(test_mode),
      .gated_clk  (store_clk[b])
    );

    logic [4*WIDTH-1:0] value;

    always_ff @(posedge store_clk[b]) begin
      value <= word;
    end

    assign stored[b] = value;
  end

  assign load = capture && word_index == 2'd3;

  clock_gate u_queue_gate (
    .clk        (clk),
    .enable     (!hold && (load || shift)),
    .test_enable(test_mode),
    .gated_clk  (queue_clk)
  );

  // Load element a of word b into place 4a + b, else move one place on
  for (genvar a = 0; a < 4; a++) begin : g_element
    for (genvar b = 0; b < 4; b++) begin : g_word
      localparam int PLACE = 4 * a + b;
      logic [WIDTH-1:0] incoming;

      if (b == 3) begin : g_direct
        assign incoming = word[WIDTH*a +: WIDTH];
      end else begin : g_stored
        assign incoming = stored[b][WIDTH*a +: WIDTH];
      end

      if (PLACE == 15) begin : g_tail
        always_ff @(posedge queue_clk) begin
          queue[PLACE] <= incoming;
        end
      end else begin : g_body
        always_ff @(posedge queue_clk) begin
          queue[PLACE] <= load ? incoming : queue[PLACE + 1];
        end
      end
    end
  end

  assign element = queue[0];

endmodule
