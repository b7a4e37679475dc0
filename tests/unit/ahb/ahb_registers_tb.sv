// Register interface unit testbench

`timescale 1ns / 1ps

module ahb_registers_tb;

  localparam logic [15:0] CONTROL = 16'h0000;
  localparam logic [15:0] STATUS = 16'h0004;
  localparam logic [15:0] OUTPUT_SHIFT = 16'h0008;
  localparam logic [15:0] EIGENVALUE = 16'h0010;
  localparam logic [15:0] KERNEL = 16'h1000;

  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] BUSY = 2'b01;
  localparam logic [1:0] NONSEQ = 2'b10;
  localparam logic [1:0] SEQ = 2'b11;
  localparam logic [2:0] WORD = 3'b010;

  // Clocks, with a period ratio that lets the crossings drift
  logic hclk = 1'b0;
  logic clk = 1'b0;

  always #2.0 hclk = !hclk;

  initial begin
    #0.31;
    forever #0.5065 clk = !clk;
  end

  // Design and core
  logic        hresetn;
  logic        rst_n;
  logic        ahb_sel;
  logic [15:0] ahb_addr;
  logic [1:0]  ahb_trans;
  logic        ahb_write;
  logic [2:0]  ahb_size;
  logic [31:0] ahb_wdata;
  logic        ahb_ready;
  logic        ahb_readyout;
  logic        ahb_resp;
  logic [31:0] ahb_rdata;
  logic        fabric_ready = 1'b1;

  logic         enable;
  logic [4:0]   output_shift;
  logic [127:0] eigenvalues;
  logic         kernel_request;
  logic         kernel_write;
  logic [2:0]   kernel_index;
  logic [7:0]   kernel_bin;
  logic [27:0]  kernel_write_data;
  logic         kernel_acknowledge;
  logic         kernel_error;
  logic [27:0]  kernel_read_data;
  logic         core_busy;
  logic         core_stopped;
  logic [15:0]  core_tiles_gray;

  assign ahb_ready = ahb_readyout && fabric_ready;

  ahb_registers dut (
    .hclk               (hclk),
    .hresetn            (hresetn),
    .core_reset_n       (rst_n),
    .ahb_sel            (ahb_sel),
    .ahb_addr           (ahb_addr),
    .ahb_trans          (ahb_trans),
    .ahb_write          (ahb_write),
    .ahb_size           (ahb_size),
    .ahb_wdata          (ahb_wdata),
    .ahb_ready          (ahb_ready),
    .ahb_readyout       (ahb_readyout),
    .ahb_resp           (ahb_resp),
    .ahb_rdata          (ahb_rdata),
    .enable             (enable),
    .output_shift       (output_shift),
    .eigenvalues        (eigenvalues),
    .kernel_request     (kernel_request),
    .kernel_write       (kernel_write),
    .kernel_index       (kernel_index),
    .kernel_bin         (kernel_bin),
    .kernel_write_data  (kernel_write_data),
    .kernel_acknowledge (kernel_acknowledge),
    .kernel_error       (kernel_error),
    .kernel_read_data   (kernel_read_data),
    .core_busy          (core_busy),
    .core_stopped       (core_stopped),
    .core_tiles_gray    (core_tiles_gray)
  );

  core_responder core (
    .clk                (clk),
    .rst_n              (rst_n),
    .enable             (enable),
    .kernel_request     (kernel_request),
    .kernel_write       (kernel_write),
    .kernel_index       (kernel_index),
    .kernel_bin         (kernel_bin),
    .kernel_write_data  (kernel_write_data),
    .kernel_acknowledge (kernel_acknowledge),
    .kernel_error       (kernel_error),
    .kernel_read_data   (kernel_read_data),
    .core_busy          (core_busy),
    .core_stopped       (core_stopped),
    .core_tiles_gray    (core_tiles_gray)
  );

  // Results
  string section = "";
  int    checks = 0;
  int    failures = 0;
  int    section_failures = 0;
  int    sections_passed = 0;
  int    sections_failed = 0;

  task automatic check(input bit condition, input string message);
    checks++;
    if (!condition) begin
      failures++;
      $display("[%0t] FAIL %s: %s", $time, section, message);
    end
  endtask

  task automatic begin_section(input string name);
    section = name;
    section_failures = failures;
    $display("[%0t] %s", $time, name);
  endtask

  task automatic end_section();
    if (failures == section_failures) begin
      sections_passed++;
      $display("[%0t]   passed", $time);
    end else begin
      sections_failed++;
      $display("[%0t]   failed with %0d errors", $time, failures - section_failures);
    end
  endtask

  // Bus transfers
  typedef struct {
    bit          select;
    bit          write;
    logic [15:0] address;
    logic [2:0]  size;
    logic [1:0]  trans;
    logic [31:0] data;
  } transfer_t;

  typedef struct {
    bit          done;
    bit          error;
    logic [31:0] data;
    int          waits;
  } response_t;

  function automatic transfer_t read_of(input logic [15:0] address);
    return '{1'b1, 1'b0, address, WORD, NONSEQ, 32'd0};
  endfunction

  function automatic transfer_t write_of(input logic [15:0] address, input logic [31:0] data);
    return '{1'b1, 1'b1, address, WORD, NONSEQ, data};
  endfunction

  function automatic transfer_t raw_of(input bit select, input bit write, input logic [15:0] address,
                                       input logic [2:0] size, input logic [1:0] trans,
                                       input logic [31:0] data);
    return '{select, write, address, size, trans, data};
  endfunction

  function automatic logic [15:0] kernel_address(input int index, input int bin);
    return KERNEL + 16'(1024 * index) + 16'(4 * bin);
  endfunction

  task automatic drive_idle();
    ahb_sel = 1'b0;
    ahb_addr = 16'($urandom);
    ahb_trans = IDLE;
    ahb_write = 1'($urandom);
    ahb_size = WORD;
  endtask

  // Run transfers back to back, with address and data phases overlapped.
  // A fabric reset ends the run and leaves the unfinished responses not done.
  task automatic run(input transfer_t transfers[$], output response_t responses[$]);
    int  next = 0;
    int  address = -1;
    int  data = -1;
    bit  error_first = 1'b0;
    bit  ready;
    responses = {};
    foreach (transfers[i]) begin
      responses.push_back('{1'b0, 1'b0, 32'd0, 0});
    end
    forever begin
      if (address < 0 && next < transfers.size()) begin
        address = next;
        next++;
      end
      if (address >= 0) begin
        ahb_sel = transfers[address].select;
        ahb_addr = transfers[address].address;
        ahb_trans = transfers[address].trans;
        ahb_write = transfers[address].write;
        ahb_size = transfers[address].size;
      end else begin
        drive_idle();
      end
      ahb_wdata = data >= 0 ? transfers[data].data : $urandom;
      if (address < 0 && data < 0) begin
        break;
      end

      @(posedge hclk);
      if (!hresetn) begin
        drive_idle();
        return;
      end
      ready = ahb_ready;

      // Follow the response of the data phase
      if (data >= 0) begin
        if (ahb_readyout) begin
          check(ahb_resp == error_first, $sformatf("response to 0x%04h breaks the two-cycle ERROR",
                                                   transfers[data].address));
          responses[data].done = 1'b1;
          responses[data].error = ahb_resp;
          responses[data].data = ahb_rdata;
          error_first = 1'b0;
          data = -1;
        end else if (ahb_resp) begin
          check(!error_first, "ERROR first cycle repeated");
          error_first = 1'b1;
        end else begin
          check(!error_first, "wait state after the ERROR first cycle");
          responses[data].waits++;
        end
      end

      // Move the address phase on
      if (address >= 0 && ready) begin
        data = address;
        address = -1;
      end
      #1;
    end
  endtask

  task automatic access(input transfer_t transfer, output response_t response);
    response_t responses[$];
    run('{transfer}, responses);
    response = responses[0];
  endtask

  task automatic expect_okay(input response_t response, input string what);
    check(response.done, {what, ": no response"});
    check(!response.error, {what, ": ERROR, expected OKAY"});
  endtask

  task automatic expect_error(input response_t response, input string what);
    check(response.done, {what, ": no response"});
    check(response.error, {what, ": OKAY, expected ERROR"});
    check(response.waits == 0, $sformatf("%s: %0d wait states before the ERROR", what, response.waits));
  endtask

  task automatic expect_read(input logic [15:0] address, input logic [31:0] expected, input string what);
    response_t response;
    access(read_of(address), response);
    expect_okay(response, what);
    check(response.waits == 0, $sformatf("%s: %0d wait states", what, response.waits));
    check(response.data === expected, $sformatf("%s: read 0x%08h, expected 0x%08h", what,
                                                response.data, expected));
  endtask

  task automatic expect_write(input logic [15:0] address, input logic [31:0] value, input string what);
    response_t response;
    access(write_of(address, value), response);
    expect_okay(response, what);
    check(response.waits == 0, $sformatf("%s: %0d wait states", what, response.waits));
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge hclk);
    #1;
  endtask

  task automatic wait_handshake_idle();
    wait (!kernel_request && !kernel_acknowledge);
    wait_cycles(4);
  endtask

  task automatic read_status(output logic [31:0] status);
    response_t response;
    access(read_of(STATUS), response);
    expect_okay(response, "STATUS read");
    check(response.waits == 0, "STATUS read waited");
    status = response.data;
  endtask

  // Poll STATUS until one bit reaches a value
  task automatic wait_status(input int bit_index, input bit value, input string what);
    logic [31:0] status;
    int tries = 0;
    do begin
      read_status(status);
      tries++;
    end while (status[bit_index] !== value && tries < 400);
    check(status[bit_index] === value, {"STATUS never showed ", what});
  endtask

  // Kernel words as the bus sees them
  function automatic logic [31:0] kernel_word(input logic [27:0] value);
    return {2'b00, value[27:14], 2'b00, value[13:0]};
  endfunction

  function automatic logic [27:0] kernel_value(input logic [31:0] word);
    return {word[29:16], word[13:0]};
  endfunction

  // Reference contents of the registers and banks
  logic        model_enable = 1'b0;
  logic [4:0]  model_shift = 5'd0;
  logic [15:0] model_eigenvalues [8];
  logic [27:0] model_banks [8][256];

  initial begin
    for (int i = 0; i < 8; i++) begin
      model_eigenvalues[i] = 16'd0;
      for (int b = 0; b < 256; b++) begin
        model_banks[i][b] = 28'd0;
      end
    end
  end

  task automatic reset_model_registers();
    model_enable = 1'b0;
    model_shift = 5'd0;
    for (int i = 0; i < 8; i++) begin
      model_eigenvalues[i] = 16'd0;
    end
  endtask

  task automatic check_configuration(input string what);
    check(enable === model_enable, {what, ": enable output"});
    check(output_shift === model_shift, {what, ": output_shift output"});
    for (int i = 0; i < 8; i++) begin
      check(eigenvalues[16 * i +: 16] === model_eigenvalues[i],
            $sformatf("%s: eigenvalue %0d output", what, i));
    end
  endtask

  task automatic check_register_reads(input string what);
    expect_read(CONTROL, {31'd0, model_enable}, {what, ": CONTROL"});
    expect_read(OUTPUT_SHIFT, {27'd0, model_shift}, {what, ": OUTPUT_SHIFT"});
    for (int i = 0; i < 8; i++) begin
      expect_read(EIGENVALUE + 16'(4 * i), {16'd0, model_eigenvalues[i]},
                  $sformatf("%s: EIGENVALUE%0d", what, i));
    end
  endtask

  // Commands that the core must receive, in order
  typedef struct packed {
    logic        write;
    logic [2:0]  index;
    logic [7:0]  bin;
    logic [27:0] data;
    logic        refused;
  } command_t;

  command_t expected_commands [$];

  task automatic expect_command(input bit write, input int index, input int bin,
                                input logic [31:0] word, input bit refused);
    command_t command;
    command.write = write;
    command.index = 3'(index);
    command.bin = 8'(bin);
    command.data = kernel_value(word);
    command.refused = refused;
    expected_commands.push_back(command);
  endtask

  task automatic check_commands(input string what);
    command_t received;
    check(core.received.size() == expected_commands.size(),
          $sformatf("%s: the core received %0d commands, expected %0d", what,
                    core.received.size(), expected_commands.size()));
    while (core.received.size() > 0 && expected_commands.size() > 0) begin
      received = core.received.pop_front();
      if (received.write) begin
        check(received == expected_commands[0],
              $sformatf("%s: core received %h, expected %h", what, received, expected_commands[0]));
      end else begin
        check(received[40:29] == expected_commands[0][40:29] && received.refused == expected_commands[0].refused,
              $sformatf("%s: core received read %h, expected %h", what, received, expected_commands[0]));
      end
      void'(expected_commands.pop_front());
    end
    core.received.delete();
    expected_commands.delete();
  endtask

  // Kernel access with its expected outcome
  task automatic kernel_access(input bit write, input int index, input int bin, input logic [31:0] word,
                               input string what);
    response_t response;
    access(write ? write_of(kernel_address(index, bin), word) : read_of(kernel_address(index, bin)),
           response);
    expect_okay(response, what);
    check(response.waits > 0, {what, ": no wait states"});
    check(response.waits < 24, $sformatf("%s: %0d wait states", what, response.waits));
    if (write) begin
      model_banks[index][bin] = kernel_value(word);
    end else begin
      check(response.data === kernel_word(model_banks[index][bin]),
            $sformatf("%s: read 0x%08h, expected 0x%08h", what, response.data,
                      kernel_word(model_banks[index][bin])));
    end
    expect_command(write, index, bin, word, 1'b0);
  endtask

  // Queued kernel access that ends with ERROR
  task automatic expect_queued_error(input response_t response, input string what);
    check(response.done, {what, ": no response"});
    check(response.error, {what, ": OKAY, expected ERROR"});
    check(response.waits > 0, {what, ": ERROR with no wait state, so the access was never queued"});
  endtask

  // Compare every kernel word with the reference
  task automatic check_banks(input string what);
    int differences = 0;
    for (int k = 0; k < 8; k++) begin
      for (int b = 0; b < 256; b++) begin
        if (core.banks[k][b] !== model_banks[k][b]) begin
          differences++;
          if (differences <= 4) begin
            $display("[%0t]   kernel %0d bin %0d holds %h, expected %h", $time, k, b, core.banks[k][b],
                     model_banks[k][b]);
          end
        end
      end
    end
    check(differences == 0, $sformatf("%s: %0d kernel words changed", what, differences));
  endtask

  // Release the core and access it in the first cycle after the release
  task automatic release_core(input int index, input int bin, input string what);
    response_t response;
    rst_n = 1'b1;
    access(read_of(kernel_address(index, bin)), response);
    expect_error(response, {what, ": kernel read in the first cycle after rst_n rose"});
    wait_status(2, 1'b0, "core out of reset");
    wait_status(1, 1'b1, "stopped after the core reset");
  endtask

  // Handshake rules seen at the ports
  logic        acknowledge_history [3];
  logic        reset_history [3];
  logic        fabric_reset_before = 1'b1;
  logic        fabric_reset_earlier = 1'b1;
  logic        request_before = 1'b0;
  logic [39:0] command_held;
  int          request_rises = 0;
  int          reset_edge_rises = 0;
  int          enable_with_request = 0;

  always @(posedge hclk) begin
    if (kernel_request && !request_before) begin
      check(!acknowledge_history[0] && !acknowledge_history[1],
            "request raised before the acknowledge had fallen");
      // Allow a rise at the first edge that samples hresetn low, because the request and command
      // registers take no fabric reset and an access leaving the queue at that edge still starts
      check(!(fabric_reset_before && fabric_reset_earlier), "request raised after the first edge of a fabric reset");
      if (fabric_reset_before) begin
        reset_edge_rises++;
      end
      request_rises++;
      command_held <= {kernel_write, kernel_index, kernel_bin, kernel_write_data};
    end
    if (kernel_request && request_before) begin
      check({kernel_write, kernel_index, kernel_bin, kernel_write_data} === command_held,
            "command changed while the request was up");
    end
    if (!kernel_request && request_before) begin
      check(acknowledge_history[0] || reset_history[0] || reset_history[1],
            "request dropped with no acknowledge and no core reset");
    end
    if (hresetn === 1'b1) begin
      check(!$isunknown({ahb_readyout, ahb_resp, kernel_request, enable}), "unknown control output");
    end
    if (enable && kernel_request) begin
      enable_with_request++;
    end
    request_before <= kernel_request;
    fabric_reset_before <= !hresetn;
    fabric_reset_earlier <= fabric_reset_before;
    acknowledge_history[1] <= acknowledge_history[0];
    acknowledge_history[0] <= kernel_acknowledge;
    reset_history[2] <= reset_history[1];
    reset_history[1] <= reset_history[0];
    reset_history[0] <= !rst_n;
  end

  initial begin
    for (int i = 0; i < 3; i++) begin
      acknowledge_history[i] = 1'b0;
      reset_history[i] = 1'b1;
    end
  end

  // Cases
  task automatic test_reset_values();
    begin_section("reset values");
    rst_n = 1'b0;
    hresetn = 1'b0;
    drive_idle();
    ahb_wdata = 32'd0;
    wait_cycles(6);
    check(ahb_readyout === 1'b1 && ahb_resp === 1'b0, "bus outputs in reset");
    check(kernel_request === 1'b0, "kernel_request in reset");
    check_configuration("in reset");
    rst_n = 1'b1;
    wait_cycles(2);
    hresetn = 1'b1;
    wait_cycles(1);
    check_register_reads("after reset");
    check_configuration("after reset");
    wait_status(1, 1'b1, "stopped");
    expect_read(STATUS, 32'h0000_0002, "STATUS after reset");
    end_section();
  endtask

  task automatic test_registers();
    transfer_t transfers[$];
    response_t responses[$];
    logic [31:0] values[8];
    begin_section("register writes and reads");

    // Write every register with its unused bits set
    expect_write(CONTROL, 32'hffff_ffff, "CONTROL write 1");
    model_enable = 1'b1;
    check_configuration("after CONTROL write");
    expect_read(CONTROL, 32'h0000_0001, "CONTROL read 1");
    expect_write(CONTROL, 32'hffff_fffe, "CONTROL write 0");
    model_enable = 1'b0;
    wait_status(1, 1'b1, "stopped");
    expect_write(OUTPUT_SHIFT, 32'hffff_ffe5, "OUTPUT_SHIFT write");
    model_shift = 5'h05;
    for (int i = 0; i < 8; i++) begin
      values[i] = $urandom;
      transfers.push_back(write_of(EIGENVALUE + 16'(4 * i), values[i]));
      model_eigenvalues[i] = values[i][15:0];
    end
    run(transfers, responses);
    foreach (responses[i]) begin
      expect_okay(responses[i], $sformatf("EIGENVALUE%0d write", i));
      check(responses[i].waits == 0, "eigenvalue write waited");
    end
    check_configuration("after writes");
    check_register_reads("after writes");

    // Read each register in the cycle after its write
    transfers = {};
    transfers.push_back(write_of(EIGENVALUE + 16'd12, 32'h5555_a5a5));
    transfers.push_back(read_of(EIGENVALUE + 16'd12));
    transfers.push_back(write_of(OUTPUT_SHIFT, 32'h0000_001f));
    transfers.push_back(read_of(OUTPUT_SHIFT));
    transfers.push_back(write_of(CONTROL, 32'h0000_0001));
    transfers.push_back(read_of(CONTROL));
    transfers.push_back(write_of(CONTROL, 32'h0000_0000));
    transfers.push_back(read_of(CONTROL));
    run(transfers, responses);
    foreach (responses[i]) begin
      expect_okay(responses[i], $sformatf("back-to-back transfer %0d", i));
      check(responses[i].waits == 0, "back-to-back transfer waited");
    end
    check(responses[1].data == 32'h0000_a5a5, "EIGENVALUE3 read behind its write");
    check(responses[3].data == 32'h0000_001f, "OUTPUT_SHIFT read behind its write");
    check(responses[5].data == 32'h0000_0001, "CONTROL read behind its write of 1");
    check(responses[7].data == 32'h0000_0000, "CONTROL read behind its write of 0");
    model_eigenvalues[3] = 16'ha5a5;
    model_shift = 5'h1f;
    check_configuration("after back-to-back writes");
    wait_status(1, 1'b1, "stopped");
    end_section();
  endtask

  task automatic test_idle_transfers();
    transfer_t transfers[$];
    response_t responses[$];
    begin_section("IDLE, BUSY and unselected transfers");
    transfers.push_back(raw_of(1'b1, 1'b1, CONTROL, WORD, IDLE, 32'd1));
    transfers.push_back(raw_of(1'b1, 1'b1, CONTROL, WORD, BUSY, 32'd1));
    transfers.push_back(raw_of(1'b0, 1'b1, CONTROL, WORD, NONSEQ, 32'd1));
    transfers.push_back(raw_of(1'b1, 1'b1, 16'h0003, 3'b111, IDLE, 32'd1));
    transfers.push_back(raw_of(1'b1, 1'b0, 16'hfffc, WORD, BUSY, 32'd1));
    run(transfers, responses);
    foreach (responses[i]) begin
      expect_okay(responses[i], $sformatf("transfer %0d", i));
      check(responses[i].waits == 0, "idle transfer waited");
    end

    // Hold an address phase while another slave keeps the bus waiting
    fabric_ready = 1'b0;
    ahb_sel = 1'b1;
    ahb_addr = CONTROL;
    ahb_trans = NONSEQ;
    ahb_write = 1'b1;
    ahb_size = WORD;
    ahb_wdata = 32'd1;
    wait_cycles(3);
    drive_idle();
    fabric_ready = 1'b1;
    wait_cycles(2);
    check(ahb_readyout === 1'b1 && ahb_resp === 1'b0, "response to a transfer not taken");
    check_configuration("after idle transfers");
    expect_read(CONTROL, 32'd0, "CONTROL after idle transfers");
    end_section();
  endtask

  task automatic test_errors();
    transfer_t transfers[$];
    response_t responses[$];
    logic [15:0] unmapped[$] = '{16'h000c, 16'h0030, 16'h0034, 16'h0100, 16'h0ffc, 16'h3000, 16'h3ffc,
                                  16'h4000, 16'h8000, 16'hfffc};
    begin_section("ERROR responses");

    // Sizes other than a word
    for (int size = 0; size < 8; size++) begin
      if (size != 2) begin
        transfers.push_back(raw_of(1'b1, 1'b1, CONTROL, 3'(size), NONSEQ, 32'hffff_ffff));
        transfers.push_back(raw_of(1'b1, 1'b0, EIGENVALUE, 3'(size), SEQ, 32'd0));
        transfers.push_back(raw_of(1'b1, 1'b1, kernel_address(1, 9), 3'(size), NONSEQ, 32'h1234_5678));
      end
    end

    // Addresses off a word
    for (int offset = 1; offset < 4; offset++) begin
      transfers.push_back(raw_of(1'b1, 1'b1, CONTROL + 16'(offset), WORD, NONSEQ, 32'hffff_ffff));
      transfers.push_back(raw_of(1'b1, 1'b0, STATUS + 16'(offset), WORD, NONSEQ, 32'd0));
      transfers.push_back(raw_of(1'b1, 1'b1, OUTPUT_SHIFT + 16'(offset), WORD, NONSEQ, 32'd7));
      transfers.push_back(raw_of(1'b1, 1'b0, kernel_address(0, 0) + 16'(offset), WORD, NONSEQ, 32'd0));
    end

    // Unmapped addresses
    foreach (unmapped[i]) begin
      transfers.push_back(read_of(unmapped[i]));
      transfers.push_back(write_of(unmapped[i], 32'hffff_ffff));
    end

    // STATUS is read-only
    transfers.push_back(write_of(STATUS, 32'hffff_ffff));

    run(transfers, responses);
    foreach (responses[i]) begin
      expect_error(responses[i], $sformatf("%s 0x%04h size %0d", transfers[i].write ? "write" : "read",
                                           transfers[i].address, transfers[i].size));
    end
    check_configuration("after refused transfers");
    check_register_reads("after refused transfers");
    wait_cycles(4);
    check_commands("after refused transfers");
    end_section();
  endtask

  task automatic test_protected_while_enabled();
    transfer_t transfers[$];
    response_t responses[$];
    begin_section("protected accesses while enabled");

    // Each access follows the CONTROL write at once
    transfers.push_back(write_of(CONTROL, 32'd1));
    transfers.push_back(write_of(OUTPUT_SHIFT, 32'd3));
    transfers.push_back(write_of(EIGENVALUE + 16'd4, 32'h0000_1111));
    transfers.push_back(write_of(kernel_address(2, 17), 32'h0123_0456));
    transfers.push_back(read_of(kernel_address(2, 17)));
    transfers.push_back(read_of(OUTPUT_SHIFT));
    transfers.push_back(read_of(EIGENVALUE + 16'd4));
    transfers.push_back(write_of(CONTROL, 32'd0));
    run(transfers, responses);
    expect_okay(responses[0], "CONTROL write 1");
    expect_error(responses[1], "OUTPUT_SHIFT write while enabled");
    expect_error(responses[2], "EIGENVALUE1 write while enabled");
    expect_error(responses[3], "kernel write while enabled");
    expect_error(responses[4], "kernel read while enabled");
    expect_okay(responses[5], "OUTPUT_SHIFT read while enabled");
    check(responses[5].data == {27'd0, model_shift}, "OUTPUT_SHIFT changed while enabled");
    expect_okay(responses[6], "EIGENVALUE1 read while enabled");
    check(responses[6].data == {16'd0, model_eigenvalues[1]}, "EIGENVALUE1 changed while enabled");
    expect_okay(responses[7], "CONTROL write 0");

    // Stopped lags enable, so the same accesses are refused until it returns
    transfers = {};
    transfers.push_back(write_of(OUTPUT_SHIFT, 32'd3));
    run(transfers, responses);
    expect_error(responses[0], "OUTPUT_SHIFT write before stopped returns");
    wait_status(1, 1'b1, "stopped");
    check_configuration("after enabled accesses");
    check_commands("after enabled accesses");
    end_section();
  endtask

  task automatic test_protected_while_busy();
    logic [31:0] status;
    response_t response;
    begin_section("protected accesses while the core is busy");
    core.tile_waiting = 1'b1;
    core.tile_cycles = 600;
    expect_write(CONTROL, 32'd1, "CONTROL write 1");
    wait_status(0, 1'b1, "busy");
    core.tile_waiting = 1'b0;
    expect_write(CONTROL, 32'd0, "CONTROL write 0");
    read_status(status);
    check(status[1:0] == 2'b01, $sformatf("STATUS 0x%08h, expected busy and not stopped", status));
    access(write_of(OUTPUT_SHIFT, 32'd9), response);
    expect_error(response, "OUTPUT_SHIFT write while busy");
    access(write_of(EIGENVALUE + 16'd28, 32'd9), response);
    expect_error(response, "EIGENVALUE7 write while busy");
    access(read_of(kernel_address(7, 255)), response);
    expect_error(response, "kernel read while busy");
    wait_status(1, 1'b1, "stopped after the tile");
    read_status(status);
    check(status == 32'h0001_0002, $sformatf("STATUS 0x%08h after one tile", status));
    expect_write(OUTPUT_SHIFT, 32'd9, "OUTPUT_SHIFT write once stopped");
    model_shift = 5'd9;
    check_configuration("after busy accesses");
    check_commands("after busy accesses");
    end_section();
  endtask

  task automatic test_status();
    logic [31:0] status;
    logic [15:0] counts[$] = '{16'h0001, 16'h8000, 16'hffff, 16'h5a5a, 16'ha5c3, 16'h1234};
    begin_section("STATUS tile count");
    foreach (counts[i]) begin
      core.tile_preset = counts[i];
      core.preset_toggle = !core.preset_toggle;
      wait_cycles(4);
      read_status(status);
      check(status == {counts[i], 16'h0002}, $sformatf("STATUS 0x%08h, expected tiles 0x%04h",
                                                       status, counts[i]));
    end
    end_section();
  endtask

  task automatic test_kernels();
    transfer_t transfers[$];
    response_t responses[$];
    int chosen_bins[$];
    int index;
    logic [31:0] word;
    begin_section("kernel writes and reads");

    // Bins of one word in scattered order, single accesses
    for (int step = 0; step < 4; step++) begin
      word = $urandom;
      kernel_access(1'b1, 3, (step * 3) % 4 + 40, word, $sformatf("kernel 3 bin %0d write", (step * 3) % 4 + 40));
    end
    for (int bin = 40; bin < 44; bin++) begin
      kernel_access(1'b0, 3, bin, 32'd0, $sformatf("kernel 3 bin %0d read", bin));
    end

    // Random chosen_bins of every kernel, back to back
    for (int i = 0; i < 48; i++) begin
      index = i % 8;
      chosen_bins.push_back($urandom_range(255));
      word = $urandom;
      transfers.push_back(write_of(kernel_address(index, chosen_bins[i]), word));
      model_banks[index][chosen_bins[i]] = kernel_value(word);
      expect_command(1'b1, index, chosen_bins[i], word, 1'b0);
    end
    for (int i = 47; i >= 0; i--) begin
      transfers.push_back(read_of(kernel_address(i % 8, chosen_bins[i])));
      expect_command(1'b0, i % 8, chosen_bins[i], 32'd0, 1'b0);
    end
    run(transfers, responses);
    foreach (responses[i]) begin
      expect_okay(responses[i], $sformatf("kernel transfer %0d", i));
      check(responses[i].waits > 0 && responses[i].waits < 24,
            $sformatf("kernel transfer %0d: %0d wait states", i, responses[i].waits));
      if (!transfers[i].write) begin
        check(responses[i].data === kernel_word(model_banks[(95 - i) % 8][chosen_bins[95 - i]]),
              $sformatf("kernel read %0d: 0x%08h", i, responses[i].data));
      end
    end

    // Compare the banks themselves
    for (int k = 0; k < 8; k++) begin
      for (int b = 0; b < 256; b++) begin
        check(core.banks[k][b] === model_banks[k][b], $sformatf("bank of kernel %0d bin %0d", k, b));
      end
    end
    check_commands("after kernel accesses");
    check(core.faults == 0, "core saw a broken handshake");
    end_section();
  endtask

  task automatic test_kernel_after_disable();
    transfer_t transfers[$];
    response_t responses[$];
    begin_section("kernel write just after disable");

    // The core takes a tile in the short enable and refuses the access itself
    core.tile_waiting = 1'b1;
    core.tile_cycles = 400;
    transfers.push_back(write_of(CONTROL, 32'd1));
    transfers.push_back(write_of(CONTROL, 32'd0));
    transfers.push_back(write_of(kernel_address(5, 77), 32'h2aaa_1555));
    run(transfers, responses);
    core.tile_waiting = 1'b0;
    expect_okay(responses[0], "CONTROL write 1");
    expect_okay(responses[1], "CONTROL write 0");
    check(responses[2].done && responses[2].error, "kernel write after disable: expected ERROR");
    check(responses[2].waits > 0, "kernel write after disable never reached the core");
    expect_command(1'b1, 5, 77, 32'h2aaa_1555, 1'b1);
    wait_status(1, 1'b1, "stopped after the tile");
    check(core.banks[5][77] === model_banks[5][77], "refused kernel write changed the bank");
    kernel_access(1'b0, 5, 77, 32'd0, "kernel read after the refused write");
    check_commands("after the refused write");
    end_section();
  endtask

  task automatic test_core_reset();
    transfer_t transfers[$];
    response_t responses[$];
    response_t response;
    logic [31:0] status;
    begin_section("core reset alone");
    core.tile_preset = 16'h0321;
    core.preset_toggle = !core.preset_toggle;
    wait_cycles(4);
    read_status(status);
    check(status == 32'h0321_0002, $sformatf("STATUS 0x%08h before the core reset", status));

    // Read either the state before the reset or the reset state, never a mix
    transfers.push_back(read_of(STATUS));
    rst_n = 1'b0;
    run(transfers, responses);
    check((responses[0].data[31:16] == 16'h0321 && responses[0].data[2] == 1'b0) ||
          (responses[0].data[31:16] == 16'd0 && responses[0].data[2] == 1'b1),
          $sformatf("STATUS 0x%08h in the first cycle of the core reset", responses[0].data));
    wait_cycles(3);
    read_status(status);
    check(status[31:16] == 16'd0 && status[2] == 1'b1,
          $sformatf("STATUS 0x%08h three cycles into the core reset", status));
    rst_n = 1'b1;
    wait_status(1, 1'b1, "stopped after the first core reset");
    core.tile_preset = 16'h0321;
    core.preset_toggle = !core.preset_toggle;

    // Reset the core while a kernel write waits for it
    core.access_cycles = 200;
    fork
      access(write_of(kernel_address(6, 200), 32'h1fff_3fff), response);
      begin
        wait (core.serving);
        #0.2;
        rst_n = 1'b0;
      end
    join
    check(response.done && response.error, "kernel write cut by a core reset: expected ERROR");
    check(kernel_request === 1'b0, "request still up in the core reset");
    core.access_cycles = 6;

    // Serve the bus while the core is held in reset
    read_status(status);
    check(status[2] === 1'b1, "core_reset not set in STATUS");
    check(status[31:16] == 16'd0, $sformatf("tiles 0x%04h during the core reset", status[31:16]));
    access(read_of(kernel_address(0, 1)), response);
    expect_error(response, "kernel read in the core reset");
    access(write_of(kernel_address(0, 1), 32'd5), response);
    expect_error(response, "kernel write in the core reset");
    expect_read(CONTROL, 32'd0, "CONTROL in the core reset");
    check_register_reads("in the core reset");
    wait_cycles(20);
    check(kernel_request === 1'b0, "request raised in the core reset");

    // Come back out with the count restarted
    rst_n = 1'b1;
    wait_status(2, 1'b0, "core out of reset");
    wait_status(1, 1'b1, "stopped after the core reset");
    read_status(status);
    check(status == 32'h0000_0002, $sformatf("STATUS 0x%08h after the core reset", status));
    check_commands("after the core reset");
    kernel_access(1'b1, 6, 200, 32'h0abc_0def, "kernel write after the core reset");
    kernel_access(1'b0, 6, 200, 32'd0, "kernel read after the core reset");
    check_commands("after the core reset");
    end_section();
  endtask

  task automatic test_core_reset_while_queued();
    transfer_t transfers[$];
    response_t responses[$];
    begin_section("core reset while a kernel access waits for the handshake");

    // The core holds its acknowledge, so the second access queues behind it
    core.release_cycles = 60;
    transfers.push_back(write_of(kernel_address(4, 4), 32'h0001_0002));
    transfers.push_back(read_of(kernel_address(4, 4)));
    fork
      run(transfers, responses);
      begin
        wait (kernel_acknowledge && !kernel_request);
        wait_cycles(4);
        check(ahb_readyout === 1'b0, "second kernel access did not wait for the acknowledge");
        rst_n = 1'b0;
      end
    join
    core.release_cycles = 0;
    expect_okay(responses[0], "kernel write before the core reset");
    model_banks[4][4] = kernel_value(32'h0001_0002);
    expect_command(1'b1, 4, 4, 32'h0001_0002, 1'b0);
    check(responses[1].done && responses[1].error, "queued kernel read: expected ERROR");
    wait_cycles(10);
    rst_n = 1'b1;
    wait_status(1, 1'b1, "stopped after the core reset");
    kernel_access(1'b0, 4, 4, 32'd0, "kernel read after the core reset");
    check_commands("after the queued access");
    end_section();
  endtask

  // Hold stopped high through a core reset, as it is for a cycle or two while
  // it crosses, and refuse kernel accesses on core_reset alone
  task automatic test_core_reset_before_stopped_falls();
    response_t response;
    logic [31:0] status;
    begin_section("core reset seen while stopped is still high");
    wait_status(1, 1'b1, "stopped");
    force core_stopped = 1'b1;
    rst_n = 1'b0;
    wait_status(2, 1'b1, "core_reset");
    read_status(status);
    check(status[2:1] == 2'b11, $sformatf("STATUS 0x%08h, expected core_reset and stopped", status));
    access(read_of(kernel_address(3, 77)), response);
    expect_error(response, "kernel read with core_reset and stopped high");
    access(write_of(kernel_address(3, 77), 32'h0123_0456), response);
    expect_error(response, "kernel write with core_reset and stopped high");
    wait_cycles(20);
    check(kernel_request === 1'b0, "request raised in the core reset");

    // Release and check that nothing reached the core
    release core_stopped;
    rst_n = 1'b1;
    wait_status(2, 1'b0, "core out of reset");
    wait_status(1, 1'b1, "stopped after the core reset");
    check_commands("after the core reset with stopped held");
    check_banks("after the core reset with stopped held");
    end_section();
  endtask

  task automatic test_fabric_reset_in_kernel_write();
    transfer_t transfers[$];
    response_t response;
    response_t responses[$];
    logic [39:0] command;
    begin_section("fabric reset in mid kernel write");
    kernel_access(1'b1, 2, 130, 32'h1111_2222, "kernel write before the fabric reset");
    expect_write(OUTPUT_SHIFT, 32'd17, "OUTPUT_SHIFT write before the fabric reset");
    model_shift = 5'd17;

    // Cut the bus while the core is between its read and its write-back
    core.access_cycles = 60;
    fork
      access(write_of(kernel_address(2, 130), 32'h3333_0444), response);
      begin
        wait (core.serving);
        @(posedge hclk);
        #1;
        hresetn = 1'b0;
      end
    join
    check(!response.done, "response given to the access cut by the fabric reset");
    command = {kernel_write, kernel_index, kernel_bin, kernel_write_data};
    wait_cycles(2);
    check(ahb_readyout === 1'b1 && ahb_resp === 1'b0, "bus outputs in the fabric reset");
    check(kernel_request === 1'b1, "fabric reset dropped the kernel request");
    check({kernel_write, kernel_index, kernel_bin, kernel_write_data} === command,
          "fabric reset changed the kernel command");
    expect_command(1'b1, 2, 130, 32'h3333_0444, 1'b0);
    model_banks[2][130] = kernel_value(32'h3333_0444);
    reset_model_registers();
    check_configuration("in the fabric reset");

    // Read the same bin in the first cycle after the reset
    hresetn = 1'b1;
    transfers.push_back(read_of(kernel_address(2, 130)));
    transfers.push_back(read_of(OUTPUT_SHIFT));
    run(transfers, responses);
    core.access_cycles = 6;
    expect_okay(responses[0], "kernel read in the first cycle after the fabric reset");
    check(responses[0].waits > 0, "kernel read after the fabric reset gave no wait states");
    check(responses[0].data === kernel_word(model_banks[2][130]),
          $sformatf("kernel read 0x%08h after the fabric reset", responses[0].data));
    expect_okay(responses[1], "OUTPUT_SHIFT read after the fabric reset");
    check(responses[1].data == 32'd0, "OUTPUT_SHIFT kept its value through the fabric reset");
    expect_command(1'b0, 2, 130, 32'd0, 1'b0);
    check(core.banks[2][130] === model_banks[2][130], "the core stored another word");
    check_commands("after the fabric reset");
    check(core.faults == 0, "core saw a broken handshake");
    end_section();
  endtask

  task automatic test_fabric_reset_in_acknowledge();
    transfer_t transfers[$];
    response_t responses[$];
    begin_section("fabric reset while the core holds its acknowledge");

    // The request is down and the acknowledge still up when the reset comes
    core.release_cycles = 60;
    fork
      kernel_access(1'b1, 1, 66, 32'h0765_0432, "kernel write before the fabric reset");
      begin
        wait (kernel_acknowledge && !kernel_request);
        @(posedge hclk);
        #1;
        hresetn = 1'b0;
        wait_cycles(1);
        hresetn = 1'b1;
        transfers.push_back(read_of(kernel_address(1, 66)));
        run(transfers, responses);
      end
    join
    core.release_cycles = 0;
    wait_handshake_idle();
    reset_model_registers();
    expect_okay(responses[0], "kernel read in the first cycle after the fabric reset");
    check(responses[0].data === kernel_word(model_banks[1][66]),
          $sformatf("kernel read 0x%08h took a stale answer", responses[0].data));
    expect_command(1'b0, 1, 66, 32'd0, 1'b0);
    wait_status(1, 1'b1, "stopped");
    check_commands("after the fabric reset");
    check(core.faults == 0, "core saw a broken handshake");
    end_section();
  endtask

  task automatic test_fabric_reset_in_queue();
    transfer_t transfers[$];
    response_t responses[$];
    int rises;
    begin_section("fabric reset while a kernel access waits for the handshake");

    // Sweep the reset across the cycles in which the queued read may start, held for one edge and for
    // three, so that a request at a later edge of the reset is seen
    core.release_cycles = 12;
    wait_handshake_idle();
    reset_edge_rises = 0;
    for (int sweep = 0; sweep < 16; sweep++) begin
      automatic int offset = sweep % 8;
      automatic int hold = sweep < 8 ? 1 : 3;
      transfers = {};
      transfers.push_back(write_of(kernel_address(0, offset), 32'h0100_0200 + 32'(offset)));
      transfers.push_back(read_of(kernel_address(0, offset)));
      rises = request_rises;
      fork
        run(transfers, responses);
        begin
          wait (kernel_acknowledge && !kernel_request);
          wait (!kernel_acknowledge);
          wait_cycles(1 + offset);
          hresetn = 1'b0;
          wait_cycles(hold);
          hresetn = 1'b1;
        end
      join
      check(responses[0].done && !responses[0].error, "kernel write before the fabric reset");
      check(!responses[1].done, "response given to the access cut by the fabric reset");
      model_banks[0][offset] = kernel_value(32'h0100_0200 + 32'(offset));
      expect_command(1'b1, 0, offset, 32'h0100_0200 + 32'(offset), 1'b0);
      wait_cycles(16);
      if (request_rises - rises == 2) begin
        expect_command(1'b0, 0, offset, 32'd0, 1'b0);
      end else begin
        check(request_rises - rises == 1, "extra requests after the fabric reset");
      end
      reset_model_registers();
      wait_status(1, 1'b1, "stopped");
      check_commands($sformatf("after the reset at offset %0d held for %0d edges", offset, hold));
    end
    core.release_cycles = 0;
    $display("[%0t]   %0d requests rose at the first edge of a fabric reset", $time, reset_edge_rises);
    check(core.faults == 0, "core saw a broken handshake");
    end_section();
  endtask

  task automatic test_first_cycle_after_fabric_reset();
    transfer_t transfers[$];
    response_t responses[$];
    begin_section("register accesses in the first cycle after a fabric reset");

    // Refuse a protected write until stopped has crossed again
    @(posedge hclk);
    #1;
    hresetn = 1'b0;
    wait_cycles(1);
    hresetn = 1'b1;
    transfers.push_back(read_of(STATUS));
    transfers.push_back(write_of(OUTPUT_SHIFT, 32'd4));
    run(transfers, responses);
    expect_okay(responses[0], "STATUS read in the first cycle");
    check(responses[0].waits == 0, "STATUS read waited");
    check(responses[0].data[1] == 1'b0, "stopped read 1 in the first cycle after the fabric reset");
    expect_error(responses[1], "OUTPUT_SHIFT write before stopped has crossed");
    reset_model_registers();

    // Take a CONTROL write in the first cycle
    @(posedge hclk);
    #1;
    hresetn = 1'b0;
    wait_cycles(1);
    hresetn = 1'b1;
    transfers = {};
    transfers.push_back(write_of(CONTROL, 32'd1));
    transfers.push_back(read_of(CONTROL));
    transfers.push_back(write_of(CONTROL, 32'd0));
    run(transfers, responses);
    foreach (responses[i]) begin
      expect_okay(responses[i], $sformatf("transfer %0d in the first cycles", i));
      check(responses[i].waits == 0, "transfer in the first cycles waited");
    end
    check(responses[1].data == 32'd1, "CONTROL write in the first cycle was lost");
    wait_status(1, 1'b1, "stopped");

    // Judge a first-cycle kernel access on stopped once it has crossed
    core.tile_waiting = 1'b1;
    core.tile_cycles = 300;
    expect_write(CONTROL, 32'd1, "CONTROL write 1");
    wait_status(0, 1'b1, "busy");
    core.tile_waiting = 1'b0;
    @(posedge hclk);
    #1;
    hresetn = 1'b0;
    wait_cycles(1);
    hresetn = 1'b1;
    transfers = {};
    transfers.push_back(read_of(kernel_address(3, 3)));
    run(transfers, responses);
    check(responses[0].done && responses[0].error, "kernel read while busy after the fabric reset: expected ERROR");
    wait_status(1, 1'b1, "stopped after the tile");
    check_commands("after the first-cycle kernel read");

    // Serve a first-cycle kernel write with the handshake idle
    @(posedge hclk);
    #1;
    hresetn = 1'b0;
    wait_cycles(1);
    hresetn = 1'b1;
    transfers = {};
    transfers.push_back(write_of(kernel_address(3, 3), 32'h0033_0033));
    run(transfers, responses);
    expect_okay(responses[0], "kernel write in the first cycle with the handshake idle");
    model_banks[3][3] = kernel_value(32'h0033_0033);
    expect_command(1'b1, 3, 3, 32'h0033_0033, 1'b0);
    wait_status(1, 1'b1, "stopped");
    check_commands("after the first-cycle kernel write");
    check_register_reads("after the first-cycle accesses");
    end_section();
  endtask

  task automatic test_random_traffic();
    transfer_t transfers[$];
    response_t responses[$];
    logic [31:0] expected[$];
    logic [2:0] sizes[$] = '{3'b000, 3'b001, 3'b011, 3'b100, 3'b101, 3'b110, 3'b111};
    bit errors[$];
    bit kernels[$];
    int choice;
    int index;
    int bin;
    logic [31:0] word;
    logic [31:0] status;
    begin_section("random traffic");
    read_status(status);
    check(status[2:0] == 3'b010, $sformatf("STATUS 0x%08h before random traffic", status));

    // Build transfers and their outcomes from the reference contents
    for (int i = 0; i < 400; i++) begin
      choice = $urandom_range(9);
      word = $urandom;
      index = $urandom_range(7);
      bin = $urandom_range(15);
      case (choice)
        0: begin
          transfers.push_back(write_of(CONTROL, word & 32'hffff_fffe));
          expected.push_back(32'd0);
          errors.push_back(1'b0);
        end
        1: begin
          transfers.push_back(write_of(OUTPUT_SHIFT, word));
          model_shift = word[4:0];
          expected.push_back(32'd0);
          errors.push_back(1'b0);
        end
        2: begin
          transfers.push_back(write_of(EIGENVALUE + 16'(4 * index), word));
          model_eigenvalues[index] = word[15:0];
          expected.push_back(32'd0);
          errors.push_back(1'b0);
        end
        3: begin
          transfers.push_back(read_of(EIGENVALUE + 16'(4 * index)));
          expected.push_back({16'd0, model_eigenvalues[index]});
          errors.push_back(1'b0);
        end
        4: begin
          transfers.push_back(read_of(OUTPUT_SHIFT));
          expected.push_back({27'd0, model_shift});
          errors.push_back(1'b0);
        end
        5: begin
          transfers.push_back(write_of(kernel_address(index, bin), word));
          model_banks[index][bin] = kernel_value(word);
          expect_command(1'b1, index, bin, word, 1'b0);
          expected.push_back(32'd0);
          errors.push_back(1'b0);
        end
        6: begin
          transfers.push_back(read_of(kernel_address(index, bin)));
          expect_command(1'b0, index, bin, 32'd0, 1'b0);
          expected.push_back(kernel_word(model_banks[index][bin]));
          errors.push_back(1'b0);
        end
        7: begin
          transfers.push_back(read_of(STATUS));
          expected.push_back(status);
          errors.push_back(1'b0);
        end
        8: begin
          transfers.push_back(raw_of(1'b1, word[0], 16'(word[31:16]) | 16'h3000, WORD, NONSEQ, word));
          expected.push_back(32'd0);
          errors.push_back(1'b1);
        end
        default: begin
          transfers.push_back(raw_of(1'b1, word[0], EIGENVALUE, sizes[$urandom_range(6)], SEQ, word));
          expected.push_back(32'd0);
          errors.push_back(1'b1);
        end
      endcase
      kernels.push_back(choice == 5 || choice == 6);
    end
    run(transfers, responses);
    foreach (responses[i]) begin
      check(responses[i].done && responses[i].error == errors[i],
            $sformatf("transfer %0d to 0x%04h: response %0d, expected %0d", i, transfers[i].address,
                      responses[i].error, errors[i]));
      check((responses[i].waits > 0) == kernels[i],
            $sformatf("transfer %0d to 0x%04h: %0d wait states", i, transfers[i].address,
                      responses[i].waits));
      if (!transfers[i].write && !errors[i]) begin
        check(responses[i].data === expected[i], $sformatf("transfer %0d read 0x%08h, expected 0x%08h",
                                                           i, responses[i].data, expected[i]));
      end
    end
    check_configuration("after random traffic");
    check_commands("after random traffic");
    check(core.faults == 0, "core saw a broken handshake");
    end_section();
  endtask

  task automatic test_core_reset_meets_queue();
    transfer_t transfers[$];
    response_t responses[$];
    response_t cut;
    response_t response;
    logic [31:0] status;
    logic [31:0] served_word;
    int served_bin;
    int queued_bin;
    int rises;
    begin_section("core reset meets a kernel access queued after a fabric reset");

    // Queue behind a write that the core is still serving
    for (int offset = 0; offset < 4; offset++) begin
      served_bin = 100 + offset;
      queued_bin = 96 + offset;
      served_word = 32'h1bbb_2cc0 + 32'(offset);
      $display("[%0t]   core reset %0d cycles into the queue, handshake busy", $time, offset);
      kernel_access(1'b1, 1, served_bin, 32'h0a5a_05a0 + 32'(offset), "kernel write of the served word");
      kernel_access(1'b1, 1, queued_bin, 32'h0123_0450 + 32'(offset), "kernel write of the queued word");
      check_commands("before the fabric reset");
      rises = request_rises;
      core.access_cycles = 200;
      fork
        access(write_of(kernel_address(1, served_bin), served_word), cut);
        begin
          wait (core.serving);
          @(posedge hclk);
          #1;
          hresetn = 1'b0;
          wait_cycles(1);
          hresetn = 1'b1;
          transfers = {};
          transfers.push_back(write_of(kernel_address(1, queued_bin), 32'h2ddd_3ee0 + 32'(offset)));
          fork
            run(transfers, responses);
            begin
              wait_cycles(1 + offset);
              check(ahb_readyout === 1'b0 && ahb_resp === 1'b0, "kernel write not waiting when rst_n fell");
              rst_n = 1'b0;
            end
          join
        end
      join
      core.access_cycles = 6;
      reset_model_registers();
      check(!cut.done, "response given to the write cut by the fabric reset");
      expect_queued_error(responses[0], "kernel write queued when the core reset came");
      check(request_rises == rises + 1, "the queued kernel write raised a request");
      check(kernel_request === 1'b0, "request still up in the core reset");

      // Only the served write may have reached the core
      foreach (core.received[i]) begin
        check(core.received[i].bin == 8'(served_bin),
              $sformatf("the core received a command for bin %0d", core.received[i].bin));
      end
      core.received.delete();

      // Refuse kernel accesses until the core is back
      wait_cycles(6);
      read_status(status);
      check(status[2] === 1'b1 && status[31:16] == 16'd0,
            $sformatf("STATUS 0x%08h in the core reset", status));
      release_core(1, queued_bin, "after the queued write");

      // Read back the queued word and the word cut in the core
      kernel_access(1'b0, 1, queued_bin, 32'd0, "queued word after the core reset");
      access(read_of(kernel_address(1, served_bin)), response);
      expect_okay(response, "served word after the core reset");
      check(response.data === kernel_word(model_banks[1][served_bin]) ||
            response.data === kernel_word(kernel_value(served_word)),
            $sformatf("served word reads 0x%08h, neither the old nor the new word", response.data));
      model_banks[1][served_bin] = kernel_value(response.data);
      expect_command(1'b0, 1, served_bin, 32'd0, 1'b0);
      check_banks($sformatf("after the core reset at offset %0d", offset));
      check_commands($sformatf("after the core reset at offset %0d", offset));
    end

    // Sweep the core reset across the exit of a queue with the handshake idle
    for (int lead = 0; lead < 4; lead++) begin
      queued_bin = 104 + lead;
      $display("[%0t]   rst_n falls %0d cycles after hresetn, handshake idle", $time, lead);
      rises = request_rises;
      @(posedge hclk);
      #1;
      fork
        begin
          hresetn = 1'b0;
          wait_cycles(1);
          hresetn = 1'b1;
          transfers = {};
          transfers.push_back(write_of(kernel_address(1, queued_bin), 32'h3fff_0000 + 32'(lead)));
          run(transfers, responses);
        end
        begin
          wait_cycles(lead);
          rst_n = 1'b0;
        end
      join
      reset_model_registers();
      check(responses[0].done && responses[0].error,
            $sformatf("kernel write with rst_n %0d cycles behind hresetn: expected ERROR", lead));
      check(core.received.size() == 0, "the core took a command in its reset");
      wait_cycles(6);
      check(kernel_request === 1'b0, "request still up in the core reset");
      release_core(1, queued_bin, "after the idle queue");
      check_banks($sformatf("after the core reset at lead %0d", lead));
    end

    // Write and read once the core is back
    kernel_access(1'b1, 1, 104, 32'h0555_0aaa, "kernel write after the core resets");
    kernel_access(1'b0, 1, 104, 32'd0, "kernel read after the core resets");
    check_banks("after the core resets");
    check_commands("after the core resets");
    check_configuration("after the core resets");
    check(core.faults == 0, "core saw a broken handshake");
    end_section();
  endtask

  task automatic test_enable_meets_queue();
    transfer_t transfers[$];
    response_t responses[$];
    int rises;
    begin_section("enable meets a kernel access queued after a fabric reset");
    kernel_access(1'b1, 2, 50, 32'h0246_0135, "kernel write before the tile");

    // Leave the core busy on a tile when the fabric reset clears enable
    $display("[%0t]   core busy across the fabric reset", $time);
    core.tile_waiting = 1'b1;
    core.tile_cycles = 600;
    expect_write(CONTROL, 32'd1, "CONTROL write 1");
    wait_status(0, 1'b1, "busy");
    core.tile_waiting = 1'b0;
    rises = request_rises;
    @(posedge hclk);
    #1;
    hresetn = 1'b0;
    wait_cycles(1);
    hresetn = 1'b1;
    transfers = {};
    transfers.push_back(write_of(kernel_address(2, 50), 32'h1357_2468));
    transfers.push_back(read_of(kernel_address(2, 50)));
    transfers.push_back(read_of(STATUS));
    run(transfers, responses);
    reset_model_registers();
    expect_queued_error(responses[0], "kernel write queued while the core finished its tile");
    expect_error(responses[1], "kernel read behind it");
    expect_okay(responses[2], "STATUS read behind it");
    check(responses[2].data[1:0] == 2'b01, $sformatf("STATUS 0x%08h, expected busy and not stopped",
                                                     responses[2].data));
    check(request_rises == rises, "a refused kernel access raised a request");
    check_configuration("after the fabric reset");

    // Serve the next access once the tile has ended
    wait_status(1, 1'b1, "stopped after the tile");
    check_banks("after the refused write");
    kernel_access(1'b0, 2, 50, 32'd0, "kernel read once stopped");
    kernel_access(1'b1, 2, 50, 32'h1357_2468, "kernel write once stopped");
    kernel_access(1'b0, 2, 50, 32'd0, "kernel read back once stopped");
    check_commands("after the tile");

    // Put a CONTROL write of 1 in the address phase behind a queued access
    $display("[%0t]   CONTROL write 1 behind a queued kernel write", $time);
    core.tile_waiting = 1'b1;
    core.tile_cycles = 400;
    enable_with_request = 0;
    @(posedge hclk);
    #1;
    hresetn = 1'b0;
    wait_cycles(1);
    hresetn = 1'b1;
    transfers = {};
    transfers.push_back(write_of(kernel_address(2, 51), 32'h0fed_0cba));
    transfers.push_back(write_of(CONTROL, 32'd1));
    transfers.push_back(read_of(kernel_address(2, 51)));
    transfers.push_back(read_of(CONTROL));
    run(transfers, responses);
    reset_model_registers();
    model_enable = 1'b1;
    expect_okay(responses[0], "queued kernel write ahead of the CONTROL write");
    check(responses[0].waits > 0, "queued kernel write gave no wait states");
    model_banks[2][51] = kernel_value(32'h0fed_0cba);
    expect_command(1'b1, 2, 51, 32'h0fed_0cba, 1'b0);
    expect_okay(responses[1], "CONTROL write 1 behind the kernel write");
    check(responses[1].waits == 0, "CONTROL write waited");
    expect_error(responses[2], "kernel read behind the CONTROL write");
    expect_okay(responses[3], "CONTROL read");
    check(responses[3].data == 32'd1, "CONTROL write behind the kernel write was lost");
    check(enable_with_request == 0,
          $sformatf("enable high for %0d cycles with the kernel request up", enable_with_request));
    check_configuration("after the CONTROL write");

    // Refuse, then serve, the next access after enable falls again
    $display("[%0t]   kernel read as enable falls again", $time);
    wait_status(0, 1'b1, "busy");
    core.tile_waiting = 1'b0;
    transfers = {};
    transfers.push_back(write_of(CONTROL, 32'd0));
    transfers.push_back(read_of(kernel_address(2, 51)));
    run(transfers, responses);
    model_enable = 1'b0;
    expect_okay(responses[0], "CONTROL write 0");
    expect_error(responses[1], "kernel read in the cycle after enable fell");
    wait_status(1, 1'b1, "stopped after the tile");
    kernel_access(1'b0, 2, 51, 32'd0, "kernel read once stopped again");
    check_banks("after enable fell");
    check_commands("after enable fell");
    check_configuration("after enable fell");
    check(core.faults == 0, "core saw a broken handshake");
    end_section();
  endtask

  // Give up on a hang
  initial begin
    #2ms;
    $display("[%0t] FAIL watchdog in %s", $time, section);
    $fatal(1, "watchdog");
  end

  initial begin
    test_reset_values();
    test_registers();
    test_idle_transfers();
    test_errors();
    test_protected_while_enabled();
    test_protected_while_busy();
    test_status();
    test_kernels();
    test_kernel_after_disable();
    test_core_reset();
    test_core_reset_while_queued();
    test_core_reset_before_stopped_falls();
    test_fabric_reset_in_kernel_write();
    test_fabric_reset_in_acknowledge();
    test_fabric_reset_in_queue();
    test_first_cycle_after_fabric_reset();
    test_random_traffic();
    test_core_reset_meets_queue();
    test_enable_meets_queue();

    $display("%0d checks", checks);
    $display("%0d passed, %0d failed", sections_passed, sections_failed);
    if (failures > 0 || sections_failed > 0) begin
      $fatal(1, "register interface unit test failed");
    end
    $finish;
  end

endmodule
