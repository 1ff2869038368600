// Top-level unit bench of lart: APB reset after purge commands, and scan shift
`timescale 1ps / 1ps

module lart_top_tb;

  localparam logic [5:0] ADDRESS_ID = 6'h00;
  localparam logic [5:0] ADDRESS_CTRL = 6'h04;
  localparam logic [5:0] ADDRESS_STATUS = 6'h08;
  localparam logic [5:0] ADDRESS_WALKS = 6'h18;
  localparam logic [5:0] ADDRESS_PURGES = 6'h20;

  localparam logic [31:0] ID_VALUE = 32'h4C41_5254;
  localparam logic [1:0]  OP_CR_LOAD = 2'd1;

  // Run options
  int    clk_period = 1111;
  string case_name = "all";
  bit    wrong_expectation = 1'b0;
  int    shift_length = 400;

  initial begin
    void'($value$plusargs("clk_period_ps=%d", clk_period));
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("shift_cycles=%d", shift_length));
    wrong_expectation = $test$plusargs("wrong_expectation");
  end

  // Clocks: pclk at 100 MHz with an unrelated phase
  logic clk = 1'b0;
  logic pclk = 1'b0;

  // The half periods come from a plusarg, so Verilator cannot rule out a zero delay
  /* verilator lint_off ZERODLY */
  initial begin
    #1;
    forever begin
      #(clk_period / 2) clk = 1'b1;
      #(clk_period - clk_period / 2) clk = 1'b0;
    end
  end
  /* verilator lint_on ZERODLY */

  initial begin
    #1370;
    forever #5000 pclk = !pclk;
  end

  // Ports
  logic         rst_n = 1'b1;
  logic         presetn = 1'b1;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [8:0]   scan_in = '0;
  logic [8:0]   scan_out;

  logic         req0_valid = 1'b0;
  logic         req0_ready;
  logic         req0_thread = 1'b0;
  logic [3:0]   req0_arn = '0;
  logic [7:0]   req0_tag = '0;
  logic         req1_valid = 1'b0;
  logic         req1_ready;
  logic         req1_thread = 1'b0;
  logic [3:0]   req1_arn = '0;
  logic [7:0]   req1_tag = '0;

  logic         arw0_valid = 1'b0;
  logic         arw0_thread = 1'b0;
  logic [1:0]   arw0_op = '0;
  logic [3:0]   arw0_reg = '0;
  logic [63:0]  arw0_data = '0;
  logic         arw1_valid = 1'b0;
  logic         arw1_thread = 1'b0;
  logic [1:0]   arw1_op = '0;
  logic [3:0]   arw1_reg = '0;
  logic [63:0]  arw1_data = '0;

  logic         res0_valid;
  logic         res0_thread;
  logic [7:0]   res0_tag;
  logic         res0_exc;
  logic [2:0]   res0_pic;
  logic [60:0]  res0_asce;
  logic         res0_fetch_only;
  logic         res1_valid;
  logic         res1_thread;
  logic [7:0]   res1_tag;
  logic         res1_exc;
  logic [2:0]   res1_pic;
  logic [60:0]  res1_asce;
  logic         res1_fetch_only;

  logic         tf_req_valid;
  logic         tf_req_ready = 1'b0;
  logic [26:0]  tf_req_addr;
  logic [1:0]   tf_req_id;
  logic         tf_rsp_valid = 1'b0;
  logic [1:0]   tf_rsp_id = '0;
  logic [127:0] tf_rsp_data = '0;
  logic         tf_rsp_err = 1'b0;

  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [5:0]   apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;

  lart u_lart (
    .clk             (clk),
    .rst_n           (rst_n),
    .pclk            (pclk),
    .presetn         (presetn),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .req0_valid      (req0_valid),
    .req0_ready      (req0_ready),
    .req0_thread     (req0_thread),
    .req0_arn        (req0_arn),
    .req0_tag        (req0_tag),
    .req1_valid      (req1_valid),
    .req1_ready      (req1_ready),
    .req1_thread     (req1_thread),
    .req1_arn        (req1_arn),
    .req1_tag        (req1_tag),
    .arw0_valid      (arw0_valid),
    .arw0_thread     (arw0_thread),
    .arw0_op         (arw0_op),
    .arw0_reg        (arw0_reg),
    .arw0_data       (arw0_data),
    .arw1_valid      (arw1_valid),
    .arw1_thread     (arw1_thread),
    .arw1_op         (arw1_op),
    .arw1_reg        (arw1_reg),
    .arw1_data       (arw1_data),
    .res0_valid      (res0_valid),
    .res0_thread     (res0_thread),
    .res0_tag        (res0_tag),
    .res0_exc        (res0_exc),
    .res0_pic        (res0_pic),
    .res0_asce       (res0_asce),
    .res0_fetch_only (res0_fetch_only),
    .res1_valid      (res1_valid),
    .res1_thread     (res1_thread),
    .res1_tag        (res1_tag),
    .res1_exc        (res1_exc),
    .res1_pic        (res1_pic),
    .res1_asce       (res1_asce),
    .res1_fetch_only (res1_fetch_only),
    .tf_req_valid    (tf_req_valid),
    .tf_req_ready    (tf_req_ready),
    .tf_req_addr     (tf_req_addr),
    .tf_req_id       (tf_req_id),
    .tf_rsp_valid    (tf_rsp_valid),
    .tf_rsp_id       (tf_rsp_id),
    .tf_rsp_data     (tf_rsp_data),
    .tf_rsp_err      (tf_rsp_err),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr)
  );

  // Checking
  int errors = 0;
  int checks = 0;

  task automatic check(input bit condition, input string message);
    checks++;
    if (!condition) begin
      errors++;
      $display("ERROR at %0t ps: %s", $time, message);
    end
  endtask

  // Clock helpers
  task automatic core_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic apb_cycles(input int count);
    repeat (count) @(negedge pclk);
  endtask

  // One APB transfer
  task automatic apb_access(input logic write, input logic [5:0] address, input logic [31:0] data,
                            output logic [31:0] read_value, output logic error);
    int waits;
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(negedge pclk);
    apb_penable = 1'b1;
    waits = 0;
    while (!apb_pready && waits <= 100) begin
      @(negedge pclk);
      waits++;
    end
    check(apb_pready, $sformatf("APB access to 0x%02h never completes", address));
    read_value = apb_prdata;
    error = apb_pslverr;
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  task automatic apb_read(input logic [5:0] address, output logic [31:0] value, input string what);
    logic error;
    apb_access(1'b0, address, '0, value, error);
    check(!error, $sformatf("%s: pslverr on the read of 0x%02h", what, address));
  endtask

  task automatic apb_read_expect(input logic [5:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    apb_read(address, value, what);
    check(value == expected, $sformatf("%s: read %0d (0x%08h), expected %0d (0x%08h)", what, value, value,
                                       expected, expected));
  endtask

  task automatic apb_write(input logic [5:0] address, input logic [31:0] data, input string what);
    logic [31:0] value;
    logic        error;
    apb_access(1'b1, address, data, value, error);
    check(!error, $sformatf("%s: pslverr on the write of 0x%08h to 0x%02h", what, data, address));
  endtask

  // Resets
  // Both resets fall together and stay low for 20 clk cycles and at least two pclk cycles, and
  // scan_mode changes only while they are low.
  task automatic reset_both(input logic mode);
    @(negedge clk);
    rst_n = 1'b0;
    presetn = 1'b0;
    scan_mode = mode;
    core_cycles(20);
    apb_cycles(2);
    presetn = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    apb_cycles(4);
  endtask

  task automatic apb_reset(input int length);
    @(negedge pclk);
    presetn = 1'b0;
    apb_cycles(length);
    presetn = 1'b1;
  endtask

  // CR1 bits into a result ASCE
  function automatic logic [60:0] expected_asce(input logic [63:0] data);
    logic [60:0] field;
    int          position;
    position = 60;
    for (int bit_number = 0; bit_number < 64; bit_number++) begin
      if (bit_number != 52 && bit_number != 53 && bit_number != 59) begin
        field[position] = data[63 - bit_number];
        position--;
      end
    end
    return field;
  endfunction

  // Case presetn_purge
  // PURGES counts purge cycles, so its change over each step is the number of purges the core saw.
  task automatic run_presetn_purge();
    logic [31:0] baseline;

    $display("case presetn_purge: presetn after finished PURGE commands (clk %0d ps)", clk_period);
    reset_both(1'b0);
    apb_read_expect(ADDRESS_CTRL, 32'd3, "CTRL after the resets");
    apb_read_expect(ADDRESS_PURGES, 32'd0, "PURGES after the resets");

    // Odd number of commands
    apb_write(ADDRESS_CTRL, 32'd7, "one PURGE command");
    core_cycles(20);
    apb_read_expect(ADDRESS_PURGES, 32'd1, "PURGES after one PURGE command");
    apb_read_expect(ADDRESS_CTRL, 32'd3, "CTRL before presetn");
    core_cycles(200);
    apb_reset(3);
    core_cycles(200);
    if (wrong_expectation) begin
      apb_read_expect(ADDRESS_PURGES, 32'd2,
                      "PURGES after presetn, one command before (deliberately wrong expectation)");
    end else begin
      apb_read_expect(ADDRESS_PURGES, 32'd1, "PURGES after presetn, one command before");
    end
    apb_read_expect(ADDRESS_CTRL, 32'd3, "CTRL after presetn, one command before");

    // Even number of commands
    apb_read(ADDRESS_PURGES, baseline, "PURGES before two commands");
    apb_write(ADDRESS_CTRL, 32'd7, "first of two PURGE commands");
    apb_write(ADDRESS_CTRL, 32'd7, "second of two PURGE commands");
    core_cycles(20);
    apb_read_expect(ADDRESS_PURGES, baseline + 32'd2, "PURGES after two PURGE commands");
    core_cycles(200);
    apb_reset(3);
    core_cycles(200);
    apb_read_expect(ADDRESS_PURGES, baseline + 32'd2, "PURGES after presetn, two commands before");
    apb_read_expect(ADDRESS_CTRL, 32'd3, "CTRL after presetn, two commands before");

    // Reset that turns ALB_EN back on
    apb_read(ADDRESS_PURGES, baseline, "PURGES before ALB_EN off");
    apb_write(ADDRESS_CTRL, 32'd1, "ALB_EN off");
    core_cycles(20);
    apb_read_expect(ADDRESS_PURGES, baseline + 32'd1, "PURGES after ALB_EN off");
    apb_read_expect(ADDRESS_CTRL, 32'd1, "CTRL before presetn, ALB_EN off");
    core_cycles(200);
    apb_reset(3);
    core_cycles(200);
    apb_read_expect(ADDRESS_PURGES, baseline + 32'd2, "PURGES after presetn that turns ALB_EN on");
    apb_read_expect(ADDRESS_CTRL, 32'd3, "CTRL after presetn that turns ALB_EN on");
  endtask

  // Case shift
  bit shifting = 1'b0;

  // Random scan and payload data
  always @(negedge clk) begin
    if (shifting) begin
      scan_in[7:0] = 8'($urandom);
      req0_thread = 1'($urandom);
      req0_arn = 4'($urandom);
      req0_tag = 8'($urandom);
      req1_thread = 1'($urandom);
      req1_arn = 4'($urandom);
      req1_tag = 8'($urandom);
      arw0_thread = 1'($urandom);
      arw0_op = 2'($urandom);
      arw0_reg = 4'($urandom);
      arw0_data = {$urandom, $urandom};
      arw1_thread = 1'($urandom);
      arw1_op = 2'($urandom);
      arw1_reg = 4'($urandom);
      arw1_data = {$urandom, $urandom};
      tf_rsp_id = 2'($urandom);
      tf_rsp_data = {$urandom, $urandom, $urandom, $urandom};
      tf_rsp_err = 1'($urandom);
    end
  end

  always @(negedge pclk) begin
    if (shifting) begin
      scan_in[8] = 1'($urandom);
      apb_pwrite = 1'($urandom);
      apb_paddr = 6'($urandom);
      apb_pwdata = $urandom;
    end
  end

  task automatic run_shift();
    logic [63:0] cr1_data;
    int          latency;

    $display("case shift: %0d clk cycles of scan shift, then both resets", shift_length);

    // Resets released in scan mode
    reset_both(1'b1);
    core_cycles(20);

    // Shift
    @(negedge clk);
    scan_en = 1'b1;
    shifting = 1'b1;
    $display("scan_en high at %0t ps", $time);
    core_cycles(shift_length);

    // Both resets, taken as scan_en falls
    // rst_n falls at the same instant as scan_en, so that no clk edge sees the shifted state with
    // scan_en low and the core domain out of reset, where the block's checks would judge it.
    shifting = 1'b0;
    scan_en = 1'b0;
    rst_n = 1'b0;
    presetn = 1'b0;
    scan_in = '0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    core_cycles(4);
    scan_mode = 1'b0;
    core_cycles(20);
    apb_cycles(3);
    presetn = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    apb_cycles(4);

    // Block after the resets
    apb_read_expect(ADDRESS_ID, ID_VALUE, "ID after scan shift and resets");
    apb_read_expect(ADDRESS_CTRL, 32'd3, "CTRL after scan shift and resets");
    apb_read_expect(ADDRESS_STATUS, 32'd0, "STATUS after scan shift and resets");
    apb_read_expect(ADDRESS_PURGES, 32'd0, "PURGES after scan shift and resets");
    apb_read_expect(ADDRESS_WALKS, 32'd0, "WALKS after scan shift and resets");

    // One translation of ALET 0
    cr1_data = 64'h1234_5678_9ABC_D000;
    @(negedge clk);
    arw0_valid = 1'b1;
    arw0_thread = 1'b0;
    arw0_op = OP_CR_LOAD;
    arw0_reg = 4'd1;
    arw0_data = cr1_data;
    @(negedge clk);
    arw0_valid = 1'b0;
    core_cycles(2);
    req0_thread = 1'b0;
    req0_arn = 4'd0;
    req0_tag = 8'h5A;
    req0_valid = 1'b1;
    while (!req0_ready) begin
      @(negedge clk);
    end
    @(negedge clk);
    req0_valid = 1'b0;
    latency = 1;
    while (!res0_valid && latency < 20) begin
      @(negedge clk);
      latency++;
    end
    check(res0_valid, "no result for ALET 0 after scan shift and resets");
    check(latency == 4, $sformatf("ALET 0 after scan shift and resets: latency %0d cycles, expected 4", latency));
    check(res0_tag == 8'h5A && !res0_exc && res0_asce == expected_asce(cr1_data) && !res0_fetch_only,
          $sformatf("ALET 0 after scan shift and resets: tag 0x%02h, exception %0b, ASCE 0x%016h, expected 0x%016h",
                    res0_tag, res0_exc, res0_asce, expected_asce(cr1_data)));
  endtask

  // Sequence
  initial begin
    #10;
    if (case_name != "all" && case_name != "presetn_purge" && case_name != "shift") begin
      $fatal(1, "unknown case %s; cases are presetn_purge and shift", case_name);
    end

    // Power-up resets
    // Both resets fall after time zero, so that the reset synchronizers see an asynchronous edge
    // and clear whatever state they power up in before the first clock edge.
    rst_n = 1'b0;
    presetn = 1'b0;

    if (case_name == "all" || case_name == "presetn_purge") begin
      run_presetn_purge();
    end
    if (case_name == "all" || case_name == "shift") begin
      run_shift();
    end

    $display("%0d checks, case %s", checks, case_name);
    if (errors == 0) begin
      $display("lart_top_tb: PASS");
      $finish;
    end else begin
      $display("lart_top_tb: FAIL (%0d errors)", errors);
      $fatal(1, "lart_top_tb failed");
    end
  end

  initial begin
    #100_000_000;
    $display("lart_top_tb: FAIL (time-out)");
    $fatal(1, "time-out");
  end

endmodule
