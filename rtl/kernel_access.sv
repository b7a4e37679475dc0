// Kernel access engine

module kernel_access #(
  parameter int LANES = 2,
  parameter int LANE_BITS = (LANES > 1) ? $clog2(LANES) : 1
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             stopped,

  input  logic             request,
  input  logic             kernel_write,
  input  logic [2:0]       kernel_index,
  input  logic [7:0]       kernel_bin,
  input  logic [27:0]      kernel_write_data,
  output logic             acknowledge,
  output logic             error,
  output logic [27:0]      read_data,

  output logic [LANES-1:0] access_lane,
  output logic             access_write,
  output logic [7:0]       access_address,
  output logic [1:0]       access_slot,
  output logic [27:0]      access_data,
  input  logic [27:0]      access_result [LANES]
);

  typedef enum logic [1:0] {
    IDLE,
    READING,
    ANSWERED
  } state_t;

  state_t     state;
  logic [2:0] wait_count;
  logic       write;
  logic [LANE_BITS-1:0] lane;
  logic [1:0]           bank_kernel;
  logic [LANE_BITS-1:0] selected_lane;

  assign lane = LANE_BITS'(kernel_index % 3'(LANES));
  assign bank_kernel = 2'(kernel_index / 3'(LANES));

  // Take the command when the request is first seen
  always_ff @(posedge clk) begin
    if (state == IDLE && request && !acknowledge) begin
      write          <= kernel_write;
      access_address <= {bank_kernel, kernel_bin[7:2]};
      access_slot    <= kernel_bin[1:0];
      access_data    <= kernel_write_data;
      selected_lane  <= lane;
    end
  end

  // Read the word, then answer or write it back with one slot replaced
  // The error flag has no reset. It crosses with the acknowledge, whose
  // synchronized copy is still high for two hclk cycles after a core reset,
  // and must keep the answer that was given until then.
  always_ff @(posedge clk) begin
    if (reset) begin
      state        <= IDLE;
      wait_count   <= '0;
      acknowledge  <= 1'b0;
      access_lane  <= '0;
      access_write <= 1'b0;
    end else begin
      access_lane  <= '0;
      access_write <= 1'b0;
      case (state)
        IDLE: begin
          if (request && !acknowledge) begin
            if (stopped) begin
              state        <= READING;
              wait_count   <= '0;
              access_lane  <= LANES'(1) << lane;
            end else begin
              state       <= ANSWERED;
              error       <= 1'b1;
              acknowledge <= 1'b1;
            end
          end
        end
        READING: begin
          wait_count <= wait_count + 3'd1;
          if (wait_count == 3'd3) begin
            if (write) begin
              access_lane  <= LANES'(1) << selected_lane;
              access_write <= 1'b1;
            end
            state       <= ANSWERED;
            error       <= 1'b0;
            acknowledge <= 1'b1;
          end
        end
        default: begin
          if (!request) begin
            state       <= IDLE;
            acknowledge <= 1'b0;
          end
        end
      endcase
    end
  end

  // A lane number past the last lane never comes from the index, but at
  // three lanes the two-bit number has a fourth code, which would read
  // outside the array; it is taken to the last lane
  logic [LANE_BITS-1:0] read_lane;

  assign read_lane = (32'(selected_lane) < LANES) ? selected_lane : LANE_BITS'(LANES - 1);

  always_ff @(posedge clk) begin
    if (state == READING && wait_count == 3'd3) begin
      read_data <= access_result[read_lane];
    end
  end

endmodule
