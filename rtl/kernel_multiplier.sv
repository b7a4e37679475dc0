// Kernel multiplier

module kernel_multiplier (
  input  logic               clk,
  input  logic               reset,
  input  logic               stall,
  input  logic               test_mode,

  input  logic               mask_valid,
  input  logic               mask_first,
  input  logic [1:0]         mask_slot,
  input  logic signed [13:0] mask_re,
  input  logic signed [13:0] mask_im,
  input  logic               kernel_read,
  input  logic [7:0]         kernel_address,
  input  logic               kernel_present,

  input  logic               access,
  input  logic               access_write,
  input  logic [7:0]         access_address,
  input  logic [1:0]         access_slot,
  input  logic [27:0]        access_data,
  output logic [27:0]        access_result,

  output logic               product_valid,
  output logic               product_first,
  output logic signed [13:0] product_re,
  output logic signed [13:0] product_im
);

  // Kernel bank
  logic [127:0] bank_word;
  logic [127:0] merged_word;

  // Replace the addressed slot, keep the other three
  for (genvar t = 0; t < 4; t++) begin : g_merge
    assign merged_word[32*t +: 32] = (access_slot == 2'(t)) ? {2'b00, access_data[27:14], 2'b00, access_data[13:0]}
                                                            : bank_word[32*t +: 32];
  end

  sram_256x128 u_bank (
    .clk       (clk),
    .hold      (stall),
    .test_mode (test_mode),
    .access    (kernel_read || access),
    .write     (access && access_write),
    .address   (access ? access_address : kernel_address),
    .write_data(merged_word),
    .read_data (bank_word)
  );

  assign access_result = {bank_word[32*access_slot+16 +: 14], bank_word[32*access_slot +: 14]};

  // Register the operands beside the multiplier
  logic               operand_clk;
  logic signed [13:0] a_re;
  logic signed [13:0] a_im;
  logic signed [13:0] w_re;
  logic signed [13:0] w_im;
  logic [13:0]        kernel_re;
  logic [13:0]        kernel_im;

  assign kernel_re = bank_word[32*mask_slot +: 14];
  assign kernel_im = bank_word[32*mask_slot+16 +: 14];

  clock_gate u_operand_gate (
    .clk        (clk),
    .enable     (!stall && mask_valid),
    .test_enable(test_mode),
    .gated_clk  (operand_clk)
  );

  // A lane without a kernel multiplies by zero
  always_ff @(posedge operand_clk) begin
    a_re <= mask_re;
    a_im <= mask_im;
    w_re <= kernel_re & {14{kernel_present}};
    w_im <= kernel_im & {14{kernel_present}};
  end

  // Tags, matched to the operand register and the three product stages
  logic [3:0] valid_pipe;
  logic [3:0] first_pipe;

  // Product
  // Each stage moves only behind a valid operand, since the operands hold
  // between the band's bins and a stage would otherwise reload its value.
  complex_multiplier u_complex_multiplier (
    .clk      (clk),
    .test_mode(test_mode),
    .advance  (valid_pipe[2:0] & {3{!stall}}),
    .a_re     (a_re),
    .a_im     (a_im),
    .w_re     (w_re),
    .w_im     (w_im),
    .z_re     (product_re),
    .z_im     (product_im)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_pipe <= '0;
      first_pipe <= '0;
    end else if (!stall) begin
      valid_pipe <= {valid_pipe[2:0], mask_valid};
      first_pipe <= {first_pipe[2:0], mask_valid && mask_first};
    end
  end

  assign product_valid = valid_pipe[3];
  assign product_first = first_pipe[3];

  always_ff @(posedge clk) begin
    if (!reset && !stall) begin
      assert (!(kernel_read && access)) else $error("kernel bank read by the pass and the register interface at once");
    end
  end

endmodule
