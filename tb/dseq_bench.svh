localparam int ROUND = 24;
localparam int SLOT = ROUND / LANES;
localparam int MAX_ITEMS = 8192;
localparam int HEADER = 16;
localparam logic [7:0] LANE_MASK = 8'((1 << LANES) - 1);

// registers
localparam logic [11:0] ADDR_ID = 12'h000;
localparam logic [11:0] ADDR_PARAMS = 12'h004;
localparam logic [11:0] ADDR_ENABLE = 12'h008;
localparam logic [11:0] ADDR_STATUS = 12'h00C;
localparam logic [31:0] ID_VALUE = 32'h4453_4551;
localparam logic [31:0] PARAMS_VALUE = {8'd0, 8'(LANES), 8'd4, 8'(LANES)};
localparam logic [31:0] CFG_RESET = 32'h0C04_0CA0;
localparam logic [31:0] CFG_FIELDS = 32'h1F1F_0FF3;
localparam logic [1:0] OKAY = 2'b00;
localparam logic [1:0] SLVERR = 2'b10;

// case items
localparam logic [3:0] ITEM_END = 4'd0;
localparam logic [3:0] ITEM_PAIR = 4'd1;
localparam logic [3:0] ITEM_DROP = 4'd2;
localparam logic [3:0] ITEM_IDLE = 4'd3;
localparam logic [3:0] ITEM_CFG = 4'd4;
localparam logic [3:0] ITEM_RESTART = 4'd5;
localparam logic [3:0] ITEM_DISABLE = 4'd6;
localparam logic [3:0] ITEM_ENABLE = 4'd7;
localparam logic [3:0] ITEM_BARRIER = 4'd8;

// channel states
localparam int RUN = 0;
localparam int BUSY = 1;
localparam int WAITING = 2;
localparam int DONE = 3;

// disable progress
localparam int ENABLED = 0;
localparam int CLEARING = 1;
localparam int CLEARED = 2;

localparam int AXI_LIMIT = 400;
localparam int STALL_LIMIT = 2000;
localparam int QUIET_CYCLES = 100;
localparam int RELEASE_LIMIT = 100;

logic clk = 1'b0;
logic axi_clk = 1'b0;
logic rst_n = 1'b0;
logic axi_rst_n = 1'b0;

logic smp_valid = 1'b0;
wire smp_ready;
logic [2:0] smp_chan = 3'd0;
logic [47:0] smp_data = 48'd0;

wire fec_valid;
logic fec_ready = 1'b0;
wire [15:0] fec_soft_i;
wire [15:0] fec_soft_q;
wire [7:0] fec_decision;
wire [2:0] fec_chan;

logic s_axi_awvalid = 1'b0;
wire s_axi_awready;
logic [11:0] s_axi_awaddr = 12'd0;
logic s_axi_wvalid = 1'b0;
wire s_axi_wready;
logic [31:0] s_axi_wdata = 32'd0;
logic [3:0] s_axi_wstrb = 4'd0;
wire s_axi_bvalid;
logic s_axi_bready = 1'b0;
wire [1:0] s_axi_bresp;
logic s_axi_arvalid = 1'b0;
wire s_axi_arready;
logic [11:0] s_axi_araddr = 12'd0;
wire s_axi_rvalid;
logic s_axi_rready = 1'b0;
wire [31:0] s_axi_rdata;
wire [1:0] s_axi_rresp;

logic scan_en = 1'b0;
logic scan_mode = 1'b0;
logic [7:0] scan_in = 8'd0;
wire [7:0] scan_out;

// run settings
real period_ns = 6.666;
real drive_delay = 0.8;
string test_name = "workload";
int unsigned seed = 1;
logic [31:0] random_state [4];
bit axi_jitter = 1;

// clocks
initial begin
  void'($value$plusargs("period_ns=%f", period_ns));
  drive_delay = period_ns / 8.0;
  forever begin
    #(period_ns / 2.0);
    clk = 1'b1;
    axi_clk = ~axi_clk;
    #(period_ns / 2.0);
    clk = 1'b0;
  end
end

longint cycle = 0;
always @(posedge clk) cycle <= cycle + 1;

// Each kind of bench process acts at its own point after the rising clk edge, so that no flag passes
// between two processes within one time step, whatever order a simulator runs them in. The control
// processes act one drive delay after the edge and the sample source a quarter delay later. Monitors
// sample on the falling edge.
task automatic clk_step();
  @(posedge clk);
  #(drive_delay);
endtask

task automatic source_step();
  @(posedge clk);
  #(drive_delay * 1.25);
endtask

task automatic wait_falling();
  @(negedge clk);
endtask

task automatic clk_steps(input int count);
  repeat (count) clk_step();
endtask

task automatic axi_step();
  @(posedge axi_clk);
  #(drive_delay);
endtask

// The sample point of an axi_clk edge is the clk falling edge before it, where every AXI signal is settled.
task automatic axi_sample();
  @(negedge clk);
  while (axi_clk !== 1'b0) @(negedge clk);
endtask

// Each user draws from a stream of its own, so that the order in which processes run within a time step,
// which differs between simulators, cannot change the numbers.
localparam int FOR_READY = 0;
localparam int FOR_GAPS = 1;
localparam int FOR_AXI = 2;
localparam int FOR_TEST = 3;

function automatic logic [31:0] random_next(input int stream);
  logic [31:0] value;
  value = random_state[stream];
  value = value ^ (value << 13);
  value = value ^ (value >> 17);
  value = value ^ (value << 5);
  random_state[stream] = value;
  return value;
endfunction

function automatic int unsigned random_below(input int stream, input int unsigned limit);
  return random_next(stream) % limit;
endfunction

function automatic logic [31:0] random_word();
  return random_next(FOR_TEST);
endfunction

function automatic logic [47:0] random_pair();
  logic [47:0] value;
  value[47:24] = random_next(FOR_TEST);
  value[23:0] = random_next(FOR_TEST);
  return value;
endfunction

task automatic fail(input string message);
  $display("ERROR at cycle %0d: %s", cycle, message);
  $display("BENCH FAIL");
  $finish;
endtask

// case file
// Word 0 holds 'dseq' and LANES, word 1 the ENABLE value and words 2 to 9 the CHAN_CFG values. The items
// of channel c start at HEADER + c * MAX_ITEMS, in the layout that tests/gen_cases.py gives.
logic [127:0] case_memory [0:HEADER + 8 * MAX_ITEMS - 1];
int pair_item [0:8 * MAX_ITEMS - 1];
int longest_stream = 0;
logic [7:0] case_enable = 8'd0;
logic [31:0] case_config [8];

function automatic logic [127:0] case_item(input int channel, input int index);
  return case_memory[HEADER + channel * MAX_ITEMS + index];
endfunction

task automatic load_case();
  string path;
  for (int i = 0; i < HEADER + 8 * MAX_ITEMS; i++) case_memory[i] = 128'd0;
  path = {CASE_PREFIX, test_name, ".hex"};
  $readmemh(path, case_memory);
  if (case_memory[0][127:96] !== 32'h6473_6571 || case_memory[0][95:88] !== 8'(LANES))
    fail($sformatf("%s is missing or was not generated for LANES = %0d", path, LANES));
  case_enable = case_memory[1][7:0];
  for (int c = 0; c < 8; c++) begin
    int pairs = 0;
    int index = 0;
    case_config[c] = case_memory[2 + c][31:0];
    while (index < MAX_ITEMS && case_item(c, index)[127:124] != ITEM_END) begin
      if (case_item(c, index)[127:124] == ITEM_PAIR) begin
        pair_item[c * MAX_ITEMS + pairs] = index;
        pairs++;
      end
      index++;
    end
    if (index > longest_stream) longest_stream = index;
  end
endtask

// register shadow
logic [7:0] shadow_enable = 8'd0;
logic [31:0] shadow_config [8];
int drops_expected [8];

function automatic logic [11:0] config_address(input int channel);
  return 12'h040 + 12'(4 * channel);
endfunction

function automatic logic [11:0] drops_address(input int channel);
  return 12'h080 + 12'(4 * channel);
endfunction

function automatic logic [31:0] clamp_steps(input logic [31:0] word);
  logic [31:0] value;
  value = word & CFG_FIELDS;
  if (value[7:4] < 4'd6) value[7:4] = 4'd6;
  if (value[11:8] < 4'd6) value[11:8] = 4'd6;
  return value;
endfunction

function automatic logic [31:0] byte_merge(input logic [31:0] old_value, input logic [31:0] new_value,
                                           input logic [3:0] strobe);
  logic [31:0] value;
  for (int i = 0; i < 4; i++) value[8 * i +: 8] = strobe[i] ? new_value[8 * i +: 8] : old_value[8 * i +: 8];
  return value;
endfunction

task automatic shadow_reset();
  shadow_enable = 8'd0;
  for (int c = 0; c < 8; c++) begin
    shadow_config[c] = (c < LANES) ? CFG_RESET : 32'd0;
    drops_expected[c] = 0;
  end
endtask

task automatic shadow_write(input logic [11:0] byte_address, input logic [31:0] data, input logic [3:0] strobe);
  logic [11:0] address;
  address = byte_address & 12'hFFC;
  if (address == ADDR_ENABLE && strobe[0]) shadow_enable = data[7:0] & LANE_MASK;
  for (int c = 0; c < LANES; c++)
    if (address == config_address(c)) shadow_config[c] = clamp_steps(byte_merge(shadow_config[c], data, strobe));
endtask

// Returns 1 and the value where a read is fully predictable (STATUS and DROPS are not).
function automatic bit shadow_value(input logic [11:0] byte_address, output logic [31:0] value);
  logic [11:0] address;
  address = byte_address & 12'hFFC;
  value = 32'd0;
  if (address == ADDR_ID) value = ID_VALUE;
  if (address == ADDR_PARAMS) value = PARAMS_VALUE;
  if (address == ADDR_ENABLE) value = {24'd0, shadow_enable};
  for (int c = 0; c < 8; c++) begin
    if (address == config_address(c)) value = shadow_config[c];
    if (address == drops_address(c)) return 0;
  end
  return address != ADDR_STATUS;
endfunction

// AXI master
localparam int MAIN = 8;
bit axi_wanted [0:MAIN];
int axi_owner = -1;
int axi_progress = 0;
longint b_accept_cycle = 0;
longint ar_accept_cycle = 0;
longint b_shown_cycle = 0;
longint r_shown_cycle = 0;
localparam int SEEN_AW = 1;
localparam int SEEN_W = 2;
localparam int SEEN_B = 4;
localparam int SEEN_AR = 8;
localparam int SEEN_R = 16;

bit write_request = 0;
bit write_busy = 0;
logic [11:0] write_address = 12'd0;
logic [31:0] write_value = 32'd0;
logic [3:0] write_strobe = 4'd0;
int write_aw_wait = 0;
int write_w_wait = 0;
int write_b_wait = 0;
logic [1:0] write_response = 2'd0;
bit write_answered = 0;

bit read_request = 0;
bit read_busy = 0;
logic [11:0] read_address = 12'd0;
int read_ar_wait = 0;
int read_r_wait = 0;
logic [31:0] read_value = 32'd0;
logic [1:0] read_response = 2'd0;
bit read_answered = 0;
int read_steps = 0;

task automatic axi_acquire(input int who);
  axi_wanted[who] = 1;
  axi_step();
  while (axi_owner != who) axi_step();
endtask

task automatic axi_release();
  axi_owner = -1;
endtask

task automatic axi_arbiter();
  forever begin
    @(posedge axi_clk);
    #(drive_delay * 0.75);
    for (int who = 0; who <= MAIN && axi_owner < 0; who++)
      if (axi_wanted[who]) begin
        axi_owner = who;
        axi_wanted[who] = 0;
      end
  end
endtask

task automatic axi_idle();
  s_axi_awvalid = 1'b0;
  s_axi_wvalid = 1'b0;
  s_axi_bready = 1'b0;
  s_axi_arvalid = 1'b0;
  s_axi_rready = 1'b0;
endtask

// Waits are in axi_clk cycles. A negative response wait holds ready high from the start.
task automatic axi_write_raw();
  bit aw_done = 0;
  bit w_done = 0;
  bit b_done = 0;
  bit aw_now = 0;
  bit w_now = 0;
  int step = 0;
  int b_seen = 0;
  write_response = OKAY;
  write_answered = 0;
  while (!b_done) begin
    if (axi_rst_n !== 1'b1) begin
      axi_idle();
      return;
    end
    if (!aw_done) begin
      s_axi_awvalid = (step >= write_aw_wait);
      s_axi_awaddr = write_address;
    end
    if (!w_done) begin
      s_axi_wvalid = (step >= write_w_wait);
      s_axi_wdata = write_value;
      s_axi_wstrb = write_strobe;
    end
    s_axi_bready = aw_done && w_done && (write_b_wait < 0 || b_seen > write_b_wait);
    axi_sample();
    if (axi_rst_n !== 1'b1) begin
      axi_step();
      axi_idle();
      return;
    end
    aw_now = s_axi_awvalid && s_axi_awready === 1'b1;
    w_now = s_axi_wvalid && s_axi_wready === 1'b1;
    if (aw_now) axi_progress |= SEEN_AW;
    if (w_now) axi_progress |= SEEN_W;
    if (s_axi_bvalid === 1'b1 && aw_done && w_done) begin
      if (b_seen == 0) b_shown_cycle = cycle;
      b_seen++;
      axi_progress |= SEEN_B;
    end
    if (s_axi_bvalid === 1'b1 && s_axi_bready) begin
      write_response = s_axi_bresp;
      b_done = 1;
      b_accept_cycle = cycle;
    end
    axi_step();
    if (aw_now) begin
      aw_done = 1;
      s_axi_awvalid = 1'b0;
    end
    if (w_now) begin
      w_done = 1;
      s_axi_wvalid = 1'b0;
    end
    step++;
    if (step > AXI_LIMIT)
      fail($sformatf("AXI write to 0x%03h got no response within %0d axi_clk cycles", write_address, AXI_LIMIT));
  end
  s_axi_bready = 1'b0;
  write_answered = 1;
endtask

task automatic axi_read_raw();
  bit ar_done = 0;
  bit r_done = 0;
  bit ar_now = 0;
  int step = 0;
  int r_seen = 0;
  read_value = 32'd0;
  read_response = OKAY;
  read_answered = 0;
  read_steps = 0;
  while (!r_done) begin
    if (axi_rst_n !== 1'b1) begin
      axi_idle();
      return;
    end
    if (!ar_done) begin
      s_axi_arvalid = (step >= read_ar_wait);
      s_axi_araddr = read_address;
    end
    s_axi_rready = ar_done && (read_r_wait < 0 || r_seen > read_r_wait);
    axi_sample();
    if (axi_rst_n !== 1'b1) begin
      axi_step();
      axi_idle();
      return;
    end
    ar_now = s_axi_arvalid && s_axi_arready === 1'b1;
    if (ar_now) begin
      ar_accept_cycle = cycle;
      read_steps = step + 1;
      axi_progress |= SEEN_AR;
    end
    if (s_axi_rvalid === 1'b1 && ar_done) begin
      if (r_seen == 0) r_shown_cycle = cycle;
      r_seen++;
      axi_progress |= SEEN_R;
    end
    if (s_axi_rvalid === 1'b1 && s_axi_rready) begin
      read_value = s_axi_rdata;
      read_response = s_axi_rresp;
      r_done = 1;
    end
    axi_step();
    if (ar_now) begin
      ar_done = 1;
      s_axi_arvalid = 1'b0;
    end
    step++;
    if (step > AXI_LIMIT)
      fail($sformatf("AXI read of 0x%03h got no response within %0d axi_clk cycles", read_address, AXI_LIMIT));
  end
  s_axi_rready = 1'b0;
  read_answered = 1;
endtask

// The engines look for requests a little after the drive point and report completion a little after it
// too, so that a request or completion never races a process of the same time step.
task automatic write_engine();
  forever begin
    @(posedge axi_clk);
    #(drive_delay * 1.5);
    if (write_request) begin
      write_request = 0;
      axi_write_raw();
      #(drive_delay);
      write_busy = 0;
    end
  end
endtask

task automatic read_engine();
  forever begin
    @(posedge axi_clk);
    #(drive_delay * 1.5);
    if (read_request) begin
      read_request = 0;
      axi_read_raw();
      #(drive_delay);
      read_busy = 0;
    end
  end
endtask

task automatic start_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           input int aw_wait, input int w_wait, input int b_wait);
  write_address = address;
  write_value = data;
  write_strobe = strobe;
  write_aw_wait = aw_wait;
  write_w_wait = w_wait;
  write_b_wait = b_wait;
  write_busy = 1;
  write_request = 1;
endtask

task automatic start_read(input logic [11:0] address, input int ar_wait, input int r_wait);
  read_address = address;
  read_ar_wait = ar_wait;
  read_r_wait = r_wait;
  read_busy = 1;
  read_request = 1;
endtask

task automatic end_transfers();
  while (write_busy || read_busy) axi_step();
endtask

task automatic random_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe);
  int aw_wait = 0;
  int w_wait = 0;
  int b_wait = -1;
  if (axi_jitter) begin
    aw_wait = random_below(FOR_AXI, 3);
    w_wait = random_below(FOR_AXI, 3);
    b_wait = int'(random_below(FOR_AXI, 4)) - 1;
  end
  start_write(address, data, strobe, aw_wait, w_wait, b_wait);
  end_transfers();
  if (!write_answered || write_response !== OKAY)
    fail($sformatf("write of 0x%08h to 0x%03h answered %b with %b", data, address, write_answered, write_response));
  shadow_write(address, data, strobe);
endtask

task automatic random_read(input logic [11:0] address, output logic [31:0] data);
  int ar_wait;
  int r_wait;
  ar_wait = random_below(FOR_AXI, 3);
  r_wait = int'(random_below(FOR_AXI, 4)) - 1;
  start_read(address, ar_wait, r_wait);
  end_transfers();
  data = read_value;
  if (!read_answered || read_response !== OKAY)
    fail($sformatf("read of 0x%03h answered %b with %b", address, read_answered, read_response));
  if ($isunknown(data)) fail($sformatf("read of 0x%03h returned unknown bits %h", address, data));
endtask

task automatic reg_write(input int who, input logic [11:0] address, input logic [31:0] data);
  axi_acquire(who);
  random_write(address, data, 4'hF);
  axi_release();
endtask

task automatic reg_read(input int who, input logic [11:0] address, output logic [31:0] data);
  axi_acquire(who);
  random_read(address, data);
  axi_release();
endtask

task automatic check_register(input logic [11:0] address);
  logic [31:0] data;
  logic [31:0] expected;
  random_read(address, data);
  if (shadow_value(address, expected) && data !== expected)
    fail($sformatf("register 0x%03h reads 0x%08h, expected 0x%08h", address, data, expected));
endtask

task automatic check_drops(input int tag);
  logic [31:0] data;
  random_read(drops_address(tag), data);
  if (data !== 32'(drops_expected[tag]))
    fail($sformatf("DROPS[%0d] reads %0d, expected %0d", tag, data, drops_expected[tag]));
endtask

task automatic check_status(input logic [15:0] expected);
  logic [31:0] data;
  random_read(ADDR_STATUS, data);
  if (data !== {16'd0, expected})
    fail($sformatf("STATUS reads 0x%08h, expected 0x%08h", data, {16'd0, expected}));
endtask

task automatic check_all_registers();
  check_register(ADDR_ID);
  check_register(ADDR_PARAMS);
  check_register(ADDR_ENABLE);
  for (int c = 0; c < 8; c++) check_register(config_address(c));
endtask

// channel bookkeeping
int state [8];
int source_index [8];
int idle_left [8];
int barrier_id [8];
int sent [8];
int got [8];
bit tolerant [8];
int disable_phase [8];
int sent_at_clear [8];
int sent_at_write [8];
bit rate_watch [8];
longint last_symbol_cycle [8];
logic [127:0] command_queue [0:31];
int command_head [8];
int command_tail [8];

bit checking = 0;
longint rate_start = 0;
bit source_on = 0;
bit expect_unblocked = 0;
int gap_percent = 0;
int ready_percent = 100;
bit ready_low = 0;
int blocked_cycles = 0;
int symbol_total = 0;
longint symbol_cycle [0:8 * MAX_ITEMS - 1];
int stall_cycles = 0;
longint watchdog_cycles = 0;

task automatic bookkeeping_reset();
  for (int c = 0; c < 8; c++) begin
    state[c] = (c < LANES) ? RUN : DONE;
    source_index[c] = 0;
    idle_left[c] = 0;
    barrier_id[c] = 0;
    sent[c] = 0;
    got[c] = 0;
    tolerant[c] = 0;
    disable_phase[c] = ENABLED;
    sent_at_clear[c] = 0;
    sent_at_write[c] = 0;
    rate_watch[c] = 0;
    last_symbol_cycle[c] = 0;
    command_head[c] = 0;
    command_tail[c] = 0;
  end
endtask

// Ends a channel's segment. After a disable, every pair that gave no symbol was dropped and counted.
task automatic cut(input int channel);
  if (got[channel] > sent[channel]) fail($sformatf("channel %0d gave more symbols than pairs", channel));
  if (!tolerant[channel] && got[channel] != sent[channel])
    fail($sformatf("channel %0d lost %0d symbols", channel, sent[channel] - got[channel]));
  if (disable_phase[channel] == CLEARED) drops_expected[channel] += sent[channel] - got[channel];
  got[channel] = sent[channel];
  tolerant[channel] = 0;
  disable_phase[channel] = ENABLED;
endtask

function automatic int outstanding();
  int count = 0;
  for (int c = 0; c < LANES; c++)
    if (!tolerant[c]) count += sent[c] - got[c];
  return count;
endfunction

task automatic drain(input int channel);
  longint start = cycle;
  while (got[channel] != sent[channel]) begin
    clk_step();
    if (cycle - start > 40000) fail($sformatf("channel %0d still owes %0d symbols", channel, sent[channel] - got[channel]));
  end
endtask

task automatic drain_all();
  for (int c = 0; c < LANES; c++)
    if (!tolerant[c]) drain(c);
endtask

// symbol checker
task automatic check_symbol();
  int channel;
  int index;
  logic [127:0] entry;
  logic [39:0] seen;
  channel = int'(fec_chan);
  seen = {fec_soft_i, fec_soft_q, fec_decision};
  if (channel >= LANES) fail($sformatf("symbol with tag %0d at LANES = %0d", channel, LANES));
  index = got[channel];
  if (index >= sent[channel])
    fail($sformatf("channel %0d: symbol %0d has no pair (%0d pairs sent), extra or repeated", channel, index, sent[channel]));
  if (disable_phase[channel] == CLEARED && index >= sent_at_clear[channel])
    fail($sformatf("channel %0d: symbol %0d from a pair sent after the channel was disabled", channel, index));
  entry = case_item(channel, pair_item[channel * MAX_ITEMS + index]);
  if (seen !== entry[103:64])
    fail($sformatf("channel %0d symbol %0d (item %0d): soft %0d %0d decision 0x%02h, expected %0d %0d 0x%02h",
                   channel, index, pair_item[channel * MAX_ITEMS + index],
                   $signed(fec_soft_i), $signed(fec_soft_q), fec_decision,
                   $signed(entry[103:88]), $signed(entry[87:72]), entry[71:64]));
  if (cycle >= rate_start) last_symbol_cycle[channel] = cycle;
  got[channel] = index + 1;
  if (symbol_total < 8 * MAX_ITEMS) symbol_cycle[symbol_total] = cycle;
  symbol_total++;
  stall_cycles = 0;
endtask

// data port monitor
logic fec_waiting = 1'b0;
logic [42:0] fec_held = 43'd0;
longint release_cycle = 0;
longint reset_cycle = 0;

always @(negedge clk) begin
  if (checking) begin
    if (rst_n === 1'b1) begin
      if ($isunknown(smp_ready) || $isunknown(fec_valid)) fail("smp_ready or fec_valid is unknown");
      if (fec_valid && $isunknown({fec_soft_i, fec_soft_q, fec_decision, fec_chan})) fail("symbol with unknown bits");
      if (fec_waiting && (!fec_valid || {fec_soft_i, fec_soft_q, fec_decision, fec_chan} !== fec_held))
        fail("the symbol on the FEC port changed before it was taken");
      fec_waiting = fec_valid && !fec_ready;
      fec_held = {fec_soft_i, fec_soft_q, fec_decision, fec_chan};
      if (fec_valid && fec_ready) check_symbol();
      if (smp_valid && !smp_ready && source_on) blocked_cycles++;
    end else begin
      if (smp_ready !== 1'b0 || fec_valid !== 1'b0) fail("smp_ready or fec_valid is high during the core reset");
      fec_waiting = 1'b0;
    end
    for (int c = 0; c < LANES; c++)
      if (rate_watch[c] && last_symbol_cycle[c] != 0 && cycle - last_symbol_cycle[c] > ROUND + 2)
        fail($sformatf("channel %0d has had no symbol for %0d cycles", c, cycle - last_symbol_cycle[c]));
    if (fec_ready && outstanding() > 0) stall_cycles++;
    if (stall_cycles > STALL_LIMIT)
      fail($sformatf("time-out: %0d symbols owed and none for %0d cycles", outstanding(), STALL_LIMIT));
    if (cycle > watchdog_cycles) fail("watchdog: the run took too long");
  end
end

// AXI monitor
int aw_count = 0;
int w_count = 0;
int b_count = 0;
int ar_count = 0;
int r_count = 0;
logic b_waiting = 1'b0;
logic r_waiting = 1'b0;
logic [1:0] b_held = 2'd0;
logic [33:0] r_held = 34'd0;

always @(negedge clk) begin
  if (checking && axi_clk === 1'b0) begin
    if (axi_rst_n !== 1'b1) begin
      if ({s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid} !== 5'd0)
        fail("an AXI output is high during the AXI reset");
      aw_count = 0;
      w_count = 0;
      b_count = 0;
      ar_count = 0;
      r_count = 0;
      b_waiting = 1'b0;
      r_waiting = 1'b0;
    end else begin
      if ($isunknown({s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid}))
        fail("an AXI ready or valid is unknown");
      if (s_axi_bvalid && (s_axi_bresp !== OKAY && s_axi_bresp !== SLVERR)) fail($sformatf("bresp is %b", s_axi_bresp));
      if (s_axi_rvalid && (s_axi_rresp !== OKAY && s_axi_rresp !== SLVERR)) fail($sformatf("rresp is %b", s_axi_rresp));
      if (s_axi_rvalid && $isunknown(s_axi_rdata)) fail("rdata has unknown bits");
      if (b_waiting && (!s_axi_bvalid || s_axi_bresp !== b_held)) fail("the B response changed before it was taken");
      if (r_waiting && (!s_axi_rvalid || {s_axi_rresp, s_axi_rdata} !== r_held)) fail("the R response changed before it was taken");
      if (rst_n !== 1'b1 && cycle - reset_cycle > 6 && (s_axi_awready || s_axi_wready || s_axi_arready))
        fail($sformatf("the AXI slave is still ready %0d cycles into the core reset (awready %b wready %b arready %b)",
                       cycle - reset_cycle, s_axi_awready, s_axi_wready, s_axi_arready));
      if (s_axi_awvalid && s_axi_awready) begin
        if (aw_count != b_count || ar_count != r_count) fail("write address taken while another request is open");
        aw_count++;
      end
      if (s_axi_wvalid && s_axi_wready) begin
        if (w_count != b_count) fail("write data taken twice for one write");
        w_count++;
      end
      if (s_axi_arvalid && s_axi_arready) begin
        if (aw_count != b_count || w_count != b_count || ar_count != r_count)
          fail("read address taken while another request is open");
        ar_count++;
      end
      if (s_axi_bvalid && s_axi_bready) begin
        if (aw_count <= b_count || w_count <= b_count) fail("B response without a write");
        b_count++;
      end
      if (s_axi_rvalid && s_axi_rready) begin
        if (ar_count <= r_count) fail("R response without a read");
        r_count++;
      end
      b_waiting = s_axi_bvalid && !s_axi_bready;
      r_waiting = s_axi_rvalid && !s_axi_rready;
      b_held = s_axi_bresp;
      r_held = {s_axi_rresp, s_axi_rdata};
    end
  end
end

// sample source
task automatic send_pair(input logic [2:0] tag, input logic [47:0] data, output int spent);
  bit accepted = 0;
  spent = 0;
  smp_valid = 1'b1;
  smp_chan = tag;
  smp_data = data;
  while (!accepted) begin
    wait_falling();
    accepted = (smp_ready === 1'b1) && (rst_n === 1'b1);
    source_step();
    spent++;
    if (spent > 40000) fail($sformatf("a pair for tag %0d waited %0d cycles", tag, spent));
  end
  smp_valid = 1'b0;
endtask

task automatic push_command(input int channel, input logic [127:0] entry);
  if (command_tail[channel] - command_head[channel] >= 4) fail($sformatf("channel %0d has too many commands open", channel));
  command_queue[channel * 4 + command_tail[channel] % 4] = entry;
  command_tail[channel]++;
endtask

task automatic source_slot(input int channel);
  int spent = 0;
  logic [127:0] entry;
  logic [3:0] kind;
  logic [2:0] tag;
  if (source_on && state[channel] == RUN) begin
    entry = case_item(channel, source_index[channel]);
    kind = entry[127:124];
    tag = (kind == ITEM_DROP) ? entry[122:120] : 3'(channel);
    if (idle_left[channel] > 0) begin
      idle_left[channel]--;
    end else if (kind == ITEM_PAIR || (kind == ITEM_DROP && disable_phase[channel] != CLEARING)) begin
      send_pair(tag, entry[47:0], spent);
      if (kind == ITEM_DROP) drops_expected[tag]++;
      else sent[channel]++;
      source_index[channel]++;
    end else if (kind == ITEM_IDLE) begin
      idle_left[channel] = int'(entry[119:104]) - 1;
      source_index[channel]++;
    end else if (kind == ITEM_END) begin
      state[channel] = DONE;
      rate_watch[channel] = 0;
    end else if (kind == ITEM_BARRIER) begin
      barrier_id[channel] = int'(entry[119:104]);
      state[channel] = WAITING;
      source_index[channel]++;
    end else if (kind != ITEM_DROP) begin
      push_command(channel, entry);
      if (kind != ITEM_DISABLE) state[channel] = BUSY;
      source_index[channel]++;
    end
  end
  while (spent < SLOT) begin
    source_step();
    spent++;
  end
  if (gap_percent > 0 && random_below(FOR_GAPS, 100) < gap_percent)
    repeat (1 + random_below(FOR_GAPS, 8)) source_step();
endtask

task automatic source_loop();
  source_step();
  forever
    for (int c = 0; c < LANES; c++) source_slot(c);
endtask

task automatic ready_driver();
  forever begin
    source_step();
    fec_ready = !ready_low && (ready_percent >= 100 || random_below(FOR_READY, 100) < ready_percent);
  end
endtask

// channel commands
task automatic enable_write(input int channel, input bit on);
  logic [7:0] value;
  axi_acquire(channel);
  value = shadow_enable;
  value[channel] = on;
  random_write(ADDR_ENABLE, {24'd0, value}, 4'hF);
  axi_release();
endtask

task automatic wait_next_symbol(input int channel);
  int previous = got[channel];
  longint start = cycle;
  while (got[channel] == previous && cycle - start < 2 * ROUND) clk_step();
endtask

task automatic run_command(input int channel, input logic [127:0] entry);
  int delay;
  delay = int'(entry[119:104]);
  case (entry[127:124])
    ITEM_CFG: begin
      drain(channel);
      clk_steps(delay);
      reg_write(channel, config_address(channel), entry[31:0]);
      state[channel] = RUN;
    end
    ITEM_RESTART: begin
      drain(channel);
      clk_steps(delay);
      enable_write(channel, 0);
      enable_write(channel, 1);
      cut(channel);
      state[channel] = RUN;
    end
    ITEM_DISABLE: begin
      wait_next_symbol(channel);
      repeat (delay) axi_step();
      tolerant[channel] = 1;
      sent_at_write[channel] = sent[channel];
      disable_phase[channel] = CLEARING;
      enable_write(channel, 0);
      sent_at_clear[channel] = sent[channel];
      disable_phase[channel] = CLEARED;
      clk_steps(QUIET_CYCLES);
    end
    ITEM_ENABLE: begin
      // With the source at one pair per round and fec_ready high, at most one pair waits in the FIFO when
      // the disable lands, so at most one symbol from before the write may be missing.
      if (expect_unblocked && got[channel] < sent_at_write[channel] - 1)
        fail($sformatf("channel %0d: %0d symbols after a disable, expected at least %0d",
                       channel, got[channel], sent_at_write[channel] - 1));
      cut(channel);
      enable_write(channel, 1);
      state[channel] = RUN;
    end
    default: fail($sformatf("channel %0d: unknown item 0x%032h", channel, entry));
  endcase
endtask

task automatic command_loop(input int channel);
  forever begin
    while (command_head[channel] == command_tail[channel]) clk_step();
    run_command(channel, command_queue[channel * 4 + command_head[channel] % 4]);
    command_head[channel]++;
  end
endtask

// barriers
function automatic bit all_waiting_or_done(output int id);
  id = -1;
  for (int c = 0; c < LANES; c++) begin
    if (state[c] == WAITING) id = barrier_id[c];
    if (state[c] == RUN || state[c] == BUSY || command_head[c] != command_tail[c]) return 0;
  end
  return 1;
endfunction

task automatic release_barrier();
  for (int c = 0; c < LANES; c++)
    if (state[c] == WAITING) state[c] = RUN;
endtask

task automatic run_streams();
  int id;
  forever begin
    wait_falling();
    while (!all_waiting_or_done(id)) wait_falling();
    clk_step();
    if (id < 0) break;
    for (int c = 0; c < LANES; c++)
      if (state[c] == WAITING && barrier_id[c] != id) fail("channels wait at different barriers");
    barrier_action(id);
    release_barrier();
  end
endtask

// resets and setup
task automatic wait_ready_after_reset();
  while (smp_ready !== 1'b1) begin
    clk_step();
    if (cycle - release_cycle > RELEASE_LIMIT) fail("smp_ready did not rise within 100 cycles of the core reset");
  end
endtask

task automatic configure();
  axi_acquire(MAIN);
  for (int c = 0; c < 8; c++) random_write(config_address(c), case_config[c], 4'hF);
  random_write(ADDR_ENABLE, {24'd0, case_enable}, 4'hF);
  check_all_registers();
  axi_release();
endtask

task automatic first_setup();
  rst_n = 1'b0;
  axi_rst_n = 1'b0;
  repeat (6) axi_step();
  rst_n = 1'b1;
  axi_rst_n = 1'b1;
  release_cycle = cycle;
  shadow_reset();
  bookkeeping_reset();
  checking = 1;
  axi_acquire(MAIN);
  start_read(ADDR_ID, 0, -1);
  end_transfers();
  if (ar_accept_cycle - release_cycle > RELEASE_LIMIT) fail("the AXI slave took no request within 100 cycles of reset");
  if (read_value !== ID_VALUE || read_response !== OKAY) fail($sformatf("ID reads 0x%08h with %b", read_value, read_response));
  axi_release();
  wait_ready_after_reset();
  configure();
endtask

task automatic finish_run();
  source_on = 0;
  for (int c = 0; c < LANES; c++) rate_watch[c] = 0;
  drain_all();
  clk_steps(QUIET_CYCLES);
  for (int c = 0; c < LANES; c++)
    if (tolerant[c]) cut(c);
  axi_acquire(MAIN);
  for (int c = 0; c < 8; c++) check_drops(c);
  check_all_registers();
  check_status(16'd0);
  axi_release();
  if (aw_count != b_count || w_count != b_count || ar_count != r_count) fail("an AXI request was left without a response");
  for (int c = 0; c < LANES; c++) $display("channel %0d: %0d symbols checked", c, got[c]);
  $display("BENCH PASS");
  $finish;
endtask

// throughput over whole rounds in steady state
task automatic report_throughput();
  int first;
  int last;
  real value;
  first = 16 * LANES;
  last = first + LANES * ((symbol_total - first - 4 * LANES) / LANES);
  if (last - first < 100) fail($sformatf("only %0d symbols, too few to measure throughput", symbol_total));
  value = real'(symbol_cycle[last] - symbol_cycle[first]) / real'(last - first);
  $display("FIGURE cycles_per_symbol %0.3f", value);
  if (value > real'(SLOT) + 0.001) fail($sformatf("%0.3f cycles per symbol, the limit is %0d", value, SLOT));
  if (blocked_cycles > 0) fail($sformatf("the sample port blocked the source for %0d cycles", blocked_cycles));
endtask

`include "dseq_bench_tests.svh"

// main sequence
initial begin : main
  if ($value$plusargs("test=%s", test_name)) begin end
  if ($value$plusargs("seed=%d", seed)) begin end
  for (int who = 0; who <= MAIN; who++) axi_wanted[who] = 0;
  for (int stream = 0; stream < 4; stream++) begin
    random_state[stream] = 32'h2545_F491 ^ ((seed * 4 + stream + 1) * 32'h9E37_79B9);
    if (random_state[stream] == 0) random_state[stream] = 32'h2545_F491;
  end
  load_case();
  fork
    write_engine();
    read_engine();
    axi_arbiter();
  join_none
  watchdog_cycles = 40000 + longint'(longest_stream) * ROUND * 4;
  first_setup();
  fork
    source_loop();
    ready_driver();
  join_none
  for (int c = 0; c < LANES; c++) begin
    fork
      automatic int channel = c;
      command_loop(channel);
    join_none
  end
  run_test();
  finish_run();
end
