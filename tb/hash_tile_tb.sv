// Self-checking testbench of one hash_tile at its own ports
`timescale 1ns/1ps

module hash_tile_tb;

  import navan_pkg::*;

  localparam int INDEX_WIDTH = 10 * WAYS;
  localparam int ADDRESSES = 128;
  localparam int COLUMN_BASE = 8;
  localparam int COLUMN_END = COLUMN_BASE + 3 * HASH_BITS;
  localparam int RING = 16;
  localparam int MAX_FAILS = 20;

  localparam int ADDR_CONTROL = 0;
  localparam int ADDR_SELECT = 1;
  localparam int ADDR_KEY_MASK = 2;
  localparam int ADDR_SEED = 5;

  // ports

  logic                   clk;
  logic                   rst_n;
  logic                   phv_valid;
  logic [PHV_BITS-1:0]    phv_data;
  logic                   cfg_write;
  logic                   cfg_read;
  logic [31:0]            cfg_rdata;
  logic                   result_valid;
  logic [INDEX_WIDTH-1:0] result_index;
  logic [7:0]             result_tag;
  logic                   scan_en;
  logic [TILE_CHAINS-1:0] scan_in;
  logic [TILE_CHAINS-1:0] scan_out;

  hash_tile dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .phv_valid    (phv_valid),
    .phv_data     (phv_data),
    .cfg_write    (cfg_write),
    .cfg_read     (cfg_read),
    .cfg_rdata    (cfg_rdata),
    .result_valid (result_valid),
    .result_index (result_index),
    .result_tag   (result_tag),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // clock

  int  seed;
  real period_ns;
  real low_ns;
  real high_ns;
  bit  clock_ready = 1'b0;
  int  edge_count;

  initial begin
    clk = 1'b0;
    edge_count = 0;
    wait (clock_ready);
    forever begin
      #(low_ns);
      edge_count = edge_count + 1;
      clk = 1'b1;
      #(high_ns);
      clk = 1'b0;
    end
  end

  // failures and counts

  int    fails;
  int    slots_checked;
  int    results_checked;
  int    reads_checked;
  int    cases_passed;
  string case_name;
  int    case_fail_mark;

  function automatic void fail(string message);
    fails++;
    $display("BENCH FAIL edge %0d: %s: %s", edge_count, case_name, message);
    if (fails >= MAX_FAILS) begin
      $display("too many failures, stopping");
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic bit [PHV_BITS-1:0] random_phv();
    bit [PHV_BITS-1:0] data;
    for (int w = 0; w < PHV_BITS / 32; w++)
      data[32*w +: 32] = $urandom();
    return data;
  endfunction

  function automatic int pick(int low, int high);
    return low + int'($urandom_range(high - low));
  endfunction

  //
  // Register image and the lookup function
  //

  bit [31:0] image [ADDRESSES];

  function automatic bit [31:0] word_mask(int address);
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

  function automatic bit [HASH_BITS-1:0] tile_hash(bit [PHV_BITS-1:0] data);
    bit [29:0]          select = image[ADDR_SELECT][29:0];
    bit [95:0]          key;
    bit [95:0]          column;
    bit [63:0]          seed_bits = {image[ADDR_SEED + 1], image[ADDR_SEED]};
    bit [HASH_BITS-1:0] hash;
    for (int k = 0; k < 6; k++)
      key[16*k +: 16] = data[16*select[5*k +: 5] +: 16];
    key &= {image[ADDR_KEY_MASK + 2], image[ADDR_KEY_MASK + 1], image[ADDR_KEY_MASK]};
    for (int j = 0; j < HASH_BITS; j++) begin
      column = {image[COLUMN_BASE + 3*j + 2], image[COLUMN_BASE + 3*j + 1], image[COLUMN_BASE + 3*j]};
      hash[j] = ^(key & column) ^ seed_bits[j];
    end
    return hash;
  endfunction

  //
  // Expected outputs, by the edge after which they are seen
  //

  typedef struct {
    bit                 rdata_care;
    bit                 read;
    bit [31:0]          rdata;
    bit                 valid;
    bit [HASH_BITS-1:0] hash;
  } expected_t;

  expected_t want [RING];
  int        check_from;

  function automatic void clear_expected(int e);
    want[e % RING] = '{rdata_care: 1'b1, default: '0};
  endfunction

  always @(posedge clk) begin : output_check
    int        e;
    expected_t w;
    e = edge_count;
    #(high_ns / 2.0);
    w = want[e % RING];
    clear_expected(e);
    if (e >= check_from) begin
      slots_checked++;
      if (w.rdata_care && cfg_rdata !== w.rdata)
        fail(w.read ? $sformatf("cfg_rdata %08h, expected %08h", cfg_rdata, w.rdata)
                    : $sformatf("cfg_rdata %08h with no read in flight", cfg_rdata));
      if (w.read && w.rdata_care)
        reads_checked++;
      if (result_valid !== w.valid)
        fail($sformatf("result_valid %b, expected %b", result_valid, w.valid));
      if (w.valid) begin
        results_checked++;
        if (result_index !== w.hash[INDEX_WIDTH-1:0] || result_tag !== w.hash[HASH_BITS-1 -: 8])
          fail($sformatf("index %h tag %02h, expected index %h tag %02h", result_index, result_tag,
                         w.hash[INDEX_WIDTH-1:0], w.hash[HASH_BITS-1 -: 8]));
      end
    end
  end

  //
  // Stimulus
  //

  int last_sample;

  // Inputs change at the falling edge. Writes, reads and lookups are applied
  // to the image in the order they are sampled.
  task automatic drive(bit valid, bit write, bit read, bit [PHV_BITS-1:0] data);
    int address = int'(data[6:0]);
    int m;
    @(negedge clk);
    phv_valid = valid;
    cfg_write = write;
    cfg_read = read;
    phv_data = data;
    m = edge_count + 1;
    last_sample = m;
    if (write)
      image[address] = data[47:16] & word_mask(address);
    if (read) begin
      want[(m + 2) % RING].read = 1'b1;
      want[(m + 2) % RING].rdata = image[address];
    end
    if (valid && image[ADDR_CONTROL][0]) begin
      want[(m + 3) % RING].valid = 1'b1;
      want[(m + 3) % RING].hash = tile_hash(data);
    end
  endtask

  task automatic idle(int count = 1);
    repeat (count)
      drive(1'b0, 1'b0, 1'b0, random_phv());
  endtask

  task automatic lookup();
    drive(1'b1, 1'b0, 1'b0, random_phv());
  endtask

  function automatic bit [PHV_BITS-1:0] command_phv(int address, bit [31:0] value);
    bit [PHV_BITS-1:0] data = random_phv();
    data[6:0] = 7'(address);
    data[47:16] = value;
    return data;
  endfunction

  task automatic write(int address, bit [31:0] value);
    drive(1'b0, 1'b1, 1'b0, command_phv(address, value));
  endtask

  task automatic read(int address);
    drive(1'b0, 1'b0, 1'b1, command_phv(address, $urandom()));
  endtask

  function automatic bit [31:0] nonzero_word();
    bit [31:0] value;
    do
      value = $urandom();
    while (value == 0);
    return value;
  endfunction

  function automatic int random_address();
    case ($urandom_range(5))
      0: return ADDR_CONTROL;
      1: return ADDR_SELECT;
      2: return ADDR_KEY_MASK + pick(0, 2);
      3: return ADDR_SEED + pick(0, 1);
      4: return pick(0, ADDRESSES - 1);
      default: return COLUMN_BASE + pick(0, 3 * HASH_BITS - 1);
    endcase
  endfunction

  // rst_n low for low_edges edges with the given inputs held, then released
  // with every strobe low
  task automatic tile_reset(int low_edges, bit valid, bit write, bit read, bit [PHV_BITS-1:0] data);
    @(negedge clk);
    rst_n = 1'b0;
    phv_valid = valid;
    cfg_write = write;
    cfg_read = read;
    phv_data = data;
    // cfg_rdata may still show a read in flight after the first reset edge
    want[(edge_count + 1) % RING].rdata_care = 1'b0;
    image[ADDR_CONTROL] = 32'h0;
    repeat (low_edges - 1)
      @(negedge clk);
    rst_n = 1'b1;
    phv_valid = 1'b0;
    cfg_write = 1'b0;
    cfg_read = 1'b0;
    phv_data = random_phv();
    last_sample = edge_count + 1;
  endtask

  // cases

  task automatic case_begin(string name);
    case_name = name;
    case_fail_mark = fails;
  endtask

  task automatic case_end();
    idle(6);
    if (fails == case_fail_mark) begin
      cases_passed++;
      $display("CASE PASS %s", case_name);
    end
  endtask

  //
  // Runs
  //

  task automatic run_configuration();
    case_begin("every mapped word written with lookups between, then CONTROL enabled");
    for (int a = ADDR_SELECT; a < COLUMN_END; a++) begin
      if (word_mask(a) == 0)
        continue;
      write(a, nonzero_word());
      if (pick(0, 3) == 0)
        lookup();
    end
    write(ADDR_CONTROL, 32'h1);
    repeat (20)
      lookup();
    case_end();

    case_begin("every address read back");
    for (int a = 0; a < ADDRESSES; a++)
      read(a);
    case_end();
  endtask

  // back to back, with CONTROL and SELECT written more often than the rest
  task automatic run_traffic();
    case_begin("random lookups, reads and writes back to back");
    repeat (800) begin
      int choice = pick(0, 99);
      int address = random_address();
      if (choice < 50)
        lookup();
      else if (choice < 65)
        read(address);
      else if (choice < 75)
        write(address, $urandom());
      else if (choice < 80)
        write(ADDR_CONTROL, {31'($urandom()), pick(0, 3) != 0});
      else if (choice < 85)
        write(ADDR_SELECT, $urandom());
      else
        idle();
    end
    write(ADDR_CONTROL, 32'h1);
    case_end();
  endtask

  // A reset tile ignores its inputs, so every strobe is held high through
  // the reset, which the top never does. A read strobe that survived the
  // reset would put the addressed word on cfg_rdata two edges after the release.
  task automatic run_reset_with_strobes();
    int        address;
    int        low_edges = pick(2, 6);
    bit [31:0] kept;
    do
      address = random_address();
    while (address == ADDR_CONTROL || image[address] == 0);
    kept = image[address];

    case_begin($sformatf("rst_n low for %0d edges with every strobe high on address %0d", low_edges, address));
    idle(4);
    tile_reset(low_edges, 1'b1, 1'b1, 1'b1, command_phv(address, ~kept));
    idle(8);
    read(address);
    read(ADDR_CONTROL);
    lookup();
    idle(4);
    write(ADDR_CONTROL, 32'h1);
    repeat (8)
      lookup();
    read(address);
    case_end();
  endtask

  //
  // Main
  //

  initial begin : main
    real watchdog_ns;

    rst_n = 1'b0;
    phv_valid = 1'b0;
    phv_data = '0;
    cfg_write = 1'b0;
    cfg_read = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    fails = 0;
    slots_checked = 0;
    results_checked = 0;
    reads_checked = 0;
    cases_passed = 0;
    case_name = "power-on reset";
    case_fail_mark = 0;
    last_sample = 0;
    // outputs are unknown until the second reset edge
    check_from = 2;
    for (int a = 0; a < ADDRESSES; a++)
      image[a] = 32'h0;
    for (int e = 0; e < RING; e++)
      clear_expected(e);

    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.833;
    void'($urandom(seed));
    low_ns = real'(int'(period_ns * 500.0)) / 1000.0;
    high_ns = period_ns - low_ns;
    clock_ready = 1'b1;
    $display("hash_tile, seed %0d, clk period %0.3f ns, WAYS %0d", seed, period_ns, WAYS);

    watchdog_ns = 20000.0 * period_ns;
    fork
      begin
        #(watchdog_ns);
        $display("BENCH FAIL watchdog: the run did not end within %0.0f ns", watchdog_ns);
        $finish;
      end
    join_none

    repeat (4)
      @(negedge clk);
    rst_n = 1'b1;
    idle(2);

    run_configuration();
    run_traffic();
    for (int k = 0; k < 3; k++)
      run_reset_with_strobes();

    idle(4);
    $display("summary: %0d edges, %0d slots, %0d results and %0d read words checked",
             edge_count, slots_checked, results_checked, reads_checked);
    $display("summary: %0d cases passed, %0d failures", cases_passed, fails);
    if (reads_checked == 0 || results_checked == 0)
      fail("no read or no result was checked");
    if (fails == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
