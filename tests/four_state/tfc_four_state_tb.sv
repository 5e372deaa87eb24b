`timescale 1ns/1ps

module tfc_four_state_tb;

  reg clk_core = 1'b0;
  reg rst_core_n = 1'b0;
  reg rst_mem_n = 1'b0;
  reg rst_reg_n = 1'b0;
  reg scan_clk = 1'b0;
  reg test_mode = 1'b0;
  reg scan_en = 1'b0;
  reg [19:0] scan_in = 20'h0;
  reg reg_req = 1'b0;
  reg reg_write = 1'b0;
  reg [6:0] reg_addr = 7'h0;
  reg [31:0] reg_wdata = 32'h0;
  reg m_axi_arready = 1'b1;
  reg [511:0] m_axi_rdata = 512'h0;
  reg [5:0] m_axi_rid = 6'h0;
  reg [1:0] m_axi_rresp = 2'h0;
  reg m_axi_rlast = 1'b0;
  reg m_axi_rvalid = 1'b0;
  reg m_axi_awready = 1'b1;
  reg m_axi_wready = 1'b1;
  reg [1:0] m_axi_bid = 2'h0;
  reg [1:0] m_axi_bresp = 2'h0;
  reg m_axi_bvalid = 1'b0;

  wire clk_mem_out;
  wire clk_reg_out;
  wire [19:0] scan_out;
  wire reg_ack;
  wire [31:0] reg_rdata;
  wire reg_irq;
  wire [39:0] m_axi_araddr;
  wire [5:0] m_axi_arid;
  wire [7:0] m_axi_arlen;
  wire [2:0] m_axi_arsize;
  wire [1:0] m_axi_arburst;
  wire m_axi_arvalid;
  wire m_axi_rready;
  wire [39:0] m_axi_awaddr;
  wire [1:0] m_axi_awid;
  wire [7:0] m_axi_awlen;
  wire [2:0] m_axi_awsize;
  wire [1:0] m_axi_awburst;
  wire m_axi_awvalid;
  wire [511:0] m_axi_wdata;
  wire [63:0] m_axi_wstrb;
  wire m_axi_wlast;
  wire m_axi_wvalid;
  wire m_axi_bready;

  tfc_top dut (
    .clk_core(clk_core), .rst_core_n(rst_core_n), .rst_mem_n(rst_mem_n), .rst_reg_n(rst_reg_n),
    .clk_mem_out(clk_mem_out), .clk_reg_out(clk_reg_out),
    .scan_clk(scan_clk), .test_mode(test_mode), .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out),
    .reg_req(reg_req), .reg_write(reg_write), .reg_addr(reg_addr), .reg_wdata(reg_wdata),
    .reg_ack(reg_ack), .reg_rdata(reg_rdata), .reg_irq(reg_irq),
    .m_axi_araddr(m_axi_araddr), .m_axi_arid(m_axi_arid), .m_axi_arlen(m_axi_arlen), .m_axi_arsize(m_axi_arsize),
    .m_axi_arburst(m_axi_arburst), .m_axi_arvalid(m_axi_arvalid), .m_axi_arready(m_axi_arready),
    .m_axi_rdata(m_axi_rdata), .m_axi_rid(m_axi_rid), .m_axi_rresp(m_axi_rresp), .m_axi_rlast(m_axi_rlast),
    .m_axi_rvalid(m_axi_rvalid), .m_axi_rready(m_axi_rready),
    .m_axi_awaddr(m_axi_awaddr), .m_axi_awid(m_axi_awid), .m_axi_awlen(m_axi_awlen), .m_axi_awsize(m_axi_awsize),
    .m_axi_awburst(m_axi_awburst), .m_axi_awvalid(m_axi_awvalid), .m_axi_awready(m_axi_awready),
    .m_axi_wdata(m_axi_wdata), .m_axi_wstrb(m_axi_wstrb), .m_axi_wlast(m_axi_wlast), .m_axi_wvalid(m_axi_wvalid),
    .m_axi_wready(m_axi_wready),
    .m_axi_bid(m_axi_bid), .m_axi_bresp(m_axi_bresp), .m_axi_bvalid(m_axi_bvalid), .m_axi_bready(m_axi_bready)
  );

  localparam integer OUTPUTS = 19;
  localparam [39:0] SOURCE = 40'h12_0010_0000;
  localparam [39:0] DESTINATION = 40'h34_0020_0000;

  integer failures = 0;
  integer samples = 0;
  integer core_rises = 0;
  integer mem_rises = 0;
  integer reg_rises = 0;
  reg checking = 1'b0;

  always #0.5 clk_core = ~clk_core;

  always @(posedge clk_core) core_rises = core_rises + 1;
  always @(posedge clk_mem_out) mem_rises = mem_rises + 1;
  always @(posedge clk_reg_out) reg_rises = reg_rises + 1;

  task automatic fail(input string message);
    begin
      failures = failures + 1;
      $display("FOURSTATE FAIL: %0.1f ns: %0s", $realtime, message);
    end
  endtask

  // unknown samples by output, the first of each reported at once
  string output_name [0:OUTPUTS+2];
  integer unknown_count [0:OUTPUTS+2];
  realtime unknown_first [0:OUTPUTS+2];
  realtime unknown_last [0:OUTPUTS+2];
  integer index;

  initial begin
    for (index = 0; index <= OUTPUTS + 2; index = index + 1) unknown_count[index] = 0;
  end

  task automatic known(input integer number, input string name, input [63:0] value);
    begin
      output_name[number] = name;
      if (^value === 1'bx) begin
        if (unknown_count[number] == 0) begin
          unknown_first[number] = $realtime;
          fail($sformatf("%0s is unknown: %0h", name, value));
        end
        unknown_count[number] = unknown_count[number] + 1;
        unknown_last[number] = $realtime;
      end
    end
  endtask

  // every control output on both clk_core edges
  always @(clk_core) begin
    if (checking) begin
      samples = samples + 1;
      known(0, "reg_ack", reg_ack);
      known(1, "reg_irq", reg_irq);
      known(2, "m_axi_arvalid", m_axi_arvalid);
      known(3, "m_axi_arid", m_axi_arid);
      known(4, "m_axi_arlen", m_axi_arlen);
      known(5, "m_axi_arsize", m_axi_arsize);
      known(6, "m_axi_arburst", m_axi_arburst);
      known(7, "m_axi_rready", m_axi_rready);
      known(8, "m_axi_awvalid", m_axi_awvalid);
      known(9, "m_axi_awid", m_axi_awid);
      known(10, "m_axi_awlen", m_axi_awlen);
      known(11, "m_axi_awsize", m_axi_awsize);
      known(12, "m_axi_awburst", m_axi_awburst);
      known(13, "m_axi_wvalid", m_axi_wvalid);
      known(14, "m_axi_wlast", m_axi_wlast);
      known(15, "m_axi_bready", m_axi_bready);
      known(16, "clk_mem_out", clk_mem_out);
      known(17, "clk_reg_out", clk_reg_out);
      known(18, "scan_out", scan_out);
    end
  end

  // memory responder
  // it samples on the clk_core falling edge before each clk_mem rising edge
  // and drives 1 ns later, half a core cycle after that edge
  reg [39:0] burst_address [0:63];
  reg [5:0] burst_id [0:63];
  integer bursts = 0;
  integer bursts_done = 0;
  integer beat = 0;
  integer aw_count = 0;
  integer w_count = 0;
  integer b_count = 0;
  reg [1:0] b_id [0:63];
  reg [39:0] beat_address;
  integer lane;

  always @(negedge clk_core) begin
    if (clk_mem_out === 1'b0 && checking) begin
      if (m_axi_arvalid === 1'b1 && m_axi_arready) begin
        known(OUTPUTS, "m_axi_araddr", m_axi_araddr);
        burst_address[bursts % 64] = m_axi_araddr;
        burst_id[bursts % 64] = m_axi_arid;
        bursts = bursts + 1;
      end
      if (m_axi_rvalid && m_axi_rready === 1'b1) begin
        beat = beat + 1;
        if (beat == 4) begin
          beat = 0;
          bursts_done = bursts_done + 1;
        end
      end
      if (bursts_done < bursts) begin
        beat_address = burst_address[bursts_done % 64] + beat * 64;
        for (lane = 0; lane < 64; lane = lane + 1) m_axi_rdata[lane * 8 +: 8] <= #1 beat_address[13:6] ^ lane[7:0];
        m_axi_rid <= #1 burst_id[bursts_done % 64];
        m_axi_rlast <= #1 (beat == 3);
        m_axi_rvalid <= #1 1'b1;
      end else begin
        m_axi_rlast <= #1 1'b0;
        m_axi_rvalid <= #1 1'b0;
      end

      if (m_axi_awvalid === 1'b1 && m_axi_awready) begin
        known(OUTPUTS + 1, "m_axi_awaddr", m_axi_awaddr);
        b_id[aw_count % 64] = m_axi_awid;
        aw_count = aw_count + 1;
      end
      if (m_axi_wvalid === 1'b1 && m_axi_wready) begin
        known(OUTPUTS + 2, "m_axi_wstrb", m_axi_wstrb);
        w_count = w_count + 1;
      end
      if (m_axi_bvalid && m_axi_bready === 1'b1) b_count = b_count + 1;
      if (b_count < aw_count && b_count < w_count) begin
        m_axi_bid <= #1 b_id[b_count % 64];
        m_axi_bvalid <= #1 1'b1;
      end else begin
        m_axi_bvalid <= #1 1'b0;
      end
    end
  end

  // register fabric, on the falling edge before each clk_reg rising edge
  event reg_edge;
  always @(negedge clk_core) begin
    if (clk_mem_out === 1'b0 && clk_reg_out === 1'b0) -> reg_edge;
  end

  task automatic access(input write, input [6:0] address, input [31:0] data, output [31:0] result);
    integer cycles;
    begin
      @(reg_edge);
      reg_write <= #1 write;
      reg_addr <= #1 address;
      reg_wdata <= #1 data;
      reg_req <= #1 1'b1;
      cycles = 0;
      @(reg_edge);
      while (reg_ack !== 1'b1 && cycles < 20) begin
        @(reg_edge);
        cycles = cycles + 1;
      end
      if (reg_ack !== 1'b1) fail($sformatf("no reg_ack for the access to %h", address));
      result = reg_rdata;
      reg_req <= #1 1'b0;
      cycles = 0;
      @(reg_edge);
      while (reg_ack !== 1'b0 && cycles < 20) begin
        @(reg_edge);
        cycles = cycles + 1;
      end
      if (reg_ack !== 1'b0) fail($sformatf("reg_ack stays high after the access to %h", address));
    end
  endtask

  task automatic write_back(input [6:0] address, input [31:0] data, input [31:0] expected);
    reg [31:0] result;
    begin
      access(1'b1, address, data, result);
      access(1'b0, address, 32'h0, result);
      if (result !== expected) fail($sformatf("register %h reads %h after a write of %h, expected %h", address, result, data, expected));
    end
  endtask

  // reset, one pass-through tile on channel 0, idle
  reg [31:0] status;
  reg [31:0] result;
  integer cycles;

  initial begin
    #0.25;
    repeat (16) @(posedge clk_core);
    #0.25;
    rst_core_n = 1'b1;
    rst_mem_n = 1'b1;
    rst_reg_n = 1'b1;

    // Sampling starts 20 core cycles after the release, where the block is out
    // of reset. After power-on the dividers stay unknown until they are cleared
    // and stopped, so mem_rst and reg_rst take a value only at the first
    // divided clock edge after the release, and the port gates are unknown
    // until then.
    repeat (20) @(posedge clk_core);
    checking = 1'b1;
    core_rises = 0;
    mem_rises = 0;
    reg_rises = 0;

    write_back(7'h02, SOURCE[31:0] | 32'h7ff, SOURCE[31:0]);
    write_back(7'h03, SOURCE[39:32], SOURCE[39:32]);
    write_back(7'h04, 32'h0001_0001, 32'h0001_0001);
    write_back(7'h05, DESTINATION[31:0], DESTINATION[31:0]);
    write_back(7'h06, DESTINATION[39:32], DESTINATION[39:32]);
    write_back(7'h07, 32'd64, 32'd64);
    write_back(7'h41, 32'h1, 32'h1);
    access(1'b1, 7'h00, 32'h1, result);

    cycles = 0;
    while (reg_irq !== 1'b1 && cycles < 4000) begin
      @(posedge clk_core);
      cycles = cycles + 1;
    end
    if (reg_irq !== 1'b1) fail("no reg_irq within 4000 core cycles of START");
    access(1'b0, 7'h01, 32'h0, status);
    if (status !== 32'h2) fail($sformatf("STATUS reads %h at the interrupt, expected DONE alone", status));
    write_back(7'h40, 32'h1, 32'h0);
    repeat (8) @(reg_edge);
    if (reg_irq !== 1'b0) fail("reg_irq stays high after IRQ_STATUS was cleared");
    if (bursts != 8 || bursts_done != 8 || aw_count != 32 || w_count != 32 || b_count != 32) begin
      fail($sformatf("traffic: %0d AR, %0d bursts returned, %0d AW, %0d W, %0d B, expected 8, 8, 32, 32, 32",
                     bursts, bursts_done, aw_count, w_count, b_count));
    end

    repeat (100) @(posedge clk_core);
    checking = 1'b0;
    if (mem_rises * 2 < core_rises - 2 || reg_rises * 4 < core_rises - 4) begin
      fail($sformatf("divided clocks do not keep their ratios: %0d clk_mem_out and %0d clk_reg_out rises in %0d core cycles",
                     mem_rises, reg_rises, core_rises));
    end
    for (index = 0; index <= OUTPUTS + 2; index = index + 1) begin
      if (unknown_count[index] > 0) begin
        $display("FOURSTATE FAIL: %0s unknown in %0d samples from %0.1f to %0.1f ns", output_name[index],
                 unknown_count[index], unknown_first[index], unknown_last[index]);
      end
    end
    if (failures == 0 && status === 32'h2) begin
      $display("FOURSTATE PASS: %0d samples of %0d control outputs after reset, through register accesses and a job of %0d AR, %0d W and %0d B to DONE",
               samples, OUTPUTS, bursts, w_count, b_count);
    end else begin
      $display("FOURSTATE FAIL: %0d failures in %0d samples", failures, samples);
    end
    $finish;
  end

endmodule
