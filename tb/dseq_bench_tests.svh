bit injecting = 0;
bit streams_finished = 0;

task automatic wait_progress(input int mask);
  int steps = 0;
  while ((axi_progress & mask) != mask) begin
    axi_step();
    steps++;
    if (steps > AXI_LIMIT) fail($sformatf("AXI transfer did not reach the reset point (progress %0d)", axi_progress));
  end
endtask

// A watched channel must give a symbol every round. Symbols of pairs sent before the call may still be
// behind a gap, so the watch starts three rounds later.
task automatic watch_rate(input logic [7:0] mask);
  rate_start = cycle + 3 * ROUND;
  for (int c = 0; c < LANES; c++) begin
    last_symbol_cycle[c] = 0;
    rate_watch[c] = mask[c];
  end
endtask

// Sends pairs round the channels until the block stops taking them. The last pair is still offered.
task automatic inject_until_blocked();
  int spent;
  int tag = 0;
  injecting = 1;
  while (injecting) begin
    send_pair(3'(tag), random_pair(), spent);
    tag = (tag + 1) % LANES;
  end
endtask

task automatic wait_blocked(input int cycles);
  int run = 0;
  longint start = cycle;
  while (run < cycles) begin
    clk_step();
    run = (smp_valid && smp_ready === 1'b0) ? run + 1 : 0;
    if (cycle - start > 4000) fail("the sample port never blocked with fec_ready low");
  end
endtask

// core reset at several points of an AXI transfer
task automatic core_reset_phase(input int phase);
  logic [11:0] target;
  logic [31:0] value;
  int tag;
  int spent;
  bit taken_in_reset;
  target = config_address(phase % LANES);
  value = 32'h1305_0B71 + (32'(phase) << 16);
  tag = (phase + 3) % LANES;
  axi_acquire(MAIN);
  axi_progress = 0;
  case (phase)
    1: begin
      start_write(target, value, 4'hF, 0, 12, -1);
      wait_progress(SEEN_AW);
    end
    2: begin
      start_write(target, value, 4'hF, 12, 0, -1);
      wait_progress(SEEN_W);
    end
    3: begin
      start_write(target, value, 4'hF, 0, 0, 30);
      wait_progress(SEEN_AW | SEEN_W);
    end
    4: begin
      start_write(target, value, 4'hF, 0, 0, 30);
      wait_progress(SEEN_B);
    end
    5: begin
      start_read(target, 0, -1);
      wait_progress(SEEN_AR);
    end
    6: begin
      start_read(target, 0, 30);
      wait_progress(SEEN_R);
    end
    7: begin
      ready_low = 1;
      fork inject_until_blocked(); join_none
      wait_blocked(40);
      injecting = 0;
    end
    8: start_write(target, value, 4'hF, 0, 0, -1);
    9: start_read(ADDR_ID, 0, -1);
    default: clk_steps(random_below(FOR_TEST, ROUND));
  endcase

  // reset
  rst_n = 1'b0;
  reset_cycle = cycle;
  for (int c = 0; c < LANES; c++) begin
    tolerant[c] = 1;
    cut(c);
  end
  shadow_reset();
  repeat (5) axi_step();
  ready_low = 0;

  // first cycle after release
  rst_n = 1'b1;
  release_cycle = cycle;
  taken_in_reset = (axi_progress & (SEEN_AW | SEEN_W | SEEN_AR)) != 0;
  if (phase == 5 || phase == 6 || phase == 9) begin
    start_write(config_address(tag), value, 4'hF, 0, 0, -1);
  end else begin
    start_read(ADDR_ID, 0, -1);
  end
  if (phase != 7) begin
    send_pair(3'(tag), random_pair(), spent);
  end else begin
    while (smp_valid) clk_step();
    tag = int'(smp_chan) % LANES;
  end
  if (cycle - release_cycle > RELEASE_LIMIT + 2) fail("a pair offered at the core reset release waited over 100 cycles");
  drops_expected[tag] = 1;
  end_transfers();

  // outcome of the caught transfer and of the access at release
  if (phase == 8 && !taken_in_reset) begin
    if (write_response !== OKAY) fail("a write offered during the core reset and taken after it was not answered OKAY");
    shadow_write(target, value, 4'hF);
  end
  if (phase == 9 && !taken_in_reset && (read_response !== OKAY || read_value !== ID_VALUE))
    fail("a read offered during the core reset and taken after it was not served");
  if ((phase >= 1 && phase <= 4) || (phase == 8 && taken_in_reset)) begin
    if (!write_answered) fail($sformatf("a write caught by the core reset (phase %0d) got no response", phase));
    if (b_shown_cycle - reset_cycle >= 5 && write_response !== SLVERR)
      fail($sformatf("a write caught by the core reset (phase %0d) answered %b %0d cycles after the reset",
                     phase, write_response, b_shown_cycle - reset_cycle));
  end
  if (phase == 5 || phase == 6 || (phase == 9 && taken_in_reset)) begin
    if (!read_answered) fail($sformatf("a read caught by the core reset (phase %0d) got no response", phase));
    if (r_shown_cycle - reset_cycle >= 5 && read_response !== SLVERR)
      fail($sformatf("a read caught by the core reset (phase %0d) answered %b %0d cycles after the reset",
                     phase, read_response, r_shown_cycle - reset_cycle));
  end
  if (phase == 5 || phase == 6 || phase == 9) begin
    if (write_response !== OKAY) fail("the write offered at the core reset release was not answered OKAY");
    shadow_write(config_address(tag), value, 4'hF);
  end else if (read_value !== ID_VALUE || read_response !== OKAY) begin
    fail($sformatf("the read offered at the core reset release gave 0x%08h with %b", read_value, read_response));
  end
  if ((phase == 0 || phase == 7) && ar_accept_cycle - release_cycle > RELEASE_LIMIT)
    fail("the read offered at the core reset release waited over 100 cycles");

  // reset values
  clk_steps(QUIET_CYCLES);
  check_all_registers();
  for (int c = 0; c < 8; c++) check_drops(c);
  check_status(16'd0);
  axi_release();
  configure();
endtask

// AXI reset at several points of a transfer, with the data ports busy
localparam logic [31:0] CFG_HIGH = 32'h1F1F_FFF3;
localparam logic [31:0] CFG_LOW = 32'h0000_0660;

task automatic axi_reset_phase(input int phase);
  logic [11:0] target;
  logic [31:0] old_value;
  logic [31:0] new_value;
  logic [31:0] data;
  target = (phase % 2 == 1) ? ADDR_ENABLE : config_address(LANES - 1);
  void'(shadow_value(target, old_value));
  if (target == ADDR_ENABLE) new_value = old_value ^ (32'd1 << (LANES - 1));
  else new_value = (old_value == CFG_HIGH) ? CFG_LOW : CFG_HIGH;
  axi_acquire(MAIN);
  axi_progress = 0;
  case (phase)
    0: begin
      start_write(target, new_value, 4'hF, 0, 30, -1);
      wait_progress(SEEN_AW);
    end
    1: begin
      start_write(target, new_value, 4'hF, 30, 0, -1);
      wait_progress(SEEN_W);
    end
    2, 3, 4: begin
      start_write(target, new_value, 4'hF, 0, 0, 30);
      wait_progress(SEEN_AW | SEEN_W);
      repeat (phase - 2) axi_step();
    end
    5: begin
      start_write(target, new_value, 4'hF, 0, 0, 30);
      wait_progress(SEEN_B);
    end
    6: begin
      start_read(target, 0, -1);
      wait_progress(SEEN_AR);
    end
    7: begin
      start_read(target, 0, 30);
      wait_progress(SEEN_R);
    end
    default: axi_step();
  endcase

  // reset
  axi_rst_n = 1'b0;
  axi_idle();
  repeat (5) axi_step();
  end_transfers();

  // first cycle after release
  axi_rst_n = 1'b1;
  start_read(target, 0, -1);
  end_transfers();
  data = read_value;
  if (!read_answered || read_response !== OKAY) fail("the read offered at the AXI reset release was not served");
  if (read_steps > 4) fail($sformatf("the read offered at the AXI reset release waited %0d axi_clk cycles", read_steps));
  if (phase >= 2 && phase <= 4) begin
    if (data !== old_value && data !== new_value)
      fail($sformatf("a write caught by the AXI reset left 0x%08h (old 0x%08h, new 0x%08h)", data, old_value, new_value));
  end else if (phase == 5) begin
    if (data !== new_value) fail($sformatf("a write answered before the AXI reset left 0x%08h, not 0x%08h", data, new_value));
  end else if (data !== old_value) begin
    fail($sformatf("a transfer cut by the AXI reset changed 0x%03h to 0x%08h", target, data));
  end
  shadow_write(target, data, 4'hF);
  axi_release();
endtask

// registers
task automatic check_configuration(input int channel, input logic [31:0] data, input logic [3:0] strobe);
  random_write(config_address(channel), data, strobe);
  check_register(config_address(channel));
endtask

task automatic simultaneous_requests();
  logic [11:0] target;
  logic [31:0] old_value;
  logic [31:0] value;
  for (int trial = 0; trial < 4; trial++) begin
    target = config_address(trial % LANES);
    void'(shadow_value(target, old_value));
    value = random_word();
    start_write(target, value, 4'hF, 0, 0, trial - 1);
    start_read(target, 0, -1);
    end_transfers();
    if (write_response !== OKAY || read_response !== OKAY) fail("simultaneous write and read not answered OKAY");
    if (!(b_accept_cycle < ar_accept_cycle)) fail("a read offered with a write was served first");
    shadow_write(target, value, 4'hF);
    if (read_value !== shadow_config[trial % LANES])
      fail($sformatf("read after a simultaneous write gave 0x%08h, expected 0x%08h", read_value, shadow_config[trial % LANES]));
  end

  // read offered a cycle ahead of the write
  target = config_address(1);
  void'(shadow_value(target, old_value));
  value = random_word();
  start_read(target, 0, -1);
  start_write(target, value, 4'hF, 1, 1, -1);
  end_transfers();
  shadow_write(target, value, 4'hF);
  if (ar_accept_cycle < b_accept_cycle) begin
    if (read_value !== old_value) fail($sformatf("read served before a write gave 0x%08h, expected 0x%08h", read_value, old_value));
  end else if (read_value !== shadow_config[1]) begin
    fail($sformatf("read served after a write gave 0x%08h, expected 0x%08h", read_value, shadow_config[1]));
  end
endtask

task automatic register_tests();
  logic [31:0] saved [8];
  logic [11:0] unmapped [10];
  logic [31:0] value;
  unmapped = '{12'h010, 12'h014, 12'h020, 12'h03C, 12'h060, 12'h07C, 12'h0A0, 12'h100, 12'h800, 12'hFFC};
  drain_all();
  clk_steps(QUIET_CYCLES);
  for (int c = 0; c < 8; c++) saved[c] = shadow_config[c];
  axi_acquire(MAIN);

  // read-only registers
  for (int c = 0; c < 8; c++) check_drops(c);
  check_status(16'd0);
  random_write(ADDR_ID, 32'hFFFF_FFFF, 4'hF);
  random_write(ADDR_PARAMS, 32'hFFFF_FFFF, 4'hF);
  random_write(ADDR_STATUS, 32'hFFFF_FFFF, 4'hF);
  for (int c = 0; c < 8; c++) random_write(drops_address(c), 32'h0000_0000, 4'hF);
  check_register(ADDR_ID);
  check_register(ADDR_PARAMS);
  check_status(16'd0);
  for (int c = 0; c < 8; c++) check_drops(c);

  // unmapped addresses
  for (int i = 0; i < 10; i++) begin
    random_write(unmapped[i], random_word(), 4'hF);
    check_register(unmapped[i]);
  end
  check_all_registers();

  // address bits 1:0 are ignored
  for (int offset = 1; offset < 4; offset++) begin
    check_register(ADDR_ID | 12'(offset));
    check_register(ADDR_PARAMS | 12'(offset));
    check_configuration(3 % LANES, random_word(), 4'hF);
    random_write(config_address(3 % LANES) | 12'(offset), random_word(), 4'hF);
    check_register(config_address(3 % LANES));
    check_register(config_address(3 % LANES) | 12'(offset));
    random_write(ADDR_ENABLE | 12'(offset), random_word(), 4'hF);
    check_register(ADDR_ENABLE);
  end

  // enable bits and their strobes
  random_write(ADDR_ENABLE, 32'd0, 4'hF);
  check_register(ADDR_ENABLE);
  for (int strobe = 0; strobe < 16; strobe++) begin
    random_write(ADDR_ENABLE, random_word(), 4'(strobe));
    check_register(ADDR_ENABLE);
  end
  random_write(ADDR_ENABLE, 32'hFFFF_FFFF, 4'hF);
  check_register(ADDR_ENABLE);
  random_write(ADDR_ENABLE, 32'd0, 4'hF);
  check_register(ADDR_ENABLE);

  // every configuration field, step clamping and strobes
  for (int c = 0; c < 8; c++) begin
    check_configuration(c, 32'hFFFF_FFFF, 4'hF);
    check_configuration(c, 32'h0000_0000, 4'hF);
    for (int step = 0; step < 16; step++)
      check_configuration(c, {random_word() & 32'hFFFF_F00F} | {20'd0, 4'(15 - step), 4'(step), 4'd0}, 4'hF);
    for (int strobe = 0; strobe < 16; strobe++)
      check_configuration(c, random_word(), 4'(strobe));
  end
  for (int position = 0; position < 32; position++) begin
    check_configuration(2 % LANES, 32'd1 << position, 4'hF);
    check_configuration(5 % LANES, ~(32'd1 << position), 4'hF);
  end

  simultaneous_requests();

  // test mode bypasses every reset synchronizer, and with both resets high the slave still serves
  wait_falling();
  scan_mode = 1'b1;
  clk_steps(4);
  check_register(ADDR_ID);
  check_configuration(1 % LANES, random_word(), 4'hF);
  wait_falling();
  scan_mode = 1'b0;
  clk_steps(4);

  // restore, which restarts every enabled channel
  for (int c = 0; c < 8; c++) random_write(config_address(c), saved[c], 4'hF);
  random_write(ADDR_ENABLE, {24'd0, case_enable}, 4'hF);
  check_all_registers();
  axi_release();
  for (int c = 0; c < LANES; c++) cut(c);
endtask

// STATUS shows a FIFO that holds pairs while the output is full
task automatic status_test();
  logic [31:0] data;
  ready_low = 1;
  release_barrier();
  wait_blocked(40);
  reg_read(MAIN, ADDR_STATUS, data);
  if (data !== 32'h0000_0001) fail($sformatf("STATUS reads 0x%08h with channel 0 backed up, expected 0x00000001", data));
  ready_low = 0;
endtask

task automatic vary_ready();
  int phase = 0;
  forever begin
    wait_falling();
    if (streams_finished) break;
    case (phase % 6)
      0: ready_percent = 90;
      1: ready_percent = 50;
      2: ready_percent = 25;
      3: ready_percent = 10;
      4: ready_low = 1;
      default: ready_percent = 100;
    endcase
    clk_steps(phase % 6 == 4 ? 300 : 700);
    ready_low = 0;
    phase++;
  end
  ready_percent = 100;
endtask

task automatic barrier_action(input int id);
  if (test_name == "core_reset") core_reset_phase(id);
  else if (test_name == "mixed" && id == 1) watch_rate(LANE_MASK & 8'hDF);
  else if (test_name == "directed" && id == 1) register_tests();
  else if (test_name == "directed" && id == 2) status_test();
endtask

task automatic axi_reset_sequence();
  clk_steps(10 * ROUND);
  watch_rate(LANE_MASK & 8'h7F);
  for (int phase = 0; phase < 9; phase++) begin
    axi_reset_phase(phase);
    clk_steps(random_below(FOR_TEST, 2 * ROUND));
  end
  if (state[0] != RUN) fail("the traffic ended before the AXI resets did");
  watch_rate(8'h00);
endtask

bit companion_done = 0;

task automatic companion();
  if (test_name == "backpressure") vary_ready();
  if (test_name == "axi_reset") axi_reset_sequence();
  companion_done = 1;
endtask

task automatic run_test();
  if (test_name != "workload" && test_name != "backpressure" && test_name != "mixed" && test_name != "switch"
      && test_name != "acquire" && test_name != "restart" && test_name != "core_reset" && test_name != "axi_reset"
      && test_name != "directed" && test_name != "enable_offsets")
    fail({"unknown test ", test_name});
  expect_unblocked = test_name != "backpressure" && test_name != "core_reset" && test_name != "directed";
  if (test_name == "backpressure") gap_percent = 30;
  if (test_name == "enable_offsets") axi_jitter = 0;
  if (test_name == "workload") watch_rate(LANE_MASK);
  if (test_name == "restart") watch_rate(LANE_MASK & 8'hEF);
  if (test_name == "enable_offsets") watch_rate(LANE_MASK & 8'hF9);
  source_on = 1;
  fork companion(); join_none
  run_streams();
  streams_finished = 1;
  wait_falling();
  while (!companion_done) wait_falling();
  clk_step();
  if (test_name == "workload") begin
    drain_all();
    report_throughput();
  end
endtask
