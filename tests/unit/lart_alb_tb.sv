// Unit bench of the main ALB and its walks, with a storage model behind the table-fetch port
module lart_alb_tb;
  import lart_pkg::*;
  import lart_sram_fault_pkg::*;

  logic clk = 1'b0;
  always #5 clk = ~clk;

  logic                             reset;
  logic                             purge;
  logic                             alb_enable;
  logic [1:0]                       miss_valid;
  context_t [1:0]                   miss_context;
  logic [ALB_QUEUE_COUNT_BITS-1:0]  alb_queue_free;
  logic [SLOW_QUEUE_COUNT_BITS-1:0] slow_free;
  logic [1:0]                       slow_valid;
  result_t [1:0]                    slow_result;
  logic                             ualb_fill_valid;
  alb_key_t                         ualb_fill_key;
  alb_data_t                        ualb_fill_data;
  ald_t [1:0][1:0]                  held_ald;
  logic                             tf_req_valid;
  logic                             tf_req_ready;
  logic [26:0]                      tf_req_addr;
  logic [1:0]                       tf_req_id;
  logic                             tf_rsp_valid;
  logic [1:0]                       tf_rsp_id;
  logic [127:0]                     tf_rsp_data;
  logic                             tf_rsp_err;
  logic                             event_alb_hit;
  logic                             event_walk_start;
  logic [3:0]                       event_parity_error;
  logic [6:0]                       event_parity_set;
  logic                             event_stray_response;

  lart_alb dut (
    .clk                  (clk),
    .reset                (reset),
    .scan_en              (1'b0),
    .purge                (purge),
    .alb_enable           (alb_enable),
    .miss_valid           (miss_valid),
    .miss_context         (miss_context),
    .alb_queue_free       (alb_queue_free),
    .slow_free            (slow_free),
    .slow_valid           (slow_valid),
    .slow_result          (slow_result),
    .ualb_fill_valid      (ualb_fill_valid),
    .ualb_fill_key        (ualb_fill_key),
    .ualb_fill_data       (ualb_fill_data),
    .held_ald             (held_ald),
    .tf_req_valid         (tf_req_valid),
    .tf_req_ready         (tf_req_ready),
    .tf_req_addr          (tf_req_addr),
    .tf_req_id            (tf_req_id),
    .tf_rsp_valid         (tf_rsp_valid),
    .tf_rsp_id            (tf_rsp_id),
    .tf_rsp_data          (tf_rsp_data),
    .tf_rsp_err           (tf_rsp_err),
    .event_alb_hit        (event_alb_hit),
    .event_walk_start     (event_walk_start),
    .event_parity_error   (event_parity_error),
    .event_parity_set     (event_parity_set),
    .event_stray_response (event_stray_response)
  );

  int errors = 0;
  int cycle = 0;

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      $display("ERROR at cycle %0d: %s", cycle, message);
    end
  endtask

  // Storage model
  logic [127:0] memory [logic [26:0]];
  bit           bad_address [logic [26:0]];

  typedef struct {
    logic [1:0]  id;
    logic [26:0] address;
    int          due;
  } pending_t;

  pending_t    pending [$];
  logic [26:0] fetch_log [$];
  bit          hold_responses = 1'b0;
  bit          shuffle_responses = 1'b0;
  int          response_latency = 2;
  bit          random_latency = 1'b0;
  bit          ready_random = 1'b0;
  bit          stray_request = 1'b0;
  logic [1:0]  stray_id;

  function automatic logic [127:0] read_quadword(logic [26:0] address);
    if (memory.exists(address)) begin
      return memory[address];
    end
    return '0;
  endfunction

  always @(negedge clk) begin
    tf_rsp_valid <= 1'b0;
    tf_rsp_err <= 1'b0;
    tf_req_ready <= ready_random ? 1'($urandom_range(0, 1)) : 1'b1;
    if (stray_request) begin
      stray_request <= 1'b0;
      tf_rsp_valid <= 1'b1;
      tf_rsp_id <= stray_id;
      tf_rsp_data <= '1;
      tf_rsp_err <= 1'b0;
    end else if (!hold_responses && pending.size() > 0) begin
      int pick;
      pick = -1;
      for (int k = 0; k < pending.size(); k++) begin
        if (pending[k].due <= cycle && (pick < 0 || (shuffle_responses && $urandom_range(0, 1) == 1))) begin
          pick = k;
        end
      end
      if (pick >= 0) begin
        tf_rsp_valid <= 1'b1;
        tf_rsp_id <= pending[pick].id;
        tf_rsp_data <= read_quadword(pending[pick].address);
        tf_rsp_err <= bad_address.exists(pending[pick].address);
        pending.delete(pick);
      end
    end
  end

  // Slow-queue stand-in: every slow result enters, drain_rate leave each cycle
  int slow_occupancy = 0;
  int drain_rate = 2;
  int slow_peak = 0;

  // Monitors
  result_t     results [int];
  int          result_cycle [int];
  int          result_port [int];
  int          walk_starts = 0;
  int          alb_hits = 0;
  int          strays = 0;
  int          parity_events = 0;
  logic [3:0]  parity_way;
  logic [6:0]  parity_set;
  int          ualb_fills = 0;
  alb_key_t    last_ualb_key;
  alb_data_t   last_ualb_data;
  logic        previous_request_valid = 1'b0;
  logic [26:0] previous_request_addr;
  logic [1:0]  previous_request_id;
  bit          outstanding [4];

  always @(posedge clk) begin
    cycle++;
    if (reset) begin
      slow_occupancy = 0;
      slow_free <= SLOW_QUEUE_COUNT_BITS'(SLOW_QUEUE_DEPTH);
      previous_request_valid = 1'b0;
    end else begin
      for (int port = 0; port < 2; port++) begin
        if (slow_valid[port]) begin
          int tag;
          tag = int'(slow_result[port].tag);
          check(!results.exists(tag), $sformatf("second result for tag %0d", tag));
          results[tag] = slow_result[port];
          result_cycle[tag] = cycle;
          result_port[tag] = port;
          slow_occupancy++;
        end
      end
      check(slow_occupancy <= SLOW_QUEUE_DEPTH, "slow queue overflow");
      if (slow_occupancy > slow_peak) begin
        slow_peak = slow_occupancy;
      end
      slow_occupancy = slow_occupancy > drain_rate ? slow_occupancy - drain_rate : 0;
      slow_free <= SLOW_QUEUE_COUNT_BITS'(SLOW_QUEUE_DEPTH - slow_occupancy);

      if (event_walk_start) walk_starts++;
      if (event_alb_hit) alb_hits++;
      if (event_stray_response) strays++;
      if (|event_parity_error) begin
        parity_events++;
        parity_way = event_parity_error;
        parity_set = event_parity_set;
      end
      if (ualb_fill_valid) begin
        ualb_fills++;
        last_ualb_key = ualb_fill_key;
        last_ualb_data = ualb_fill_data;
      end

      if (previous_request_valid) begin
        check(tf_req_valid && tf_req_addr == previous_request_addr && tf_req_id == previous_request_id,
              "fetch request changed before it was accepted");
      end
      if (tf_req_valid && tf_req_ready) begin
        check(!outstanding[tf_req_id], $sformatf("fetch id %0d reused while outstanding", tf_req_id));
        outstanding[tf_req_id] = 1'b1;
        pending.push_back('{tf_req_id, tf_req_addr,
                            cycle + (random_latency ? $urandom_range(1, 6) : response_latency) - 1});
        fetch_log.push_back(tf_req_addr);
      end
      if (tf_rsp_valid) begin
        outstanding[tf_rsp_id] = 1'b0;
      end
      previous_request_valid = tf_req_valid && !tf_req_ready;
      previous_request_addr = tf_req_addr;
      previous_request_id = tf_req_id;
    end
  end

  // Tables in storage
  typedef struct {
    bit          thread;
    bit          primary_list;
    logic [15:0] alen;
    logic [7:0]  alesn;
    logic [24:0] table_origin;
    logic [23:0] alo;
    logic [6:0]  all;
    bit          ale_invalid;
    bit          fetch_only;
    bit          is_private;
    logic [7:0]  ale_alesn;
    logic [15:0] aleax;
    logic [24:0] asteo;
    logic [31:0] ale_astesn;
    bit          aste_invalid;
    logic [28:0] ato;
    logic [11:0] atl;
    logic [63:0] asce;
    logic [31:0] aste_astesn;
    logic [15:0] eax;
    bit          authority;
  } walk_case_t;

  function automatic walk_case_t good_case(int n);
    walk_case_t c;
    c.thread = 1'(n);
    c.primary_list = 1'(n >> 1);
    c.alen = 16'(16 + 3 * n);
    c.alesn = 8'(n + 1);
    c.table_origin = 25'(25'h0100000 + n * 64);
    c.alo = 24'(24'h010000 + n * 256);
    c.all = 7'd15;
    c.ale_invalid = 1'b0;
    c.fetch_only = 1'(n);
    c.is_private = 1'b0;
    c.ale_alesn = c.alesn;
    c.eax = 16'(16'h0020 + n);
    c.aleax = c.eax;
    c.asteo = 25'(25'h0200000 + n * 4);
    c.ale_astesn = 32'hA5000000 + 32'(n);
    c.aste_invalid = 1'b0;
    c.ato = 29'(29'h00400000 + n * 4096);
    c.atl = 12'h010;
    c.asce = {32'(n + 1) * 32'h9E37_79B9, 32'hC0FF_EE00 ^ 32'(n * 977)} & ~64'h0000_0000_0000_0C10;
    c.aste_astesn = c.ale_astesn;
    c.authority = 1'b1;
    return c;
  endfunction

  function automatic logic [26:0] ald_address(walk_case_t c);
    return {c.table_origin, 2'b01};
  endfunction

  function automatic logic [26:0] ale_address(walk_case_t c);
    return {c.alo, 3'b000} + 27'(c.alen);
  endfunction

  function automatic logic [30:0] authority_byte(walk_case_t c);
    return {c.ato, 2'b00} + 31'(c.eax >> 2);
  endfunction

  function automatic logic [60:0] expected_asce(walk_case_t c);
    return {c.asce[63:12], c.asce[9:5], c.asce[3:0]};
  endfunction

  task automatic build_tables(walk_case_t c);
    logic [30:0]  byte_address;
    logic [127:0] quadword;
    int           bit_index;
    memory[ald_address(c)] = {1'b0, c.alo, c.all, 96'b0};
    memory[ale_address(c)] = {c.ale_invalid, 5'b0, c.fetch_only, c.is_private, c.ale_alesn, c.aleax,
                              32'b0, 1'b0, c.asteo, 6'b0, c.ale_astesn};
    memory[{c.asteo, 2'b00}] = {c.aste_invalid, c.ato, 2'b00, 16'b0, c.atl, 4'b0, c.asce};
    memory[{c.asteo, 2'b01}] = {32'b0, c.aste_astesn, 64'b0};
    byte_address = authority_byte(c);
    quadword = read_quadword(byte_address[30:4]);
    bit_index = 127 - 8 * int'(byte_address[3:0]) - (2 * int'(c.eax[1:0]) + 1);
    quadword[bit_index] = c.authority;
    memory[byte_address[30:4]] = quadword;
  endtask

  function automatic context_t context_of(walk_case_t c, int tag, bit ald_held);
    context_t x;
    x.thread = c.thread;
    x.tag = 8'(tag);
    x.purged = 1'b0;
    x.primary_list = c.primary_list;
    x.alen = c.alen;
    x.alesn = c.alesn;
    x.ald.valid = ald_held;
    x.ald.origin = ald_held ? c.alo : 24'hDEAD00;
    x.ald.length = ald_held ? c.all : 7'h5A;
    x.table_origin = c.table_origin;
    x.eax = c.eax;
    return x;
  endfunction

  // Stimulus helpers
  int presented_cycle;

  task automatic present(context_t first, bit two = 1'b0, context_t second = '0);
    @(negedge clk);
    while (int'(alb_queue_free) < (two ? 2 : 1)) @(negedge clk);
    miss_valid = {two, 1'b1};
    miss_context[0] = first;
    miss_context[1] = second;
    presented_cycle = cycle;
    @(negedge clk);
    miss_valid = 2'b00;
  endtask

  task automatic wait_result(int tag, int limit = 400);
    int waited;
    waited = 0;
    while (!results.exists(tag) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    check(results.exists(tag), $sformatf("no result for tag %0d", tag));
  endtask

  task automatic settle(int cycles = 20);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic expect_success(int tag, walk_case_t c);
    wait_result(tag);
    if (results.exists(tag)) begin
      check(!results[tag].exception, $sformatf("tag %0d: unexpected exception, PIC %0d", tag, results[tag].pic));
      check(results[tag].asce == expected_asce(c), $sformatf("tag %0d: ASCE %h, expected %h", tag,
                                                             results[tag].asce, expected_asce(c)));
      check(results[tag].fetch_only == c.fetch_only, $sformatf("tag %0d: fetch-only bit", tag));
      check(results[tag].thread == c.thread, $sformatf("tag %0d: thread", tag));
    end
  endtask

  task automatic expect_exception(int tag, logic [2:0] pic);
    wait_result(tag);
    if (results.exists(tag)) begin
      check(results[tag].exception && results[tag].pic == pic,
            $sformatf("tag %0d: exception %0d PIC %0d, expected PIC %0d", tag, results[tag].exception,
                      results[tag].pic, pic));
      check(results[tag].asce == '0 && !results[tag].fetch_only, $sformatf("tag %0d: payload not zero", tag));
    end
  endtask

  task automatic expect_fetches(logic [26:0] expected [$], string what);
    check(fetch_log.size() == expected.size(), $sformatf("%s: %0d fetches, expected %0d", what,
                                                         fetch_log.size(), expected.size()));
    for (int k = 0; k < expected.size() && k < fetch_log.size(); k++) begin
      check(fetch_log[k] == expected[k], $sformatf("%s: fetch %0d at %h, expected %h", what, k,
                                                   fetch_log[k], expected[k]));
    end
  endtask

  // Ways of the key's set that are valid and hold the key
  function automatic int ways_holding(walk_case_t c);
    logic [6:0] set;
    alb_key_t   key;
    int         count;
    set = c.alen[6:0] ^ {c.thread, c.primary_list, 5'b0};
    key = '{thread: c.thread, primary_list: c.primary_list, alen: c.alen, alesn: c.alesn, list_origin: c.alo};
    count = 0;
    if (dut.valid_bits[set][0] && dut.g_way[0].u_tag.u_macro.memory[set][49:0] == key) count++;
    if (dut.valid_bits[set][1] && dut.g_way[1].u_tag.u_macro.memory[set][49:0] == key) count++;
    if (dut.valid_bits[set][2] && dut.g_way[2].u_tag.u_macro.memory[set][49:0] == key) count++;
    if (dut.valid_bits[set][3] && dut.g_way[3].u_tag.u_macro.memory[set][49:0] == key) count++;
    return count;
  endfunction

  // Lowest valid way of the key's set that holds the key, or -1
  function automatic int way_holding(walk_case_t c);
    logic [6:0] set;
    alb_key_t   key;
    set = c.alen[6:0] ^ {c.thread, c.primary_list, 5'b0};
    key = '{thread: c.thread, primary_list: c.primary_list, alen: c.alen, alesn: c.alesn, list_origin: c.alo};
    if (dut.valid_bits[set][0] && dut.g_way[0].u_tag.u_macro.memory[set][49:0] == key) return 0;
    if (dut.valid_bits[set][1] && dut.g_way[1].u_tag.u_macro.memory[set][49:0] == key) return 1;
    if (dut.valid_bits[set][2] && dut.g_way[2].u_tag.u_macro.memory[set][49:0] == key) return 2;
    if (dut.valid_bits[set][3] && dut.g_way[3].u_tag.u_macro.memory[set][49:0] == key) return 3;
    return -1;
  endfunction

  // Tree-PLRU model of one set: ways 0 and 1 form one half, ways 2 and 3 the other
  typedef struct packed {
    logic       victim_half;
    logic [1:0] victim_in_half;
  } plru_model_t;

  // A hit or fill of a way points the tree away from it, at the root and within its half
  function automatic plru_model_t plru_model_touch(plru_model_t state, logic [1:0] way);
    plru_model_t touched;
    touched = state;
    touched.victim_half = ~way[1];
    touched.victim_in_half[way[1]] = ~way[0];
    return touched;
  endfunction

  function automatic logic [1:0] plru_model_victim(plru_model_t state);
    return {state.victim_half, state.victim_in_half[state.victim_half]};
  endfunction

  // One walk end to end: result, fetches and installs
  task automatic walk_and_check(walk_case_t c, int tag, bit ald_held, logic [26:0] expected [$],
                                bit succeeds, logic [2:0] pic, string what);
    int starts;
    int fills;
    starts = walk_starts;
    fills = ualb_fills;
    fetch_log.delete();
    present(context_of(c, tag, ald_held));
    if (succeeds) begin
      expect_success(tag, c);
    end else begin
      expect_exception(tag, pic);
    end
    settle(12);
    check(walk_starts == starts + 1, $sformatf("%s: %0d walks started", what, walk_starts - starts));
    check(ualb_fills == fills + (succeeds ? 1 : 0), $sformatf("%s: %0d micro-ALB installs", what, ualb_fills - fills));
    expect_fetches(expected, what);
  endtask

  // One request of a stored key: a main-ALB hit, no walk and no fetch
  task automatic hit_and_check(walk_case_t c, int tag, string what);
    int starts;
    int hits;
    starts = walk_starts;
    hits = alb_hits;
    fetch_log.delete();
    present(context_of(c, tag, 1'b1));
    expect_success(tag, c);
    settle(12);
    check(walk_starts == starts && fetch_log.size() == 0,
          $sformatf("%s walked again instead of a main-ALB hit (%0d fetches)", what, fetch_log.size()));
    check(walk_starts != starts || alb_hits == hits + 1, $sformatf("%s: no main-ALB hit", what));
  endtask

  // Random traffic: each thread and list has one access list, and each key a fixed outcome
  localparam int KEYS = 16;

  walk_case_t  key_case [KEYS];
  bit          key_fails [KEYS];
  logic [2:0]  key_pic [KEYS];
  logic [60:0] key_asce [KEYS][$];
  int          in_flight [int];
  int          in_flight_generation [int];

  function automatic walk_case_t random_key(int k);
    walk_case_t c;
    int         list;
    int         kind;
    list = k % 4;
    c = good_case(100 + k);
    c.thread = 1'(list);
    c.primary_list = 1'(list >> 1);
    c.table_origin = 25'(25'h0180000 + 64 * list);
    c.alo = 24'(24'h020000 + 24'h001000 * list);
    c.all = 7'd15;
    c.alen = 16'(4 * (k / 4) + list);
    c.alesn = 8'($urandom_range(0, 255));
    c.ale_alesn = c.alesn;
    c.asteo = 25'(25'h0300000 + 4 * k);
    c.ato = 29'(29'h00800000 + 4096 * k);
    c.eax = 16'(16'h0040 + 16'h0011 * int'(c.thread));
    c.aleax = c.eax;
    c.atl = 12'h020;
    kind = $urandom_range(0, 20);
    key_fails[k] = 1'b1;
    case (kind)
      0: begin c.ale_invalid = 1'b1; key_pic[k] = PIC_ALEN_TRANSLATION; end
      1: begin c.ale_alesn = c.alesn + 8'd1; key_pic[k] = PIC_ALE_SEQUENCE; end
      2: begin c.aste_invalid = 1'b1; key_pic[k] = PIC_ASTE_VALIDITY; end
      3: begin c.aste_astesn = ~c.ale_astesn; key_pic[k] = PIC_ASTE_SEQUENCE; end
      4: begin c.is_private = 1'b1; c.aleax = 16'h7777; c.authority = 1'b0; key_pic[k] = PIC_EXTENDED_AUTHORITY; end
      5: begin c.is_private = 1'b1; c.aleax = 16'h7777; c.atl = 12'h001; key_pic[k] = PIC_EXTENDED_AUTHORITY; end
      6: begin c.alen = 16'(200 + k); key_pic[k] = PIC_ALEN_TRANSLATION; end
      7, 8: begin c.is_private = 1'b1; c.aleax = 16'h7777; key_fails[k] = 1'b0; key_pic[k] = PIC_NONE; end
      default: begin key_fails[k] = 1'b0; key_pic[k] = PIC_NONE; end
    endcase
    return c;
  endfunction

  function automatic logic [25:0] stored_key_index(logic [63:0] word);
    return word[49:24];
  endfunction

  task automatic check_results();
    int tags [$];
    foreach (results[tag]) begin
      if (in_flight.exists(tag)) begin
        tags.push_back(tag);
      end
    end
    foreach (tags[n]) begin
      int         k;
      walk_case_t c;
      k = in_flight[tags[n]];
      c = key_case[k];
      if (key_fails[k]) begin
        check(results[tags[n]].exception && results[tags[n]].pic == key_pic[k],
              $sformatf("random key %0d tag %0d: PIC %0d, expected %0d", k, tags[n], results[tags[n]].pic, key_pic[k]));
      end else begin
        // Tables change only with a purge, and a request accepted after it must see the new ones
        bit known;
        known = 1'b0;
        for (int g = in_flight_generation[tags[n]]; g < key_asce[k].size(); g++) begin
          if (results[tags[n]].asce == key_asce[k][g]) begin
            known = 1'b1;
          end
        end
        check(!results[tags[n]].exception && known && results[tags[n]].fetch_only == c.fetch_only,
              $sformatf("random key %0d tag %0d: wrong or stale result", k, tags[n]));
      end
      results.delete(tags[n]);
      in_flight.delete(tags[n]);
      in_flight_generation.delete(tags[n]);
    end
  endtask

  task automatic random_traffic(int cycles);
    int next_tag;
    int presented;
    int purges;
    int walks_before;
    int hits_before;

    for (int list = 0; list < 4; list++) begin
      memory[{25'(25'h0180000 + 64 * list), 2'b01}] = {1'b0, 24'(24'h020000 + 24'h001000 * list), 7'd15, 96'b0};
    end
    for (int k = 0; k < KEYS; k++) begin
      key_case[k] = random_key(k);
      build_tables(key_case[k]);
      key_asce[k].delete();
      key_asce[k].push_back(expected_asce(key_case[k]));
    end
    results.delete();
    next_tag = 0;
    presented = 0;
    purges = 0;
    walks_before = walk_starts;
    hits_before = alb_hits;
    random_latency = 1'b1;
    shuffle_responses = 1'b1;
    ready_random = 1'b1;

    for (int t = 0; t < cycles; t++) begin
      int wanted;
      @(negedge clk);
      check_results();
      miss_valid = 2'b00;
      purge = 1'b0;
      if ($urandom_range(0, 399) == 0) begin
        purge = 1'b1;
        purges++;
        if (!alb_enable || $urandom_range(0, 7) == 0) begin
          alb_enable = ~alb_enable;
        end
        for (int k = 0; k < KEYS; k++) begin
          if ($urandom_range(0, 2) == 0) begin
            key_case[k].asce = {$urandom(), $urandom()} & ~64'h0000_0000_0000_0C10;
            build_tables(key_case[k]);
            key_asce[k].push_back(expected_asce(key_case[k]));
          end
        end
      end
      if (t % 64 == 0) begin
        drain_rate = $urandom_range(0, 2);
      end
      wanted = $urandom_range(0, 3) == 0 ? 2 : $urandom_range(0, 1);
      if (t > cycles - 300) begin
        wanted = 0;
        alb_enable = 1'b1;
        drain_rate = 2;
      end
      for (int lane = 0; lane < wanted && lane < int'(alb_queue_free); lane++) begin
        int         k;
        walk_case_t c;
        while (in_flight.exists(next_tag) || results.exists(next_tag)) next_tag = (next_tag + 1) % 256;
        k = $urandom_range(0, KEYS - 1);
        c = key_case[k];
        miss_valid[lane] = 1'b1;
        miss_context[lane] = context_of(c, next_tag, 1'b0);
        miss_context[lane].ald = held_ald[c.thread][c.primary_list];
        in_flight[next_tag] = k;
        in_flight_generation[next_tag] = key_asce[k].size() - 1;
        next_tag = (next_tag + 1) % 256;
        presented++;
      end
    end
    @(negedge clk);
    miss_valid = 2'b00;
    purge = 1'b0;
    settle(100);
    check_results();
    check(in_flight.size() == 0, $sformatf("random traffic: %0d requests without a result", in_flight.size()));

    // No key twice in one set
    for (int set = 0; set < 128; set++) begin
      for (int a = 0; a < 4; a++) begin
        for (int b = a + 1; b < 4; b++) begin
          logic [63:0] word_a;
          logic [63:0] word_b;
          case (a)
            0: word_a = dut.g_way[0].u_tag.u_macro.memory[set];
            1: word_a = dut.g_way[1].u_tag.u_macro.memory[set];
            default: word_a = dut.g_way[2].u_tag.u_macro.memory[set];
          endcase
          case (b)
            1: word_b = dut.g_way[1].u_tag.u_macro.memory[set];
            2: word_b = dut.g_way[2].u_tag.u_macro.memory[set];
            default: word_b = dut.g_way[3].u_tag.u_macro.memory[set];
          endcase
          check(!(dut.valid_bits[set][a] && dut.valid_bits[set][b] && word_a[49:0] == word_b[49:0]),
                $sformatf("set %0d holds one key in ways %0d and %0d", set, a, b));
        end
      end
    end
    $display("random traffic: %0d requests, %0d purges, %0d walks, %0d main-ALB hits, slow-queue peak %0d",
             presented, purges, walk_starts - walks_before, alb_hits - hits_before, slow_peak);
    random_latency = 1'b0;
    shuffle_responses = 1'b0;
    ready_random = 1'b0;
  endtask

  initial begin
    walk_case_t   c;
    walk_case_t   d;
    walk_case_t   cases [6];
    walk_case_t   set_keys [4];
    string        key_names [4];
    walk_case_t   plru_keys [5];
    string        plru_names [5];
    int           plru_ways [4];
    int           hit_order [3];
    plru_model_t  plru_state;
    logic [1:0]   victim_way;
    int           victim;
    logic [26:0]  expected [$];
    int           starts;
    int           hits;
    int           fills;

    reset = 1'b1;
    purge = 1'b0;
    alb_enable = 1'b1;
    miss_valid = 2'b00;
    miss_context = '0;
    tf_rsp_valid = 1'b0;
    tf_rsp_id = '0;
    tf_rsp_data = '0;
    tf_rsp_err = 1'b0;
    tf_req_ready = 1'b1;
    slow_free = SLOW_QUEUE_COUNT_BITS'(SLOW_QUEUE_DEPTH);
    repeat (4) @(negedge clk);
    reset = 1'b0;
    repeat (2) @(negedge clk);
    check(alb_queue_free == ALB_QUEUE_COUNT_BITS'(ALB_QUEUE_DEPTH), "queue not empty after reset");
    check(!tf_req_valid && slow_valid == 2'b00, "outputs active after reset");

    // 1. A walk that fetches its ALD and succeeds, then a main-ALB hit of the same key
    c = good_case(0);
    build_tables(c);
    expected = '{ald_address(c), ale_address(c), {c.asteo, 2'b00}, {c.asteo, 2'b01}};
    walk_and_check(c, 1, 1'b0, expected, 1'b1, PIC_NONE, "first walk");
    $display("walk of four fetches, L1 answering at the second edge: result %0d cycles after stage S",
             result_cycle[1] - presented_cycle);
    check(result_port[1] == 1, "walk result not on the walk port");
    check(held_ald[c.thread][c.primary_list].valid && held_ald[c.thread][c.primary_list].origin == c.alo
          && held_ald[c.thread][c.primary_list].length == c.all, "held ALD not installed");
    check(last_ualb_key.list_origin == c.alo && last_ualb_key.alen == c.alen
          && last_ualb_data.asce == expected_asce(c), "micro-ALB install from the walk");
    check(ways_holding(c) == 1, "main ALB does not hold the walked key once");
    fetch_log.delete();
    hits = alb_hits;
    present(context_of(c, 2, 1'b1));
    expect_success(2, c);
    check(result_port[2] == 0 && result_cycle[2] == presented_cycle + 4,
          $sformatf("main-ALB hit at cycle %0d, presented at %0d", result_cycle[2], presented_cycle));
    check(alb_hits == hits + 1 && fetch_log.size() == 0, "hit made a fetch or no hit event");
    check(last_ualb_key.alen == c.alen, "micro-ALB install from the main-ALB hit");

    // Without a held ALD the key has no list origin and cannot hit
    expected = '{ald_address(c), ale_address(c), {c.asteo, 2'b00}, {c.asteo, 2'b01}};
    walk_and_check(c, 3, 1'b0, expected, 1'b1, PIC_NONE, "walk without held ALD");
    check(ways_holding(c) == 1, "refill of a held key made a second way (DR6)");

    // 2. Each exception, in the order of the checks
    c = good_case(1);
    build_tables(c);
    bad_address[ald_address(c)] = 1'b1;
    walk_and_check(c, 10, 1'b0, '{ald_address(c)}, 1'b0, PIC_ADDRESSING, "ALD fetch error");
    bad_address.delete(ald_address(c));
    check(!held_ald[c.thread][c.primary_list].valid, "held ALD written by a failed walk");

    c = good_case(2);
    c.alen = 16'd200;
    c.all = 7'd24;
    build_tables(c);
    walk_and_check(c, 11, 1'b0, '{ald_address(c)}, 1'b0, PIC_ALEN_TRANSLATION, "ALEN beyond the list");
    check(!held_ald[c.thread][c.primary_list].valid, "held ALD written by a walk that ended in 0029");

    c = good_case(3);
    c.ale_invalid = 1'b1;
    build_tables(c);
    walk_and_check(c, 12, 1'b0, '{ald_address(c), ale_address(c)}, 1'b0, PIC_ALEN_TRANSLATION, "invalid ALE");

    c = good_case(4);
    c.ale_alesn = 8'h77;
    build_tables(c);
    walk_and_check(c, 13, 1'b0, '{ald_address(c), ale_address(c)}, 1'b0, PIC_ALE_SEQUENCE, "ALESN mismatch");

    c = good_case(5);
    c.aste_invalid = 1'b1;
    build_tables(c);
    walk_and_check(c, 14, 1'b0, '{ald_address(c), ale_address(c), {c.asteo, 2'b00}}, 1'b0, PIC_ASTE_VALIDITY,
                   "invalid ASTE");

    c = good_case(6);
    c.aste_astesn = 32'h1234_5678;
    build_tables(c);
    walk_and_check(c, 15, 1'b0, '{ald_address(c), ale_address(c), {c.asteo, 2'b00}, {c.asteo, 2'b01}}, 1'b0,
                   PIC_ASTE_SEQUENCE, "ASTESN mismatch");

    c = good_case(7);
    c.is_private = 1'b1;
    c.aleax = 16'h0001;
    c.eax = 16'h0135;
    c.atl = 12'h012;
    build_tables(c);
    walk_and_check(c, 16, 1'b0, '{ald_address(c), ale_address(c), {c.asteo, 2'b00}, {c.asteo, 2'b01}}, 1'b0,
                   PIC_EXTENDED_AUTHORITY, "EAX beyond the authority table");

    c = good_case(8);
    c.is_private = 1'b1;
    c.aleax = 16'h0001;
    c.eax = 16'h0136;
    c.authority = 1'b0;
    c.atl = 12'h013;
    build_tables(c);
    walk_and_check(c, 17, 1'b0, '{ald_address(c), ale_address(c), {c.asteo, 2'b00}, {c.asteo, 2'b01},
                   authority_byte(c)[30:4]}, 1'b0, PIC_EXTENDED_AUTHORITY, "secondary-authority bit zero");

    c = good_case(9);
    c.is_private = 1'b1;
    c.aleax = 16'h0001;
    c.eax = 16'h0137;
    c.atl = 12'h013;
    build_tables(c);
    bad_address[authority_byte(c)[30:4]] = 1'b1;
    walk_and_check(c, 18, 1'b0, '{ald_address(c), ale_address(c), {c.asteo, 2'b00}, {c.asteo, 2'b01},
                   authority_byte(c)[30:4]}, 1'b0, PIC_ADDRESSING, "authority-table fetch error");
    bad_address.delete(authority_byte(c)[30:4]);

    // Authorized through the table, then a private hit needs the same EAX
    c = good_case(10);
    c.is_private = 1'b1;
    c.aleax = 16'h0001;
    c.eax = 16'h0139;
    c.atl = 12'h013;
    build_tables(c);
    walk_and_check(c, 19, 1'b0, '{ald_address(c), ale_address(c), {c.asteo, 2'b00}, {c.asteo, 2'b01},
                   authority_byte(c)[30:4]}, 1'b1, PIC_NONE, "authorized private ALE");
    hits = alb_hits;
    present(context_of(c, 20, 1'b1));
    expect_success(20, c);
    check(alb_hits == hits + 1, "private entry did not hit under its own EAX");
    d = c;
    d.eax = 16'h0002;
    d.authority = 1'b1;
    build_tables(d);
    starts = walk_starts;
    present(context_of(d, 21, 1'b1));
    expect_success(21, d);
    check(walk_starts == starts + 1, "private entry hit under another EAX");

    // DR1: held ALD, ALEN beyond its length, no fetch at all
    c = good_case(0);
    c.alen = 16'd300;
    walk_and_check(c, 22, 1'b1, '{}, 1'b0, PIC_ALEN_TRANSLATION, "ALEN beyond the held length");

    // DR9: a list of 1,024 entries, ALEN 600
    c = good_case(11);
    c.all = 7'd127;
    c.alen = 16'd600;
    build_tables(c);
    walk_and_check(c, 23, 1'b0, '{ald_address(c), ale_address(c), {c.asteo, 2'b00}, {c.asteo, 2'b01}}, 1'b1,
                   PIC_NONE, "long list");
    check(ale_address(c) == 27'(c.alo) * 8 + 27'd600, "ALE address of the long list");

    // 3. Purge while the ALD fetch is out (DR2, DR3): the result returns, nothing is installed
    c = good_case(12);
    c.thread = 1'b1;
    build_tables(c);
    check(!held_ald[c.thread][c.primary_list].valid, "held ALD valid before the purge test");
    fills = ualb_fills;
    hold_responses = 1'b1;
    present(context_of(c, 30, 1'b0));
    while (pending.size() == 0) @(negedge clk);
    purge = 1'b1;
    @(negedge clk);
    purge = 1'b0;
    hold_responses = 1'b0;
    expect_success(30, c);
    settle(12);
    check(!held_ald[c.thread][c.primary_list].valid, "purged walk wrote the held ALD");
    check(ualb_fills == fills, "purged walk installed in the micro-ALB");
    check(ways_holding(c) == 0, "purged walk installed in the main ALB");
    starts = walk_starts;
    present(context_of(c, 31, 1'b1));
    expect_success(31, c);
    check(walk_starts == starts + 1, "younger request after the purge hit a purged install");

    // Purge in the cycle of the main-ALB fill's valid-bit write
    c = good_case(13);
    build_tables(c);
    present(context_of(c, 32, 1'b0));
    while (dut.fill_state != 3'd4) @(negedge clk);
    purge = 1'b1;
    @(negedge clk);
    purge = 1'b0;
    expect_success(32, c);
    settle(8);
    check(ways_holding(c) == 0, "fill survived a purge in its write cycle");
    check(!held_ald[c.thread][c.primary_list].valid, "held ALD survived the purge");

    // 4. Two misses for one key share one walk (DR6), on both lanes at once and two cycles apart
    c = good_case(14);
    build_tables(c);
    starts = walk_starts;
    present(context_of(c, 40, 1'b0), 1'b1, context_of(c, 41, 1'b0));
    expect_success(40, c);
    expect_success(41, c);
    settle(12);
    check(walk_starts == starts + 1, $sformatf("same key on both lanes started %0d walks", walk_starts - starts));
    check(ways_holding(c) == 1, "shared walk left the key in more than one way");

    c = good_case(15);
    build_tables(c);
    starts = walk_starts;
    present(context_of(c, 42, 1'b0));
    @(negedge clk);
    present(context_of(c, 43, 1'b0));
    expect_success(42, c);
    expect_success(43, c);
    settle(12);
    check(walk_starts == starts + 1, $sformatf("staggered misses started %0d walks", walk_starts - starts));
    check(ways_holding(c) == 1, "staggered misses left the key in more than one way");

    // 5. Stray response for an idle slot (DR8)
    starts = walk_starts;
    stray_id = 2'd2;
    stray_request = 1'b1;
    settle(6);
    check(strays == 1, $sformatf("%0d stray responses counted", strays));
    check(walk_starts == starts, "stray response started something");

    // 6. Four walks in flight, a fifth waits for a slot; responses return out of order
    starts = walk_starts;
    hold_responses = 1'b1;
    for (int n = 0; n < 5; n++) begin
      cases[n] = good_case(20 + n);
      build_tables(cases[n]);
    end
    for (int n = 0; n < 5; n++) begin
      present(context_of(cases[n], 50 + n, 1'b0));
    end
    settle(12);
    check(pending.size() == 4, $sformatf("%0d fetches outstanding, expected 4", pending.size()));
    check(walk_starts == starts + 4, $sformatf("%0d walks started, expected 4", walk_starts - starts));
    shuffle_responses = 1'b1;
    response_latency = 5;
    hold_responses = 1'b0;
    for (int n = 0; n < 5; n++) begin
      expect_success(50 + n, cases[n]);
    end
    check(walk_starts == starts + 5, "fifth walk did not start");
    shuffle_responses = 1'b0;
    response_latency = 2;

    // 7. Parity error in a stored way: reported, invalidated, walked again
    c = good_case(26);
    build_tables(c);
    flip_address = c.alen[6:0] ^ {c.thread, c.primary_list, 5'b0};
    flip_bit = 7;
    flip_armed = 1'b1;
    present(context_of(c, 60, 1'b1));
    expect_success(60, c);
    settle(12);
    flip_armed = 1'b0;
    starts = walk_starts;
    present(context_of(c, 61, 1'b1));
    expect_success(61, c);
    check(parity_events == 1 && parity_set == flip_address && $countones(parity_way) == 1,
          $sformatf("parity events %0d, set %0d, ways %b", parity_events, parity_set, parity_way));
    check(walk_starts == starts + 1, "way with a parity error hit");
    settle(12);
    hits = alb_hits;
    present(context_of(c, 62, 1'b1));
    expect_success(62, c);
    check(alb_hits == hits + 1, "no hit after the way was refilled");

    // 8. Results held back while the slow queue is full; none is lost
    c = good_case(27);
    build_tables(c);
    present(context_of(c, 69, 1'b0));
    expect_success(69, c);
    settle(12);
    drain_rate = 0;
    for (int n = 0; n < 11; n++) begin
      present(context_of(c, 70 + n, 1'b1));
    end
    settle(20);
    check(slow_peak == SLOW_QUEUE_DEPTH, $sformatf("slow queue peaked at %0d", slow_peak));
    drain_rate = 1;
    for (int n = 0; n < 11; n++) begin
      expect_success(70 + n, c);
    end

    // 9. Four keys of one set stay resident, with a hit between the third and the fourth fill
    for (int n = 0; n < 4; n++) begin
      set_keys[n] = good_case(40 + n);
      set_keys[n].alen = {9'b0, set_keys[n].thread, set_keys[n].primary_list, 5'd5};
      build_tables(set_keys[n]);
      check((set_keys[n].alen[6:0] ^ {set_keys[n].thread, set_keys[n].primary_list, 5'b0}) == 7'd5,
            $sformatf("key %0d of the four is not in set 5", n));
      key_names[n] = $sformatf("key %c (thread %0d, P %0d, ALEN %0d)", 8'd65 + 8'(n), set_keys[n].thread,
                               set_keys[n].primary_list, set_keys[n].alen);
    end

    // A purge keeps the replacement state, so the second round starts from the one the first left
    for (int round = 0; round < 2; round++) begin
      string label;
      int    tag;
      label = round == 0 ? "set 5 after a purge" : "set 5 after a second purge";
      tag = 100 + 10 * round;
      purge = 1'b1;
      @(negedge clk);
      purge = 1'b0;

      for (int n = 0; n < 4; n++) begin
        if (n == 3) begin
          hit_and_check(set_keys[1], tag + 4, $sformatf("%s: %s before the fourth fill", label, key_names[1]));
        end
        c = set_keys[n];
        expected = '{ald_address(c), ale_address(c), {c.asteo, 2'b00}, {c.asteo, 2'b01}};
        walk_and_check(c, tag + n, 1'b0, expected, 1'b1, PIC_NONE,
                       $sformatf("%s: first walk of %s", label, key_names[n]));
      end

      for (int n = 0; n < 4; n++) begin
        hit_and_check(set_keys[n], tag + 5 + n, $sformatf("%s: %s", label, key_names[n]));
      end
    end

    // 10. A fifth key of a full set replaces the tree-PLRU victim, and the other three still hit
    for (int n = 0; n < 5; n++) begin
      // Key E has the thread, P and ALEN of key A, and differs from it in ALESN and list origin
      plru_keys[n] = good_case(44 + n);
      plru_keys[n].alen = {9'b0, plru_keys[n].thread, plru_keys[n].primary_list, 5'd9};
      build_tables(plru_keys[n]);
      check((plru_keys[n].alen[6:0] ^ {plru_keys[n].thread, plru_keys[n].primary_list, 5'b0}) == 7'd9,
            $sformatf("key %0d of the five is not in set 9", n));
      plru_names[n] = $sformatf("key %c (thread %0d, P %0d, ALEN %0d, ALESN %0d)", 8'd65 + 8'(n),
                                plru_keys[n].thread, plru_keys[n].primary_list, plru_keys[n].alen,
                                plru_keys[n].alesn);
    end

    purge = 1'b1;
    @(negedge clk);
    purge = 1'b0;

    // Four fills touch every way, so the state that the set had before them does not matter
    plru_state = '0;
    for (int n = 0; n < 4; n++) begin
      c = plru_keys[n];
      expected = '{ald_address(c), ale_address(c), {c.asteo, 2'b00}, {c.asteo, 2'b01}};
      walk_and_check(c, 130 + n, 1'b0, expected, 1'b1, PIC_NONE, $sformatf("set 9: first walk of %s", plru_names[n]));
      plru_ways[n] = way_holding(c);
      check(plru_ways[n] >= 0, $sformatf("set 9: %s not installed", plru_names[n]));
      plru_state = plru_model_touch(plru_state, 2'(plru_ways[n]));
    end

    // Hits of A, D and C leave B least recently used, and the last hit is in the half without B
    hit_order = '{0, 3, 2};
    foreach (hit_order[k]) begin
      hit_and_check(plru_keys[hit_order[k]], 134 + k, $sformatf("set 9: %s", plru_names[hit_order[k]]));
      plru_state = plru_model_touch(plru_state, 2'(plru_ways[hit_order[k]]));
    end

    victim_way = plru_model_victim(plru_state);
    victim = -1;
    for (int n = 0; n < 4; n++) begin
      if (plru_ways[n] == int'(victim_way)) victim = n;
    end
    check(victim >= 0, $sformatf("set 9: no key in the tree-PLRU victim way %0d", victim_way));

    // Fifth fill
    c = plru_keys[4];
    expected = '{ald_address(c), ale_address(c), {c.asteo, 2'b00}, {c.asteo, 2'b01}};
    walk_and_check(c, 137, 1'b0, expected, 1'b1, PIC_NONE, $sformatf("set 9: first walk of %s", plru_names[4]));
    for (int n = 0; n < 4; n++) begin
      if (n == victim) begin
        check(ways_holding(plru_keys[n]) == 0,
              $sformatf("fifth fill of set 9 kept %s, the tree-PLRU victim in way %0d", plru_names[n], victim_way));
      end else begin
        check(ways_holding(plru_keys[n]) == 1,
              $sformatf("fifth fill of set 9 replaced %s instead of the tree-PLRU victim %s in way %0d",
                        plru_names[n], victim >= 0 ? plru_names[victim] : "none", victim_way));
      end
    end

    // Three hits, then the victim walks again
    for (int n = 0; n < 4; n++) begin
      if (n != victim) begin
        hit_and_check(plru_keys[n], 138 + n, $sformatf("set 9 after the fifth fill: %s", plru_names[n]));
      end
    end
    if (victim >= 0) begin
      c = plru_keys[victim];
      walk_and_check(c, 142, 1'b1, '{ale_address(c), {c.asteo, 2'b00}, {c.asteo, 2'b01}}, 1'b1, PIC_NONE,
                     $sformatf("set 9 after the fifth fill: walk of the replaced %s", plru_names[victim]));
    end

    // 11. Main ALB switched off: a stored key misses and nothing is installed
    alb_enable = 1'b0;
    purge = 1'b1;
    @(negedge clk);
    purge = 1'b0;
    c = good_case(0);
    starts = walk_starts;
    present(context_of(c, 90, 1'b1));
    expect_success(90, c);
    settle(12);
    check(walk_starts == starts + 1 && ways_holding(c) == 0, "main ALB hit or filled while off");
    alb_enable = 1'b1;

    // 12. Random traffic over four lists, with purges, fetch back-pressure and slow-queue stalls
    random_traffic(4000);

    settle(10);
    check(dut.entry_valid == '0, "queue entries left over");
    if (errors == 0) begin
      $display("lart_alb_tb PASSED (%0d cycles, %0d walks, %0d main-ALB hits)", cycle, walk_starts, alb_hits);
    end else begin
      $display("lart_alb_tb FAILED with %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2000000;
    $display("lart_alb_tb FAILED: time-out");
    $finish;
  end

endmodule
