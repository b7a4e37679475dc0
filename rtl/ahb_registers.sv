// AHB-Lite register interface

module ahb_registers (
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         core_reset_n,

  // SEQ and NONSEQ are taken alike, and no register stores bits 31:30
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         ahb_sel,
  input  logic [15:0]  ahb_addr,
  input  logic [1:0]   ahb_trans,
  input  logic         ahb_write,
  input  logic [2:0]   ahb_size,
  input  logic [31:0]  ahb_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         ahb_ready,
  output logic         ahb_readyout,
  output logic         ahb_resp,
  output logic [31:0]  ahb_rdata,

  output logic         enable,
  output logic [4:0]   output_shift,
  output logic [127:0] eigenvalues,

  output logic         kernel_request,
  output logic         kernel_write,
  output logic [2:0]   kernel_index,
  output logic [7:0]   kernel_bin,
  output logic [27:0]  kernel_write_data,
  input  logic         kernel_acknowledge,
  input  logic         kernel_error,
  input  logic [27:0]  kernel_read_data,

  input  logic         core_busy,
  input  logic         core_stopped,
  input  logic [15:0]  core_tiles_gray
);

  typedef enum logic [2:0] {
    READY,
    ERROR_FIRST,
    ERROR_SECOND,
    KERNEL_QUEUED,
    KERNEL_ACTIVE
  } phase_t;

  logic reset;
  assign reset = !hresetn;

  // Core reset
  // Bring the core reset in as a synchronized status bit. The reset
  // synchronizer catches a pulse of any width, but its output falls without
  // an edge, so no register of the bus logic may read it directly.
  logic core_released;
  logic core_reset;

  reset_synchronizer core_reset_synchronizer (
    .clk           (hclk),
    .async_reset_n (core_reset_n),
    .reset_n       (core_released)
  );

  synchronizer core_reset_state_synchronizer (
    .clk      (hclk),
    .reset    (1'b0),
    .async_in (!core_released),
    .sync_out (core_reset)
  );

  // Core status
  logic        busy;
  logic        stopped;
  logic [15:0] tiles_gray;
  logic [15:0] tiles_binary;
  logic [15:0] tiles;

  synchronizer busy_synchronizer (
    .clk      (hclk),
    .reset    (reset),
    .async_in (core_busy),
    .sync_out (busy)
  );

  synchronizer stopped_synchronizer (
    .clk      (hclk),
    .reset    (reset),
    .async_in (core_stopped),
    .sync_out (stopped)
  );

  synchronizer #(.WIDTH(16)) tiles_synchronizer (
    .clk      (hclk),
    .reset    (reset),
    .async_in (core_tiles_gray),
    .sync_out (tiles_gray)
  );

  // Decode the Gray count
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      tiles_binary[i] = ^(tiles_gray >> i);
    end
  end

  assign tiles = core_reset ? 16'd0 : tiles_binary;

  // Kernel acknowledge
  // The copy takes no reset, so that it always follows the core's acknowledge.
  // A copy cleared by either reset would show an idle handshake while the core
  // still holds an answer, and a new command could be loaded under it.
  logic acknowledge;

  synchronizer acknowledge_synchronizer (
    .clk      (hclk),
    .reset    (1'b0),
    .async_in (kernel_acknowledge),
    .sync_out (acknowledge)
  );

  // Address phase
  logic       transfer;
  logic       word_access;
  logic       hit_control;
  logic       hit_status;
  logic       hit_shift;
  logic       hit_eigenvalue;
  logic       hit_kernel;
  logic [2:0] eigenvalue_select;
  logic [2:0] kernel_select;

  assign transfer = ahb_sel && ahb_trans[1] && ahb_ready;
  assign word_access = ahb_size == 3'b010 && ahb_addr[1:0] == 2'b00;

  assign hit_control = ahb_addr == 16'h0000;
  assign hit_status = ahb_addr == 16'h0004;
  assign hit_shift = ahb_addr == 16'h0008;
  assign hit_eigenvalue = ahb_addr >= 16'h0010 && ahb_addr <= 16'h002f;
  assign hit_kernel = ahb_addr >= 16'h1000 && ahb_addr <= 16'h2fff;

  // Index from the window base, modulo 8
  assign eigenvalue_select = ahb_addr[4:2] - 3'd4;
  assign kernel_select = ahb_addr[12:10] - 3'd4;

  // Data phase state
  phase_t     phase;
  logic       write_control;
  logic       write_shift;
  logic       write_eigenvalue;
  logic [2:0] write_select;
  logic       staged_write;
  logic [2:0] staged_index;
  logic [7:0] staged_bin;

  // Apply the write in its data phase
  logic         enable_next;
  logic [4:0]   output_shift_next;
  logic [127:0] eigenvalues_next;

  always_comb begin
    enable_next = enable;
    output_shift_next = output_shift;
    eigenvalues_next = eigenvalues;
    if (write_control) begin
      enable_next = ahb_wdata[0];
    end
    if (write_shift) begin
      output_shift_next = ahb_wdata[4:0];
    end
    for (int i = 0; i < 8; i++) begin
      if (write_eigenvalue && write_select == 3'(i)) begin
        eigenvalues_next[16 * i +: 16] = ahb_wdata[15:0];
      end
    end
  end

  // Track the stopped copy after a fabric reset
  logic [1:0] status_fill;
  logic       status_settled;

  always_ff @(posedge hclk) begin
    if (reset) begin
      status_fill <= 2'b00;
    end else begin
      status_fill <= {status_fill[0], 1'b1};
    end
  end

  assign status_settled = status_fill[1];

  // Check access rights
  // Judge on the enable that the write in its data phase leaves, because an
  // access pipelined behind a CONTROL write must see the new value.
  logic configuration_open;
  logic kernel_open;
  logic kernel_admitted;

  assign configuration_open = !enable_next && stopped;
  assign kernel_open = configuration_open && !core_reset;

  // Queue a kernel access that arrives before stopped has crossed after a
  // fabric reset, and judge it when it leaves the queue. Refusing it would
  // answer ERROR to a kernel access in the first cycle after the reset.
  assign kernel_admitted = kernel_open || (!enable_next && !core_reset && !status_settled);

  // Select read data
  logic [31:0] read_data;

  always_comb begin
    read_data = 32'd0;
    if (hit_control) begin
      read_data[0] = enable_next;
    end
    if (hit_status) begin
      read_data = {tiles, 13'd0, core_reset, stopped, busy};
    end
    if (hit_shift) begin
      read_data[4:0] = output_shift_next;
    end
    for (int i = 0; i < 8; i++) begin
      if (hit_eigenvalue && eigenvalue_select == 3'(i)) begin
        read_data[15:0] = eigenvalues_next[16 * i +: 16];
      end
    end
  end

  // Handshake state
  logic handshake_idle;
  logic queue_exit;
  logic handshake_start;

  assign handshake_idle = !kernel_request && !acknowledge;
  assign queue_exit = phase == KERNEL_QUEUED && handshake_idle && status_settled;

  // Keep hresetn out of this load enable, because the request and command
  // registers do not see that reset and may not load apart.
  assign handshake_start = queue_exit && kernel_open;

  // Next data phase
  phase_t      phase_next;
  logic        readyout_next;
  logic        resp_next;
  logic [31:0] rdata_next;
  logic        error;
  logic        accept_kernel;
  logic        accept_control;
  logic        accept_shift;
  logic        accept_eigenvalue;

  always_comb begin
    phase_next = phase;
    readyout_next = ahb_readyout;
    resp_next = ahb_resp;
    rdata_next = ahb_rdata;
    error = 1'b0;
    accept_kernel = 1'b0;
    accept_control = 1'b0;
    accept_shift = 1'b0;
    accept_eigenvalue = 1'b0;

    case (phase)
      ERROR_FIRST: begin
        phase_next = ERROR_SECOND;
        readyout_next = 1'b1;
        resp_next = 1'b1;
      end

      KERNEL_QUEUED: begin
        if (core_reset || (queue_exit && !kernel_open)) begin
          error = 1'b1;
        end else if (queue_exit) begin
          phase_next = KERNEL_ACTIVE;
        end
      end

      KERNEL_ACTIVE: begin
        if (core_reset || (acknowledge && kernel_error)) begin
          error = 1'b1;
        end else if (acknowledge) begin
          phase_next = READY;
          readyout_next = 1'b1;
          resp_next = 1'b0;
          if (!kernel_write) begin
            rdata_next = {2'b00, kernel_read_data[27:14], 2'b00, kernel_read_data[13:0]};
          end
        end
      end

      default: begin
        phase_next = READY;
        readyout_next = 1'b1;
        resp_next = 1'b0;
        if (transfer) begin
          if (!word_access) begin
            error = 1'b1;
          end else if (hit_kernel) begin
            accept_kernel = kernel_admitted;
            error = !kernel_admitted;
          end else if (ahb_write) begin
            accept_control = hit_control;
            accept_shift = hit_shift && configuration_open;
            accept_eigenvalue = hit_eigenvalue && configuration_open;
            error = !(accept_control || accept_shift || accept_eigenvalue);
          end else if (hit_control || hit_status || hit_shift || hit_eigenvalue) begin
            rdata_next = read_data;
          end else begin
            error = 1'b1;
          end
        end
        if (accept_kernel) begin
          phase_next = KERNEL_QUEUED;
          readyout_next = 1'b0;
        end
      end
    endcase

    if (error) begin
      phase_next = ERROR_FIRST;
      readyout_next = 1'b0;
      resp_next = 1'b1;
    end
  end

  // Register the data phase
  always_ff @(posedge hclk) begin
    if (reset) begin
      phase <= READY;
      ahb_readyout <= 1'b1;
      ahb_resp <= 1'b0;
      ahb_rdata <= 32'd0;
      write_control <= 1'b0;
      write_shift <= 1'b0;
      write_eigenvalue <= 1'b0;
    end else begin
      phase <= phase_next;
      ahb_readyout <= readyout_next;
      ahb_resp <= resp_next;
      ahb_rdata <= rdata_next;
      write_control <= accept_control;
      write_shift <= accept_shift;
      write_eigenvalue <= accept_eigenvalue;
    end
  end

  // Hold the address of the accepted access
  always_ff @(posedge hclk) begin
    if (accept_eigenvalue) begin
      write_select <= eigenvalue_select;
    end
    if (accept_kernel) begin
      staged_write <= ahb_write;
      staged_index <= kernel_select;
      staged_bin <= ahb_addr[9:2];
    end
  end

  // Configuration registers
  always_ff @(posedge hclk) begin
    if (reset) begin
      enable <= 1'b0;
      output_shift <= 5'd0;
      eigenvalues <= 128'd0;
    end else begin
      enable <= enable_next;
      output_shift <= output_shift_next;
      eigenvalues <= eigenvalues_next;
    end
  end

  // Kernel request
  // Clear the request with the core reset only. A command that the core has
  // taken must finish with the word it was given, even across a fabric reset.
  always_ff @(posedge hclk) begin
    if (core_reset) begin
      kernel_request <= 1'b0;
    end else if (handshake_start) begin
      kernel_request <= 1'b1;
    end else if (acknowledge) begin
      kernel_request <= 1'b0;
    end
  end

  // Load the command with the request
  always_ff @(posedge hclk) begin
    if (handshake_start) begin
      kernel_write <= staged_write;
      kernel_index <= staged_index;
      kernel_bin <= staged_bin;
      kernel_write_data <= {ahb_wdata[29:16], ahb_wdata[13:0]};
    end
  end

endmodule
