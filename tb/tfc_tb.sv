`timescale 1ns/1ps

module tfc_tb;

  localparam int MAX_JOBS = 16;
  localparam int JOB_WORDS = 16;
  localparam int MAX_SRC = 4096;
  localparam int MAX_BEATS = 8192;
  localparam int MAX_TILES = 64;
  localparam int MAX_ERRORS = 20;

  // job words, as model/gen_cases.py writes them
  localparam int J_CHANNEL = 0;
  localparam int J_MODE = 1;
  localparam int J_WIDTH = 2;
  localparam int J_HEIGHT = 3;
  localparam int J_SRC_LO = 4;
  localparam int J_SRC_HI = 5;
  localparam int J_DST_LO = 6;
  localparam int J_DST_HI = 7;
  localparam int J_DST2_LO = 8;
  localparam int J_DST2_HI = 9;
  localparam int J_PITCH = 10;
  localparam int J_SRC_FIRST = 11;
  localparam int J_SRC_LINES = 12;
  localparam int J_BEAT_FIRST = 13;
  localparam int J_BEAT_COUNT = 14;
  localparam int J_TILES = 15;

  // register map
  localparam int CTRL = 0;
  localparam int STATUS = 1;
  localparam int SRC_LO = 2;
  localparam int SRC_HI = 3;
  localparam int SIZE = 4;
  localparam int DST_LO = 5;
  localparam int DST_HI = 6;
  localparam int PITCH = 7;
  localparam int DST2_LO = 8;
  localparam int DST2_HI = 9;
  localparam int IRQ_STATUS = 'h40;
  localparam int IRQ_ENABLE = 'h41;

  localparam logic [31:0] BUSY = 32'h1;
  localparam logic [31:0] DONE = 32'h2;
  localparam logic [31:0] ERROR = 32'h4;
  localparam logic [31:0] ABORT = 32'h8;

  // reset kinds
  localparam int RESET_MEM = 1;
  localparam int RESET_REG = 2;
  localparam int RESET_CORE = 4;

  // ports

  logic clk_core = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_mem_n = 1'b0;
  logic rst_reg_n = 1'b0;
  wire clk_mem_out;
  wire clk_reg_out;
  logic scan_clk = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [19:0] scan_in = '0;
  wire [19:0] scan_out;

  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [6:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  wire reg_ack;
  wire [31:0] reg_rdata;
  wire reg_irq;

  wire [39:0] m_axi_araddr;
  wire [5:0] m_axi_arid;
  wire [7:0] m_axi_arlen;
  wire [2:0] m_axi_arsize;
  wire [1:0] m_axi_arburst;
  wire m_axi_arvalid;
  logic m_axi_arready = 1'b0;
  logic [511:0] m_axi_rdata = '0;
  logic [5:0] m_axi_rid = '0;
  logic [1:0] m_axi_rresp = '0;
  logic m_axi_rlast = 1'b0;
  logic m_axi_rvalid = 1'b0;
  wire m_axi_rready;
  wire [39:0] m_axi_awaddr;
  wire [1:0] m_axi_awid;
  wire [7:0] m_axi_awlen;
  wire [2:0] m_axi_awsize;
  wire [1:0] m_axi_awburst;
  wire m_axi_awvalid;
  logic m_axi_awready = 1'b0;
  wire [511:0] m_axi_wdata;
  wire [63:0] m_axi_wstrb;
  wire m_axi_wlast;
  wire m_axi_wvalid;
  logic m_axi_wready = 1'b0;
  logic [1:0] m_axi_bid = '0;
  logic [1:0] m_axi_bresp = '0;
  logic m_axi_bvalid = 1'b0;
  wire m_axi_bready;

  tfc_top dut (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .rst_mem_n(rst_mem_n),
    .rst_reg_n(rst_reg_n),
    .clk_mem_out(clk_mem_out),
    .clk_reg_out(clk_reg_out),
    .scan_clk(scan_clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .reg_irq(reg_irq),
    .m_axi_araddr(m_axi_araddr),
    .m_axi_arid(m_axi_arid),
    .m_axi_arlen(m_axi_arlen),
    .m_axi_arsize(m_axi_arsize),
    .m_axi_arburst(m_axi_arburst),
    .m_axi_arvalid(m_axi_arvalid),
    .m_axi_arready(m_axi_arready),
    .m_axi_rdata(m_axi_rdata),
    .m_axi_rid(m_axi_rid),
    .m_axi_rresp(m_axi_rresp),
    .m_axi_rlast(m_axi_rlast),
    .m_axi_rvalid(m_axi_rvalid),
    .m_axi_rready(m_axi_rready),
    .m_axi_awaddr(m_axi_awaddr),
    .m_axi_awid(m_axi_awid),
    .m_axi_awlen(m_axi_awlen),
    .m_axi_awsize(m_axi_awsize),
    .m_axi_awburst(m_axi_awburst),
    .m_axi_awvalid(m_axi_awvalid),
    .m_axi_awready(m_axi_awready),
    .m_axi_wdata(m_axi_wdata),
    .m_axi_wstrb(m_axi_wstrb),
    .m_axi_wlast(m_axi_wlast),
    .m_axi_wvalid(m_axi_wvalid),
    .m_axi_wready(m_axi_wready),
    .m_axi_bid(m_axi_bid),
    .m_axi_bresp(m_axi_bresp),
    .m_axi_bvalid(m_axi_bvalid),
    .m_axi_bready(m_axi_bready)
  );

  // run control

  real period_ns = 1.0;
  string test_name = "";
  int error_count = 0;
  realtime watchdog_ns = 0.0;

  bit run_over = 1'b0;
  bit verbose = 1'b0;

  function automatic void finish_run();
    if (run_over) return;
    run_over = 1'b1;
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in test %s", error_count, test_name);
    end
    $finish;
  endfunction

  function automatic void fail(input string message);
    if (run_over) return;
    error_count++;
    $display("[%0.3f ns] ERROR %s", $realtime, message);
    if (error_count >= MAX_ERRORS) begin
      finish_run();
    end
  endfunction

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk_core = ~clk_core;
    end
  end

  // scan_clk may run in a system while test_mode is 0, and must change nothing
  real scan_period_ns = 10.0;

  initial begin
    #0.37;
    forever begin
      #(scan_period_ns / 2.0);
      scan_clk = ~scan_clk;
    end
  end

  initial begin
    wait (watchdog_ns > 0.0);
    #(watchdog_ns);
    fail($sformatf("watchdog: test %s still running after %0.0f ns", test_name, watchdog_ns));
    finish_run();
  end

  // random numbers, one generator for the memory model and one for the test

  bit [63:0] memory_seed = 64'h243f_6a88_85a3_08d3;
  bit [63:0] test_seed = 64'h1319_8a2e_0370_7344;

  function automatic int unsigned memory_random();
    memory_seed ^= memory_seed << 13;
    memory_seed ^= memory_seed >> 7;
    memory_seed ^= memory_seed << 17;
    return memory_seed[63:32];
  endfunction

  function automatic int unsigned test_random();
    test_seed ^= test_seed << 13;
    test_seed ^= test_seed >> 7;
    test_seed ^= test_seed << 17;
    return test_seed[63:32];
  endfunction

  function automatic int memory_below(input int limit);
    if (limit <= 1) return 0;
    return int'(memory_random() % unsigned'(limit));
  endfunction

  function automatic int test_below(input int limit);
    if (limit <= 1) return 0;
    return int'(test_random() % unsigned'(limit));
  endfunction

  function automatic bit memory_chance(input int permille);
    return memory_below(1000) < permille;
  endfunction

  // case files

  logic [31:0] job_words [0:JOB_WORDS*MAX_JOBS];
  logic [511:0] src_lines [0:MAX_SRC-1];
  logic [639:0] beat_lines [0:MAX_BEATS-1];
  int job_count = 0;
  int beat_job [MAX_BEATS];
  int tile_beats [MAX_JOBS][MAX_TILES];
  int src_job_of [longint];
  int beat_of [longint];

  function automatic int job_word(input int job, input int word);
    return int'(job_words[1 + job * JOB_WORDS + word]);
  endfunction

  // runs move jobs to other channels by channel_xor, and +channel_xor=N moves them further
  int channel_xor = 0;

  function automatic int job_channel(input int job);
    return job_word(job, J_CHANNEL) ^ channel_xor;
  endfunction

  function automatic longint job_src(input int job);
    return longint'({job_words[1 + job * JOB_WORDS + J_SRC_HI][7:0], job_words[1 + job * JOB_WORDS + J_SRC_LO]});
  endfunction

  function automatic int job_line(input int job, input int tile, input int group);
    return job_word(job, J_SRC_FIRST) + tile * 32 + group * 4;
  endfunction

  function automatic logic [39:0] beat_address(input int beat);
    return beat_lines[beat][639:600];
  endfunction

  function automatic logic [63:0] beat_strobes(input int beat);
    return beat_lines[beat][599:536];
  endfunction

  function automatic int beat_tile(input int beat);
    return int'(beat_lines[beat][535:520]);
  endfunction

  function automatic int beat_position(input int beat);
    return int'(beat_lines[beat][519:512]);
  endfunction

  function automatic int first_lane(input logic [63:0] strobes);
    for (int lane = 0; lane < 64; lane++) begin
      if (strobes[lane]) return lane;
    end
    return -1;
  endfunction

  task automatic load_suite(input string suite);
    string prefix;
    prefix = {"tests/cases/", suite};
    for (int i = 0; i <= JOB_WORDS * MAX_JOBS; i++) job_words[i] = 32'hffff_ffff;
    for (int i = 0; i < MAX_BEATS; i++) beat_lines[i] = '0;
    $readmemh({prefix, "_jobs.hex"}, job_words);
    $readmemh({prefix, "_src.hex"}, src_lines);
    $readmemh({prefix, "_beats.hex"}, beat_lines);
    job_count = int'(job_words[0]);
    if (job_count <= 0 || job_count > MAX_JOBS || job_word(job_count - 1, J_TILES) < 0) begin
      fail($sformatf("case file %s_jobs.hex is missing or unreadable", prefix));
      finish_run();
    end
    src_job_of.delete();
    beat_of.delete();
    for (int job = 0; job < job_count; job++) begin
      int first = job_word(job, J_BEAT_FIRST);
      for (int tile = 0; tile < MAX_TILES; tile++) tile_beats[job][tile] = 0;
      for (int line = 0; line < job_word(job, J_SRC_LINES); line++) begin
        src_job_of[(job_src(job) >> 6) + line] = job;
      end
      for (int beat = first; beat < first + job_word(job, J_BEAT_COUNT); beat++) begin
        if (beat_strobes(beat) == 0) begin
          fail($sformatf("case file %s_beats.hex is short or damaged at line %0d", prefix, beat));
          finish_run();
        end
        beat_job[beat] = job;
        beat_of[longint'(beat_address(beat)) + first_lane(beat_strobes(beat))] = beat;
        tile_beats[job][beat_tile(beat)]++;
      end
    end
  endtask

  // pre-edge samples and input drive
  //
  // outputs are sampled on the clk_core falling edge before each edge of the
  // divided clocks, and inputs change on the falling edge after it, which keeps
  // the bench free of races with the block's own clock tree

  logic s_clk_mem = 1'b0;
  logic s_clk_reg = 1'b0;
  logic s_reg_req = 1'b0;
  logic s_reg_write = 1'b0;
  logic s_reg_ack = 1'b0;
  logic [31:0] s_reg_rdata = '0;
  logic s_reg_irq = 1'b0;
  logic [19:0] s_scan_out = '0;
  logic [39:0] s_araddr = '0;
  logic [5:0] s_arid = '0;
  logic [7:0] s_arlen = '0;
  logic [2:0] s_arsize = '0;
  logic [1:0] s_arburst = '0;
  logic s_arvalid = 1'b0;
  logic s_arready = 1'b0;
  logic s_rvalid = 1'b0;
  logic s_rready = 1'b0;
  logic [5:0] s_rid = '0;
  logic [1:0] s_rresp = '0;
  logic s_rlast = 1'b0;
  logic [39:0] s_awaddr = '0;
  logic [1:0] s_awid = '0;
  logic [7:0] s_awlen = '0;
  logic [2:0] s_awsize = '0;
  logic [1:0] s_awburst = '0;
  logic s_awvalid = 1'b0;
  logic s_awready = 1'b0;
  logic [511:0] s_wdata = '0;
  logic [63:0] s_wstrb = '0;
  logic s_wlast = 1'b0;
  logic s_wvalid = 1'b0;
  logic s_wready = 1'b0;
  logic [1:0] s_bid = '0;
  logic [1:0] s_bresp = '0;
  logic s_bvalid = 1'b0;
  logic s_bready = 1'b0;

  logic drive_req = 1'b0;
  logic drive_write = 1'b0;
  logic [6:0] drive_addr = '0;
  logic [31:0] drive_wdata = '0;
  logic drive_arready = 1'b0;
  logic drive_rvalid = 1'b0;
  logic [511:0] drive_rdata = '0;
  logic [5:0] drive_rid = '0;
  logic [1:0] drive_rresp = '0;
  logic drive_rlast = 1'b0;
  logic drive_awready = 1'b0;
  logic drive_wready = 1'b0;
  logic drive_bvalid = 1'b0;
  logic [1:0] drive_bid = '0;
  logic [1:0] drive_bresp = '0;
  event request_raised;

  // reset state, counted in clk_core cycles at the sampling edge
  bit powered = 1'b0;
  bit core_reset_seen = 1'b0;
  int core_high = 0;
  int core_low = 0;
  int mem_high = 0;
  int mem_low = 0;
  int reg_high = 0;
  int reg_low = 0;
  logic prev_clk_mem = 1'b0;
  logic prev_clk_reg = 1'b0;
  int clk_reg_phase = 0;
  int clocks_checked = 0;

  // mem and reg domain windows, with one edge of margin on the stated bounds
  wire core_up = powered && rst_core_n && core_high >= 22;
  wire mem_ok = core_up && rst_mem_n && mem_high >= 10;
  wire reg_ok = core_up && rst_reg_n && reg_high >= 18;
  wire core_hold = powered && core_reset_seen && rst_core_n && core_high >= 1 && core_high <= 12;

  // A reset takes effect within 4 edges of its domain's clock, so the sample
  // at the 5th edge after the fall is in reset, and so is the sample at the
  // first edge after the rise when the reset was held for 4 edges, since that
  // sample is taken before the rise can be seen.
  int mem_low_edges = 0;
  int mem_high_edges = 0;
  int mem_held_edges = 0;
  int reg_low_edges = 0;
  int reg_high_edges = 0;
  int reg_held_edges = 0;
  bit mem_in_reset = 1'b0;
  bit reg_in_reset = 1'b0;

  always @(posedge clk_mem_out) begin
    if (!rst_mem_n) begin
      mem_low_edges++;
      mem_high_edges = 0;
    end else begin
      if (mem_low_edges > 0) mem_held_edges = mem_low_edges;
      mem_low_edges = 0;
      mem_high_edges++;
    end
    mem_in_reset = powered && ((mem_low_edges >= 5) || (mem_high_edges == 1 && mem_held_edges >= 4) || core_hold);
    if (powered) check_mem_outputs();
  end


  always @(negedge clk_core) begin
    s_clk_mem = clk_mem_out;
    s_clk_reg = clk_reg_out;
    s_reg_req = reg_req;
    s_reg_write = reg_write;
    s_reg_ack = reg_ack;
    s_reg_rdata = reg_rdata;
    s_reg_irq = reg_irq;
    s_scan_out = scan_out;
    s_araddr = m_axi_araddr;
    s_arid = m_axi_arid;
    s_arlen = m_axi_arlen;
    s_arsize = m_axi_arsize;
    s_arburst = m_axi_arburst;
    s_arvalid = m_axi_arvalid;
    s_arready = m_axi_arready;
    s_rvalid = m_axi_rvalid;
    s_rready = m_axi_rready;
    s_rid = m_axi_rid;
    s_rresp = m_axi_rresp;
    s_rlast = m_axi_rlast;
    s_awaddr = m_axi_awaddr;
    s_awid = m_axi_awid;
    s_awlen = m_axi_awlen;
    s_awsize = m_axi_awsize;
    s_awburst = m_axi_awburst;
    s_awvalid = m_axi_awvalid;
    s_awready = m_axi_awready;
    s_wdata = m_axi_wdata;
    s_wstrb = m_axi_wstrb;
    s_wlast = m_axi_wlast;
    s_wvalid = m_axi_wvalid;
    s_wready = m_axi_wready;
    s_bid = m_axi_bid;
    s_bresp = m_axi_bresp;
    s_bvalid = m_axi_bvalid;
    s_bready = m_axi_bready;

    if (rst_core_n) begin
      core_high++;
      core_low = 0;
    end else begin
      core_low++;
      core_high = 0;
    end
    if (rst_mem_n) begin
      mem_high++;
      mem_low = 0;
    end else begin
      mem_low++;
      mem_high = 0;
    end
    if (rst_reg_n) begin
      reg_high++;
      reg_low = 0;
    end else begin
      reg_low++;
      reg_high = 0;
    end

    // forwarded clocks: clk_mem_out toggles every core cycle, clk_reg_out
    // every second one and only together with a rising clk_mem_out
    if (core_up) begin
      if (s_clk_mem === prev_clk_mem) fail("clk_mem_out did not toggle in a core cycle");
      if (s_clk_reg !== prev_clk_reg) begin
        if (clocks_checked > 0 && clk_reg_phase != 2) fail("clk_reg_out is not clk_core divided by 4");
        if (s_clk_reg === 1'b1 && !(s_clk_mem === 1'b1 && prev_clk_mem === 1'b0)) begin
          fail("clk_reg_out rose without clk_mem_out");
        end
        clk_reg_phase = 1;
        clocks_checked++;
      end else begin
        clk_reg_phase++;
        if (clk_reg_phase > 2) fail("clk_reg_out stopped out of reset");
      end
    end else begin
      clocks_checked = 0;
      clk_reg_phase = 0;
    end
    if (powered && !rst_core_n && core_low >= 20) begin
      if (s_clk_mem !== prev_clk_mem || s_clk_reg !== prev_clk_reg) fail("divided clocks run in a held core reset");
    end
    prev_clk_mem = s_clk_mem;
    prev_clk_reg = s_clk_reg;

    // a core reset puts the AXI port in reset within 6 core cycles and the
    // register port within 8, here with one edge of margin, for as long as it is held
    if (powered && !rst_core_n && core_low > 7) begin
      if (s_arvalid !== 1'b0 || s_awvalid !== 1'b0 || s_wvalid !== 1'b0 || s_rready !== 1'b0 || s_bready !== 1'b0) begin
        fail($sformatf("core reset held %0d cycles: arvalid %b awvalid %b wvalid %b rready %b bready %b, expected all 0",
                       core_low, s_arvalid, s_awvalid, s_wvalid, s_rready, s_bready));
      end
    end
    if (powered && !rst_core_n && core_low > 9) begin
      if (s_reg_ack !== 1'b0 || s_reg_irq !== 1'b0 || s_reg_rdata !== '0) begin
        fail($sformatf("core reset held %0d cycles: reg_ack %b reg_irq %b reg_rdata %h, expected 0",
                       core_low, s_reg_ack, s_reg_irq, s_reg_rdata));
      end
    end

    if (powered && s_scan_out !== '0) fail($sformatf("scan_out = %h with test_mode at 0", s_scan_out));

    if (drive_req && !reg_req) -> request_raised;
    reg_req = drive_req;
    reg_write = drive_write;
    reg_addr = drive_addr;
    reg_wdata = drive_wdata;
    m_axi_arready = drive_arready;
    m_axi_rvalid = drive_rvalid;
    m_axi_rdata = drive_rdata;
    m_axi_rid = drive_rid;
    m_axi_rresp = drive_rresp;
    m_axi_rlast = drive_rlast;
    m_axi_awready = drive_awready;
    m_axi_wready = drive_wready;
    m_axi_bvalid = drive_bvalid;
    m_axi_bid = drive_bid;
    m_axi_bresp = drive_bresp;
  end

  // job checking state

  int armed_job [4] = '{-1, -1, -1, -1};
  int written_beats [4] = '{0, 0, 0, 0};
  int responses [4] = '{0, 0, 0, 0};
  int current_tile [4] = '{-1, -1, -1, -1};
  int next_position [4] = '{0, 0, 0, 0};
  bit error_expected [4] = '{0, 0, 0, 0};
  bit tile_done [4][MAX_TILES];
  bit beat_seen [MAX_BEATS];
  int burst_reads [MAX_SRC / 4];
  logic [511:0] memory_data [longint];
  logic [63:0] memory_mask [longint];

  function automatic void arm_job(input int job);
    int channel = job_channel(job);
    int first = job_word(job, J_BEAT_FIRST);
    armed_job[channel] = job;
    written_beats[channel] = 0;
    responses[channel] = 0;
    current_tile[channel] = -1;
    next_position[channel] = 0;
    error_expected[channel] = 1'b0;
    for (int tile = 0; tile < MAX_TILES; tile++) tile_done[channel][tile] = 1'b0;
    for (int beat = first; beat < first + job_word(job, J_BEAT_COUNT); beat++) begin
      beat_seen[beat] = 1'b0;
      memory_data.delete(longint'(beat_address(beat)) >> 6);
      memory_mask.delete(longint'(beat_address(beat)) >> 6);
    end
    for (int line = job_word(job, J_SRC_FIRST); line < job_word(job, J_SRC_FIRST) + job_word(job, J_SRC_LINES); line += 4) begin
      burst_reads[line / 4] = 0;
    end
  endfunction

  function automatic void disarm_all();
    for (int channel = 0; channel < 4; channel++) armed_job[channel] = -1;
  endfunction

  // every expected byte of the job is in memory with its value
  function automatic void check_image(input int job);
    int first = job_word(job, J_BEAT_FIRST);
    int wrong = 0;
    for (int beat = first; beat < first + job_word(job, J_BEAT_COUNT); beat++) begin
      longint line = longint'(beat_address(beat)) >> 6;
      logic [63:0] strobes = beat_strobes(beat);
      logic [63:0] mask = memory_mask.exists(line) ? memory_mask[line] : 64'h0;
      logic [511:0] data = memory_data.exists(line) ? memory_data[line] : '0;
      for (int lane = 0; lane < 64; lane++) begin
        if (strobes[lane] && (!mask[lane] || data[8*lane +: 8] !== beat_lines[beat][8*lane +: 8])) begin
          if (wrong < 4) begin
            fail($sformatf("job %0d image: byte %h is %s, expected %h", job, beat_address(beat) + lane,
                           mask[lane] ? $sformatf("%h", data[8*lane +: 8]) : "not written", beat_lines[beat][8*lane +: 8]));
          end
          wrong++;
        end
      end
    end
    if (wrong > 4) fail($sformatf("job %0d image: %0d wrong bytes in all", job, wrong));
  endfunction

  // memory model configuration

  // R beat patterns
  localparam int R_WHOLE = 0;
  localparam int R_ANY = 1;
  localparam int R_SANDWICH = 2;
  localparam int R_ALTERNATE = 3;

  int latency_min = 40;
  int latency_span = 0;
  int r_pattern = R_WHOLE;
  bit r_random_order = 1'b0;
  int r_gap_permille = 0;
  int last_gap_permille = 0;
  int last_gap_cycles = 0;
  bit r_hold_full = 1'b0;
  bit r_first_at_once = 1'b0;
  int reissue_window = 0;
  int ar_ready_permille = 1000;
  int aw_ready_permille = 1000;
  int w_ready_permille = 1000;
  int b_delay_min = 1;
  int b_delay_span = 0;
  bit b_random_order = 1'b0;
  bit [3:0] rresp_error_channels = 4'h0;
  bit [3:0] bresp_error_channels = 4'h0;
  bit [3:0] exokay_channels = 4'h0;
  int error_permille = 0;

  // bursts picked by source line: error beats, extra latency, and a gap after
  // beat 0 and before beat 3
  logic [3:0] error_lines [int];
  int late_lines [int];
  int slow_lines [int];

  // ID sweep: each job's first burst on an ID without an error yet gets an
  // SLVERR on beat 0, and no other beat of the job has one
  bit id_sweep = 1'b0;
  bit id_covered [64];
  bit sweep_error_given [4];

  // memory model state

  int mem_cycle = 0;
  bit ar_busy [64];
  logic [39:0] ar_address [64];
  int ar_line [64];
  int ar_job [64];
  int ar_due [64];
  realtime ar_time [64];
  int ar_beats [64];
  int ar_cycle [64];
  logic [3:0] ar_error_mask [64];
  logic [1:0] ar_error_resp [64];
  int ar_gap_first [64];
  int ar_gap_last [64];
  bit ar_split [64];
  bit ar_reissued [64];
  bit error_watch [64];
  int ar_order [$];
  int r_burst = -1;
  int r_pair [2] = '{-1, -1};
  int r_turn = 0;
  bit r_single = 1'b1;
  int new_burst = -1;
  int hold_start = 0;
  int bursts_done = 0;
  int lasts_after_hold = 0;
  int reissues_checked = 0;
  int error_ids_reused = 0;
  int reissue_id [$];
  int reissue_due [$];
  logic [39:0] aw_queue_address [$];
  logic [1:0] aw_queue_id [$];
  logic [511:0] w_queue_data [$];
  logic [63:0] w_queue_strobes [$];
  int b_queue_due [4][$];
  logic [1:0] b_queue_resp [4][$];
  int r_beats_accepted = 0;
  int r_beat_cycle [$];
  realtime r_beat_time [$];
  realtime latency_seen_min = 1.0e9;
  int reads_accepted = 0;

  logic prev_arvalid = 1'b0;
  logic prev_arready = 1'b0;
  logic [39:0] prev_araddr = '0;
  logic [5:0] prev_arid = '0;
  logic prev_awvalid = 1'b0;
  logic prev_awready = 1'b0;
  logic [39:0] prev_awaddr = '0;
  logic [1:0] prev_awid = '0;
  logic prev_wvalid = 1'b0;
  logic prev_wready = 1'b0;
  logic [511:0] prev_wdata = '0;
  logic [63:0] prev_wstrb = '0;
  bit prev_mem_ok = 1'b0;

  wire bridge_rst_n = rst_mem_n & rst_core_n;

  function automatic void bridge_reset();
    for (int id = 0; id < 64; id++) begin
      ar_busy[id] = 1'b0;
      error_watch[id] = 1'b0;
    end
    ar_order.delete();
    r_burst = -1;
    r_pair = '{-1, -1};
    reissue_id.delete();
    reissue_due.delete();
    aw_queue_address.delete();
    aw_queue_id.delete();
    w_queue_data.delete();
    w_queue_strobes.delete();
    for (int channel = 0; channel < 4; channel++) begin
      b_queue_due[channel].delete();
      b_queue_resp[channel].delete();
    end
    drive_arready = 1'b0;
    drive_rvalid = 1'b0;
    drive_rlast = 1'b0;
    drive_awready = 1'b0;
    drive_wready = 1'b0;
    drive_bvalid = 1'b0;
  endfunction

  function automatic void check_mem_outputs();
    if (mem_in_reset) begin
      if (s_arvalid !== 1'b0 || s_awvalid !== 1'b0 || s_wvalid !== 1'b0 || s_rready !== 1'b0 || s_bready !== 1'b0) begin
        fail($sformatf("memory domain in reset: arvalid %b awvalid %b wvalid %b rready %b bready %b, expected all 0",
                       s_arvalid, s_awvalid, s_wvalid, s_rready, s_bready));
      end
    end
    if (mem_ok) begin
      if (s_rready !== 1'b1) fail("m_axi_rready is 0 out of reset");
      if (s_bready !== 1'b1) fail("m_axi_bready is 0 out of reset");
      if (s_arlen !== 8'd3 || s_arsize !== 3'd6 || s_arburst !== 2'd1) begin
        fail($sformatf("AR arlen %0d arsize %0d arburst %0d, expected 3 6 1", s_arlen, s_arsize, s_arburst));
      end
      if (s_awlen !== 8'd0 || s_awsize !== 3'd6 || s_awburst !== 2'd1 || s_wlast !== 1'b1) begin
        fail($sformatf("AW awlen %0d awsize %0d awburst %0d wlast %b, expected 0 6 1 1", s_awlen, s_awsize, s_awburst, s_wlast));
      end
      if (s_arvalid === 1'bx || s_awvalid === 1'bx || s_wvalid === 1'bx) fail("AXI valid is unknown");
    end
    if (mem_ok && prev_mem_ok) begin
      if (prev_arvalid && !prev_arready && (s_arvalid !== 1'b1 || s_araddr !== prev_araddr || s_arid !== prev_arid)) begin
        fail("AR withdrawn or changed before arready");
      end
      if (prev_awvalid && !prev_awready && (s_awvalid !== 1'b1 || s_awaddr !== prev_awaddr || s_awid !== prev_awid)) begin
        fail("AW withdrawn or changed before awready");
      end
      if (prev_wvalid && !prev_wready && (s_wvalid !== 1'b1 || s_wdata !== prev_wdata || s_wstrb !== prev_wstrb)) begin
        fail("W withdrawn or changed before wready");
      end
    end
    prev_arvalid = s_arvalid;
    prev_arready = s_arready;
    prev_araddr = s_araddr;
    prev_arid = s_arid;
    prev_awvalid = s_awvalid;
    prev_awready = s_awready;
    prev_awaddr = s_awaddr;
    prev_awid = s_awid;
    prev_wvalid = s_wvalid;
    prev_wready = s_wready;
    prev_wdata = s_wdata;
    prev_wstrb = s_wstrb;
    prev_mem_ok = mem_ok;
  endfunction

  function automatic void accept_ar();
    int id = int'(s_arid);
    longint line = longint'(s_araddr) >> 6;
    int job = -1;
    reads_accepted++;
    if (s_araddr[7:0] !== 8'h00) fail($sformatf("AR address %h is not 256-byte aligned", s_araddr));
    if (ar_busy[id]) fail($sformatf("ARID %0d reused while outstanding", id));
    if (error_watch[id]) begin
      error_watch[id] = 1'b0;
      error_ids_reused++;
    end
    if (!src_job_of.exists(line)) begin
      fail($sformatf("AR address %h is outside every source surface", s_araddr));
    end else begin
      job = src_job_of[line];
      if (armed_job[job_channel(job)] != job) begin
        fail($sformatf("AR address %h reads job %0d, which is not running", s_araddr, job));
      end
    end
    ar_busy[id] = 1'b1;
    ar_address[id] = s_araddr;
    ar_job[id] = job;
    ar_line[id] = -1;
    if (job >= 0) begin
      ar_line[id] = job_word(job, J_SRC_FIRST) + int'((line - (job_src(job) >> 6)));
      burst_reads[ar_line[id] / 4]++;
      if (burst_reads[ar_line[id] / 4] > 1) fail($sformatf("burst at %h read twice in one job", s_araddr));
    end
    ar_due[id] = mem_cycle + latency_min + memory_below(latency_span + 1);
    ar_time[id] = $realtime;
    ar_cycle[id] = mem_cycle;
    ar_beats[id] = 0;
    ar_error_mask[id] = 4'h0;
    ar_error_resp[id] = 2'b00;
    ar_gap_first[id] = 0;
    ar_gap_last[id] = memory_chance(last_gap_permille) ? last_gap_cycles : 0;
    ar_split[id] = 1'b0;
    ar_reissued[id] = 1'b0;
    if (job >= 0 && memory_chance(error_permille)) begin
      int channel = job_channel(job);
      if (rresp_error_channels[channel]) begin
        ar_error_mask[id] = 4'(1 << memory_below(4));
        ar_error_resp[id] = memory_chance(500) ? 2'b10 : 2'b11;
        error_expected[channel] = 1'b1;
      end else if (exokay_channels[channel]) begin
        ar_error_mask[id] = 4'(1 << memory_below(4));
        ar_error_resp[id] = 2'b01;
      end
    end
    if (error_lines.exists(ar_line[id])) begin
      ar_error_mask[id] = error_lines[ar_line[id]];
      ar_error_resp[id] = 2'b10;
      error_expected[job_channel(job)] = 1'b1;
      error_watch[id] = 1'b1;
    end
    if (id_sweep && job >= 0 && !sweep_error_given[job_channel(job)] && !id_covered[id]) begin
      ar_error_mask[id] = 4'h1;
      ar_error_resp[id] = 2'b10;
      error_expected[job_channel(job)] = 1'b1;
      sweep_error_given[job_channel(job)] = 1'b1;
      id_covered[id] = 1'b1;
    end
    if (late_lines.exists(ar_line[id])) ar_due[id] += late_lines[ar_line[id]];
    if (slow_lines.exists(ar_line[id])) begin
      ar_gap_first[id] = slow_lines[ar_line[id]];
      ar_gap_last[id] = slow_lines[ar_line[id]];
    end
    if (r_first_at_once && reissue_due.size() > 0 && reissue_id[0] == id && reissue_due[0] == mem_cycle) ar_reissued[id] = 1'b1;
    new_burst = id;
    ar_order.push_back(id);
  endfunction

  function automatic void accept_r_beat();
    int id = int'(s_rid);
    if (!ar_busy[id]) begin
      fail($sformatf("R beat accepted for idle ID %0d", id));
      return;
    end
    if (ar_beats[id] == 0) begin
      realtime latency = $realtime - ar_time[id];
      if (latency < latency_seen_min) latency_seen_min = latency;
    end
    if (ar_beats[id] == 0 && ar_reissued[id] && mem_cycle != ar_cycle[id] + 1) begin
      fail($sformatf("beat 0 of reissued ID %0d accepted %0d edges after its AR", id, mem_cycle - ar_cycle[id]));
    end
    r_beats_accepted++;
    r_beat_cycle.push_back(mem_cycle);
    r_beat_time.push_back($realtime);
    ar_beats[id]++;
    if (ar_beats[id] == 1 && ar_gap_first[id] > 0) ar_due[id] = mem_cycle + ar_gap_first[id];
    if (ar_beats[id] == 3 && ar_gap_last[id] > 0) ar_due[id] = mem_cycle + ar_gap_last[id];
    if (ar_beats[id] == 4) begin
      ar_busy[id] = 1'b0;
      bursts_done++;
      foreach (ar_order[i]) begin
        if (ar_order[i] == id) begin
          ar_order.delete(i);
          break;
        end
      end
      if (r_burst == id) r_burst = -1;
      // with every other ID outstanding and bursts still to issue, the freed
      // ID is the only choice, and its loop is three edges at the earliest
      if (reissue_window > 0 && !r_hold_full) begin
        if (lasts_after_hold < reissue_window && ar_order.size() == 63) begin
          reissue_id.push_back(id);
          reissue_due.push_back(mem_cycle + 3);
        end
        lasts_after_hold++;
      end
    end
  endfunction

  function automatic void check_reissue();
    while (reissue_due.size() > 0 && reissue_due[0] <= mem_cycle) begin
      if (reissue_due[0] == mem_cycle && s_arvalid && s_arready && int'(s_arid) == reissue_id[0]) begin
        reissues_checked++;
      end else begin
        fail($sformatf("ID %0d, freed by RLAST at clk_mem edge %0d, was not reissued exactly 3 edges later", reissue_id[0],
                       reissue_due[0] - 3));
      end
      void'(reissue_id.pop_front());
      void'(reissue_due.pop_front());
    end
  endfunction

  function automatic void present_r(input int id);
    int beat = ar_beats[id];
    drive_rvalid = 1'b1;
    drive_rid = 6'(id);
    drive_rlast = beat == 3;
    drive_rresp = ar_error_mask[id][beat] ? ar_error_resp[id] : 2'b00;
    drive_rdata = ar_line[id] >= 0 ? src_lines[ar_line[id] + beat] : '0;
  endfunction

  function automatic bit beat_due(input int id);
    return id >= 0 && ar_busy[id] && ar_due[id] <= mem_cycle + 1;
  endfunction

  // oldest burst that is due and has not begun, other than the one given
  function automatic int fresh_burst(input int other);
    foreach (ar_order[i]) begin
      int id = ar_order[i];
      if (id != other && beat_due(id) && ar_beats[id] == 0 && !ar_split[id]) return id;
    end
    return -1;
  endfunction

  function automatic void choose_r();
    int eligible [$];
    int pick = -1;
    if (s_rvalid && !s_rready) return;
    drive_rvalid = 1'b0;
    drive_rlast = 1'b0;
    if (r_hold_full) begin
      if (ar_order.size() < 64 && mem_cycle - hold_start < 4000) return;
      if (ar_order.size() < 64) fail($sformatf("only %0d IDs outstanding after 4000 clk_mem cycles", ar_order.size()));
      r_hold_full = 1'b0;
      lasts_after_hold = 0;
    end

    // beat 0 of a burst whose AR was taken at this edge goes out at once
    if (r_first_at_once && beat_due(new_burst)) begin
      ar_split[new_burst] = 1'b1;
      present_r(new_burst);
      return;
    end

    case (r_pattern)
      R_ANY: begin
        if (memory_chance(r_gap_permille)) return;
        foreach (ar_order[i]) begin
          if (beat_due(ar_order[i])) eligible.push_back(ar_order[i]);
        end
        if (eligible.size() == 0) return;
        present_r(r_random_order ? eligible[memory_below(eligible.size())] : eligible[0]);
      end

      // two bursts beat by beat
      R_ALTERNATE: begin
        for (int turn = 0; turn < 2 && pick < 0; turn++) begin
          int side = r_turn ^ turn;
          if (r_pair[side] >= 0 && !ar_busy[r_pair[side]]) r_pair[side] = -1;
          if (r_pair[side] < 0) r_pair[side] = fresh_burst(r_pair[side ^ 1]);
          if (beat_due(r_pair[side])) begin
            pick = r_pair[side];
            r_turn = side ^ 1;
          end
        end
        if (pick >= 0) present_r(pick);
      end

      // whole bursts, each with one beat of another ID directly before and after
      R_SANDWICH: begin
        if (beat_due(r_burst)) begin
          if (ar_beats[r_burst] == 3) r_single = 1'b1;
          present_r(r_burst);
          return;
        end
        r_burst = -1;
        if (r_single) begin
          foreach (ar_order[i]) begin
            if (pick < 0 && ar_split[ar_order[i]] && beat_due(ar_order[i])) pick = ar_order[i];
          end
          if (pick < 0) pick = fresh_burst(-1);
          if (pick >= 0) begin
            ar_split[pick] = 1'b1;
            r_single = 1'b0;
            present_r(pick);
            return;
          end
        end
        pick = fresh_burst(-1);
        if (pick >= 0) begin
          r_burst = pick;
          present_r(pick);
          return;
        end
        foreach (ar_order[i]) begin
          if (pick < 0 && beat_due(ar_order[i])) pick = ar_order[i];
        end
        if (pick >= 0) present_r(pick);
      end

      // whole bursts in four consecutive beats, unless a burst has a gap
      default: begin
        if (r_burst >= 0 && ar_busy[r_burst]) begin
          if (beat_due(r_burst)) begin
            present_r(r_burst);
            return;
          end
          ar_split[r_burst] = 1'b1;
          r_burst = -1;
        end
        if (memory_chance(r_gap_permille)) return;
        foreach (ar_order[i]) begin
          int id = ar_order[i];
          if (beat_due(id) && (ar_beats[id] == 0 || ar_split[id])) eligible.push_back(id);
        end
        if (eligible.size() == 0) return;
        r_burst = r_random_order ? eligible[memory_below(eligible.size())] : eligible[0];
        present_r(r_burst);
      end
    endcase
  endfunction

  function automatic void accept_write(input logic [39:0] address, input logic [1:0] id, input logic [511:0] data,
                                       input logic [63:0] strobes);
    int channel = int'(id);
    longint line = longint'(address) >> 6;
    int lane = first_lane(strobes);
    logic [1:0] resp = 2'b00;
    if (lane < 0) begin
      fail($sformatf("write to %h with no strobe", address));
    end else if (!beat_of.exists(longint'(address) + lane)) begin
      fail($sformatf("write outside the expected image: address %h strobes %h id %0d", address, strobes, id));
    end else begin
      int beat = beat_of[longint'(address) + lane];
      int job = beat_job[beat];
      int tile = beat_tile(beat);
      int position = beat_position(beat);
      if (job_channel(job) != channel) fail($sformatf("beat %h of channel %0d written with AWID %0d", address, job_channel(job), id));
      if (armed_job[channel] != job) fail($sformatf("write %h of job %0d, which is not running on channel %0d", address, job, channel));
      if (strobes !== beat_strobes(beat)) fail($sformatf("write %h: strobes %h, expected %h", address, strobes, beat_strobes(beat)));
      for (int i = 0; i < 64; i++) begin
        if (strobes[i] && data[8*i +: 8] !== beat_lines[beat][8*i +: 8]) begin
          fail($sformatf("write %h byte %0d: %h, expected %h", address, i, data[8*i +: 8], beat_lines[beat][8*i +: 8]));
          break;
        end
      end
      if (beat_seen[beat]) fail($sformatf("beat %h strobes %h written twice", address, strobes));
      beat_seen[beat] = 1'b1;
      if (current_tile[channel] >= 0) begin
        if (tile != current_tile[channel] || position != next_position[channel]) begin
          fail($sformatf("channel %0d wrote beat %0d of tile %0d while beat %0d of tile %0d was due", channel, position, tile,
                         next_position[channel], current_tile[channel]));
        end
      end else if (position != 0 || tile_done[channel][tile]) begin
        fail($sformatf("channel %0d began tile %0d at beat %0d", channel, tile, position));
      end
      current_tile[channel] = tile;
      next_position[channel] = position + 1;
      if (next_position[channel] >= tile_beats[job][tile]) begin
        tile_done[channel][tile] = 1'b1;
        current_tile[channel] = -1;
        next_position[channel] = 0;
      end
      written_beats[channel]++;
    end
    if (!memory_data.exists(line)) begin
      memory_data[line] = '0;
      memory_mask[line] = '0;
    end
    begin
      logic [511:0] stored = memory_data[line];
      for (int i = 0; i < 64; i++) begin
        if (strobes[i]) stored[8*i +: 8] = data[8*i +: 8];
      end
      memory_data[line] = stored;
      memory_mask[line] = memory_mask[line] | strobes;
    end
    if (memory_chance(error_permille)) begin
      if (bresp_error_channels[channel]) begin
        resp = memory_chance(500) ? 2'b10 : 2'b11;
        error_expected[channel] = 1'b1;
      end else if (exokay_channels[channel]) begin
        resp = 2'b01;
      end
    end
    b_queue_due[channel].push_back(mem_cycle + b_delay_min + memory_below(b_delay_span + 1));
    b_queue_resp[channel].push_back(resp);
  endfunction

  function automatic void choose_b();
    int eligible [$];
    if (s_bvalid && !s_bready) return;
    drive_bvalid = 1'b0;
    for (int channel = 0; channel < 4; channel++) begin
      if (b_queue_due[channel].size() > 0 && b_queue_due[channel][0] <= mem_cycle + 1) eligible.push_back(channel);
    end
    if (eligible.size() == 0) return;
    begin
      int pick = eligible[0];
      if (b_random_order) begin
        pick = eligible[memory_below(eligible.size())];
      end else begin
        foreach (eligible[i]) begin
          if (b_queue_due[eligible[i]][0] < b_queue_due[pick][0]) pick = eligible[i];
        end
      end
      drive_bvalid = 1'b1;
      drive_bid = 2'(pick);
      drive_bresp = b_queue_resp[pick].pop_front();
      void'(b_queue_due[pick].pop_front());
    end
  endfunction

  always @(posedge clk_mem_out or negedge bridge_rst_n) begin
    if (!bridge_rst_n) begin
      bridge_reset();
    end else begin
      mem_cycle++;
      if (verbose && s_arvalid && s_arready) $display("[%0.3f ns] AR %h id %0d", $realtime, s_araddr, s_arid);
      if (verbose && s_rvalid && s_rready) $display("[%0.3f ns] R id %0d resp %0d last %b", $realtime, s_rid, s_rresp, s_rlast);
      if (verbose && s_awvalid && s_awready) $display("[%0.3f ns] AW %h id %0d", $realtime, s_awaddr, s_awid);
      if (verbose && s_wvalid && s_wready) $display("[%0.3f ns] W strobes %h", $realtime, s_wstrb);
      if (verbose && s_bvalid && s_bready) $display("[%0.3f ns] B id %0d resp %0d", $realtime, s_bid, s_bresp);
      new_burst = -1;
      if (s_arvalid && s_arready) accept_ar();
      if (s_rvalid && s_rready) accept_r_beat();
      check_reissue();
      if (s_awvalid && s_awready) begin
        if (s_awaddr[5:0] !== 6'h00) fail($sformatf("AW address %h is not 64-byte aligned", s_awaddr));
        aw_queue_address.push_back(s_awaddr);
        aw_queue_id.push_back(s_awid);
      end
      if (s_wvalid && s_wready) begin
        w_queue_data.push_back(s_wdata);
        w_queue_strobes.push_back(s_wstrb);
      end
      while (aw_queue_address.size() > 0 && w_queue_data.size() > 0) begin
        accept_write(aw_queue_address.pop_front(), aw_queue_id.pop_front(), w_queue_data.pop_front(), w_queue_strobes.pop_front());
      end
      if (s_bvalid && s_bready) begin
        responses[int'(s_bid)]++;
      end
      choose_r();
      choose_b();
      drive_arready = memory_chance(ar_ready_permille);
      drive_awready = memory_chance(aw_ready_permille);
      drive_wready = memory_chance(w_ready_permille);
    end
  end

  // register port checks

  logic prev_ack = 1'b0;
  logic prev_req = 1'b0;
  logic prev_write = 1'b0;
  logic [31:0] prev_rdata = '0;
  bit prev_reg_ok = 1'b0;
  bit irq_exact = 1'b0;
  logic irq_expected = 1'b0;

  always @(posedge clk_reg_out) begin
    if (!rst_reg_n) begin
      reg_low_edges++;
      reg_high_edges = 0;
    end else begin
      if (reg_low_edges > 0) reg_held_edges = reg_low_edges;
      reg_low_edges = 0;
      reg_high_edges++;
    end
    reg_in_reset = powered && ((reg_low_edges >= 5) || (reg_high_edges == 1 && reg_held_edges >= 4) || core_hold);
    if (powered) begin
      if (s_reg_ack !== 1'b1 && s_reg_rdata !== 32'h0) fail($sformatf("reg_rdata = %h while reg_ack is 0", s_reg_rdata));
      if (reg_in_reset && (s_reg_ack !== 1'b0 || s_reg_irq !== 1'b0)) begin
        fail($sformatf("register domain in reset: reg_ack %b reg_irq %b, expected 0", s_reg_ack, s_reg_irq));
      end
      if (reg_ok && prev_reg_ok) begin
        if (s_reg_ack === 1'b1 && prev_ack !== 1'b1 && prev_req !== 1'b1) fail("reg_ack rose without a request");
        if (s_reg_ack !== 1'b1 && prev_ack === 1'b1 && prev_req === 1'b1) fail("reg_ack fell while reg_req was high");
        if (s_reg_ack === 1'b1 && prev_ack === 1'b1 && !prev_write && s_reg_rdata !== prev_rdata) fail("reg_rdata changed while reg_ack was high");
        if (irq_exact && s_reg_irq !== irq_expected) fail($sformatf("reg_irq = %b, expected %b", s_reg_irq, irq_expected));
      end
    end
    prev_ack = s_reg_ack;
    prev_req = s_reg_req;
    prev_write = s_reg_write;
    prev_rdata = s_reg_rdata;
    prev_reg_ok = reg_ok;
  end

  // register fabric: one process drives the port, tests queue accesses to it

  int fabric_requests = 0;
  int fabric_served = 0;
  int fabric_state = 0;
  int fabric_waited = 0;
  bit fabric_write = 1'b0;
  int fabric_address = 0;
  logic [31:0] fabric_wdata = '0;
  logic [31:0] fabric_rdata = '0;

  // the fabric may keep reg_req high for a while after it sees reg_ack, and
  // may wait before its next request; fabric_hold keeps it high until cleared
  int fabric_linger_max = 0;
  int fabric_idle_max = 0;
  int fabric_linger = 0;
  int fabric_idle = 0;
  bit fabric_hold = 1'b0;

  always @(posedge clk_reg_out) begin
    case (fabric_state)
      0: begin
        if (fabric_idle > 0) begin
          fabric_idle--;
        end else if (fabric_requests != fabric_served) begin
          drive_write = fabric_write;
          drive_addr = fabric_address[6:0];
          drive_wdata = fabric_write ? fabric_wdata : test_random();
          drive_req = 1'b1;
          fabric_waited = 0;
          fabric_state = 1;
        end
      end
      1: begin
        if (reg_ok) fabric_waited++;
        if (s_reg_ack === 1'b1) begin
          fabric_rdata = s_reg_rdata;
          fabric_linger = test_below(fabric_linger_max + 1);
          fabric_waited = 0;
          if (fabric_hold || fabric_linger > 0) begin
            fabric_state = 3;
          end else begin
            drive_req = 1'b0;
            fabric_state = 2;
          end
        end else if (fabric_waited > 17) begin
          fail($sformatf("no reg_ack within 16 clk_reg cycles for %s of %h", fabric_write ? "write" : "read", fabric_address));
          fabric_rdata = 32'hdead_beef;
          drive_req = 1'b0;
          fabric_waited = 0;
          fabric_state = 2;
        end
      end
      3: begin
        if (s_reg_ack !== 1'b1 || (!fabric_write && s_reg_rdata !== fabric_rdata)) begin
          fail($sformatf("reg_ack %b reg_rdata %h while reg_req is held after the acknowledge of %h", s_reg_ack, s_reg_rdata,
                         fabric_address));
        end
        if (fabric_linger > 0) fabric_linger--;
        if (!fabric_hold && fabric_linger == 0) begin
          drive_req = 1'b0;
          fabric_state = 2;
        end
      end
      default: begin
        if (reg_ok) fabric_waited++;
        if (s_reg_ack === 1'b0) begin
          if (verbose) begin
            $display("[%0.3f ns] register %s %h %h", $realtime, fabric_write ? "write" : "read ", fabric_address,
                     fabric_write ? fabric_wdata : fabric_rdata);
          end
          fabric_idle = test_below(fabric_idle_max + 1);
          fabric_served++;
          fabric_state = 0;
        end else if (fabric_waited > 17) begin
          fail($sformatf("reg_ack stays high after the request of %h ended", fabric_address));
          finish_run();
        end
      end
    endcase
  end

  task automatic fabric_access(input bit write, input int address, input logic [31:0] data, output logic [31:0] read_data);
    fabric_write = write;
    fabric_address = address;
    fabric_wdata = data;
    fabric_requests++;
    wait (fabric_served == fabric_requests);
    read_data = fabric_rdata;
  endtask

  task automatic fabric_expect(input int address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    fabric_access(1'b0, address, 32'h0, data);
    if (data !== expected) fail($sformatf("%s: register %h reads %h, expected %h", what, address, data, expected));
  endtask

  task automatic reg_idle(input int cycles);
    repeat (cycles) @(posedge clk_reg_out);
  endtask

  // job control

  int channel_total = 4;
  int register_slots = 10;
  int register_span = 16;
  int pattern_count = 2;

  int programmed [4] = '{-1, -1, -1, -1};
  bit check_busy_after_start = 1'b1;

  function automatic int channel_register(input int channel, input int offset);
    return channel * 16 + offset;
  endfunction

  function automatic logic [31:0] job_register(input int job, input int offset);
    case (offset)
      CTRL: return 32'(job_word(job, J_MODE));
      SRC_LO: return 32'(job_word(job, J_SRC_LO));
      SRC_HI: return 32'(job_word(job, J_SRC_HI));
      SIZE: return 32'(job_word(job, J_HEIGHT) << 16 | job_word(job, J_WIDTH));
      DST_LO: return 32'(job_word(job, J_DST_LO));
      DST_HI: return 32'(job_word(job, J_DST_HI));
      PITCH: return 32'(job_word(job, J_PITCH));
      DST2_LO: return 32'(job_word(job, J_DST2_LO));
      DST2_HI: return 32'(job_word(job, J_DST2_HI));
      default: return 32'h0;
    endcase
  endfunction

  int program_order [$] = '{SRC_LO, SRC_HI, SIZE, DST_LO, DST_HI, PITCH, DST2_LO, DST2_HI, CTRL};

  // a finished job: DONE without BUSY, every beat written once and answered
  function automatic void check_finished(input int channel, input logic [31:0] status);
    int job = armed_job[channel];
    logic [31:0] expected = DONE | (error_expected[channel] ? ERROR : 32'h0);
    if (job < 0) begin
      fail($sformatf("channel %0d: STATUS %h with no job running", channel, status));
      return;
    end
    if (status !== expected) fail($sformatf("channel %0d job %0d: STATUS %h at job end, expected %h", channel, job, status, expected));
    if (written_beats[channel] != job_word(job, J_BEAT_COUNT)) begin
      fail($sformatf("channel %0d job %0d: DONE after %0d of %0d beats", channel, job, written_beats[channel], job_word(job, J_BEAT_COUNT)));
    end
    if (responses[channel] != job_word(job, J_BEAT_COUNT)) begin
      fail($sformatf("channel %0d job %0d: DONE after %0d of %0d write responses", channel, job, responses[channel], job_word(job, J_BEAT_COUNT)));
    end
    check_image(job);
    armed_job[channel] = -1;
  endfunction

  // register sequences run in one process and tests call them through thin
  // wrappers, since Verilator inlines every task call

  localparam int OP_WRITE = 0;
  localparam int OP_READ = 1;
  localparam int OP_EXPECT = 2;
  localparam int OP_PROGRAM = 3;
  localparam int OP_START = 4;
  localparam int OP_WAIT = 5;
  localparam int OP_JOB_REGISTERS = 6;
  localparam int OP_INTERRUPTS = 7;
  localparam int OP_FINISH = 8;
  localparam int OP_ARM = 9;

  int op_requests = 0;
  int op_served = 0;
  int op_kind = 0;
  int op_first = 0;
  int op_second = 0;
  logic [31:0] op_data = '0;
  logic [31:0] op_result = '0;
  realtime op_limit = 0.0;
  string op_text = "";

  task automatic op_program(input int job);
    int channel = job_channel(job);
    for (int i = 0; i < program_order.size() - 1; i++) begin
      fabric_access(1'b1, channel_register(channel, program_order[i]), job_register(job, program_order[i]), op_result);
    end
    programmed[channel] = job;
  endtask

  task automatic op_wait(input bit [3:0] channels, input realtime limit_ns);
    realtime start = $realtime;
    bit [3:0] remaining = channels;
    logic [31:0] status;
    while (remaining != 0) begin
      for (int channel = 0; channel < channel_total; channel++) begin
        if (remaining[channel]) begin
          fabric_access(1'b0, channel_register(channel, STATUS), 32'h0, status);
          if (status[0] !== 1'b1) begin
            check_finished(channel, status);
            remaining[channel] = 1'b0;
          end
        end
      end
      if ($realtime - start > limit_ns) begin
        fail($sformatf("channels %b still busy after %0.0f ns", remaining, limit_ns));
        finish_run();
      end
      if (remaining != 0) reg_idle(4);
    end
  endtask

  always begin
    wait (op_requests != op_served);
    case (op_kind)
      OP_WRITE: fabric_access(1'b1, op_first, op_data, op_result);
      OP_READ: fabric_access(1'b0, op_first, 32'h0, op_result);
      OP_EXPECT: fabric_expect(op_first, op_data, op_text);
      OP_PROGRAM: op_program(op_first);
      OP_START: begin
        if (programmed[job_channel(op_first)] != op_first) op_program(op_first);
        arm_job(op_first);
        fabric_access(1'b1, channel_register(job_channel(op_first), CTRL), job_register(op_first, CTRL) | 32'h1, op_result);
        if (check_busy_after_start) begin
          fabric_expect(channel_register(job_channel(op_first), STATUS), BUSY, $sformatf("STATUS after START of job %0d", op_first));
        end
      end
      OP_WAIT: op_wait(op_first[3:0], op_limit);
      OP_JOB_REGISTERS: begin
        for (int i = 0; i < program_order.size() - (op_second != 0 ? 0 : 1); i++) begin
          fabric_expect(channel_register(job_channel(op_first), program_order[i]), job_register(op_first, program_order[i]), op_text);
        end
      end
      OP_INTERRUPTS: begin
        fabric_access(1'b1, IRQ_ENABLE, 32'(op_second), op_result);
        reg_idle(2);
        fabric_expect(IRQ_STATUS, 32'(op_first), "IRQ_STATUS after the round");
        irq_expected = (op_first & op_second) != 0;
        irq_exact = 1'b1;
        reg_idle(3);
        irq_exact = 1'b0;
        fabric_access(1'b1, IRQ_STATUS, 32'hf, op_result);
        reg_idle(2);
        fabric_expect(IRQ_STATUS, 32'h0, "IRQ_STATUS after clearing");
        irq_expected = 1'b0;
        irq_exact = 1'b1;
        reg_idle(3);
        irq_exact = 1'b0;
      end
      OP_FINISH: check_finished(op_first, op_data);
      default: arm_job(op_first);
    endcase
    op_served++;
  end

  task automatic run_op(input int kind, input int first, input int second, input logic [31:0] data, input realtime limit,
                        input string text);
    op_kind = kind;
    op_first = first;
    op_second = second;
    op_data = data;
    op_limit = limit;
    op_text = text;
    op_requests++;
    wait (op_served == op_requests);
  endtask

  task automatic reg_write_word(input int address, input logic [31:0] data);
    run_op(OP_WRITE, address, 0, data, 0.0, "");
  endtask

  task automatic reg_read_word(input int address, output logic [31:0] data);
    run_op(OP_READ, address, 0, 32'h0, 0.0, "");
    data = op_result;
  endtask

  task automatic reg_expect(input int address, input logic [31:0] expected, input string what);
    run_op(OP_EXPECT, address, 0, expected, 0.0, what);
  endtask

  task automatic program_job(input int job);
    run_op(OP_PROGRAM, job, 0, 32'h0, 0.0, "");
  endtask

  task automatic start_job(input int job);
    run_op(OP_START, job, 0, 32'h0, 0.0, "");
  endtask

  task automatic arm(input int job);
    run_op(OP_ARM, job, 0, 32'h0, 0.0, "");
  endtask

  task automatic finish_job(input int channel, input logic [31:0] status);
    run_op(OP_FINISH, channel, 0, status, 0.0, "");
  endtask

  task automatic wait_jobs(input bit [3:0] channels, input realtime limit_ns);
    run_op(OP_WAIT, int'(channels), 0, 32'h0, limit_ns, "");
  endtask

  task automatic check_job_registers(input int job, input bit with_control, input string what);
    run_op(OP_JOB_REGISTERS, job, int'(with_control), 32'h0, 0.0, what);
  endtask

  // interrupt bits after a round: every finished channel is set
  task automatic check_interrupts(input bit [3:0] expected_status, input bit [3:0] enable);
    run_op(OP_INTERRUPTS, int'(expected_status), int'(enable), 32'h0, 0.0, "");
  endtask

  task automatic run_round(input int jobs [$], input realtime limit_ns);
    bit [3:0] channels = 4'h0;
    foreach (jobs[i]) program_job(jobs[i]);
    foreach (jobs[i]) begin
      start_job(jobs[i]);
      channels[job_channel(jobs[i])] = 1'b1;
    end
    wait_jobs(channels, limit_ns);
  endtask

  // resets

  task automatic power_on();
    rst_core_n = 1'b0;
    rst_mem_n = 1'b0;
    rst_reg_n = 1'b0;
    between_edges();
    repeat (16) @(posedge clk_core);
    // the design's assertions count from here, once every reset has acted
    $asserton;
    #(0.25 * period_ns);
    rst_core_n = 1'b1;
    rst_mem_n = 1'b1;
    rst_reg_n = 1'b1;
    repeat (24) @(posedge clk_core);
    powered = 1'b1;
    core_reset_seen = 1'b0;
    wait (reg_ok && mem_ok);
    reg_idle(1);
  endtask

  // reset inputs change a quarter core cycle after an edge, clear of every clock edge
  task automatic between_edges();
    @(posedge clk_core);
    #(0.25 * period_ns);
  endtask

  // each reset at its minimum length
  task automatic pulse_reset(input int kind);
    between_edges();
    if (kind & RESET_CORE) begin
      disarm_all();
      rst_core_n = 1'b0;
      core_reset_seen = 1'b1;
    end
    if (kind & RESET_MEM) rst_mem_n = 1'b0;
    if (kind & RESET_REG) rst_reg_n = 1'b0;
    if (kind & RESET_MEM) begin
      #(8.0 * period_ns);
      rst_mem_n = 1'b1;
    end
    if (kind & (RESET_CORE | RESET_REG)) begin
      #((kind & RESET_MEM ? 8.0 : 16.0) * period_ns);
      if (kind & RESET_CORE) begin
        if (m_axi_arvalid !== 1'b0 || m_axi_awvalid !== 1'b0 || m_axi_wvalid !== 1'b0 || m_axi_rready !== 1'b0 ||
            m_axi_bready !== 1'b0 || reg_ack !== 1'b0 || reg_rdata !== 32'h0 || reg_irq !== 1'b0) begin
          fail("outputs not at their reset values at the end of a core reset");
        end
      end
      rst_core_n = 1'b1;
      rst_reg_n = 1'b1;
    end
  endtask

  task automatic wait_out_of_reset();
    wait (reg_ok && mem_ok);
  endtask

  // tests

  task automatic test_workload();
    int total = 0;
    int first;
    int last;
    int permille;
    int jobs [$] = '{0, 1, 2, 3};
    load_suite("workload");
    latency_min = int'($ceil(500.0 / (2.0 * period_ns)));
    check_busy_after_start = 1'b0;
    foreach (jobs[i]) total += job_word(jobs[i], J_TILES) * 32;
    foreach (jobs[i]) program_job(jobs[i]);
    r_beat_cycle.delete();
    r_beat_time.delete();
    foreach (jobs[i]) start_job(jobs[i]);
    wait_jobs(4'hf, 20000.0);
    if (r_beat_cycle.size() != total) fail($sformatf("workload: %0d R beats, expected %0d", r_beat_cycle.size(), total));
    if (total < 2048) begin
      fail("workload too short for a steady window");
      return;
    end
    first = 512 - 1;
    last = total - 512 - 1;
    permille = 1000 * (last - first) / (r_beat_cycle[last] - r_beat_cycle[first]);
    $display("FIGURE read_beats_permille %0d", permille);
    $display("FIGURE read_latency_ns %0d", int'(latency_seen_min));
    $display("FIGURE steady_start_ns %0d", int'(r_beat_time[first]));
    $display("FIGURE steady_end_ns %0d", int'(r_beat_time[last]));
    if (permille < 1000) fail($sformatf("workload: %0d R beats per 1000 clk_mem cycles in the steady window, expected 1000", permille));
    if (latency_seen_min < 500.0) fail("workload: memory model latency below 500 ns");
    check_interrupts(4'hf, 4'hf);
  endtask

  // rd_back_to_back_id: whole bursts with one beat of another ID directly
  // before and after each, then two IDs alternating beat by beat
  task automatic test_modes();
    int only = -1;
    load_suite("modes");
    latency_min = 40;
    fabric_linger_max = 3;
    fabric_idle_max = 3;
    // +job=N runs one job of the suite alone, for debugging
    if ($value$plusargs("job=%d", only)) begin
      run_round('{only}, 50000.0);
      return;
    end
    r_pattern = R_SANDWICH;
    run_round('{0, 1, 2, 3}, 20000.0);
    check_interrupts(4'hf, 4'hf);
    r_pattern = R_ALTERNATE;
    run_round('{4, 5, 6, 7}, 20000.0);
    check_interrupts(4'hf, 4'h5);
  endtask

  // every run that converts the modes suite puts its jobs on other channels,
  // so that each channel converts every mode
  task automatic test_ooo();
    load_suite("modes");
    channel_xor ^= 3;
    fabric_linger_max = 3;
    fabric_idle_max = 3;
    latency_min = 20;
    latency_span = 300;
    r_pattern = R_ANY;
    r_random_order = 1'b1;
    r_gap_permille = 150;
    b_delay_min = 1;
    b_delay_span = 40;
    b_random_order = 1'b1;
    run_round('{0, 1, 2, 3}, 20000.0);
    check_interrupts(4'hf, 4'hf);
    // whole bursts out of order, without interleaving
    r_pattern = R_WHOLE;
    latency_span = 120;
    run_round('{4, 5, 6, 7}, 20000.0);
    check_interrupts(4'hf, 4'h5);
  endtask

  task automatic test_errors();
    load_suite("modes");
    channel_xor ^= 1;
    fabric_linger_max = 3;
    fabric_idle_max = 3;
    latency_min = 30;
    latency_span = 60;
    r_random_order = 1'b1;
    error_permille = 120;
    rresp_error_channels = 4'b0101;
    bresp_error_channels = 4'b0010;
    exokay_channels = 4'b1000;
    run_round('{0, 1, 2, 3}, 20000.0);
    rresp_error_channels = 4'b1000;
    bresp_error_channels = 4'b0101;
    exokay_channels = 4'b0010;
    run_round('{4, 5, 6, 7}, 20000.0);
    check_interrupts(4'hf, 4'hf);
    // a clean job after an error clears ERROR
    error_permille = 0;
    run_round('{0, 3}, 20000.0);
  endtask

  task automatic test_backpressure();
    load_suite("small");
    channel_xor ^= 2;
    fabric_linger_max = 3;
    fabric_idle_max = 3;
    latency_min = 30;
    latency_span = 30;
    ar_ready_permille = 400;
    aw_ready_permille = 500;
    w_ready_permille = 300;
    r_gap_permille = 100;
    b_delay_min = 1;
    b_delay_span = 20;
    // W ahead of AW, then AW ahead of W
    aw_ready_permille = 150;
    w_ready_permille = 900;
    run_round('{0, 1, 2, 3}, 20000.0);
    aw_ready_permille = 900;
    w_ready_permille = 150;
    run_round('{4, 5, 6, 7}, 20000.0);
  endtask

  // ID reuse and read errors on the reuse suite. Jobs 0 to 3 claim 13 slots,
  // so 40 bursts still wait when all 64 IDs are outstanding.
  task automatic hold_round(input int jobs [$]);
    foreach (jobs[i]) program_job(jobs[i]);
    reissues_checked = 0;
    reissue_window = 40;
    hold_start = mem_cycle;
    r_hold_full = 1'b1;
    run_round(jobs, 30000.0);
    reissue_window = 0;
    $display("%0d IDs reissued three edges after their RLAST, with every other ID outstanding", reissues_checked);
    if (reissues_checked < 16) fail($sformatf("only %0d IDs were reissued with every other ID outstanding", reissues_checked));
  endtask

  task automatic test_ids();
    int base = channel_xor;
    load_suite("reuse");
    fabric_linger_max = 2;
    fabric_idle_max = 2;

    // rd_id_reissue_earliest and rd_error_then_reuse: bursts are held until
    // every ID is outstanding, then come back whole and oldest first, and a
    // reissued burst's beat 0 follows its AR at once. Pass b puts an SLVERR
    // on beat b of the second burst of the one-tile job, on channel b, and
    // that burst's ID must come back for another channel's clean burst.
    latency_min = 0;
    r_pattern = R_WHOLE;
    r_first_at_once = 1'b1;
    for (int beat = 0; beat < 4; beat++) begin
      channel_xor = base ^ beat;
      error_lines.delete();
      error_lines[job_line(0, 0, 1)] = 4'(1 << beat);
      error_ids_reused = 0;
      hold_round('{0, 1, 2, 3});
      if (error_ids_reused != 1) fail($sformatf("the ID of the burst with an error on beat %0d was not allocated again", beat));
    end
    r_first_at_once = 1'b0;
    check_interrupts(4'hf, 4'hf);

    // every ID of the scoreboard carries a lone error on beat 0 of a burst:
    // jobs 8 to 11 hold all 64 IDs at once, and each job has one error
    begin
      int rounds = 0;
      int covered = 0;
      for (int id = 0; id < 64; id++) id_covered[id] = 1'b0;
      id_sweep = 1'b1;
      r_random_order = 1'b1;
      fabric_linger_max = 0;
      fabric_idle_max = 0;
      check_busy_after_start = 1'b0;
      foreach (id_covered[id]) covered += id_covered[id];
      while (covered < 64 && rounds < 40) begin
        sweep_error_given = '{0, 0, 0, 0};
        hold_start = mem_cycle;
        r_hold_full = 1'b1;
        run_round('{8, 9, 10, 11}, 20000.0);
        rounds++;
        covered = 0;
        foreach (id_covered[id]) covered += id_covered[id];
        if (verbose) $display("[%0.3f ns] sweep round %0d: %0d IDs covered", $realtime, rounds, covered);
      end
      id_sweep = 1'b0;
      r_random_order = 1'b0;
      fabric_linger_max = 2;
      fabric_idle_max = 2;
      check_busy_after_start = 1'b1;
      $display("%0d rounds put a lone error on beat 0 of each of %0d IDs", rounds, covered);
      if (covered < 64) fail($sformatf("only %0d IDs carried a lone error", covered));
    end

    // rd_error_all_beats: SLVERR on all four beats of one burst in each of two channels
    channel_xor = base;
    error_lines.delete();
    error_lines[job_line(1, 5, 3)] = 4'hf;
    error_lines[job_line(3, 1, 6)] = 4'hf;
    latency_min = 20;
    latency_span = 100;
    r_pattern = R_ANY;
    r_random_order = 1'b1;
    run_round('{0, 1, 2, 3}, 30000.0);
    error_lines.delete();

    // rd_gap_before_last_beat and rd_id_reused_before_rlast: with every ID
    // outstanding, a third of the bursts wait 40 cycles before their last
    // beat, and the first burst of two jobs waits 200 cycles after beat 0
    // and again before beat 3 while the others go on
    channel_xor = base ^ 2;
    latency_min = 0;
    latency_span = 0;
    r_pattern = R_WHOLE;
    r_random_order = 1'b0;
    last_gap_permille = 333;
    last_gap_cycles = 40;
    slow_lines[job_line(1, 0, 0)] = 200;
    slow_lines[job_line(2, 0, 0)] = 200;
    hold_round('{0, 1, 2, 3});
    last_gap_permille = 0;
    slow_lines.delete();
    check_interrupts(4'hf, 4'hf);
  endtask

  // slot reuse on the reuse suite, whose jobs 4 to 7 have at least 6 tiles
  task automatic test_slots();
    int base = channel_xor;
    int jobs [$] = '{4, 5, 6, 7};
    load_suite("reuse");
    fabric_linger_max = 2;
    fabric_idle_max = 2;
    latency_min = 50;

    // rd_slot_reuse_stalled_writes: AW and W stay low for the first 2,000
    // clk_mem cycles, so that all four slots of every channel land before
    // the channel drains, and each slot is refilled after
    foreach (jobs[i]) program_job(jobs[i]);
    aw_ready_permille = 0;
    w_ready_permille = 0;
    bursts_done = 0;
    fork
      run_round(jobs, 30000.0);
      begin
        wait (bursts_done > 0);
        repeat (2000) @(posedge clk_mem_out);
        $display("%0d bursts landed while the writes were held", bursts_done);
        if (bursts_done < 128) fail($sformatf("%0d bursts landed while the writes were held, expected 128", bursts_done));
        aw_ready_permille = 1000;
        w_ready_permille = 1000;
      end
    join
    check_interrupts(4'hf, 4'hf);

    // rd_slot_reuse_late_group: group 0 of every channel's fifth tile, the
    // first refill of slot 0, comes 1,000 cycles after the other bursts
    channel_xor = base ^ 2;
    foreach (jobs[i]) late_lines[job_line(jobs[i], 4, 0)] = 1000;
    run_round(jobs, 30000.0);
    late_lines.delete();
    check_interrupts(4'hf, 4'hf);
  endtask

  logic [31:0] field_mask [10] = '{32'h0000_000e, 32'h0, 32'hffff_f800, 32'h0000_00ff, 32'h0fff_0fff, 32'hffff_ffc0,
                                   32'h0000_00ff, 32'h00ff_ffc0, 32'hffff_ffc0, 32'h0000_00ff};

  task automatic check_register_file(input logic [31:0] values [4][10], input string what);
    for (int channel = 0; channel < channel_total; channel++) begin
      for (int offset = 0; offset < register_span; offset++) begin
        reg_expect(channel_register(channel, offset), offset < 10 ? values[channel][offset] & field_mask[offset] : 32'h0, what);
      end
    end
  endtask

  task automatic test_regs();
    logic [31:0] values [4][10];
    logic [31:0] data;
    int base;
    load_suite("small");
    latency_min = 30;
    fabric_linger_max = 4;
    fabric_idle_max = 3;

    // reset values, with unlisted addresses reading 0
    for (int address = 0; address < 128; address++) reg_expect(address, 32'h0, "reset value");

    // every field in both polarities, a different pattern on each channel
    for (int pass = 0; pass < pattern_count; pass++) begin
      for (int channel = 0; channel < channel_total; channel++) begin
        for (int offset = 0; offset < register_slots; offset++) begin
          values[channel][offset] = pass == 0 ? 32'hffff_ffff : test_random();
          if (offset == CTRL) values[channel][offset] &= 32'hffff_fffe;
          if (offset == STATUS) values[channel][offset] = 32'h0;
          reg_write_word(channel_register(channel, offset), values[channel][offset] | (offset == STATUS ? 32'hffff_ffff : 32'h0));
        end
      end
      check_register_file(values, $sformatf("register pattern %0d", pass));
    end
    reg_write_word(IRQ_ENABLE, 32'hffff_ffff);
    reg_expect(IRQ_ENABLE, 32'hf, "IRQ_ENABLE field");

    // unlisted addresses ignore writes
    for (int address = 0; address < 128; address++) begin
      if (address >= 'h40 ? address > IRQ_ENABLE : (address % 16) >= 10) reg_write_word(address, 32'hffff_ffff);
    end
    check_register_file(values, "after writes to unlisted addresses");
    for (int address = 'h42; address < 128; address++) reg_expect(address, 32'h0, "unlisted global address");
    reg_expect(IRQ_ENABLE, 32'hf, "IRQ_ENABLE after writes to unlisted addresses");
    reg_expect(IRQ_STATUS, 32'h0, "IRQ_STATUS after writes to unlisted addresses");
    programmed = '{-1, -1, -1, -1};

    // mode bits without START start nothing
    program_job(5);
    reg_write_word(channel_register(1, CTRL), 32'he);
    reg_idle(20);
    reg_expect(channel_register(1, STATUS), 32'h0, "STATUS after CTRL without START");
    reg_expect(channel_register(1, CTRL), 32'he, "CTRL without START");

    // writes to a busy channel are ignored
    latency_min = 400;
    start_job(5);
    for (int offset = 0; offset < register_slots; offset++) begin
      reg_write_word(channel_register(1, offset), offset == CTRL ? 32'h7 : ~job_register(5, offset));
    end
    reg_write_word(channel_register(1, CTRL), 32'h1);
    reg_expect(channel_register(1, STATUS), BUSY, "STATUS after writes to a busy channel");
    check_job_registers(5, 1'b1, "register written while busy");
    wait_jobs(4'b0010, 10000.0);
    latency_min = 30;

    // W or H of 0 ends at once with no memory access
    for (int shape = 0; shape < 3; shape++) begin
      reg_write_word(channel_register(2, SIZE), shape == 0 ? 32'h0 : shape == 1 ? 32'h3 : 32'h0002_0000);
      reg_write_word(channel_register(2, CTRL), 32'h1);
      reg_idle(4);
      reg_expect(channel_register(2, STATUS), DONE, "STATUS of an empty job");
    end
    programmed[2] = -1;
    check_interrupts(4'b0110, 4'hf);

    // an empty job started while DONE is still set from a finished job raises its own interrupt
    base = channel_xor;
    for (int channel = 0; channel < channel_total; channel++) begin
      channel_xor = base ^ channel;
      reg_write_word(IRQ_ENABLE, 32'h1 << channel);
      run_round('{0}, 10000.0);
      reg_idle(2);
      reg_expect(IRQ_STATUS, 32'h1 << channel, "IRQ_STATUS after a one-tile job");
      irq_expected = 1'b1;
      irq_exact = 1'b1;
      reg_idle(3);
      irq_exact = 1'b0;
      reg_write_word(IRQ_STATUS, 32'h1 << channel);
      reg_idle(2);
      irq_expected = 1'b0;
      irq_exact = 1'b1;
      reg_expect(IRQ_STATUS, 32'h0, "IRQ_STATUS cleared after a one-tile job");
      irq_exact = 1'b0;

      reg_write_word(channel_register(channel, SIZE), 32'h0001_0000);
      reg_write_word(channel_register(channel, CTRL), 32'h1);
      programmed[channel] = -1;
      reg_expect(channel_register(channel, STATUS), DONE, "STATUS of an empty job after a finished one");
      reg_expect(IRQ_STATUS, 32'h1 << channel, "IRQ_STATUS of an empty job after a finished one");
      irq_expected = 1'b1;
      irq_exact = 1'b1;
      reg_idle(3);
      irq_exact = 1'b0;
      reg_write_word(IRQ_STATUS, 32'h1 << channel);
    end
    channel_xor = base;
    reg_write_word(IRQ_ENABLE, 32'hf);
    reg_expect(IRQ_STATUS, 32'h0, "IRQ_STATUS after the empty jobs");

    // the interrupt bits clear one at a time
    run_round('{0, 1, 2, 3}, 20000.0);
    reg_write_word(IRQ_ENABLE, 32'h5);
    reg_expect(IRQ_STATUS, 32'hf, "IRQ_STATUS after four jobs");
    irq_expected = 1'b1;
    irq_exact = 1'b1;
    reg_write_word(IRQ_STATUS, 32'h1);
    reg_expect(IRQ_STATUS, 32'he, "IRQ_STATUS after clearing bit 0");
    reg_write_word(IRQ_STATUS, 32'h0);
    reg_expect(IRQ_STATUS, 32'he, "IRQ_STATUS after writing 0");
    irq_exact = 1'b0;
    reg_write_word(IRQ_STATUS, 32'h4);
    reg_idle(2);
    irq_expected = 1'b0;
    irq_exact = 1'b1;
    reg_expect(IRQ_STATUS, 32'ha, "IRQ_STATUS after clearing bit 2");
    irq_exact = 1'b0;
    reg_write_word(IRQ_ENABLE, 32'h2);
    reg_idle(2);
    irq_expected = 1'b1;
    irq_exact = 1'b1;
    reg_idle(4);
    irq_exact = 1'b0;
    reg_write_word(IRQ_STATUS, 32'ha);
    reg_idle(2);
    irq_expected = 1'b0;
    irq_exact = 1'b1;
    reg_expect(IRQ_STATUS, 32'h0, "IRQ_STATUS after clearing all");
    irq_exact = 1'b0;

    // a clear whose request is held across the end of a job leaves that job's bit set
    reg_write_word(IRQ_ENABLE, 32'hf);
    aw_ready_permille = 0;
    w_ready_permille = 0;
    start_job(3);
    fabric_hold = 1'b1;
    fork
      reg_write_word(IRQ_STATUS, 32'hf);
      begin
        wait (fabric_state == 3);
        aw_ready_permille = 1000;
        w_ready_permille = 1000;
        wait (responses[3] == job_word(3, J_BEAT_COUNT));
        reg_idle(64);
        fabric_hold = 1'b0;
      end
    join
    reg_expect(IRQ_STATUS, 32'h8, "IRQ_STATUS after a clear held across the end of a job");
    wait_jobs(4'b1000, 10000.0);
    reg_write_word(IRQ_STATUS, 32'hf);

    // START while the memory domain is held in reset sets ABORT
    between_edges();
    rst_mem_n = 1'b0;
    reg_idle(4);
    program_job(2);
    reg_write_word(channel_register(2, CTRL), job_register(2, CTRL) | 32'h1);
    reg_expect(channel_register(2, STATUS), ABORT, "STATUS after START in memory reset");
    reg_idle(4);
    between_edges();
    rst_mem_n = 1'b1;
    wait_out_of_reset();
    reg_idle(4);
    reg_expect(channel_register(2, STATUS), ABORT, "STATUS after the memory reset");
    run_round('{2}, 20000.0);

    // a long core reset stops the divided clocks and clears every register
    between_edges();
    disarm_all();
    rst_core_n = 1'b0;
    core_reset_seen = 1'b1;
    #(40.0 * period_ns);
    rst_core_n = 1'b1;
    programmed = '{-1, -1, -1, -1};
    for (int address = 0; address < 66; address++) reg_expect(address, 32'h0, "value after a core reset");
    run_round('{4, 5, 6, 7}, 20000.0);
  endtask

  // reset runs: each reset in mid-traffic, swept over the cycles of a START
  // write and of a register read, and at random points

  int measured_access = 0;
  int reset_iterations = 0;
  int jobs_restarted = 0;
  int jobs_kept = 0;

  // a core reset clears the registers, so its runs keep one other channel busy to save programming time
  task automatic background_jobs(input int job0, input bit with_channel0, input bit one_other);
    if (with_channel0) start_job(job0);
    for (int channel = 1; channel < channel_total; channel++) begin
      if (!one_other || channel == 1 + reset_iterations % 3) start_job(channel);
    end
  endtask

  // one iteration; place 0 is a START write to channel 0, 1 a read, 2 a random point
  task automatic reset_iteration(input int kind, input int place, input int offset);
    int job0 = test_below(4) == 0 ? 4 : 0;
    int other = 1 + test_below(3);
    logic [31:0] status;
    bit [3:0] restart = 4'h0;
    bit [3:0] waiting = 4'h0;
    bit polling = 1'b1;

    latency_min = 10 + test_below(30);
    latency_span = test_below(20);
    r_random_order = test_below(2);
    r_pattern = test_below(2) ? R_ANY : R_WHOLE;
    if (programmed[0] != job0) program_job(job0);
    check_busy_after_start = 1'b0;
    background_jobs(job0, place == 2, (kind & RESET_CORE) != 0);
    reg_idle(test_below(4));

    if (place == 0) begin
      arm(job0);
      fork
        reg_write_word(channel_register(0, CTRL), job_register(job0, CTRL) | 32'h1);
        begin
          @(request_raised);
          repeat (offset) @(posedge clk_core);
          pulse_reset(kind);
        end
      join
    end else if (place == 1) begin
      fork
        reg_read_word(channel_register(0, SIZE), status);
        begin
          @(request_raised);
          repeat (offset) @(posedge clk_core);
          pulse_reset(kind);
        end
      join
    end else begin
      fork
        while (polling) begin
          reg_read_word(channel_register(test_below(4), STATUS), status);
        end
        begin
          repeat (offset) @(posedge clk_core);
          pulse_reset(kind);
          polling = 1'b0;
        end
      join
    end

    // first access after the reset
    if (kind & (RESET_REG | RESET_CORE)) begin
      reg_read_word(channel_register(0, SIZE), status);
      if (!(kind & RESET_CORE) && status !== job_register(job0, SIZE)) fail($sformatf("SIZE reads %h after a register reset", status));
      if ((kind & RESET_CORE) && status !== 32'h0) fail($sformatf("SIZE reads %h after a core reset", status));
    end
    wait_out_of_reset();
    if (kind == RESET_MEM) reg_read_word(channel_register(0, STATUS), status);

    if (kind & RESET_CORE) begin
      programmed = '{-1, -1, -1, -1};
      reg_read_word(channel_register(0, STATUS), status);
      if (status !== 32'h0 && !(place == 0 && status === DONE)) fail($sformatf("channel 0 STATUS %h after a core reset", status));
      reg_expect(channel_register(other, STATUS), 32'h0, "STATUS after a core reset");
      reg_expect(IRQ_ENABLE, 32'h0, "IRQ_ENABLE after a core reset");
      disarm_all();
    end else if (kind & RESET_MEM) begin
      for (int channel = 0; channel < channel_total; channel++) begin
        if (armed_job[channel] < 0) continue;
        reg_read_word(channel_register(channel, STATUS), status);
        if (status[0] === 1'b1 && channel == 0 && place == 0) begin
          waiting[channel] = 1'b1;
        end else if (status[3] === 1'b1 && status[0] === 1'b0 && status[2] === 1'b0) begin
          armed_job[channel] = -1;
        end else if (status === DONE) begin
          finish_job(channel, status);
        end else begin
          fail($sformatf("channel %0d STATUS %h after a memory reset, expected ABORT or DONE", channel, status));
          armed_job[channel] = -1;
        end
      end
      if (reset_iterations % 4 == 0) check_job_registers(job0, place == 0, "channel registers after a memory reset");
    end else begin
      for (int channel = 0; channel < channel_total; channel++) begin
        if (armed_job[channel] >= 0) waiting[channel] = 1'b1;
      end
      if (reset_iterations % 4 == 0) check_job_registers(job0, place == 0, "channel registers after a register reset");
      reg_write_word(IRQ_ENABLE, 32'hf);
    end

    // a full job on channel 0 after every reset; aborted background jobs stay aborted
    if (kind & RESET_CORE) reg_write_word(IRQ_ENABLE, 32'hf);
    reset_iterations++;
    restart[0] = !waiting[0];
    jobs_kept += waiting[0];
    jobs_restarted += restart[0];
    if (restart[0]) begin
      start_job(job0);
      waiting[0] = 1'b1;
    end
    wait_jobs(waiting, 10000.0);
    if (reset_iterations % 4 == 1) begin
      reg_read_word(IRQ_STATUS, status);
      if ((status[3:0] & restart) !== restart) fail($sformatf("IRQ_STATUS %h after restarted jobs %b finished", status, restart));
      reg_write_word(IRQ_STATUS, 32'hf);
      reg_expect(IRQ_STATUS, 32'h0, "IRQ_STATUS cleared after a reset iteration");
    end
  endtask

  // statuses after a memory reset: an aborted job has ABORT alone, a finished one DONE
  task automatic check_after_memory_reset(input bit all_aborted);
    logic [31:0] status;
    for (int channel = 0; channel < channel_total; channel++) begin
      if (armed_job[channel] < 0) continue;
      reg_read_word(channel_register(channel, STATUS), status);
      if (status === ABORT) begin
        armed_job[channel] = -1;
      end else if (status === DONE && !all_aborted) begin
        finish_job(channel, status);
      end else begin
        fail($sformatf("channel %0d STATUS %h after a memory reset in mid-tile", channel, status));
        armed_job[channel] = -1;
      end
    end
  endtask

  // a memory reset keeps the status of finished jobs, and aborts every channel
  // in mid-tile; every channel then converts a new job
  task automatic memory_reset_rounds();
    latency_min = 20;
    run_round('{0, 1, 2, 3}, 20000.0);
    pulse_reset(RESET_MEM);
    wait_out_of_reset();
    for (int channel = 0; channel < channel_total; channel++) begin
      reg_expect(channel_register(channel, STATUS), DONE, "STATUS of a finished job after a memory reset");
    end
    reg_expect(IRQ_STATUS, 32'hf, "IRQ_STATUS after a memory reset");
    reg_write_word(IRQ_STATUS, 32'hf);

    // every channel held by its writes, then with writes flowing
    for (int pass = 0; pass < 2; pass++) begin
      aw_ready_permille = pass == 0 ? 0 : 1000;
      w_ready_permille = pass == 0 ? 0 : 1000;
      for (int job = 4; job < 8; job++) start_job(job);
      if (pass == 0) begin
        repeat (300) @(posedge clk_mem_out);
      end else begin
        wait (written_beats[2] >= 8);
      end
      pulse_reset(RESET_MEM);
      aw_ready_permille = 1000;
      w_ready_permille = 1000;
      wait_out_of_reset();
      check_after_memory_reset(pass == 0);
      run_round('{0, 1, 2, 3}, 20000.0);
    end
    reg_write_word(IRQ_STATUS, 32'hf);
  endtask

  task automatic test_reset(input int kind, input int random_points);
    logic [31:0] status;
    realtime start;
    int step;
    int start_points;
    int read_points;
    load_suite("small");
    for (int channel = 0; channel < channel_total; channel++) program_job(channel);
    reg_write_word(IRQ_ENABLE, 32'hf);

    // length of one access, from the request to the end of the acknowledge
    start = $realtime;
    reg_read_word(channel_register(0, SIZE), status);
    measured_access = int'(($realtime - start) / period_ns) + 4;
    if (kind == RESET_MEM) memory_reset_rounds();

    // a reset is seen at the edges of its own domain's clock, so offsets one
    // clk_mem or clk_reg cycle apart cover every case of a memory or register
    // reset; the START write is itself a register access, so core resets skip
    // the read sweep
    step = kind == RESET_REG ? 4 : kind == RESET_MEM ? 2 : 1;
    start_points = (measured_access + 16 + step - 1) / step;
    read_points = kind & RESET_CORE ? 0 : (measured_access + step - 1) / step;
    for (int point = 0; point < start_points + read_points + random_points; point++) begin
      if (point < start_points) begin
        reset_iteration(kind, 0, point * step);
      end else if (point < start_points + read_points) begin
        reset_iteration(kind, 1, (point - start_points) * step);
      end else begin
        reset_iteration(kind, 2, test_below(500));
      end
    end
    $display("%0d resets, one access of %0d core cycles, %0d jobs restarted and %0d kept", reset_iterations, measured_access,
             jobs_restarted, jobs_kept);
  endtask

  initial begin
    int seed = 0;
    // A netlist run starts from random register contents, which the design's assertions
    // must not judge before the first reset has acted.
    $assertoff;
    void'($value$plusargs("test=%s", test_name));
    verbose = $test$plusargs("verbose");
    void'($value$plusargs("channel_xor=%d", channel_xor));
    if ($value$plusargs("seed=%d", seed)) begin
      memory_seed ^= 64'(seed) * 64'h9e37_79b9_7f4a_7c15;
      test_seed ^= 64'(seed) * 64'hbf58_476d_1ce4_e5b9;
    end
    for (int i = 0; i < MAX_SRC / 4; i++) burst_reads[i] = 0;
    for (int i = 0; i < MAX_BEATS; i++) beat_seen[i] = 1'b0;
    for (int channel = 0; channel < 4; channel++) begin
      for (int tile = 0; tile < MAX_TILES; tile++) tile_done[channel][tile] = 1'b0;
    end
    for (int id = 0; id < 64; id++) begin
      ar_busy[id] = 1'b0;
      error_watch[id] = 1'b0;
    end
    // scan_clk at an unrelated period in some runs
    if (test_name == "regs" || test_name == "slots") scan_period_ns = 7.3;
    // about twice each run's length, so that a hang ends early
    case (test_name)
      "workload": watchdog_ns = 25000.0;
      "modes", "ooo": watchdog_ns = 30000.0;
      "errors", "backpressure", "slots": watchdog_ns = 40000.0;
      "ids": watchdog_ns = 100000.0;
      "regs": watchdog_ns = 50000.0;
      "reset_mem", "reset_reg": watchdog_ns = 70000.0;
      default: watchdog_ns = 100000.0;
    endcase
    power_on();
    case (test_name)
      "workload": test_workload();
      "modes": test_modes();
      "ooo": test_ooo();
      "errors": test_errors();
      "backpressure": test_backpressure();
      "regs": test_regs();
      "ids": test_ids();
      "slots": test_slots();
      "reset_mem", "reset_reg", "reset_core", "reset_all": begin
        test_reset(test_name == "reset_mem" ? RESET_MEM : test_name == "reset_reg" ? RESET_REG :
                   test_name == "reset_core" ? RESET_CORE : RESET_MEM | RESET_REG | RESET_CORE,
                   test_name == "reset_mem" || test_name == "reset_reg" ? 8 : 4);
      end
      default: fail($sformatf("unknown test '%s'", test_name));
    endcase
    reg_idle(4);
    finish_run();
  end

endmodule
