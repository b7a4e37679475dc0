// Core side of the kernel handshake

`timescale 1ns / 1ps

module core_responder (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        enable,
  input  logic        kernel_request,
  input  logic        kernel_write,
  input  logic [2:0]  kernel_index,
  input  logic [7:0]  kernel_bin,
  input  logic [27:0] kernel_write_data,
  output logic        kernel_acknowledge,
  output logic        kernel_error,
  output logic [27:0] kernel_read_data,

  output logic        core_busy,
  output logic        core_stopped,
  output logic [15:0] core_tiles_gray
);

  typedef struct packed {
    logic        write;
    logic [2:0]  index;
    logic [7:0]  bin;
    logic [27:0] data;
    logic        refused;
  } command_t;

  typedef enum logic [1:0] {
    IDLE,
    ACCESS,
    ANSWER
  } state_t;

  // Settings that the testbench changes between cases
  int          access_cycles = 6;
  int          release_cycles = 0;
  int          tile_cycles = 300;
  bit          tile_waiting = 1'b0;
  logic [15:0] tile_preset;
  bit          preset_toggle = 1'b0;

  // What the core saw, for the testbench to compare
  logic [27:0] banks [8][256];
  command_t    received [$];
  int          faults = 0;

  logic released;
  logic running;
  logic enable_seen;
  logic request_seen;

  // Retime the reset as the core does
  reset_synchronizer core_reset_synchronizer (
    .clk           (clk),
    .async_reset_n (rst_n),
    .reset_n       (released)
  );

  synchronizer core_reset_state_synchronizer (
    .clk      (clk),
    .reset    (1'b0),
    .async_in (released),
    .sync_out (running)
  );

  synchronizer enable_synchronizer (
    .clk      (clk),
    .reset    (!running),
    .async_in (enable),
    .sync_out (enable_seen)
  );

  synchronizer request_synchronizer (
    .clk      (clk),
    .reset    (!running),
    .async_in (kernel_request),
    .sync_out (request_seen)
  );

  state_t      state;
  logic        serving;
  command_t    command;
  int          countdown;
  int          tile_remaining;
  logic [15:0] tiles;
  bit          preset_seen = 1'b0;

  initial begin
    for (int k = 0; k < 8; k++) begin
      for (int b = 0; b < 256; b++) begin
        banks[k][b] = 28'd0;
      end
    end
  end

  // Report a broken handshake
  task automatic fault(input string message);
    faults++;
    $display("[%0t] core responder: %s", $time, message);
  endtask

  always @(posedge clk) begin
    if (!running) begin
      state <= IDLE;
      kernel_acknowledge <= 1'b0;
      kernel_error <= 1'b0;
      kernel_read_data <= 28'd0;
      core_busy <= 1'b0;
      core_stopped <= 1'b0;
      tiles <= 16'd0;
      tile_remaining <= 0;
    end else begin
      // Render tiles while enabled
      if (preset_toggle != preset_seen) begin
        tiles <= tile_preset;
        preset_seen <= preset_toggle;
      end else if (core_busy) begin
        if (tile_remaining == 1) begin
          core_busy <= 1'b0;
          tiles <= tiles + 16'd1;
        end
        tile_remaining <= tile_remaining - 1;
      end else if (enable_seen && tile_waiting && state == IDLE) begin
        core_busy <= 1'b1;
        tile_remaining <= tile_cycles;
      end
      core_stopped <= !enable_seen && !core_busy;

      // Serve the kernel handshake
      case (state)
        IDLE: begin
          if (request_seen && !kernel_acknowledge) begin
            command <= '{kernel_write, kernel_index, kernel_bin, kernel_write_data, !core_stopped};
            countdown <= access_cycles;
            state <= ACCESS;
          end
        end

        ACCESS: begin
          if ({kernel_write, kernel_index, kernel_bin, kernel_write_data} !=
              {command.write, command.index, command.bin, command.data}) begin
            fault("command changed while the request was up");
          end
          if (!request_seen) begin
            fault("request dropped before the acknowledge");
          end
          if (countdown > 0) begin
            countdown <= countdown - 1;
          end else begin
            if (!command.refused) begin
              if (command.write) begin
                banks[command.index][command.bin] <= command.data;
              end
              kernel_read_data <= banks[command.index][command.bin];
            end
            received.push_back(command);
            kernel_error <= command.refused;
            kernel_acknowledge <= 1'b1;
            countdown <= release_cycles;
            state <= ANSWER;
          end
        end

        default: begin
          if (!request_seen) begin
            if (countdown > 0) begin
              countdown <= countdown - 1;
            end else begin
              kernel_acknowledge <= 1'b0;
              kernel_error <= 1'b0;
              state <= IDLE;
            end
          end
        end
      endcase
    end
  end

  assign serving = state == ACCESS;
  assign core_tiles_gray = tiles ^ (tiles >> 1);

endmodule
