module tfc_top (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         rst_mem_n,
  input  logic         rst_reg_n,
  output logic         clk_mem_out,
  output logic         clk_reg_out,
  input  logic         scan_clk,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [19:0]  scan_in,
  output logic [19:0]  scan_out,
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [6:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,
  output logic         reg_irq,
  output logic [39:0]  m_axi_araddr,
  output logic [5:0]   m_axi_arid,
  output logic [7:0]   m_axi_arlen,
  output logic [2:0]   m_axi_arsize,
  output logic [1:0]   m_axi_arburst,
  output logic         m_axi_arvalid,
  input  logic         m_axi_arready,
  input  logic [511:0] m_axi_rdata,
  input  logic [5:0]   m_axi_rid,
  input  logic [1:0]   m_axi_rresp,
  input  logic         m_axi_rlast,
  input  logic         m_axi_rvalid,
  output logic         m_axi_rready,
  output logic [39:0]  m_axi_awaddr,
  output logic [1:0]   m_axi_awid,
  output logic [7:0]   m_axi_awlen,
  output logic [2:0]   m_axi_awsize,
  output logic [1:0]   m_axi_awburst,
  output logic         m_axi_awvalid,
  input  logic         m_axi_awready,
  output logic [511:0] m_axi_wdata,
  output logic [63:0]  m_axi_wstrb,
  output logic         m_axi_wlast,
  output logic         m_axi_wvalid,
  input  logic         m_axi_wready,
  input  logic [1:0]   m_axi_bid,
  input  logic [1:0]   m_axi_bresp,
  input  logic         m_axi_bvalid,
  output logic         m_axi_bready
);

  // clocks and resets
  logic                clk_core_root;
  logic                clk_mem_root;
  logic                clk_reg_root;
  logic                core_rst;
  logic                mem_rst;
  logic                reg_rst;
  logic                reg_rst_next;
  logic [2:0]          core_phase;

  // register bus
  logic [3:0]          cfg_write;
  logic [3:0]          cfg_addr;
  logic [31:0]         cfg_wdata;
  logic [3:0][31:0]    cfg_rdata;
  logic [3:0]          cfg_done;

  // tile fetch and fill
  logic [3:0]          fetch_valid;
  logic [3:0][39:11]   fetch_addr;
  logic [3:0][1:0]     fetch_slot;
  logic [3:0]          fetch_ready;
  logic [63:0]         free_ids;
  logic                alloc_valid;
  logic [5:0]          alloc_id;
  logic [1:0]          alloc_channel;
  logic [1:0]          alloc_slot;
  logic [2:0]          alloc_group;
  logic                beat_valid;
  logic [511:0]        beat_data;
  logic [3:0]          beat_slot;
  logic [4:0]          beat_row;
  logic [3:0]          fill_valid;
  logic [1:0]          fill_slot;
  logic [2:0]          fill_group;
  logic                fill_error;

  // strip buffer
  logic [7:0]          fill_we;
  logic [7:0][7:0]     fill_addr;
  logic [7:0][127:0]   fill_wdata;
  logic [7:0]          read_enable;
  logic [7:0][7:0]     read_addr;
  logic [7:0][127:0]   read_data;
  logic [3:0]          bank_ren;
  logic [3:0][1:0]     bank_rslot;
  logic [3:0][4:0]     bank_rrow;
  logic [3:0]          bank_rvalid;
  logic [3:0][1:0]     bank_rword;
  logic [3:0][127:0]   bank_rdata;

  // write path
  logic [3:0]          wr_valid;
  logic [3:0][39:6]    wr_addr;
  logic [3:0][511:0]   wr_data;
  logic [3:0][63:0]    wr_strb;
  logic [3:0]          wr_ready;
  logic [3:0]          wrsp_valid;
  logic                wrsp_error;

  tfc_clock_gen u_clock_gen (
    .clk_source (clk_core),
    .scan_clk   (scan_clk),
    .test_mode  (test_mode),
    .rst_core_n (rst_core_n),
    .rst_mem_n  (rst_mem_n),
    .rst_reg_n  (rst_reg_n),
    .clk_core   (clk_core_root),
    .clk_mem    (clk_mem_root),
    .clk_reg    (clk_reg_root),
    .clk_mem_out(clk_mem_out),
    .clk_reg_out(clk_reg_out),
    .core_rst   (core_rst),
    .mem_rst    (mem_rst),
    .reg_rst    (reg_rst),
    .reg_rst_next(reg_rst_next),
    .core_phase (core_phase)
  );

  tfc_reg_block u_reg_block (
    .clk_reg  (clk_reg_root),
    .clk_core (clk_core_root),
    .reg_rst  (reg_rst),
    .reg_rst_next(reg_rst_next),
    .core_rst (core_rst),
    .reg_req  (reg_req),
    .reg_write(reg_write),
    .reg_addr (reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack  (reg_ack),
    .reg_rdata(reg_rdata),
    .reg_irq  (reg_irq),
    .cfg_write(cfg_write),
    .cfg_addr (cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_rdata(cfg_rdata),
    .cfg_done (cfg_done)
  );

  tfc_tile_requester u_tile_requester (
    .clk_mem      (clk_mem_root),
    .mem_rst      (mem_rst),
    .fetch_valid  (fetch_valid),
    .fetch_addr   (fetch_addr),
    .fetch_slot   (fetch_slot),
    .fetch_ready  (fetch_ready),
    .free_ids     (free_ids),
    .alloc_valid  (alloc_valid),
    .alloc_id     (alloc_id),
    .alloc_channel(alloc_channel),
    .alloc_slot   (alloc_slot),
    .alloc_group  (alloc_group),
    .m_axi_araddr (m_axi_araddr),
    .m_axi_arid   (m_axi_arid),
    .m_axi_arlen  (m_axi_arlen),
    .m_axi_arsize (m_axi_arsize),
    .m_axi_arburst(m_axi_arburst),
    .m_axi_arvalid(m_axi_arvalid),
    .m_axi_arready(m_axi_arready)
  );

  tfc_read_scoreboard u_read_scoreboard (
    .clk_mem      (clk_mem_root),
    .mem_rst      (mem_rst),
    .scan_en      (scan_en),
    .m_axi_rdata  (m_axi_rdata),
    .m_axi_rid    (m_axi_rid),
    .m_axi_rresp  (m_axi_rresp),
    .m_axi_rlast  (m_axi_rlast),
    .m_axi_rvalid (m_axi_rvalid),
    .m_axi_rready (m_axi_rready),
    .alloc_valid  (alloc_valid),
    .alloc_id     (alloc_id),
    .alloc_channel(alloc_channel),
    .alloc_slot   (alloc_slot),
    .alloc_group  (alloc_group),
    .free_ids     (free_ids),
    .beat_valid   (beat_valid),
    .beat_data    (beat_data),
    .beat_slot    (beat_slot),
    .beat_row     (beat_row),
    .fill_valid   (fill_valid),
    .fill_slot    (fill_slot),
    .fill_group   (fill_group),
    .fill_error   (fill_error)
  );

  tfc_fill_writer u_fill_writer (
    .clk_core  (clk_core_root),
    .core_rst  (core_rst),
    .beat_valid(beat_valid),
    .beat_data (beat_data),
    .beat_slot (beat_slot),
    .beat_row  (beat_row),
    .core_phase(core_phase[1:0]),
    .fill_we   (fill_we),
    .fill_addr (fill_addr),
    .fill_wdata(fill_wdata)
  );

  tfc_strip_buffer u_strip_buffer (
    .clk_core   (clk_core_root),
    .core_rst   (core_rst),
    .fill_we    (fill_we),
    .fill_addr  (fill_addr),
    .fill_wdata (fill_wdata),
    .read_enable(read_enable),
    .read_addr  (read_addr),
    .read_data  (read_data)
  );

  tfc_bank_crossbar u_bank_crossbar (
    .clk_core   (clk_core_root),
    .core_rst   (core_rst),
    .mem_rst    (mem_rst),
    .core_phase (core_phase),
    .bank_ren   (bank_ren),
    .bank_rslot (bank_rslot),
    .bank_rrow  (bank_rrow),
    .bank_rvalid(bank_rvalid),
    .bank_rword (bank_rword),
    .bank_rdata (bank_rdata),
    .read_enable(read_enable),
    .read_addr  (read_addr),
    .read_data  (read_data)
  );

  tfc_write_arbiter u_write_arbiter (
    .clk_mem      (clk_mem_root),
    .mem_rst      (mem_rst),
    .scan_en      (scan_en),
    .wr_valid     (wr_valid),
    .wr_addr      (wr_addr),
    .wr_data      (wr_data),
    .wr_strb      (wr_strb),
    .wr_ready     (wr_ready),
    .wrsp_valid   (wrsp_valid),
    .wrsp_error   (wrsp_error),
    .m_axi_awaddr (m_axi_awaddr),
    .m_axi_awid   (m_axi_awid),
    .m_axi_awlen  (m_axi_awlen),
    .m_axi_awsize (m_axi_awsize),
    .m_axi_awburst(m_axi_awburst),
    .m_axi_awvalid(m_axi_awvalid),
    .m_axi_awready(m_axi_awready),
    .m_axi_wdata  (m_axi_wdata),
    .m_axi_wstrb  (m_axi_wstrb),
    .m_axi_wlast  (m_axi_wlast),
    .m_axi_wvalid (m_axi_wvalid),
    .m_axi_wready (m_axi_wready),
    .m_axi_bid    (m_axi_bid),
    .m_axi_bresp  (m_axi_bresp),
    .m_axi_bvalid (m_axi_bvalid),
    .m_axi_bready (m_axi_bready)
  );

  tfc_channel u_channel0 (
    .clk_core   (clk_core_root),
    .clk_mem    (clk_mem_root),
    .core_rst   (core_rst),
    .mem_rst    (mem_rst),
    .bank_ren   (bank_ren[0]),
    .bank_rslot (bank_rslot[0]),
    .bank_rrow  (bank_rrow[0]),
    .bank_rvalid(bank_rvalid[0]),
    .bank_rdata (bank_rdata[0]),
    .bank_rword (bank_rword[0]),
    .fetch_valid(fetch_valid[0]),
    .fetch_addr (fetch_addr[0]),
    .fetch_slot (fetch_slot[0]),
    .fetch_ready(fetch_ready[0]),
    .fill_valid (fill_valid[0]),
    .fill_slot  (fill_slot),
    .fill_group (fill_group),
    .fill_error (fill_error),
    .wr_valid   (wr_valid[0]),
    .wr_addr    (wr_addr[0]),
    .wr_data    (wr_data[0]),
    .wr_strb    (wr_strb[0]),
    .wr_ready   (wr_ready[0]),
    .wrsp_valid (wrsp_valid[0]),
    .wrsp_error (wrsp_error),
    .cfg_write  (cfg_write[0]),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_rdata  (cfg_rdata[0]),
    .cfg_done   (cfg_done[0]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[3:0]),
    .scan_out   (scan_out[3:0])
  );

  tfc_channel u_channel1 (
    .clk_core   (clk_core_root),
    .clk_mem    (clk_mem_root),
    .core_rst   (core_rst),
    .mem_rst    (mem_rst),
    .bank_ren   (bank_ren[1]),
    .bank_rslot (bank_rslot[1]),
    .bank_rrow  (bank_rrow[1]),
    .bank_rvalid(bank_rvalid[1]),
    .bank_rdata (bank_rdata[1]),
    .bank_rword (bank_rword[1]),
    .fetch_valid(fetch_valid[1]),
    .fetch_addr (fetch_addr[1]),
    .fetch_slot (fetch_slot[1]),
    .fetch_ready(fetch_ready[1]),
    .fill_valid (fill_valid[1]),
    .fill_slot  (fill_slot),
    .fill_group (fill_group),
    .fill_error (fill_error),
    .wr_valid   (wr_valid[1]),
    .wr_addr    (wr_addr[1]),
    .wr_data    (wr_data[1]),
    .wr_strb    (wr_strb[1]),
    .wr_ready   (wr_ready[1]),
    .wrsp_valid (wrsp_valid[1]),
    .wrsp_error (wrsp_error),
    .cfg_write  (cfg_write[1]),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_rdata  (cfg_rdata[1]),
    .cfg_done   (cfg_done[1]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[7:4]),
    .scan_out   (scan_out[7:4])
  );

  tfc_channel u_channel2 (
    .clk_core   (clk_core_root),
    .clk_mem    (clk_mem_root),
    .core_rst   (core_rst),
    .mem_rst    (mem_rst),
    .bank_ren   (bank_ren[2]),
    .bank_rslot (bank_rslot[2]),
    .bank_rrow  (bank_rrow[2]),
    .bank_rvalid(bank_rvalid[2]),
    .bank_rdata (bank_rdata[2]),
    .bank_rword (bank_rword[2]),
    .fetch_valid(fetch_valid[2]),
    .fetch_addr (fetch_addr[2]),
    .fetch_slot (fetch_slot[2]),
    .fetch_ready(fetch_ready[2]),
    .fill_valid (fill_valid[2]),
    .fill_slot  (fill_slot),
    .fill_group (fill_group),
    .fill_error (fill_error),
    .wr_valid   (wr_valid[2]),
    .wr_addr    (wr_addr[2]),
    .wr_data    (wr_data[2]),
    .wr_strb    (wr_strb[2]),
    .wr_ready   (wr_ready[2]),
    .wrsp_valid (wrsp_valid[2]),
    .wrsp_error (wrsp_error),
    .cfg_write  (cfg_write[2]),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_rdata  (cfg_rdata[2]),
    .cfg_done   (cfg_done[2]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[11:8]),
    .scan_out   (scan_out[11:8])
  );

  tfc_channel u_channel3 (
    .clk_core   (clk_core_root),
    .clk_mem    (clk_mem_root),
    .core_rst   (core_rst),
    .mem_rst    (mem_rst),
    .bank_ren   (bank_ren[3]),
    .bank_rslot (bank_rslot[3]),
    .bank_rrow  (bank_rrow[3]),
    .bank_rvalid(bank_rvalid[3]),
    .bank_rdata (bank_rdata[3]),
    .bank_rword (bank_rword[3]),
    .fetch_valid(fetch_valid[3]),
    .fetch_addr (fetch_addr[3]),
    .fetch_slot (fetch_slot[3]),
    .fetch_ready(fetch_ready[3]),
    .fill_valid (fill_valid[3]),
    .fill_slot  (fill_slot),
    .fill_group (fill_group),
    .fill_error (fill_error),
    .wr_valid   (wr_valid[3]),
    .wr_addr    (wr_addr[3]),
    .wr_data    (wr_data[3]),
    .wr_strb    (wr_strb[3]),
    .wr_ready   (wr_ready[3]),
    .wrsp_valid (wrsp_valid[3]),
    .wrsp_error (wrsp_error),
    .cfg_write  (cfg_write[3]),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_rdata  (cfg_rdata[3]),
    .cfg_done   (cfg_done[3]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[15:12]),
    .scan_out   (scan_out[15:12])
  );

  // the top's own chains are stitched in the flow
  assign scan_out[19:16] = 4'h0;

endmodule
