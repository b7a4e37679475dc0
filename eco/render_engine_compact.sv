// Render engine, compact two-lane macro

module render_engine_compact (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hclk,
  input  logic        hresetn,

  input  logic        tile_in_valid,
  output logic        tile_in_ready,
  input  logic [63:0] tile_in_data,

  output logic        image_out_valid,
  input  logic        image_out_ready,
  output logic [63:0] image_out_data,

  input  logic        ahb_sel,
  input  logic [15:0] ahb_addr,
  input  logic [1:0]  ahb_trans,
  input  logic        ahb_write,
  input  logic [2:0]  ahb_size,
  input  logic [31:0] ahb_wdata,
  input  logic        ahb_ready,
  output logic        ahb_readyout,
  output logic        ahb_resp,
  output logic [31:0] ahb_rdata,

  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  input  logic        test_mode,
  output logic [7:0]  scan_out
);

  render_engine #(
    .LANES(2)
  ) u_render_engine (
    .clk            (clk),
    .rst_n          (rst_n),
    .hclk           (hclk),
    .hresetn        (hresetn),
    .tile_in_valid  (tile_in_valid),
    .tile_in_ready  (tile_in_ready),
    .tile_in_data   (tile_in_data),
    .image_out_valid(image_out_valid),
    .image_out_ready(image_out_ready),
    .image_out_data (image_out_data),
    .ahb_sel        (ahb_sel),
    .ahb_addr       (ahb_addr),
    .ahb_trans      (ahb_trans),
    .ahb_write      (ahb_write),
    .ahb_size       (ahb_size),
    .ahb_wdata      (ahb_wdata),
    .ahb_ready      (ahb_ready),
    .ahb_readyout   (ahb_readyout),
    .ahb_resp       (ahb_resp),
    .ahb_rdata      (ahb_rdata),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .test_mode      (test_mode),
    .scan_out       (scan_out)
  );

endmodule
