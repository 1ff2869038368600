// Unit testbench of the control side: access registers, event counters, crossings and APB
`timescale 1ps / 1ps

module lart_control_tb;
  import lart_pkg::*;

  // Clocks: clk at 800 MHz, pclk at 100 MHz with an unrelated phase
  logic clk = 1'b0;
  logic pclk = 1'b0;

  always #625 clk = !clk;

  initial begin
    #1370;
    forever #5000 pclk = !pclk;
  end

  // Resets
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic reset;
  logic preset;

  lart_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_mode (1'b0),
    .reset     (reset)
  );

  lart_reset_sync u_apb_reset (
    .clk       (pclk),
    .rst_n     (presetn),
    .scan_mode (1'b0),
    .reset     (preset)
  );

  // Execution-unit writes and read ports
  logic              arw0_valid = 1'b0;
  logic              arw0_thread = 1'b0;
  logic [1:0]        arw0_op = '0;
  logic [3:0]        arw0_reg = '0;
  logic [63:0]       arw0_data = '0;
  logic              arw1_valid = 1'b0;
  logic              arw1_thread = 1'b0;
  logic [1:0]        arw1_op = '0;
  logic [3:0]        arw1_reg = '0;
  logic [63:0]       arw1_data = '0;
  logic [1:0]        read_enable = '0;
  logic [1:0]        read_thread = '0;
  logic [1:0][3:0]   read_number = '0;
  logic [1:0][31:0]  read_data;
  logic [1:0][60:0]  cr1_asce;
  logic [1:0][60:0]  cr7_asce;
  logic [1:0][24:0]  cr2_duct_origin;
  logic [1:0][24:0]  cr5_aste_origin;
  logic [1:0][15:0]  cr8_eax;
  logic              exu_purge;

  lart_arf u_arf (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (1'b0),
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
    .read_enable     (read_enable),
    .read_thread     (read_thread),
    .read_number     (read_number),
    .read_data       (read_data),
    .cr1_asce        (cr1_asce),
    .cr7_asce        (cr7_asce),
    .cr2_duct_origin (cr2_duct_origin),
    .cr5_aste_origin (cr5_aste_origin),
    .cr8_eax         (cr8_eax),
    .purge           (exu_purge)
  );

  // Events
  logic [1:0]  ev_ualb_hit = '0;
  logic        ev_alb_hit = 1'b0;
  logic        ev_walk_start = 1'b0;
  logic [1:0]  ev_exception = '0;
  logic [3:0]  ev_parity_error = '0;
  logic [6:0]  ev_parity_set = '0;
  logic        ev_stray_response = 1'b0;
  logic [2:0]  event_read_select;
  logic [31:0] event_read_data;
  logic        parity_sticky;
  logic        apb_purge;
  logic        purge;

  assign purge = exu_purge | apb_purge;

  lart_events u_events (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (1'b0),
    .ualb_hit       (ev_ualb_hit),
    .alb_hit        (ev_alb_hit),
    .walk_start     (ev_walk_start),
    .exception      (ev_exception),
    .purge          (purge),
    .parity_error   (ev_parity_error),
    .parity_set     (ev_parity_set),
    .stray_response (ev_stray_response),
    .read_select    (event_read_select),
    .read_data      (event_read_data),
    .parity_sticky  (parity_sticky)
  );

  // Crossings and APB
  logic [1:0]  apb_enable;
  logic        purge_toggle;
  logic        apb_reset_mark;
  logic        snapshot_request_toggle;
  logic [2:0]  snapshot_select;
  logic        snapshot_ack_toggle;
  logic [31:0] snapshot_data;
  logic        snapshot_error;
  logic        core_reset_status;
  logic        parity_sticky_status;
  logic        ualb_enable;
  logic        alb_enable;

  lart_cdc u_cdc (
    .pclk                    (pclk),
    .preset                  (preset),
    .clk                     (clk),
    .reset                   (reset),
    .scan_en                 (1'b0),
    .snapshot_request_toggle (snapshot_request_toggle),
    .snapshot_select         (snapshot_select),
    .snapshot_ack_toggle     (snapshot_ack_toggle),
    .snapshot_data           (snapshot_data),
    .snapshot_error          (snapshot_error),
    .apb_enable              (apb_enable),
    .purge_toggle            (purge_toggle),
    .apb_reset_mark          (apb_reset_mark),
    .core_reset_status       (core_reset_status),
    .parity_sticky_status    (parity_sticky_status),
    .event_read_select       (event_read_select),
    .event_read_data         (event_read_data),
    .parity_sticky           (parity_sticky),
    .ualb_enable             (ualb_enable),
    .alb_enable              (alb_enable),
    .purge                   (apb_purge)
  );

  logic        psel = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite = 1'b0;
  logic [5:0]  paddr = '0;
  logic [31:0] pwdata = '0;
  logic [31:0] prdata;
  logic        apb_ready;
  logic        pready;
  logic        pslverr;

  lart_apb u_apb (
    .pclk                    (pclk),
    .preset                  (preset),
    .scan_en                 (1'b0),
    .psel                    (psel),
    .penable                 (penable),
    .pwrite                  (pwrite),
    .paddr                   (paddr),
    .pwdata                  (pwdata),
    .prdata                  (prdata),
    .pready                  (apb_ready),
    .pslverr                 (pslverr),
    .enable                  (apb_enable),
    .purge_toggle            (purge_toggle),
    .reset_mark              (apb_reset_mark),
    .snapshot_request_toggle (snapshot_request_toggle),
    .snapshot_select         (snapshot_select),
    .snapshot_ack_toggle     (snapshot_ack_toggle),
    .snapshot_data           (snapshot_data),
    .snapshot_error          (snapshot_error),
    .core_reset_status       (core_reset_status),
    .parity_sticky_status    (parity_sticky_status)
  );

  assign pready = apb_ready & ~preset;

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

  // Purge monitor: cycles with purge high, and the longest pulse
  int purge_cycles = 0;
  int exu_purge_cycles = 0;
  int apb_purge_cycles = 0;
  int purge_run = 0;
  int longest_purge = 0;

  always @(posedge clk) begin
    if (purge) begin
      purge_cycles++;
      purge_run++;
      if (purge_run > longest_purge) begin
        longest_purge = purge_run;
      end
    end else begin
      purge_run = 0;
    end
    if (exu_purge) begin
      exu_purge_cycles++;
    end
    if (apb_purge) begin
      apb_purge_cycles++;
    end
  end

  // Reference counts since the last core reset
  // PURGES is compared with the purge cycles seen since the last reset
  logic [31:0] model_count [8];
  int          purge_base = 0;

  task automatic clear_model();
    for (int index = 0; index < 8; index++) begin
      model_count[index] = '0;
    end
    purge_base = purge_cycles;
  endtask

  // APB pready must stay low while the APB domain is in reset
  always @(negedge pclk) begin
    if (preset) begin
      check(!pready, "pready high during the APB reset");
    end
  end

  // Clock helpers
  task automatic core_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic apb_cycles(input int count);
    repeat (count) @(negedge pclk);
  endtask

  // One APB transfer; waits counts the cycles with pready low in the access phase
  bit      completed;
  longint  setup_time;
  longint  ready_time;
  longint  reset_fall;
  longint  reset_rise;

  // An access that meets an APB reset is abandoned, with completed left low
  task automatic apb_access(input logic write, input logic [5:0] address, input logic [31:0] data,
                            output logic [31:0] read_value, output logic error, output int waits);
    completed = 1'b0;
    read_value = 'x;
    error = 1'bx;
    @(negedge pclk);
    setup_time = $time;
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = data;
    @(negedge pclk);
    penable = 1'b1;
    waits = 0;
    while (!pready) begin
      @(negedge pclk);
      waits++;
      if (preset) begin
        return;
      end
      if (waits > 100) begin
        check(1'b0, $sformatf("APB access to 0x%02h never completes", address));
        break;
      end
    end
    read_value = prdata;
    error = pslverr;
    completed = 1'b1;
    ready_time = $time;
    @(negedge pclk);
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
  endtask

  task automatic apb_read_expect(input logic [5:0] address, input logic [31:0] expected, input logic error_expected,
                                 input int max_waits, input string what);
    logic [31:0] value;
    logic        error;
    int          waits;
    apb_access(1'b0, address, '0, value, error, waits);
    check(error == error_expected, $sformatf("%s: pslverr %0b, expected %0b", what, error, error_expected));
    if (!error_expected) begin
      check(value == expected, $sformatf("%s: read 0x%08h, expected 0x%08h", what, value, expected));
    end
    check(waits <= max_waits, $sformatf("%s: %0d wait states, at most %0d expected", what, waits, max_waits));
  endtask

  task automatic apb_write_expect(input logic [5:0] address, input logic [31:0] data, input logic error_expected,
                                  input string what);
    logic [31:0] value;
    logic        error;
    int          waits;
    apb_access(1'b1, address, data, value, error, waits);
    check(error == error_expected, $sformatf("%s: pslverr %0b, expected %0b", what, error, error_expected));
    check(waits == 0, $sformatf("%s: %0d wait states on a write", what, waits));
  endtask

  // Both execution-unit ports idle, with random payload that must be ignored
  task automatic idle_exu();
    arw0_valid = 1'b0;
    arw0_thread = 1'($urandom);
    arw0_op = 2'($urandom);
    arw0_reg = 4'($urandom);
    arw0_data = {$urandom, $urandom};
    arw1_valid = 1'b0;
    arw1_thread = 1'($urandom);
    arw1_op = 2'($urandom);
    arw1_reg = 4'($urandom);
    arw1_data = {$urandom, $urandom};
  endtask

  // Execution-unit write on one port for one cycle
  task automatic exu_write(input int port, input logic thread, input logic [1:0] op, input logic [3:0] number,
                           input logic [63:0] data);
    @(negedge clk);
    if (port == 0) begin
      arw0_valid = 1'b1;
      arw0_thread = thread;
      arw0_op = op;
      arw0_reg = number;
      arw0_data = data;
    end else begin
      arw1_valid = 1'b1;
      arw1_thread = thread;
      arw1_op = op;
      arw1_reg = number;
      arw1_data = data;
    end
    @(negedge clk);
    idle_exu();
  endtask

  // Expected fields, built bit by bit from architecture bit numbers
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

  function automatic logic [24:0] expected_origin(input logic [63:0] data);
    logic [24:0] field;
    for (int bit_number = 33; bit_number <= 57; bit_number++) begin
      field[24 - (bit_number - 33)] = data[63 - bit_number];
    end
    return field;
  endfunction

  function automatic logic [15:0] expected_eax(input logic [63:0] data);
    logic [15:0] field;
    for (int bit_number = 32; bit_number <= 47; bit_number++) begin
      field[15 - (bit_number - 32)] = data[63 - bit_number];
    end
    return field;
  endfunction

  function automatic logic [63:0] arch_bit(input int bit_number);
    return 64'd1 << (63 - bit_number);
  endfunction

  // Read port helper: sets the select for one cycle and returns the data
  task automatic read_port(input int lane, input logic thread, input logic [3:0] number, output logic [31:0] value);
    read_enable[lane] = 1'b1;
    read_thread[lane] = thread;
    read_number[lane] = number;
    #1;
    value = read_data[lane];
  endtask

  // Core reset of at least 16 cycles
  task automatic core_reset(input int length);
    @(negedge clk);
    rst_n = 1'b0;
    core_cycles(length);
    rst_n = 1'b1;
    core_cycles(6);
    clear_model();
  endtask

  // Snapshot of every core-domain register against the reference counts
  task automatic check_counters(input string when);
    model_count[5] = 32'(purge_cycles - purge_base);
    for (int index = 0; index < 8; index++) begin
      apb_read_expect(6'h0C + 6'(index * 4), model_count[index], 1'b0, 6, $sformatf("%s, register 0x%02h", when, 6'h0C + 6'(index * 4)));
    end
  endtask

  logic [31:0] value;
  logic [31:0] other;
  logic [63:0] pattern;
  logic        error;
  int          waits;
  int          purges_before;
  int          attempts;
  int          first_success;
  logic        request_before;
  bit          wrong_expectation;
  int          abandoned = 0;
  int          core_reset_errors = 0;

  initial begin
    wrong_expectation = $test$plusargs("wrong_expectation");
    clear_model();

    // Both resets
    rst_n = 1'b0;
    presetn = 1'b0;
    core_cycles(20);
    apb_cycles(3);
    rst_n = 1'b1;
    presetn = 1'b1;
    core_cycles(6);
    apb_cycles(4);

    // Everything architected is zero after reset
    for (int thread = 0; thread < 2; thread++) begin
      for (int number = 0; number < 16; number++) begin
        read_port(0, thread[0], number[3:0], value);
        check(value == '0, $sformatf("AR %0d of thread %0d not zero after reset", number, thread));
      end
      check(cr1_asce[thread] == '0 && cr7_asce[thread] == '0 && cr2_duct_origin[thread] == '0 &&
            cr5_aste_origin[thread] == '0 && cr8_eax[thread] == '0, "CR fields not zero after reset");
    end
    check(purge_cycles == 0, "purge during or after reset");
    check(ualb_enable && alb_enable, "ALB enables not on after reset");

    // First access after both resets
    apb_read_expect(6'h00, 32'h4C41_5254, 1'b0, 0, "ID");
    apb_read_expect(6'h04, 32'h0000_0003, 1'b0, 0, "CTRL after reset");
    apb_read_expect(6'h08, 32'h0000_0000, 1'b0, 0, "STATUS after reset");
    check_counters("after reset");

    // AR write on both ports to one register: port 1 wins, and the write
    // is seen from the second cycle after its accepting edge
    $display("test: access registers");
    @(negedge clk);
    arw0_valid = 1'b1;
    arw0_thread = 1'b0;
    arw0_op = OP_AR_WRITE;
    arw0_reg = 4'd5;
    arw0_data = 64'hFFFF_FFFF_1111_1111;
    arw1_valid = 1'b1;
    arw1_thread = 1'b0;
    arw1_op = OP_AR_WRITE;
    arw1_reg = 4'd5;
    arw1_data = 64'hEEEE_EEEE_2222_2222;
    read_port(0, 1'b0, 4'd5, value);
    @(negedge clk);
    idle_exu();
    read_port(0, 1'b0, 4'd5, value);
    check(value == '0, "AR write visible in the cycle after its accepting edge");
    @(negedge clk);
    read_port(0, 1'b0, 4'd5, value);
    check(value == 32'h2222_2222, $sformatf("AR 5 is 0x%08h, port 1 should win", value));
    read_port(1, 1'b0, 4'd5, value);
    check(value == 32'h2222_2222, "AR 5 on read port 1");

    // Same number, different threads, both take effect
    @(negedge clk);
    arw0_valid = 1'b1;
    arw0_thread = 1'b1;
    arw0_op = OP_AR_WRITE;
    arw0_reg = 4'd5;
    arw0_data = 64'h0000_0000_3333_3333;
    arw1_valid = 1'b1;
    arw1_thread = 1'b0;
    arw1_op = OP_AR_WRITE;
    arw1_reg = 4'd9;
    arw1_data = 64'h0000_0000_4444_4444;
    @(negedge clk);
    idle_exu();
    @(negedge clk);
    read_port(0, 1'b1, 4'd5, value);
    check(value == 32'h3333_3333, "AR 5 of thread 1");
    read_port(1, 1'b0, 4'd9, value);
    check(value == 32'h4444_4444, "AR 9 of thread 0");
    read_port(0, 1'b0, 4'd5, value);
    check(value == 32'h2222_2222, "AR 5 of thread 0 changed by a thread 1 write");

    // Every register of both threads
    for (int thread = 0; thread < 2; thread++) begin
      for (int number = 0; number < 16; number++) begin
        exu_write(number % 2, thread[0], OP_AR_WRITE, number[3:0], {32'hDEAD_BEEF, 8'(thread), 8'(number), 16'hA5C3});
      end
    end
    @(negedge clk);
    for (int thread = 0; thread < 2; thread++) begin
      for (int number = 0; number < 16; number++) begin
        read_port(number % 2, thread[0], number[3:0], value);
        check(value == {8'(thread), 8'(number), 16'hA5C3}, $sformatf("AR %0d of thread %0d is 0x%08h", number, thread, value));
      end
    end

    // An idle read port holds its last select
    read_port(0, 1'b1, 4'd7, other);
    @(negedge clk);
    read_enable[0] = 1'b0;
    read_thread[0] = 1'b0;
    read_number[0] = 4'd2;
    #1;
    check(read_data[0] == other, "idle read port 0 followed its select");
    read_enable = '0;

    // CR fields, with the mapping rebuilt from architecture bit numbers
    $display("test: control-register fields");
    for (int trial = 0; trial < 8; trial++) begin
      pattern = {$urandom, $urandom};
      exu_write(trial % 2, trial[1], OP_CR_LOAD, 4'd1, pattern);
      exu_write(trial % 2, trial[1], OP_CR_LOAD, 4'd7, ~pattern);
      exu_write(1 - trial % 2, trial[1], OP_CR_LOAD, 4'd2, pattern);
      exu_write(trial % 2, trial[1], OP_CR_LOAD, 4'd5, ~pattern);
      exu_write(1 - trial % 2, trial[1], OP_CR_LOAD, 4'd8, pattern);
      @(negedge clk);
      check(cr1_asce[trial[1]] == expected_asce(pattern), $sformatf("CR1 field 0x%016h from 0x%016h", cr1_asce[trial[1]], pattern));
      check(cr7_asce[trial[1]] == expected_asce(~pattern), "CR7 field");
      check(cr2_duct_origin[trial[1]] == expected_origin(pattern), "CR2 field");
      check(cr5_aste_origin[trial[1]] == expected_origin(~pattern), "CR5 field");
      check(cr8_eax[trial[1]] == expected_eax(pattern), "CR8 field");
    end

    // Single architecture bits at the field edges
    exu_write(0, 1'b0, OP_CR_LOAD, 4'd1, arch_bit(0));
    @(negedge clk);
    check(cr1_asce[0] == 61'd1 << 60, "CR1 bit 0 is not cr1_asce[60]");
    exu_write(0, 1'b0, OP_CR_LOAD, 4'd1, arch_bit(63));
    @(negedge clk);
    check(cr1_asce[0] == 61'd1, "CR1 bit 63 is not cr1_asce[0]");
    exu_write(0, 1'b0, OP_CR_LOAD, 4'd1, arch_bit(52) | arch_bit(53) | arch_bit(59));
    @(negedge clk);
    check(cr1_asce[0] == '0, "CR1 reserved bits 52, 53 and 59 are held");
    exu_write(0, 1'b0, OP_CR_LOAD, 4'd1, arch_bit(54));
    @(negedge clk);
    check(cr1_asce[0] == 61'd1 << 8, "CR1 bit 54 is not cr1_asce[8]");
    exu_write(1, 1'b1, OP_CR_LOAD, 4'd2, arch_bit(33) | arch_bit(32) | arch_bit(58));
    @(negedge clk);
    check(cr2_duct_origin[1] == 25'd1 << 24, "CR2 bit 33 is not cr2_duct_origin[24]");
    exu_write(1, 1'b1, OP_CR_LOAD, 4'd8, arch_bit(47) | arch_bit(31) | arch_bit(48));
    @(negedge clk);
    check(cr8_eax[1] == 16'd1, "CR8 bit 47 is not cr8_eax[0]");

    // Port 1 wins on a CR load, other CR numbers have no effect
    pattern = 64'h0123_4567_89AB_CDEF;
    @(negedge clk);
    arw0_valid = 1'b1;
    arw0_thread = 1'b1;
    arw0_op = OP_CR_LOAD;
    arw0_reg = 4'd7;
    arw0_data = ~pattern;
    arw1_valid = 1'b1;
    arw1_thread = 1'b1;
    arw1_op = OP_CR_LOAD;
    arw1_reg = 4'd7;
    arw1_data = pattern;
    @(negedge clk);
    idle_exu();
    @(negedge clk);
    check(cr7_asce[1] == expected_asce(pattern), "CR7 load on both ports: port 1 should win");
    other = {16'd0, cr8_eax[1]};
    exu_write(0, 1'b1, OP_CR_LOAD, 4'd3, '1);
    exu_write(0, 1'b1, 2'd3, 4'd8, '1);
    @(negedge clk);
    check(cr8_eax[1] == other[15:0] && cr7_asce[1] == expected_asce(pattern), "CR3 load or reserved op changed a field");

    // Purge pulses
    $display("test: purge from the execution unit");
    for (int kind = 0; kind < 9; kind++) begin
      logic [1:0] op;
      logic [3:0] number;
      bit         purges;
      case (kind)
        0: begin op = OP_PALB; number = 4'd0; purges = 1'b1; end
        1: begin op = OP_CR_LOAD; number = 4'd2; purges = 1'b1; end
        2: begin op = OP_CR_LOAD; number = 4'd5; purges = 1'b1; end
        3: begin op = OP_CR_LOAD; number = 4'd8; purges = 1'b1; end
        4: begin op = OP_CR_LOAD; number = 4'd1; purges = 1'b0; end
        5: begin op = OP_CR_LOAD; number = 4'd7; purges = 1'b0; end
        6: begin op = OP_AR_WRITE; number = 4'd2; purges = 1'b0; end
        7: begin op = 2'd3; number = 4'd2; purges = 1'b0; end
        default: begin op = OP_CR_LOAD; number = 4'd0; purges = 1'b0; end
      endcase
      for (int port = 0; port < 2; port++) begin
        purges_before = purge_cycles;
        @(negedge clk);
        if (port == 0) begin
          arw0_valid = 1'b1;
          arw0_op = op;
          arw0_reg = number;
          arw0_data = '0;
        end else begin
          arw1_valid = 1'b1;
          arw1_op = op;
          arw1_reg = number;
          arw1_data = '0;
        end
        check(!exu_purge, "purge before the accepting edge");
        @(negedge clk);
        idle_exu();
        check(exu_purge == purges, $sformatf("op %0d reg %0d on port %0d: purge %0b in the cycle after", op, number, port, exu_purge));
        @(negedge clk);
        check(!exu_purge, "purge longer than one cycle");
        core_cycles(2);
        check(purge_cycles - purges_before == int'(purges), "purge count");
      end
    end

    // PALB on both ports at one edge counts once
    purges_before = purge_cycles;
    @(negedge clk);
    arw0_valid = 1'b1;
    arw0_op = OP_PALB;
    arw1_valid = 1'b1;
    arw1_op = OP_CR_LOAD;
    arw1_reg = 4'd8;
    @(negedge clk);
    idle_exu();
    core_cycles(3);
    check(purge_cycles - purges_before == 1, "purges on both ports at one edge count once");

    // Event counters
    $display("test: event counters");
    @(negedge clk);
    ev_ualb_hit = 2'b11;
    ev_alb_hit = 1'b1;
    ev_exception = 2'b10;
    ev_walk_start = 1'b1;
    @(negedge clk);
    ev_ualb_hit = 2'b01;
    ev_exception = 2'b11;
    ev_walk_start = 1'b0;
    ev_parity_error = 4'b1000;
    ev_parity_set = 7'h55;
    @(negedge clk);
    ev_ualb_hit = 2'b10;
    ev_alb_hit = 1'b0;
    ev_exception = 2'b00;
    ev_parity_error = 4'b0110;
    ev_parity_set = 7'h12;
    ev_stray_response = 1'b1;
    @(negedge clk);
    ev_ualb_hit = 2'b00;
    ev_parity_error = 4'b0000;
    ev_parity_set = 7'h7F;
    @(negedge clk);
    ev_stray_response = 1'b0;
    model_count[0] = {23'd0, 7'h12, 2'd1};
    model_count[1] += 4;
    model_count[2] += 2;
    model_count[3] += 1;
    model_count[4] += 3;
    model_count[6] += 3;
    model_count[7] += 2;
    check(parity_sticky, "parity error not sticky");
    apb_cycles(4);
    apb_read_expect(6'h08, 32'h0000_0002, 1'b0, 0, "STATUS with a parity error");
    check_counters("after events");

    // APB decode errors
    $display("test: APB errors");
    apb_read_expect(6'h01, '0, 1'b1, 0, "misaligned read");
    apb_read_expect(6'h0E, '0, 1'b1, 0, "misaligned core-register read");
    apb_read_expect(6'h2C, '0, 1'b1, 0, "unmapped 0x2C");
    apb_read_expect(6'h3C, '0, 1'b1, 0, "unmapped 0x3C");
    apb_write_expect(6'h00, 32'h1, 1'b1, "write to ID");
    apb_write_expect(6'h08, 32'h1, 1'b1, "write to STATUS");
    apb_write_expect(6'h10, 32'h1, 1'b1, "write to UALB_HITS");
    apb_write_expect(6'h05, 32'h1, 1'b1, "misaligned write to CTRL");
    purges_before = purge_cycles;
    apb_write_expect(6'h04, 32'h0000_0008, 1'b1, "CTRL write setting bit 3");
    apb_write_expect(6'h04, 32'h8000_0004, 1'b1, "CTRL write setting bit 31");
    apb_read_expect(6'h04, 32'h0000_0003, 1'b0, 0, "CTRL unchanged by failed writes");
    core_cycles(8);
    check(purge_cycles == purges_before, "failed CTRL write purged");

    // CTRL: an enable change and the purge command each purge once
    $display("test: CTRL enables and purge command");
    purges_before = apb_purge_cycles;
    apb_write_expect(6'h04, 32'h0000_0001, 1'b0, "CTRL ALB off");
    apb_cycles(1);
    core_cycles(6);
    check(apb_purge_cycles - purges_before == 1, $sformatf("ALB enable change gave %0d purges", apb_purge_cycles - purges_before));
    check(ualb_enable && !alb_enable, "enables in the core domain after ALB off");
    apb_read_expect(6'h04, 32'h0000_0001, 1'b0, 0, "CTRL after ALB off");

    purges_before = apb_purge_cycles;
    apb_write_expect(6'h04, 32'h0000_0001, 1'b0, "CTRL same value");
    apb_cycles(1);
    core_cycles(6);
    check(apb_purge_cycles == purges_before, "CTRL write without a change purged");

    purges_before = apb_purge_cycles;
    apb_write_expect(6'h04, 32'h0000_0005, 1'b0, "CTRL purge command");
    apb_cycles(1);
    core_cycles(6);
    check(apb_purge_cycles - purges_before == 1, "purge command did not purge exactly once");
    check(longest_purge == 1, "a purge pulse longer than one cycle");
    apb_read_expect(6'h04, 32'h0000_0001, 1'b0, 0, "CTRL PURGE reads zero");

    purges_before = apb_purge_cycles;
    apb_write_expect(6'h04, 32'h0000_0002, 1'b0, "CTRL micro-ALB off, ALB on");
    apb_cycles(1);
    core_cycles(6);
    check(apb_purge_cycles - purges_before >= 1 && apb_purge_cycles - purges_before <= 2, "two enable changes");
    check(!ualb_enable && alb_enable, "enables in the core domain");
    apb_write_expect(6'h04, 32'h0000_0003, 1'b0, "CTRL both on");
    apb_cycles(1);
    core_cycles(6);
    check_counters("after CTRL writes");

    // Core reset in the middle of a snapshot: the access ends with an error
    $display("test: core reset during a snapshot");
    request_before = snapshot_request_toggle;
    fork
      apb_access(1'b0, 6'h10, '0, value, error, waits);
      begin
        wait (snapshot_request_toggle != request_before);
        rst_n = 1'b0;
      end
    join
    check(error, "snapshot across a core reset did not end with pslverr");
    check(waits <= 6, "snapshot across a core reset took too long");
    apb_cycles(4);
    apb_read_expect(6'h08, 32'h0000_0001, 1'b0, 0, "STATUS during the core reset");
    apb_read_expect(6'h18, '0, 1'b1, 0, "counter read during the core reset");
    // An enable change that reaches the core during its reset does not purge
    purges_before = purge_cycles;
    apb_write_expect(6'h04, 32'h0000_0000, 1'b0, "CTRL both off during the core reset");
    apb_cycles(2);
    @(negedge clk);
    rst_n = 1'b1;
    clear_model();

    // Counter reads from the cycle rst_n rises: they may fail until the
    // status synchronizer has seen the release, then read zero
    attempts = 0;
    do begin
      apb_access(1'b0, 6'h10, '0, value, error, waits);
      attempts++;
    end while (error && attempts < 8);
    first_success = attempts;
    check(!error && value == '0 && attempts <= 3, $sformatf("counter read right after the core reset: %0d attempts, 0x%08h", attempts, value));
    check(purge_cycles == purges_before, "purge from an enable change absorbed by the core reset");
    check(!ualb_enable && !alb_enable, "enables after the core reset");
    read_port(0, 1'b0, 4'd5, value);
    read_enable = '0;
    check(value == '0 && cr7_asce[1] == '0 && cr8_eax[1] == '0, "registers not cleared by the core reset");
    check(!parity_sticky, "parity flag not cleared by the core reset");
    apb_cycles(3);

    // First access after the core reset
    apb_read_expect(6'h10, 32'h0, 1'b0, 6, "first counter read after the core reset");
    apb_read_expect(6'h08, 32'h0000_0000, 1'b0, 0, "STATUS after the core reset");
    apb_write_expect(6'h04, 32'h0000_0003, 1'b0, "CTRL both on after the core reset");
    apb_cycles(1);
    core_cycles(6);
    @(negedge clk);
    ev_walk_start = 1'b1;
    core_cycles(5);
    ev_walk_start = 1'b0;
    model_count[3] += 5;
    check_counters("after the core reset");

    // Core reset against a snapshot, swept from 50 ns before the access to
    // 75 ns into it. A read must fail when rst_n was low at any time from
    // the setup phase until 25 ns (the status synchronizer) before pready
    // was seen, must return zero when the reset ended 40 ns before the setup
    // phase, and must return the pre-reset count when rst_n fell after pready.
    for (int delay = -40; delay <= 60; delay++) begin
      @(negedge clk);
      ev_walk_start = 1'b1;
      core_cycles(delay + 41);
      ev_walk_start = 1'b0;
      model_count[3] += 32'(delay + 41);
      apb_cycles(1);
      fork
        begin
          if (delay < 0) begin
            core_cycles(-delay);
          end
          apb_access(1'b0, 6'h18, '0, value, error, waits);
        end
        begin
          if (delay >= 0) begin
            wait (psel);
            core_cycles(delay);
          end
          reset_fall = $time;
          rst_n = 1'b0;
          core_cycles(20);
          rst_n = 1'b1;
          reset_rise = $time;
        end
      join
      if (reset_fall <= ready_time - 25_000 && reset_rise > setup_time) begin
        core_reset_errors++;
        check(error, $sformatf("core reset at %0d cycles: no pslverr", delay));
      end else if (reset_rise < setup_time - 40_000) begin
        check(!error && value == '0, $sformatf("core reset at %0d cycles: read 0x%08h, error %0b", delay, value, error));
      end else if (reset_fall > ready_time) begin
        check(!error && value == model_count[3], $sformatf("core reset at %0d cycles: read 0x%08h, error %0b", delay, value, error));
      end else begin
        check(error || value == model_count[3] || value == '0, $sformatf("core reset at %0d cycles: read 0x%08h", delay, value));
      end
      check(waits <= 6, $sformatf("core reset at %0d cycles: %0d wait states", delay, waits));
      core_cycles(6);
      clear_model();
      apb_cycles(3);
      apb_read_expect(6'h18, 32'h0, 1'b0, 6, $sformatf("first read after core reset at %0d cycles", delay));
    end

    // APB reset in the middle of a snapshot, swept over the phase: the access
    // is abandoned and the first access afterwards completes with good data
    $display("test: APB reset during a snapshot");
    @(negedge clk);
    ev_stray_response = 1'b1;
    core_cycles(9);
    ev_stray_response = 1'b0;
    model_count[7] += 9;
    for (int offset = 0; offset < 40; offset++) begin
      apb_write_expect(6'h04, 32'h0000_0001 | (offset % 3 == 0 ? 32'h4 : 32'h0), 1'b0, "CTRL before the APB reset");
      request_before = snapshot_request_toggle;
      fork
        apb_access(1'b0, 6'h28, '0, value, error, waits);
        begin
          if (offset < 30) begin
            wait (snapshot_request_toggle != request_before);
            core_cycles(offset);
          end else begin
            // Before the request leaves, while the access waits to launch
            wait (psel);
            core_cycles(offset - 30);
          end
          presetn = 1'b0;
        end
      join
      abandoned += int'(!completed);
      if (completed) begin
        check(!error && value == model_count[7], $sformatf("read that ended before APB reset %0d", offset));
      end
      psel = 1'b0;
      penable = 1'b0;
      apb_cycles(2);
      presetn = 1'b1;
      apb_cycles(1);
      apb_read_expect(6'h28, model_count[7], 1'b0, 8, $sformatf("first read after APB reset %0d", offset));
      apb_read_expect(6'h04, 32'h0000_0003, 1'b0, 0, "CTRL after the APB reset");
      apb_read_expect(6'h28, model_count[7], 1'b0, 6, $sformatf("second read after APB reset %0d", offset));
      core_cycles(4);
    end
    check_counters("after APB resets");

    // A deliberately wrong expectation, to see the bench fail
    if (wrong_expectation) begin
      apb_read_expect(6'h00, 32'h4C41_5255, 1'b0, 0, "ID (deliberately wrong expectation)");
    end

    check(longest_purge == 1, "a purge pulse longer than one cycle");
    $display("%0d checks; counter read succeeded at attempt %0d after the core reset; %0d of 101 snapshots had to fail on the core reset, %0d of 40 accesses were abandoned by the APB reset",
             checks, first_success, core_reset_errors, abandoned);
    if (errors == 0) begin
      $display("lart_control_tb: PASS");
      $finish;
    end else begin
      $display("lart_control_tb: FAIL (%0d errors)", errors);
      $fatal(1, "lart_control_tb failed");
    end
  end

  // Write presented at clk edge N after rst_n first rises: the block's
  // assertion must fire for N up to 4 and stay quiet from 5
  int write_edge;

  initial begin
    if ($value$plusargs("write_edge=%d", write_edge)) begin
      @(posedge rst_n);
      repeat (write_edge - 1) @(posedge clk);
      #100;
      arw0_valid = 1'b1;
      @(posedge clk);
      #100;
      arw0_valid = 1'b0;
    end
  end

  initial begin
    #500_000_000;
    $display("lart_control_tb: FAIL (time-out)");
    $fatal(1, "time-out");
  end

endmodule
