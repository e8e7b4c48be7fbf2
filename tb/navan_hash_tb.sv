// Self-checking testbench of navan_hash
`timescale 1ns/1ps

module navan_hash_tb;

  import navan_pkg::*;

  localparam int TILES = 8;
  localparam int INDEX_BITS = 10 * WAYS;
  localparam int ADDRESSES = 128;
  localparam int COLUMN_BASE = 8;
  localparam int COLUMN_END = COLUMN_BASE + 3 * HASH_BITS;
  localparam int LATENCY = 5;
  localparam int RING = 16;
  localparam int LOG = 128;
  localparam int MAX_FAILS = 20;
  localparam int GOLDEN_ROWS = 4096;

  localparam bit [1:0] OP_NONE = 2'b00;
  localparam bit [1:0] OP_WRITE = 2'b01;
  localparam bit [1:0] OP_READ = 2'b10;
  localparam bit [1:0] OP_DONE = 2'b11;

  localparam int ADDR_CONTROL = 0;
  localparam int ADDR_SELECT = 1;
  localparam int ADDR_KEY_MASK = 2;
  localparam int ADDR_SEED = 5;

  // golden row layout, shared with model/make_golden.py
  localparam int STIMULUS_BITS = 516;
  localparam int EXPECTED_BITS = 840;
  localparam int INDEX_FIELD = 512;
  localparam int TAG_FIELD = 752;
  localparam int RESULT_VALID_FIELD = 816;
  localparam int OUT_VALID_BIT = 824;
  localparam int OUT_CFG_BIT = 825;
  localparam int CARE_CONTROL_BIT = 826;
  localparam int CARE_DATA_BIT = 827;
  localparam int CARE_CONTAINER_0_BIT = 828;
  localparam int CARE_CONTAINERS_1_2_BIT = 829;
  localparam int CARE_RESULT_FIELD = 830;

  // ports

  logic                     core_clk;
  logic                     core_rst_n;
  logic                     phv_in_valid;
  logic                     phv_in_cfg;
  logic [PHV_BITS-1:0]      phv_in_data;
  logic                     phv_out_valid;
  logic                     phv_out_cfg;
  logic [PHV_BITS-1:0]      phv_out_data;
  logic [7:0]               result_valid;
  logic [80*WAYS-1:0]       result_index;
  logic [63:0]              result_tag;
  logic                     test_clk;
  logic                     test_rst_n;
  logic                     test_mode;
  logic                     scan_en;
  logic [TOP_CHAINS-1:0]    scan_in;
  logic [TOP_CHAINS-1:0]    scan_out;

  navan_hash dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .phv_in_valid  (phv_in_valid),
    .phv_in_cfg    (phv_in_cfg),
    .phv_in_data   (phv_in_data),
    .phv_out_valid (phv_out_valid),
    .phv_out_cfg   (phv_out_cfg),
    .phv_out_data  (phv_out_data),
    .result_valid  (result_valid),
    .result_index  (result_index),
    .result_tag    (result_tag),
    .test_clk      (test_clk),
    .test_rst_n    (test_rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // run settings

  string test_name;
  int    seed;
  real   period_ns;
  real   low_ns;
  real   high_ns;
  bit    test_clk_on;
  bit    core_clk_held = 1'b0;
  bit    clock_ready = 1'b0;

  // clocks

  int edge_count;

  initial begin
    core_clk = 1'b0;
    edge_count = 0;
    wait (clock_ready);
    forever begin
      #(low_ns);
      // count first, so that every process woken by the edge sees its number
      edge_count = edge_count + 1;
      core_clk = 1'b1;
      #(high_ns);
      // stopped high in test mode, where no flop may use it
      wait (!core_clk_held);
      core_clk = 1'b0;
    end
  end

  initial begin
    test_clk = 1'b0;
    forever begin
      #1.25;
      test_clk = test_clk_on ? ~test_clk : 1'b0;
    end
  end

  // failures and counts

  int    fails;
  int    outputs_checked;
  int    results_checked;
  int    reads_checked;
  int    golden_checked;
  int    cases_passed;
  int    lookups_sent;
  int    commands_sent;
  int    resets_seen;
  string case_name;
  int    case_fail_mark;

  function automatic void fail(string message);
    fails++;
    $display("BENCH FAIL edge %0d: %s", edge_count, message);
    if (fails >= MAX_FAILS) begin
      $display("too many failures, stopping");
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic void expect_true(bit condition, string message);
    if (!condition)
      fail({case_name, ": ", message});
  endfunction

  // random stimulus

  // Functions that read no module state are kept out of line. Verilator
  // otherwise copies them into every caller, and the test sequence became
  // one coroutine of 160,000 lines of C++ that took six minutes to compile.
  function automatic bit [PHV_BITS-1:0] random_phv(); /*verilator no_inline_task*/
    bit [PHV_BITS-1:0] data;
    for (int w = 0; w < PHV_BITS / 32; w++)
      data[32*w +: 32] = $urandom();
    return data;
  endfunction

  function automatic int pick(int low, int high); /*verilator no_inline_task*/
    return low + int'($urandom_range(high - low));
  endfunction

  //
  // Scoreboard: the function in PHV order, independent of the pipeline
  //

  // register image, one word per address as it reads back
  bit [31:0] image [TILES][ADDRESSES];
  bit        known [TILES][ADDRESSES];
  int        unknown_words [TILES];

  typedef struct {
    int                    sample;
    int                    tile;
    int                    address;
    bit [31:0]             old_value;
    bit                    old_known;
  } write_record_t;

  write_record_t history [$];

  typedef struct {
    int                    sample;
    bit                    ready;
    bit                    valid;
    bit                    cfg;
    bit [PHV_BITS-1:0]     data;
    bit                    care_data;
    bit                    care_container_0;
    bit                    care_containers_1_2;
    bit                    read;
    bit [7:0]              result_valid;
    bit [7:0]              result_care;
    bit [80*WAYS-1:0]      index;
    bit [63:0]             tag;
  } slot_t;

  slot_t ring [RING];

  int sync_first;
  int sync_second;
  int reset_register;
  bit started;
  bit reset_acting;

  function automatic bit [31:0] word_mask(int address); /*verilator no_inline_task*/
    if (address == ADDR_CONTROL)
      return 32'h1;
    if (address == ADDR_SELECT)
      return 32'h3fff_ffff;
    if (address >= ADDR_KEY_MASK && address < ADDR_KEY_MASK + 3)
      return '1;
    if (address == ADDR_SEED)
      return HASH_BITS >= 32 ? 32'hffff_ffff : 32'((64'd1 << HASH_BITS) - 1);
    if (address == ADDR_SEED + 1)
      return HASH_BITS > 32 ? 32'((64'd1 << (HASH_BITS - 32)) - 1) : 32'h0;
    if (address >= COLUMN_BASE && address < COLUMN_END)
      return '1;
    return 32'h0;
  endfunction

  // lookups read these words through the hash
  function automatic bit hash_word(int address); /*verilator no_inline_task*/
    return address != ADDR_CONTROL && word_mask(address) != 0;
  endfunction

  function automatic bit late_word(int address); /*verilator no_inline_task*/
    return address > ADDR_KEY_MASK + 2;
  endfunction

  function automatic void set_known(int tile, int address, bit value);
    if (hash_word(address) && known[tile][address] != value)
      unknown_words[tile] += value ? -1 : 1;
    known[tile][address] = value;
  endfunction

  function automatic bit [HASH_BITS-1:0] tile_hash(int tile, bit [PHV_BITS-1:0] data,
                                                   int patch_address, bit [31:0] patch_value);
    bit [31:0]            words [ADDRESSES];
    bit [29:0]            select;
    bit [95:0]            key;
    bit [95:0]            column;
    bit [63:0]            seed_bits;
    bit [HASH_BITS-1:0]   hash;
    words = image[tile];
    if (patch_address >= 0)
      words[patch_address] = patch_value & word_mask(patch_address);
    select = words[ADDR_SELECT][29:0];
    for (int k = 0; k < 6; k++)
      key[16*k +: 16] = data[16*select[5*k +: 5] +: 16];
    key &= {words[ADDR_KEY_MASK + 2], words[ADDR_KEY_MASK + 1], words[ADDR_KEY_MASK]};
    seed_bits = {words[ADDR_SEED + 1], words[ADDR_SEED]};
    for (int j = 0; j < HASH_BITS; j++) begin
      column = {words[COLUMN_BASE + 3*j + 2], words[COLUMN_BASE + 3*j + 1], words[COLUMN_BASE + 3*j]};
      hash[j] = ^(key & column) ^ seed_bits[j];
    end
    return hash;
  endfunction

  function automatic int ring_slot(int sample); /*verilator no_inline_task*/
    return (sample + 64 * RING) % RING;
  endfunction

  function automatic void scoreboard_init();
    for (int t = 0; t < TILES; t++) begin
      unknown_words[t] = 0;
      for (int a = 0; a < ADDRESSES; a++) begin
        image[t][a] = 32'h0;
        known[t][a] = 1'b1;
      end
      for (int a = 0; a < ADDRESSES; a++)
        if (word_mask(a) != 0)
          set_known(t, a, 1'b0);
    end
    history.delete();
    for (int n = -RING + 1; n <= 0; n++) begin
      ring[ring_slot(n)] = '{sample: n, default: '0};
    end
    sync_first = -1;
    sync_second = -1;
    reset_register = -1;
    started = 1'b0;
    reset_acting = 1'b0;
  endfunction

  // A reset drops every PHV in flight. A write that lands on the reset edge
  // itself may or may not take, so its word is left unknown until rewritten.
  function automatic void scoreboard_reset(int e);
    for (int n = e - LATENCY; n < e; n++) begin
      int s = ring_slot(n);
      if (ring[s].sample == n) begin
        if (ring[s].cfg) begin
          ring[s].care_container_0 = 1'b0;
          ring[s].care_containers_1_2 = 1'b0;
        end
        ring[s].ready = 1'b1;
        ring[s].valid = 1'b0;
        ring[s].cfg = 1'b0;
        ring[s].read = 1'b0;
        ring[s].result_valid = '0;
        ring[s].result_care = '0;
      end
    end
    for (int h = history.size() - 1; h >= 0; h--) begin
      write_record_t w = history[h];
      int lands = w.sample + (late_word(w.address) ? 3 : 2);
      if (lands > e) begin
        image[w.tile][w.address] = w.old_value;
        set_known(w.tile, w.address, w.old_known);
      end else if (lands == e) begin
        set_known(w.tile, w.address, 1'b0);
      end
    end
    history.delete();
    for (int t = 0; t < TILES; t++) begin
      image[t][ADDR_CONTROL] = 32'h0;
      set_known(t, ADDR_CONTROL, 1'b1);
    end
  endfunction

  function automatic slot_t scoreboard_accept(slot_t slot, int e);
    bit [15:0] command;
    bit [1:0]  opcode;
    bit [3:0]  hop;
    int        tile;
    int        address;

    if (!slot.valid)
      return slot;

    if (!slot.cfg) begin
      for (int t = 0; t < TILES; t++) begin
        if (image[t][ADDR_CONTROL][0]) begin
          bit [HASH_BITS-1:0] hash = tile_hash(t, slot.data, -1, 0);
          slot.result_valid[t] = 1'b1;
          slot.result_care[t] = unknown_words[t] == 0;
          slot.index[INDEX_BITS*t +: INDEX_BITS] = hash[INDEX_BITS-1:0];
          slot.tag[8*t +: 8] = hash[HASH_BITS-1 -: 8];
        end
      end
      return slot;
    end

    command = slot.data[15:0];
    opcode = command[15:14];
    hop = command[13:10];
    tile = int'(command[9:7]);
    address = int'(command[6:0]);
    if (hop == 0 && (opcode == OP_WRITE || opcode == OP_READ)) begin
      slot.data[15:14] = OP_DONE;
      if (opcode == OP_WRITE) begin
        if (word_mask(address) != 0) begin
          history.push_back('{sample: e, tile: tile, address: address,
                              old_value: image[tile][address], old_known: known[tile][address]});
          image[tile][address] = slot.data[47:16] & word_mask(address);
          set_known(tile, address, 1'b1);
        end
      end else begin
        slot.read = 1'b1;
        slot.data[47:16] = image[tile][address];
        slot.care_containers_1_2 = known[tile][address];
      end
    end else if (hop != 0) begin
      slot.data[13:10] = hop - 1;
    end
    return slot;
  endfunction

  always @(posedge core_clk) begin : scoreboard
    slot_t slot;
    bit    reset_now;
    int    e;
    e = edge_count;

    slot = '{sample: e, ready: started, valid: phv_in_valid, cfg: phv_in_valid && phv_in_cfg,
             data: phv_in_data, care_data: 1'b1, care_container_0: 1'b1,
             care_containers_1_2: 1'b1, default: '0};

    reset_now = reset_register == 0;
    if (reset_now && !reset_acting)
      resets_seen++;
    reset_acting = reset_now;
    if (reset_now) begin
      started = 1'b1;
      scoreboard_reset(e);
      if (slot.cfg) begin
        slot.care_container_0 = 1'b0;
        slot.care_containers_1_2 = 1'b0;
      end
      slot.ready = 1'b1;
      slot.valid = 1'b0;
      slot.cfg = 1'b0;
    end else if (started) begin
      slot = scoreboard_accept(slot, e);
    end
    ring[ring_slot(e)] = slot;

    while (history.size() > 0 && history[0].sample < e - 4)
      void'(history.pop_front());

    reset_register = sync_second;
    sync_second = sync_first;
    sync_first = core_rst_n ? 1 : 0;
  end

  //
  // Output checks, a quarter period after each edge
  //

  bit [PHV_BITS-1:0]   seen_data [LOG];
  bit                  seen_valid [LOG];
  bit                  seen_cfg [LOG];
  bit [7:0]            seen_result_valid [LOG];
  bit [80*WAYS-1:0]    seen_index [LOG];
  bit [63:0]           seen_tag [LOG];

  bit                  golden_mode;
  int                  golden_rows;
  bit [STIMULUS_BITS-1:0] golden_stimulus [GOLDEN_ROWS];
  bit [EXPECTED_BITS-1:0] golden_expected [GOLDEN_ROWS];

  function automatic string slot_text(bit valid, bit cfg, bit [7:0] results); /*verilator no_inline_task*/
    return $sformatf("valid %0b cfg %0b result_valid %02h", valid, cfg, results);
  endfunction

  function automatic void check_against_scoreboard(int e);
    int    n = e - LATENCY;
    slot_t want = ring[ring_slot(n)];
    if (want.sample != n || !want.ready)
      return;
    outputs_checked++;
    if (phv_out_valid !== want.valid || phv_out_cfg !== want.cfg || result_valid !== want.result_valid)
      fail($sformatf("PHV sampled at edge %0d: got %s, expected %s", n,
                     slot_text(phv_out_valid, phv_out_cfg, result_valid),
                     slot_text(want.valid, want.cfg, want.result_valid)));
    if (want.care_data && phv_out_data[PHV_BITS-1:48] !== want.data[PHV_BITS-1:48])
      fail($sformatf("PHV sampled at edge %0d: containers 3 to 31 differ", n));
    if (want.care_container_0 && phv_out_data[15:0] !== want.data[15:0])
      fail($sformatf("PHV sampled at edge %0d: container 0 is %04h, expected %04h", n,
                     phv_out_data[15:0], want.data[15:0]));
    if (want.care_containers_1_2 && phv_out_data[47:16] !== want.data[47:16])
      fail($sformatf("PHV sampled at edge %0d: containers 2 and 1 are %08h, expected %08h", n,
                     phv_out_data[47:16], want.data[47:16]));
    if (want.read && want.care_containers_1_2)
      reads_checked++;
    for (int t = 0; t < TILES; t++) begin
      if (!want.result_care[t])
        continue;
      results_checked++;
      if (result_index[INDEX_BITS*t +: INDEX_BITS] !== want.index[INDEX_BITS*t +: INDEX_BITS] ||
          result_tag[8*t +: 8] !== want.tag[8*t +: 8])
        fail($sformatf("tile %0d, PHV sampled at edge %0d: index %h tag %02h, expected index %h tag %02h",
                       t, n, result_index[INDEX_BITS*t +: INDEX_BITS], result_tag[8*t +: 8],
                       want.index[INDEX_BITS*t +: INDEX_BITS], want.tag[8*t +: 8]));
    end
  endfunction

  // The model's row is compared with the design and with the scoreboard.
  function automatic void check_against_golden(int e);
    bit [EXPECTED_BITS-1:0] row;
    slot_t                  want;
    bit                     scoreboard_has;
    bit [7:0]               care_results;
    if (e < 1 || e > golden_rows)
      return;
    row = golden_expected[e - 1];
    want = ring[ring_slot(e - LATENCY)];
    scoreboard_has = want.sample == e - LATENCY && want.ready;
    care_results = row[CARE_RESULT_FIELD +: 8];
    golden_checked++;

    if (row[CARE_CONTROL_BIT] != scoreboard_has)
      fail($sformatf("golden row %0d: the model %s the control outputs and the scoreboard %s", e - 1,
                     row[CARE_CONTROL_BIT] ? "knows" : "leaves open",
                     scoreboard_has ? "knows" : "leaves open"));
    if (!row[CARE_CONTROL_BIT])
      return;

    if (phv_out_valid !== row[OUT_VALID_BIT] || phv_out_cfg !== row[OUT_CFG_BIT] ||
        result_valid !== row[RESULT_VALID_FIELD +: 8])
      fail($sformatf("golden row %0d: got %s, the model %s", e - 1,
                     slot_text(phv_out_valid, phv_out_cfg, result_valid),
                     slot_text(row[OUT_VALID_BIT], row[OUT_CFG_BIT], row[RESULT_VALID_FIELD +: 8])));
    if (want.valid != row[OUT_VALID_BIT] || want.cfg != row[OUT_CFG_BIT] ||
        want.result_valid != row[RESULT_VALID_FIELD +: 8])
      fail($sformatf("golden row %0d: the scoreboard expects %s, the model %s", e - 1,
                     slot_text(want.valid, want.cfg, want.result_valid),
                     slot_text(row[OUT_VALID_BIT], row[OUT_CFG_BIT], row[RESULT_VALID_FIELD +: 8])));

    if (want.care_data != row[CARE_DATA_BIT] || want.care_container_0 != row[CARE_CONTAINER_0_BIT] ||
        want.care_containers_1_2 != row[CARE_CONTAINERS_1_2_BIT] || want.result_care != care_results)
      fail($sformatf("golden row %0d: the model and the scoreboard know different parts of the outputs", e - 1));

    if (row[CARE_DATA_BIT] && (phv_out_data[PHV_BITS-1:48] !== row[PHV_BITS-1:48] ||
                               want.data[PHV_BITS-1:48] != row[PHV_BITS-1:48]))
      fail($sformatf("golden row %0d: containers 3 to 31 differ", e - 1));
    if (row[CARE_CONTAINER_0_BIT] && (phv_out_data[15:0] !== row[15:0] || want.data[15:0] != row[15:0]))
      fail($sformatf("golden row %0d: container 0 is %04h, the scoreboard %04h, the model %04h", e - 1,
                     phv_out_data[15:0], want.data[15:0], row[15:0]));
    if (row[CARE_CONTAINERS_1_2_BIT] && (phv_out_data[47:16] !== row[47:16] || want.data[47:16] != row[47:16]))
      fail($sformatf("golden row %0d: containers 2 and 1 are %08h, the scoreboard %08h, the model %08h",
                     e - 1, phv_out_data[47:16], want.data[47:16], row[47:16]));

    for (int t = 0; t < TILES; t++) begin
      bit [INDEX_BITS-1:0] model_index = row[INDEX_FIELD + INDEX_BITS*t +: INDEX_BITS];
      bit [7:0]            model_tag = row[TAG_FIELD + 8*t +: 8];
      if (!care_results[t])
        continue;
      if (result_index[INDEX_BITS*t +: INDEX_BITS] !== model_index || result_tag[8*t +: 8] !== model_tag ||
          want.index[INDEX_BITS*t +: INDEX_BITS] != model_index || want.tag[8*t +: 8] != model_tag)
        fail($sformatf("golden row %0d, tile %0d: index %h tag %02h, scoreboard %h %02h, model %h %02h",
                       e - 1, t, result_index[INDEX_BITS*t +: INDEX_BITS], result_tag[8*t +: 8],
                       want.index[INDEX_BITS*t +: INDEX_BITS], want.tag[8*t +: 8], model_index, model_tag));
    end
  endfunction

  always @(posedge core_clk) begin : output_check
    int e;
    e = edge_count;
    #(high_ns / 2.0);
    check_against_scoreboard(e);
    if (golden_mode)
      check_against_golden(e);
    seen_data[e % LOG] = phv_out_data;
    seen_valid[e % LOG] = phv_out_valid;
    seen_cfg[e % LOG] = phv_out_cfg;
    seen_result_valid[e % LOG] = result_valid;
    seen_index[e % LOG] = result_index;
    seen_tag[e % LOG] = result_tag;
  end

  //
  // Throughput and latency, sampled at the edge as the next stage would
  //

  int  window_first;
  int  window_last;
  int  window_lookups;
  int  probe_sample;
  int  probe_latency;

  always @(posedge core_clk) begin : throughput
    if (edge_count > window_first && edge_count <= window_last + 1)
      window_lookups += $countones(result_valid);
    if (probe_sample > 0 && probe_latency < 0 && edge_count > probe_sample && result_valid != 0)
      probe_latency = edge_count - probe_sample;
  end

  //
  // Stimulus
  //

  int last_sample;
  int quiet_until;

  task automatic drive(bit valid, bit cfg, bit [PHV_BITS-1:0] data);
    @(negedge core_clk);
    // The sender holds back every PHV at the fourth edge after a release. PHVs
    // at the first three are sampled in reset and dropped.
    if (edge_count + 1 == quiet_until) begin
      valid = 1'b0;
      cfg = 1'b0;
    end
    phv_in_valid = valid;
    phv_in_cfg = cfg;
    phv_in_data = data;
    last_sample = edge_count + 1;
    if (valid && !cfg)
      lookups_sent++;
    if (valid && cfg)
      commands_sent++;
  endtask

  task automatic idle(int count = 1);
    repeat (count)
      drive(1'b0, 1'b0, random_phv());
  endtask

  task automatic lookup(bit [PHV_BITS-1:0] data);
    drive(1'b1, 1'b0, data);
  endtask

  function automatic bit [PHV_BITS-1:0] command_phv(bit [1:0] opcode, bit [3:0] hop, int tile,
                                                    int address, bit [31:0] value); /*verilator no_inline_task*/
    bit [PHV_BITS-1:0] data = random_phv();
    data[15:0] = {opcode, hop, 3'(tile), 7'(address)};
    data[47:16] = value;
    return data;
  endfunction

  task automatic command(bit [1:0] opcode, bit [3:0] hop, int tile, int address, bit [31:0] value);
    drive(1'b1, 1'b1, command_phv(opcode, hop, tile, address, value));
  endtask

  task automatic write(int tile, int address, bit [31:0] value);
    command(OP_WRITE, 0, tile, address, value);
  endtask

  task automatic read(int tile, int address);
    command(OP_READ, 0, tile, address, $urandom());
  endtask

  // outputs of the PHV sampled at edge n, once they are out
  task automatic wait_out(int n);
    while (edge_count < n + LATENCY)
      @(negedge core_clk);
  endtask

  function automatic bit [31:0] read_data(int n);
    return seen_data[(n + LATENCY) % LOG][47:16];
  endfunction

  function automatic bit [INDEX_BITS+8:0] seen_result(int n, int tile);
    int e = (n + LATENCY) % LOG;
    return {seen_result_valid[e][tile], seen_index[e][INDEX_BITS*tile +: INDEX_BITS], seen_tag[e][8*tile +: 8]};
  endfunction

  // random register contents and addresses

  function automatic int random_address(); /*verilator no_inline_task*/
    case ($urandom_range(4))
      0: return ADDR_CONTROL;
      1: return ADDR_SELECT;
      2: return ADDR_KEY_MASK + pick(0, 2);
      3: return ADDR_SEED + pick(0, 1);
      default: return COLUMN_BASE + pick(0, 3 * HASH_BITS - 1);
    endcase
  endfunction

  function automatic int unmapped_address(); /*verilator no_inline_task*/
    int choice = pick(0, ADDRESSES - COLUMN_END);
    return choice == 0 ? 7 : COLUMN_END + choice - 1;
  endfunction

  function automatic bit [31:0] random_value(int address); /*verilator no_inline_task*/
    if (address == ADDR_CONTROL)
      return {$urandom_range(1) == 0 ? 31'(0) : 31'($urandom()), $urandom_range(3) != 0};
    return $urandom();
  endfunction

  task automatic random_command(int tile);
    int choice = pick(0, 99);
    int address;
    if (choice < 40) begin
      address = random_address();
      write(tile, address, random_value(address));
    end else if (choice < 75) begin
      read(tile, random_address());
    end else if (choice < 83) begin
      command($urandom_range(1) ? OP_WRITE : OP_READ, 0, tile, unmapped_address(), $urandom());
    end else if (choice < 92) begin
      command(2'($urandom()), 4'(pick(1, 15)), tile, pick(0, ADDRESSES - 1), $urandom());
    end else begin
      command($urandom_range(1) ? OP_NONE : OP_DONE, 0, tile, pick(0, ADDRESSES - 1), $urandom());
    end
  endtask

  task automatic random_traffic(int lookup_percent, int command_percent);
    int choice = pick(0, 99);
    if (choice < lookup_percent)
      lookup(random_phv());
    else if (choice < lookup_percent + command_percent)
      random_command(pick(0, TILES - 1));
    else
      drive(1'b0, 1'($urandom()), random_phv());
  endtask

  // every mapped word of every tile gets a random value, then the tiles are enabled
  task automatic configure_all(int lookup_percent);
    for (int t = 0; t < TILES; t++) begin
      for (int a = ADDR_SELECT; a < COLUMN_END; a++) begin
        if (word_mask(a) == 0)
          continue;
        write(t, a, $urandom());
        while (pick(0, 99) < lookup_percent)
          lookup(random_phv());
      end
    end
    for (int t = 0; t < TILES; t++)
      write(t, ADDR_CONTROL, 1);
  endtask

  // words that a reset left unknown get a fresh value, and every tile is enabled
  task automatic restore_all();
    for (int t = 0; t < TILES; t++)
      for (int a = ADDR_SELECT; a < COLUMN_END; a++)
        if (!known[t][a])
          write(t, a, $urandom());
    for (int t = 0; t < TILES; t++)
      write(t, ADDR_CONTROL, 1);
  endtask

  task automatic read_back_all();
    for (int t = 0; t < TILES; t++)
      for (int a = 0; a < ADDRESSES; a++)
        read(t, a);
  endtask

  // odd tiles off, then even tiles off, with the other control bits random
  task automatic enable_toggle();
    for (int half = 0; half < 2; half++) begin
      for (int t = 0; t < TILES; t++)
        write(t, ADDR_CONTROL, {31'($urandom()), 1'((t + half) % 2 == 0)});
      repeat (2)
        lookup(random_phv());
      for (int t = 0; t < TILES; t++)
        read(t, ADDR_CONTROL);
    end
    for (int t = 0; t < TILES; t++)
      write(t, ADDR_CONTROL, 1);
  endtask

  // Select k of tile t names container step + 5k + t, so each field of each
  // tile passes every container once. The whole key is unmasked, and each
  // PHV is followed by its complement so that every key bit is seen at 0 and 1.
  task automatic select_sweep();
    bit [PHV_BITS-1:0] data;
    bit [29:0]         select;
    for (int t = 0; t < TILES; t++)
      for (int w = 0; w < 3; w++)
        write(t, ADDR_KEY_MASK + w, '1);
    for (int step = 0; step < CONTAINERS; step++) begin
      for (int t = 0; t < TILES; t++) begin
        for (int k = 0; k < 6; k++)
          select[5*k +: 5] = 5'(step + 5 * k + t);
        write(t, ADDR_SELECT, {2'b00, select});
      end
      data = random_phv();
      lookup(data);
      lookup(~data);
    end
  endtask

  // directed cases

  task automatic case_begin(string name);
    case_name = name;
    case_fail_mark = fails;
  endtask

  task automatic case_close();
    if (fails == case_fail_mark) begin
      cases_passed++;
      $display("CASE PASS %s", case_name);
    end
  endtask

  task automatic case_end();
    idle(LATENCY + 2);
    case_close();
  endtask

  //
  // Resets
  //

  int release_edge;

  localparam int TEST_RESET_NONE = 0;
  localparam int TEST_RESET_OWN_LENGTH = 1;
  localparam int TEST_RESET_SAME_RELEASE = 2;

  task automatic test_reset_release(int test_edges);
    repeat (test_edges)
      @(posedge test_clk);
    #0.4;
    test_rst_n = 1'b1;
  endtask

  // core_rst_n falls fall_ns after an edge, stays low for low_edges rising
  // edges and rises rise_ns after the last of them (both within one period).
  // test_rst_n may fall with it and rise after its own minimum of four
  // test_clk edges, or together with core_rst_n.
  task automatic core_reset(int low_edges, real fall_ns, real rise_ns, int with_test);
    @(posedge core_clk);
    #(fall_ns);
    core_rst_n = 1'b0;
    if (with_test != TEST_RESET_NONE)
      test_rst_n = 1'b0;
    if (with_test == TEST_RESET_OWN_LENGTH)
      fork
        test_reset_release(4);
      join_none
    repeat (low_edges)
      @(posedge core_clk);
    release_edge = edge_count;
    quiet_until = release_edge + 4;
    #(rise_ns);
    core_rst_n = 1'b1;
    if (with_test == TEST_RESET_SAME_RELEASE)
      test_rst_n = 1'b1;
  endtask

  function automatic real random_offset();
    case ($urandom_range(3))
      0: return 0.001;
      1: return period_ns - 0.001;
      default: return real'(pick(1, int'(period_ns * 1000.0) - 1)) / 1000.0;
    endcase
  endfunction

  task automatic power_on_reset();
    core_rst_n = 1'b0;
    repeat (6)
      @(negedge core_clk);
    core_rst_n = 1'b1;
    quiet_until = edge_count + 4;
    idle(4);
  endtask

  // A reset in mid-traffic, then a chosen access at the first edge allowed.
  // Returns the sample edge of that access.
  task automatic reset_in_traffic(int low_edges, real fall_ns, real rise_ns, int with_test,
                                  int first_kind, output int first_sample, output int fall_edge);
    int first_tile = pick(0, TILES - 1);
    int first_address = pick(ADDR_SELECT, ADDR_SEED);
    release_edge = 0;
    fall_edge = edge_count + 1;
    fork
      core_reset(low_edges, fall_ns, rise_ns, with_test);
    join_none
    // heavy traffic, so that writes land around the reset edge (the next
    // PHV driven is sampled at edge_count + 2)
    while (release_edge == 0 || edge_count + 2 <= quiet_until)
      random_traffic(45, 45);
    case (first_kind)
      0: lookup(random_phv());
      1: write(first_tile, ADDR_CONTROL, 1);
      default: read(first_tile, first_address);
    endcase
    first_sample = last_sample;
  endtask

  task automatic check_reset_window(int fall_edge, int first_sample);
    // nothing leaves from the reset edge until the first PHV accepted after it
    for (int e = fall_edge + 4; e < first_sample + LATENCY; e++)
      expect_true(!seen_valid[e % LOG] && !seen_cfg[e % LOG] && seen_result_valid[e % LOG] == 0,
                  $sformatf("an output is valid at edge %0d, inside the reset", e));
    expect_true(seen_valid[(first_sample + LATENCY) % LOG], "the first PHV after the reset was not accepted");
  endtask

  //
  // Runs
  //

  task automatic run_workload();
    int burst = 4000;
    int first;
    case_begin("workload: random configuration of all eight tiles");
    configure_all(0);
    case_end();

    // The tile's own sign-off runs only this test, so its reads, enable
    // bits and crossbar are exercised here as well as in the other runs.
    case_begin("workload: every word of every tile read back");
    read_back_all();
    case_end();

    case_begin("workload: enable bits set and cleared");
    enable_toggle();
    case_end();

    case_begin("workload: every container through every select field of every tile");
    select_sweep();
    case_end();

    for (int t = 0; t < TILES; t++) begin
      write(t, ADDR_SELECT, $urandom());
      for (int w = 0; w < 3; w++)
        write(t, ADDR_KEY_MASK + w, $urandom());
    end
    idle(10);
    case_begin("workload: a lookup every cycle in all eight tiles");
    probe_latency = -1;
    lookup(random_phv());
    first = last_sample;
    probe_sample = first;
    window_first = first + LATENCY;
    window_last = first + LATENCY + burst - 1;
    window_lookups = 0;
    $display("FIGURE workload_start_ns %0d", int'($realtime));
    repeat (burst - 1)
      lookup(random_phv());
    wait_out(last_sample);
    $display("FIGURE workload_end_ns %0d", int'($realtime));
    case_end();

    $display("FIGURE lookups_per_cycle %0.3f", real'(window_lookups) / real'(burst));
    $display("FIGURE latency_cycles %0d", probe_latency);
    if (window_lookups != 8 * burst)
      fail($sformatf("%0d lookups with a result in %0d cycles", window_lookups, burst));
    if (probe_latency != LATENCY + 1)
      fail($sformatf("latency %0d cycles, expected %0d", probe_latency, LATENCY + 1));
  endtask

  task automatic run_config();
    case_begin("configuration of all tiles between lookups");
    configure_all(40);
    case_end();
    case_begin("writes and reads of every register kind in all tiles, mid-traffic");
    repeat (2500)
      random_traffic(50, 40);
    case_end();
    case_begin("configuration read back of every word");
    for (int t = 0; t < TILES; t++)
      for (int a = 0; a < ADDRESSES; a++) begin
        read(t, a);
        if (pick(0, 3) == 0)
          lookup(random_phv());
      end
    case_end();
  endtask

  // Review fault 1: read and write back to back, with lookups right ahead of and behind the write
  task automatic back_to_back(int tile, int address, string kind);
    bit [PHV_BITS-1:0]   data = random_phv();
    bit [31:0]           old_value = random_value(address);
    bit [31:0]           new_value;
    bit [31:0]           newer_value;
    int                  reference_before, ahead, written, behind, reference_after;
    int                  read_before, read_after, write_first;
    int                  tries = 0;

    case_begin($sformatf("review 1: lookup ahead of and behind a write of %s, tile %0d", kind, tile));
    write(tile, address, old_value);
    idle(4);
    // pick a new value that changes this lookup's result
    do begin
      new_value = address == ADDR_CONTROL ? ~old_value : $urandom();
      tries++;
    end while (address != ADDR_CONTROL && tries < 64 &&
               tile_hash(tile, data, address, new_value) == tile_hash(tile, data, address, old_value));
    expect_true(tries < 64, "no value found that changes the result");
    lookup(data);
    reference_before = last_sample;
    idle(3);
    lookup(data);
    ahead = last_sample;
    write(tile, address, new_value);
    written = last_sample;
    lookup(data);
    behind = last_sample;
    idle(3);
    lookup(data);
    reference_after = last_sample;
    wait_out(reference_after);
    expect_true(seen_result(ahead, tile) == seen_result(reference_before, tile),
                "the lookup ahead of the write saw the new value");
    expect_true(seen_result(behind, tile) == seen_result(reference_after, tile),
                "the lookup behind the write saw the old value");
    expect_true(seen_result(reference_before, tile) != seen_result(reference_after, tile),
                "the write did not change the result");
    case_end();

    case_begin($sformatf("review 1: read then write back to back on %s, tile %0d", kind, tile));
    read(tile, address);
    read_before = last_sample;
    newer_value = random_value(address) ^ 32'h1;
    write(tile, address, newer_value);
    wait_out(read_before);
    expect_true(read_data(read_before) == (new_value & word_mask(address)),
                $sformatf("read returned %08h, expected the old value %08h", read_data(read_before),
                          new_value & word_mask(address)));
    case_end();

    case_begin($sformatf("review 1: write then read back to back on %s, tile %0d", kind, tile));
    new_value = newer_value ^ 32'hffff_ffff;
    write(tile, address, new_value);
    write_first = last_sample;
    read(tile, address);
    read_after = last_sample;
    wait_out(read_after);
    expect_true(read_data(read_after) == (new_value & word_mask(address)),
                $sformatf("read returned %08h, expected the new value %08h", read_data(read_after),
                          new_value & word_mask(address)));
    expect_true(seen_valid[(write_first + LATENCY) % LOG] && seen_cfg[(write_first + LATENCY) % LOG],
                "the write did not leave as a configuration PHV");
    case_end();

    write(tile, ADDR_CONTROL, 1);
  endtask

  task automatic run_interface();
    int tile;
    int samples [16];
    int hop_samples [16];
    int read_sample;
    bit [31:0] values [TILES];
    bit [PHV_BITS-1:0] data;

    case_begin("interface: configuration of all tiles");
    configure_all(0);
    case_end();

    tile = pick(0, TILES - 1);
    back_to_back(tile, ADDR_CONTROL, "CONTROL");
    back_to_back(tile, ADDR_SELECT, "SELECT");
    back_to_back(tile, ADDR_KEY_MASK + pick(0, 2), "KEY_MASK");
    back_to_back(tile, COLUMN_BASE + pick(0, 3 * HASH_BITS - 1), "COLUMN_MASK");
    back_to_back(tile, ADDR_SEED, "SEED low word");
    if (HASH_BITS > 32)
      back_to_back(tile, ADDR_SEED + 1, "SEED high word");

    case_begin("interface: two packets for one tile back to back");
    tile = pick(0, TILES - 1);
    write(tile, ADDR_SELECT, 32'h1111_1111);
    write(tile, ADDR_SELECT, 32'h0222_2222);
    read(tile, ADDR_SELECT);
    samples[0] = last_sample;
    read(tile, ADDR_SELECT);
    samples[1] = last_sample;
    write(tile, ADDR_KEY_MASK, 32'h3333_3333);
    read(tile, ADDR_KEY_MASK + 1);
    samples[2] = last_sample;
    write(tile, COLUMN_BASE, 32'h4444_4444);
    write(tile, COLUMN_BASE + 1, 32'h5555_5555);
    read(tile, COLUMN_BASE);
    samples[3] = last_sample;
    read(tile, COLUMN_BASE + 1);
    samples[4] = last_sample;
    wait_out(samples[4]);
    expect_true(read_data(samples[0]) == 32'h0222_2222 && read_data(samples[1]) == 32'h0222_2222,
                "the second of two writes back to back did not win");
    expect_true(read_data(samples[2]) == image[tile][ADDR_KEY_MASK + 1],
                "a read behind a write to another word returned the wrong word");
    expect_true(read_data(samples[3]) == 32'h4444_4444 && read_data(samples[4]) == 32'h5555_5555,
                "column mask words written back to back read back wrong");
    case_end();

    case_begin("interface: hop count 15, decrementing, and 0 with opcodes 00 and 11");
    tile = pick(0, TILES - 1);
    write(tile, ADDR_KEY_MASK, 32'hcafe_0001);
    for (int hop = 15; hop >= 1; hop--) begin
      command(hop % 2 ? OP_WRITE : OP_READ, 4'(hop), tile, ADDR_KEY_MASK, 32'hdead_0000 + hop);
      hop_samples[hop] = last_sample;
    end
    command(OP_NONE, 0, tile, ADDR_KEY_MASK, 32'hdead_1000);
    samples[0] = last_sample;
    data = command_phv(OP_DONE, 0, tile, ADDR_KEY_MASK, 32'hdead_2000);
    drive(1'b1, 1'b1, data);
    read(tile, ADDR_KEY_MASK);
    read_sample = last_sample;
    wait_out(read_sample);
    for (int hop = 15; hop >= 1; hop--) begin
      bit [15:0] out = seen_data[(hop_samples[hop] + LATENCY) % LOG][15:0];
      expect_true(out == {hop % 2 ? OP_WRITE : OP_READ, 4'(hop - 1), 3'(tile), 7'(ADDR_KEY_MASK)},
                  $sformatf("hop %0d left as container 0 %04h", hop, out));
    end
    expect_true(seen_data[(samples[0] + LATENCY) % LOG][15:0] == {OP_NONE, 4'd0, 3'(tile), 7'(ADDR_KEY_MASK)},
                "opcode 00 at hop 0 was changed");
    expect_true(seen_data[(samples[0] + LATENCY + 1) % LOG][15:0] == data[15:0],
                "opcode 11 at hop 0 was changed");
    expect_true(seen_result_valid[(samples[0] + LATENCY) % LOG] == 0,
                "a configuration PHV gave a lookup result");
    expect_true(read_data(read_sample) == 32'hcafe_0001, "an unserved command changed the register");
    case_end();

    case_begin("interface: every tile number");
    for (int t = 0; t < TILES; t++) begin
      values[t] = {2'b0, 30'($urandom())};
      write(t, ADDR_SELECT, values[t]);
    end
    for (int t = 0; t < TILES; t++) begin
      read(t, ADDR_SELECT);
      samples[t] = last_sample;
    end
    wait_out(samples[TILES - 1]);
    for (int t = 0; t < TILES; t++)
      expect_true(read_data(samples[t]) == values[t], $sformatf("tile %0d read back %08h, wrote %08h", t,
                                                                read_data(samples[t]), values[t]));
    case_end();

    case_begin("interface: unmapped addresses drop writes and read 0");
    for (int a = 0; a < ADDRESSES; a++) begin
      if (word_mask(a) != 0)
        continue;
      tile = pick(0, TILES - 1);
      write(tile, a, $urandom() | 1);
      read(tile, a);
      samples[0] = last_sample;
      wait_out(samples[0]);
      expect_true(read_data(samples[0]) == 0, $sformatf("address %0d read %08h", a, read_data(samples[0])));
    end
    case_end();

    case_begin("interface: lookups between idle cycles");
    for (int k = 0; k < 24; k++) begin
      idle(pick(0, 3));
      lookup(random_phv());
    end
    data = random_phv();
    drive(1'b0, 1'b0, data);
    samples[0] = last_sample;
    wait_out(samples[0]);
    expect_true(!seen_valid[(samples[0] + LATENCY) % LOG] && seen_data[(samples[0] + LATENCY) % LOG] == data,
                "an idle slot did not pass unchanged");
    case_end();

    case_begin("interface: configuration flag with phv_in_valid low is an idle cycle");
    tile = pick(0, TILES - 1);
    write(tile, ADDR_SELECT, 32'h0123_4567);
    data = command_phv(OP_WRITE, 0, tile, ADDR_SELECT, 32'h0765_4321);
    drive(1'b0, 1'b1, data);
    samples[0] = last_sample;
    lookup(random_phv());
    read(tile, ADDR_SELECT);
    samples[1] = last_sample;
    wait_out(samples[1]);
    expect_true(!seen_valid[(samples[0] + LATENCY) % LOG] && !seen_cfg[(samples[0] + LATENCY) % LOG] &&
                seen_data[(samples[0] + LATENCY) % LOG] == data, "the flag without valid did not leave as idle");
    expect_true(read_data(samples[1]) == 32'h0123_4567, "the flag without valid wrote the register");
    case_end();

    case_begin("interface: disabled tiles give no result");
    for (int t = 0; t < TILES; t++)
      write(t, ADDR_CONTROL, t % 2);
    lookup(random_phv());
    samples[0] = last_sample;
    for (int t = 0; t < TILES; t++)
      write(t, ADDR_CONTROL, (t + 1) % 2);
    lookup(random_phv());
    samples[1] = last_sample;
    for (int t = 0; t < TILES; t++)
      write(t, ADDR_CONTROL, 0);
    lookup(random_phv());
    samples[2] = last_sample;
    wait_out(samples[2]);
    expect_true(seen_result_valid[(samples[0] + LATENCY) % LOG] == 8'haa &&
                seen_result_valid[(samples[1] + LATENCY) % LOG] == 8'h55 &&
                seen_result_valid[(samples[2] + LATENCY) % LOG] == 8'h00,
                "result_valid does not follow the enable bits");
    case_end();

    case_begin("interface: random traffic over all cases");
    for (int t = 0; t < TILES; t++)
      write(t, ADDR_CONTROL, 1);
    repeat (600)
      random_traffic(50, 35);
    case_end();
  endtask

  // Review fault 4: resets at minimum length in mid-traffic, and the first access after
  task automatic run_core_reset();
    int first_sample;
    int fall_edge;
    string kinds [3] = '{"a lookup", "a write", "a read"};

    configure_all(0);
    for (int k = 0; k < 6; k++) begin
      repeat (pick(30, 120))
        random_traffic(50, 40);
      case_begin($sformatf("review 4: core_rst_n alone for four edges in mid-traffic, then %s first",
                           kinds[k % 3]));
      reset_in_traffic(4, random_offset(), random_offset(), TEST_RESET_NONE, k % 3, first_sample, fall_edge);
      repeat (LATENCY + 2)
        random_traffic(50, 40);
      check_reset_window(fall_edge, first_sample);
      case_end();
      restore_all();
    end

    repeat (100)
      random_traffic(50, 40);
    case_begin("review 4: core_rst_n alone for 40 edges in mid-traffic");
    reset_in_traffic(40, random_offset(), random_offset(), TEST_RESET_NONE, 2, first_sample, fall_edge);
    repeat (LATENCY + 2)
      random_traffic(50, 40);
    check_reset_window(fall_edge, first_sample);
    case_end();
    restore_all();
    repeat (300)
      random_traffic(50, 40);
  endtask

  bit test_reset_done;

  task automatic test_reset_pulse(int test_edges);
    @(posedge test_clk);
    #0.3;
    test_rst_n = 1'b0;
    test_reset_release(test_edges);
    test_reset_done = 1'b1;
  endtask

  task automatic run_test_reset();
    int samples [2];
    test_clk_on = 1'b1;
    configure_all(0);
    for (int k = 0; k < 6; k++) begin
      int length = k == 0 ? 4 : pick(4, 12);
      case_begin($sformatf("review 4: test_rst_n alone for %0d test_clk edges in mid-traffic, then a read first",
                           length));
      test_reset_done = 1'b0;
      fork
        test_reset_pulse(length);
      join_none
      while (!test_reset_done)
        random_traffic(50, 40);
      read(pick(0, TILES - 1), pick(ADDR_CONTROL, COLUMN_END - 1));
      samples[0] = last_sample;
      lookup(random_phv());
      samples[1] = last_sample;
      repeat (20)
        random_traffic(50, 40);
      expect_true(seen_valid[(samples[0] + LATENCY) % LOG] && seen_cfg[(samples[0] + LATENCY) % LOG] &&
                  seen_valid[(samples[1] + LATENCY) % LOG] && !seen_cfg[(samples[1] + LATENCY) % LOG],
                  "the accesses after the test reset did not leave");
      case_end();
    end

    // the tester's order: test_rst_n low with the clock running, clock
    // stopped, release, clock restarted
    case_begin("review 4: test_rst_n released with test_clk stopped");
    test_rst_n = 1'b0;
    repeat (20)
      random_traffic(50, 40);
    test_clk_on = 1'b0;
    repeat (10)
      random_traffic(50, 40);
    test_rst_n = 1'b1;
    repeat (10)
      random_traffic(50, 40);
    test_clk_on = 1'b1;
    repeat (200)
      random_traffic(50, 40);
    case_end();
  endtask

  task automatic run_both_resets();
    int first_sample;
    int fall_edge;
    test_clk_on = 1'b1;
    for (int k = 0; k < 4; k++) begin
      // a random start: fresh configuration and traffic before each reset
      for (int t = 0; t < TILES; t++)
        for (int a = ADDR_SELECT; a < COLUMN_END; a++)
          if (word_mask(a) != 0 && pick(0, 3) == 0)
            write(t, a, $urandom());
      restore_all();
      repeat (pick(20, 100))
        random_traffic(50, 40);
      if (k % 2 == 0) begin
        case_begin($sformatf("review 4: core_rst_n and test_rst_n together, each at its minimum length, start %0d", k));
        reset_in_traffic(4, random_offset(), random_offset(), TEST_RESET_OWN_LENGTH, k % 3, first_sample, fall_edge);
      end else begin
        case_begin($sformatf("review 4: core_rst_n and test_rst_n together, released together, start %0d", k));
        reset_in_traffic(13, random_offset(), random_offset(), TEST_RESET_SAME_RELEASE, k % 3, first_sample,
                         fall_edge);
      end
      repeat (LATENCY + 2)
        random_traffic(50, 40);
      check_reset_window(fall_edge, first_sample);
      case_end();
    end
    restore_all();
    repeat (200)
      random_traffic(50, 40);
  endtask

  // Configuration PHVs sampled in reset, the last of them a read at the third
  // edge after the release. Each leaves invalid with containers 1 to 31 as sent,
  // and the words they address read back unchanged.
  task automatic commands_in_reset(real rise_ns);
    int                samples [$];
    bit [PHV_BITS-1:0] sent [$];
    int                tiles [$];
    int                addresses [$];
    int                fall_edge;
    int                checked;
    bit [PHV_BITS-1:0] data;

    release_edge = 0;
    fall_edge = edge_count + 1;
    fork
      core_reset(pick(4, 9), random_offset(), rise_ns, TEST_RESET_NONE);
    join_none

    // the reset acts at edge 4 or 5 after the fall, so commands start at 5
    while (release_edge == 0 || edge_count + 2 <= release_edge + 3) begin
      int sample = edge_count + 2;
      bit last = release_edge != 0 && sample == release_edge + 3;
      int tile = pick(0, TILES - 1);
      int address = random_address();
      bit reading = last || $urandom_range(1) == 1;
      if (sample < fall_edge + 5) begin
        idle();
        continue;
      end
      data = command_phv(reading ? OP_READ : OP_WRITE, 0, tile, address,
                         {16'(pick(1, 16'hffff)), 16'(pick(1, 16'hffff))});
      drive(1'b1, 1'b1, data);
      samples.push_back(last_sample);
      sent.push_back(data);
      tiles.push_back(tile);
      addresses.push_back(address);
    end
    expect_true(samples[$] == release_edge + 3, "the last command was not at the third edge after the release");

    // edge 4 idle, then every word that was addressed read back
    idle();
    checked = reads_checked;
    foreach (tiles[i])
      read(tiles[i], addresses[i]);
    wait_out(last_sample);
    expect_true(reads_checked - checked == tiles.size(),
                $sformatf("%0d of %0d read-backs checked", reads_checked - checked, tiles.size()));

    foreach (samples[i]) begin
      int e = (samples[i] + LATENCY) % LOG;
      expect_true(!seen_valid[e] && !seen_cfg[e],
                  $sformatf("command sampled in reset at edge %0d left with valid %0b cfg %0b",
                            samples[i], seen_valid[e], seen_cfg[e]));
      expect_true(seen_data[e][47:16] == sent[i][47:16],
                  $sformatf("command sampled in reset at edge %0d (release edge %0d): containers 2 and 1 are %08h, sent %08h",
                            samples[i], release_edge, seen_data[e][47:16], sent[i][47:16]));
      expect_true(seen_data[e][PHV_BITS-1:48] == sent[i][PHV_BITS-1:48],
                  $sformatf("command sampled in reset at edge %0d: containers 3 to 31 differ", samples[i]));
    end
  endtask

  task automatic run_reset_release();
    int first_sample;
    int fall_edge;
    real offsets [3];
    string where [3] = '{"just after an edge", "just before an edge", "within the cycle"};
    configure_all(0);
    offsets[0] = 0.001;
    offsets[1] = period_ns - 0.001;
    for (int k = 0; k < 9; k++) begin
      offsets[2] = real'(pick(2, int'(period_ns * 1000.0) - 2)) / 1000.0;
      repeat (pick(10, 60))
        random_traffic(50, 40);
      case_begin($sformatf("review 4: core_rst_n released %s (%0.3f ns), first PHV at the fifth edge",
                           where[k % 3], offsets[k % 3]));
      reset_in_traffic(pick(4, 9), random_offset(), offsets[k % 3], TEST_RESET_NONE, (k / 3) % 3,
                       first_sample, fall_edge);
      expect_true(first_sample == release_edge + 5, "the first PHV was not at the fifth edge after the release");
      repeat (LATENCY + 2)
        random_traffic(50, 40);
      check_reset_window(fall_edge, first_sample);
      case_end();
      restore_all();
    end

    for (int k = 0; k < 3; k++) begin
      idle(LATENCY + 2);
      case_begin($sformatf("core_rst_n released %s (%0.3f ns) with configuration PHVs up to the third edge",
                           where[k], offsets[k]));
      commands_in_reset(offsets[k]);
      case_end();
      restore_all();
    end

    repeat (100)
      random_traffic(50, 40);
  endtask

  task automatic run_scan_functional();
    test_clk_on = 1'b1;
    test_rst_n = 1'b0;
    repeat (8)
      @(negedge core_clk);
    test_rst_n = 1'b1;
    scan_en = 1'b1;
    case_begin("functional mode with scan_en high and test_clk running");
    configure_all(40);
    repeat (800) begin
      scan_in = TOP_CHAINS'({$urandom(), $urandom()});
      random_traffic(50, 40);
    end
    case_end();
    case_begin("functional mode with scan_en toggling and test_clk running");
    repeat (800) begin
      scan_en = 1'($urandom());
      scan_in = TOP_CHAINS'({$urandom(), $urandom()});
      random_traffic(50, 40);
    end
    case_end();
  endtask

  //
  // Test mode
  //

  // Inputs change on falling test_clk edges, away from every phase edge.
  task automatic test_edges(int count);
    repeat (count)
      @(posedge test_clk);
    @(negedge test_clk);
  endtask

  // Chain watch
  // The RTL ties scan_out low, and after scan insertion it carries chain data
  // (navan-hash interface, Chains), so any scan_out bit seen high in test mode
  // means that the block has its chains. Chain i = 6t + j runs through tile t
  // and shifts on its phase (navan-hash scan chain and phase map), so with
  // the phases on known edges each scan_out bit may change only at the rising
  // edges of that phase. Entering a test reset can add a phase edge, so the
  // edges are counted only from a release by the tester's order.
  int                    restart_edges;
  bit                    phases_known = 1'b0;
  bit                    chains_seen = 1'b0;
  int                    chains_seen_edge;
  logic [TOP_CHAINS-1:0] scan_out_last = '0;

  function automatic int chain_phase(int chain); /*verilator no_inline_task*/
    return (chain / 6) % 4;
  endfunction

  always @(posedge test_clk)
    restart_edges++;

  always @(negedge test_rst_n or negedge test_mode)
    phases_known = 1'b0;

  always @(negedge test_clk) begin
    if (test_mode === 1'b1 && test_rst_n === 1'b1) begin
      if (scan_out !== '0 && !chains_seen) begin
        chains_seen = 1'b1;
        chains_seen_edge = restart_edges;
        $display("chains: scan_out %h at test_clk edge %0d after the restart", scan_out, restart_edges);
      end
      if (phases_known)
        for (int i = 0; i < TOP_CHAINS; i++)
          if (scan_out[i] !== scan_out_last[i] && (restart_edges - 3) % 4 != chain_phase(i))
            fail($sformatf("scan_out[%0d] changed at test_clk edge %0d after the restart, off phase %0d",
                           i, restart_edges, chain_phase(i)));
    end
    scan_out_last = scan_out;
  end

  // The tester's order: asserted with test_clk running, clock stopped low,
  // released, clock restarted. Phase p then first rises at restart edge 3+p.
  task automatic tester_test_release();
    test_clk_on = 1'b0;
    #5;
    test_rst_n = 1'b1;
    restart_edges = 0;
    phases_known = 1'b1;
    #5;
    test_clk_on = 1'b1;
    test_edges(1);
  endtask

  task automatic tester_test_reset();
    @(negedge test_clk);
    test_rst_n = 1'b0;
    test_edges(6);
    tester_test_release();
  endtask

  localparam int SETTLE_PERIODS = 10;

  task automatic capture_hold(bit valid, bit cfg, bit [PHV_BITS-1:0] data, int periods);
    phv_in_valid = valid;
    phv_in_cfg = cfg;
    phv_in_data = data;
    test_edges(4 * periods);
  endtask

  // The interface does not say which phase launches which part of the PHV, so
  // the data is held a phase period on either side of the write's valid and
  // every sample the tiles take is the same write.
  task automatic capture_write(int tile, int address, bit [31:0] value);
    bit [PHV_BITS-1:0] data = command_phv(OP_WRITE, 0, tile, address, value);
    capture_hold(1'b0, 1'b0, data, 1);
    capture_hold(1'b1, 1'b1, data, 1);
    capture_hold(1'b0, 1'b0, data, 1);
  endtask

  // Capture with inputs held: every flop takes its functional input on its own
  // phase, so after a few phase periods the outputs hold the function of the
  // held PHV. Key masks are zero, so a tile's result is its seed.
  task automatic capture_expect(string what, bit valid, bit cfg, bit [PHV_BITS-1:0] data,
                                bit [7:0] enables, bit [63:0] seeds [TILES], bit [31:0] read_word);
    bit [PHV_BITS-1:0] out = data;
    bit [7:0]          results = valid && !cfg ? enables : 8'h00;
    bit [1:0]          opcode = data[15:14];
    if (valid && cfg && data[13:10] == 0 && (opcode == OP_WRITE || opcode == OP_READ)) begin
      out[15:14] = OP_DONE;
      if (opcode == OP_READ)
        out[47:16] = read_word;
    end
    outputs_checked++;
    expect_true(phv_out_valid === valid && phv_out_cfg === (valid && cfg) && result_valid === results,
                $sformatf("%s: got %s, expected %s", what, slot_text(phv_out_valid, phv_out_cfg, result_valid),
                          slot_text(valid, valid && cfg, results)));
    expect_true(phv_out_data === out,
                $sformatf("%s: phv_out_data differs (containers 2 to 0 %08h %04h, expected %08h %04h)",
                          what, phv_out_data[47:16], phv_out_data[15:0], out[47:16], out[15:0]));
    for (int t = 0; t < TILES; t++) begin
      if (!results[t])
        continue;
      results_checked++;
      expect_true(result_index[INDEX_BITS*t +: INDEX_BITS] === seeds[t][INDEX_BITS-1:0] &&
                  result_tag[8*t +: 8] === seeds[t][HASH_BITS-1 -: 8],
                  $sformatf("%s: tile %0d gave index %h tag %02h, expected hash %h", what, t,
                            result_index[INDEX_BITS*t +: INDEX_BITS], result_tag[8*t +: 8],
                            seeds[t][HASH_BITS-1:0]));
    end
  endtask

  // Shift on the RTL
  // Before scan insertion a flop has no scan path, so in shift it takes its
  // functional input on its phase as in capture. scan_en then forces the key
  // at the mask field to zero, so every result is its tile's seed, and opens
  // the clock gate of every configuration word, so each gated word loads the
  // write data phv_data[47:16] at every edge. The PHVs hold one word in
  // containers 1 and 2, and the seeds are written to that word first, so the
  // seed check does not rest on the clock gates.
  function automatic bit [PHV_BITS-1:0] held_word_phv(bit [31:0] word); /*verilator no_inline_task*/
    bit [PHV_BITS-1:0] data = random_phv();
    data[47:16] = word;
    return data;
  endfunction

  task automatic shift_expect(string what, bit [63:0] seed_bits);
    outputs_checked++;
    expect_true(result_valid === 8'hff,
                $sformatf("%s: result_valid %02h, expected ff", what, result_valid));
    for (int t = 0; t < TILES; t++) begin
      results_checked++;
      expect_true(result_index[INDEX_BITS*t +: INDEX_BITS] === seed_bits[INDEX_BITS-1:0] &&
                  result_tag[8*t +: 8] === seed_bits[HASH_BITS-1 -: 8],
                  $sformatf("%s: tile %0d gave index %h tag %02h, expected its seed %h with the key at zero",
                            what, t, result_index[INDEX_BITS*t +: INDEX_BITS], result_tag[8*t +: 8],
                            seed_bits[HASH_BITS-1:0]));
    end
  endtask

  localparam int SHIFT_CHECKED_PERIODS = 24;
  localparam int AFTER_SHIFT_LOOKUPS = 4;

  // Shift on the netlist
  // With chains the flops take chain data in shift, so the results in shift
  // and every tile register afterwards are unknown. Capture must work again
  // once the key masks, seeds and enables are written anew.
  task automatic shift_recovery();
    bit [63:0]         seeds [TILES];
    bit [PHV_BITS-1:0] data;
    for (int t = 0; t < TILES; t++) begin
      seeds[t] = {$urandom(), $urandom()};
      seeds[t][63:HASH_BITS] = '0;
      for (int w = 0; w < 3; w++)
        capture_write(t, ADDR_KEY_MASK + w, 32'h0);
      capture_write(t, ADDR_SEED, seeds[t][31:0]);
      if (HASH_BITS > 32)
        capture_write(t, ADDR_SEED + 1, seeds[t][63:32]);
      capture_write(t, ADDR_CONTROL, {31'($urandom()), 1'b1});
    end
    for (int t = 0; t < TILES; t++) begin
      data = command_phv(OP_READ, 0, t, ADDR_SEED, $urandom());
      capture_hold(1'b1, 1'b1, data, SETTLE_PERIODS);
      capture_expect($sformatf("after shift with chains, read of tile %0d SEED", t), 1'b1, 1'b1, data,
                     8'hff, seeds, seeds[t][31:0]);
    end
    repeat (AFTER_SHIFT_LOOKUPS) begin
      data = random_phv();
      capture_hold(1'b1, 1'b0, data, SETTLE_PERIODS);
      capture_expect("after shift with chains, lookup", 1'b1, 1'b0, data, 8'hff, seeds, 32'h0);
    end
  endtask

  task automatic shift_with_held_word();
    bit [31:0]         word;
    bit [63:0]         seed_bits;
    bit [63:0]         expected [TILES];
    bit [PHV_BITS-1:0] data;
    int                address;
    logic [TOP_CHAINS-1:0] last_out;
    int                moves;
    bit                with_chains;

    // Bit 0 is 1 because CONTROL may use a plain enable or a clock gate, and
    // the bits above a 28-bit seed are 1 so that those key bits stay live.
    word = $urandom() | ~word_mask(ADDR_SEED) | 32'h1;
    seed_bits = {word & word_mask(ADDR_SEED + 1), word & word_mask(ADDR_SEED)};

    // seeds and enables in capture
    for (int t = 0; t < TILES; t++) begin
      capture_write(t, ADDR_SEED, word);
      if (HASH_BITS > 32)
        capture_write(t, ADDR_SEED + 1, word);
      capture_write(t, ADDR_CONTROL, {31'($urandom()), 1'b1});
    end
    capture_hold(1'b1, 1'b0, held_word_phv(word), 3);

    // shift under a lookup stream
    scan_en = 1'b1;
    repeat (SETTLE_PERIODS)
      capture_hold(1'b1, 1'b0, held_word_phv(word), 1);
    with_chains = chains_seen;
    if (with_chains)
      $display("shift checks: scan-inserted block, scan_out first high at test_clk edge %0d after a restart",
               chains_seen_edge);
    else
      $display("shift checks: block without chains, scan_out low through test mode");
    moves = 0;
    for (int i = 0; i < SHIFT_CHECKED_PERIODS; i++) begin
      last_out = scan_out;
      capture_hold(1'b1, 1'b0, held_word_phv(word), 1);
      if (scan_out !== last_out)
        moves++;
      if (!with_chains)
        shift_expect($sformatf("shift, period %0d", i), seed_bits);
    end
    expect_true(!with_chains || moves > 0,
                $sformatf("scan_out stood still for %0d shift periods", SHIFT_CHECKED_PERIODS));

    // back to capture
    scan_en = 1'b0;
    capture_hold(1'b1, 1'b0, held_word_phv(word), 3);
    if (with_chains) begin
      shift_recovery();
      return;
    end
    expect_true(!chains_seen, "scan_out rose after the shift checks had found no chains");

    // every gated word read back
    for (int t = 0; t < TILES; t++) begin
      for (int a = 0; a < ADDRESSES; a++)
        image[t][a] = word & word_mask(a);
      image[t][ADDR_CONTROL] = 32'h1;
      expected[t] = '0;
    end
    for (int t = 0; t < TILES; t++) begin
      for (int r = 0; r < 2; r++) begin
        if (r == 0)
          address = ADDR_KEY_MASK;
        else
          case ($urandom_range(4))
            0: address = ADDR_SELECT;
            1: address = ADDR_KEY_MASK + 1;
            2: address = ADDR_KEY_MASK + 2;
            3: address = ADDR_SEED;
            default: address = pick(COLUMN_BASE, COLUMN_END - 1);
          endcase
        data = command_phv(OP_READ, 0, t, address, $urandom());
        capture_hold(1'b1, 1'b1, data, SETTLE_PERIODS);
        capture_expect($sformatf("after shift, read of tile %0d address %0d", t, address), 1'b1, 1'b1, data,
                       8'hff, expected, word & word_mask(address));
      end
    end

    // lookups through the reloaded words
    repeat (AFTER_SHIFT_LOOKUPS) begin
      data = random_phv();
      for (int t = 0; t < TILES; t++)
        expected[t] = 64'(tile_hash(t, data, -1, 32'h0));
      capture_hold(1'b1, 1'b0, data, SETTLE_PERIODS);
      capture_expect("after shift, lookup", 1'b1, 1'b0, data, 8'hff, expected, 32'h0);
    end
  endtask

  task automatic run_test_mode();
    bit [PHV_BITS-1:0] data;
    bit [PHV_BITS-1:0] held;
    bit [63:0]         seeds [TILES];
    bit [7:0]          enables;

    test_clk_on = 1'b1;
    case_begin("test mode: function before entering test");
    configure_all(40);
    repeat (300)
      random_traffic(50, 40);
    case_end();

    // Entering test: flop contents are lost, so the scoreboard starts afresh
    // at the next core_rst_n. core_clk stops high, where a mux that still
    // passed it would hold its flops still.
    scoreboard_init();
    @(negedge core_clk);
    test_mode = 1'b1;
    core_clk_held = 1'b1;
    tester_test_reset();

    // Shift with random inputs and chains. Nothing is checked here, because
    // after scan insertion every flop carries chain data.
    case_begin("test mode: shift, then capture with held inputs and core_clk stopped high");
    scan_en = 1'b1;
    repeat (48) begin
      phv_in_valid = 1'($urandom());
      phv_in_cfg = 1'($urandom());
      phv_in_data = random_phv();
      scan_in = TOP_CHAINS'({$urandom(), $urandom()});
      test_edges(1);
    end

    enables = 8'($urandom());
    for (int t = 0; t < TILES; t++) begin
      seeds[t] = {$urandom(), $urandom()};
      seeds[t][63:HASH_BITS] = '0;
    end

    // A change of scan_en governs the second edge of each phase after the
    // test_phase3 edge that samples it, so capture is safe after three periods.
    scan_en = 1'b0;
    data = random_phv();
    capture_hold(1'b0, 1'b0, data, 3);
    capture_hold(1'b0, 1'b0, data, SETTLE_PERIODS);
    capture_expect("capture, idle", 1'b0, 1'b0, data, enables, seeds, 32'h0);

    for (int t = 0; t < TILES; t++) begin
      for (int w = 0; w < 3; w++)
        capture_write(t, ADDR_KEY_MASK + w, 32'h0);
      capture_write(t, ADDR_SEED, seeds[t][31:0]);
      if (HASH_BITS > 32)
        capture_write(t, ADDR_SEED + 1, seeds[t][63:32]);
      capture_write(t, ADDR_CONTROL, {31'($urandom()), enables[t]});
    end

    // a write held on its own, which repeats harmlessly
    held = command_phv(OP_WRITE, 0, 0, ADDR_CONTROL, {31'($urandom()), enables[0]});
    capture_hold(1'b1, 1'b1, held, SETTLE_PERIODS);
    capture_expect("capture, write of CONTROL", 1'b1, 1'b1, held, enables, seeds, 32'h0);
    capture_hold(1'b0, 1'b0, held, 1);

    held = random_phv();
    capture_hold(1'b1, 1'b0, held, SETTLE_PERIODS);
    capture_expect("capture, lookup", 1'b1, 1'b0, held, enables, seeds, 32'h0);

    enables = ~enables;
    for (int t = 0; t < TILES; t++)
      capture_write(t, ADDR_CONTROL, {31'($urandom()), enables[t]});
    held = random_phv();
    capture_hold(1'b1, 1'b0, held, SETTLE_PERIODS);
    capture_expect("capture, lookup with the enables inverted", 1'b1, 1'b0, held, enables, seeds, 32'h0);

    for (int t = 0; t < TILES; t++) begin
      data = command_phv(OP_READ, 0, t, ADDR_SEED, $urandom());
      capture_hold(1'b1, 1'b1, data, SETTLE_PERIODS);
      capture_expect($sformatf("capture, read of tile %0d SEED", t), 1'b1, 1'b1, data, enables, seeds,
                     seeds[t][31:0]);
    end
    held = random_phv();
    capture_hold(1'b1, 1'b0, held, SETTLE_PERIODS);
    capture_expect("capture, lookup before test_rst_n", 1'b1, 1'b0, held, enables, seeds, 32'h0);
    case_close();

    // In capture test_rst_n stops the phases, so the flops keep the held
    // lookup's outputs while the inputs change, and take the new inputs once
    // the tester has released the reset and restarted test_clk.
    case_begin("test mode: test_rst_n alone in capture stops the flops");
    test_rst_n = 1'b0;
    test_edges(6);
    data = random_phv();
    capture_hold(1'b0, 1'b0, data, SETTLE_PERIODS);
    capture_expect("capture, inputs changed under test_rst_n", 1'b1, 1'b0, held, enables, seeds, 32'h0);
    tester_test_release();
    capture_hold(1'b0, 1'b0, data, SETTLE_PERIODS);
    capture_expect("capture, after the test reset", 1'b0, 1'b0, data, enables, seeds, 32'h0);
    case_close();

    case_begin("test mode: shift zeroes the key and opens the clock gates");
    shift_with_held_word();
    case_close();

    // Leaving test: core_rst_n and every register written again, with
    // scan_en high, which must do nothing in func.
    case_begin("test mode left: core_rst_n, every register written, scan_en high");
    scoreboard_init();
    scan_en = 1'b1;
    test_mode = 1'b0;
    core_clk_held = 1'b0;
    power_on_reset();
    configure_all(40);
    repeat (400) begin
      scan_in = TOP_CHAINS'({$urandom(), $urandom()});
      random_traffic(50, 40);
    end
    case_end();

    case_begin("test mode left: scan_en toggling with test_clk running");
    repeat (400) begin
      scan_en = 1'($urandom());
      scan_in = TOP_CHAINS'({$urandom(), $urandom()});
      random_traffic(50, 40);
    end
    case_end();
  endtask

  task automatic run_golden();
    string stimulus_file = $sformatf("tests/cases/golden_w%0d_stimulus.hex", WAYS);
    string expected_file = $sformatf("tests/cases/golden_w%0d_expected.hex", WAYS);
    for (int r = 0; r < GOLDEN_ROWS; r++) begin
      golden_stimulus[r] = '0;
      golden_expected[r] = '0;
    end
    $readmemh(stimulus_file, golden_stimulus);
    $readmemh(expected_file, golden_expected);
    golden_rows = 0;
    while (golden_rows < GOLDEN_ROWS && golden_stimulus[golden_rows][515])
      golden_rows++;
    if (golden_rows < 100) begin
      fail($sformatf("%s holds %0d rows", stimulus_file, golden_rows));
      return;
    end
    golden_mode = 1'b1;
    case_begin($sformatf("golden vectors of the model, %0d rows", golden_rows));
    // row r is sampled at edge r + 1
    for (int r = 0; r < golden_rows; r++) begin
      if (r > 0)
        @(negedge core_clk);
      core_rst_n = golden_stimulus[r][514];
      phv_in_valid = golden_stimulus[r][512];
      phv_in_cfg = golden_stimulus[r][513];
      phv_in_data = golden_stimulus[r][PHV_BITS-1:0];
      if (phv_in_valid && !phv_in_cfg)
        lookups_sent++;
      if (phv_in_valid && phv_in_cfg)
        commands_sent++;
    end
    @(negedge core_clk);
    @(negedge core_clk);
    golden_mode = 1'b0;
    expect_true(golden_checked == golden_rows, $sformatf("%0d of %0d rows compared", golden_checked, golden_rows));
    case_end();
  endtask

  //
  // Main
  //

  initial begin : main
    real watchdog_ns;

    core_rst_n = 1'b0;
    phv_in_valid = 1'b0;
    phv_in_cfg = 1'b0;
    phv_in_data = '0;
    test_rst_n = 1'b1;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    test_clk_on = 1'b0;
    clock_ready = 1'b0;
    fails = 0;
    outputs_checked = 0;
    results_checked = 0;
    reads_checked = 0;
    golden_checked = 0;
    cases_passed = 0;
    lookups_sent = 0;
    commands_sent = 0;
    resets_seen = 0;
    case_name = "";
    case_fail_mark = 0;
    golden_mode = 1'b0;
    golden_rows = 0;
    window_first = 1 << 30;
    window_last = 0;
    window_lookups = 0;
    probe_sample = 0;
    probe_latency = -1;
    last_sample = 0;
    quiet_until = 0;
    release_edge = 0;
    scoreboard_init();

    if (!$value$plusargs("test=%s", test_name))
      test_name = "interface";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.833;
    void'($urandom(seed));
    low_ns = real'(int'(period_ns * 500.0)) / 1000.0;
    high_ns = period_ns - low_ns;
    clock_ready = 1'b1;
    $display("run %s, seed %0d, core_clk period %0.3f ns, WAYS %0d", test_name, seed, period_ns, WAYS);

    watchdog_ns = 20000.0 * period_ns;
    fork
      begin
        #(watchdog_ns);
        $display("BENCH FAIL watchdog: the run did not end within %0.0f ns", watchdog_ns);
        $finish;
      end
    join_none

    if (test_name == "golden") begin
      run_golden();
    end else begin
      power_on_reset();
      case (test_name)
        "workload": run_workload();
        "config": run_config();
        "interface": run_interface();
        "core_reset": run_core_reset();
        "test_reset": run_test_reset();
        "both_resets": run_both_resets();
        "reset_release": run_reset_release();
        "scan_functional": run_scan_functional();
        "test_mode": run_test_mode();
        default: fail($sformatf("unknown test %s", test_name));
      endcase
    end
    idle(LATENCY + 3);

    $display("summary: %0d edges, %0d lookups and %0d configuration PHVs sent, %0d resets",
             edge_count, lookups_sent, commands_sent, resets_seen);
    $display("summary: %0d output slots, %0d tile results and %0d read words checked, %0d golden rows",
             outputs_checked, results_checked, reads_checked, golden_checked);
    $display("summary: %0d cases passed, %0d failures", cases_passed, fails);
    if (outputs_checked == 0)
      fail("no output was checked");
    if (fails == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
