module tfc_write_arbiter (
  input  logic              clk_mem,
  input  logic              mem_rst,
  input  logic              scan_en,
  input  logic [3:0]        wr_valid,
  input  logic [3:0][39:6]  wr_addr,
  input  logic [3:0][511:0] wr_data,
  input  logic [3:0][63:0]  wr_strb,
  output logic [3:0]        wr_ready,
  output logic [3:0]        wrsp_valid,
  output logic              wrsp_error,
  output logic [39:0]       m_axi_awaddr,
  output logic [1:0]        m_axi_awid,
  output logic [7:0]        m_axi_awlen,
  output logic [2:0]        m_axi_awsize,
  output logic [1:0]        m_axi_awburst,
  output logic              m_axi_awvalid,
  input  logic              m_axi_awready,
  output logic [511:0]      m_axi_wdata,
  output logic [63:0]       m_axi_wstrb,
  output logic              m_axi_wlast,
  output logic              m_axi_wvalid,
  input  logic              m_axi_wready,
  input  logic [1:0]        m_axi_bid,
  input  logic [1:0]        m_axi_bresp,
  input  logic              m_axi_bvalid,
  output logic              m_axi_bready
);

  localparam int BEAT_WIDTH = 34 + 64 + 512;

  logic [3:0][BEAT_WIDTH-1:0] channel_beat;
  logic                       pair01_valid;
  logic [BEAT_WIDTH:0]        pair01_beat;
  logic                       pair01_ready;
  logic                       pair23_valid;
  logic [BEAT_WIDTH:0]        pair23_beat;
  logic                       pair23_ready;
  logic [1:0]                 last_ready;
  logic                       tree_valid;
  logic [BEAT_WIDTH+1:0]      tree_beat;
  logic                       tree_ready;
  logic                       tree_take;
  logic                       beat_clk;
  logic                       aw_valid;
  logic [39:6]                aw_addr;
  logic [1:0]                 aw_id;
  logic                       w_valid;
  logic [511:0]               w_data;
  logic [63:0]                w_strb;

  for (genvar channel = 0; channel < 4; channel++) begin : gen_beat
    assign channel_beat[channel] = {wr_addr[channel], wr_strb[channel], wr_data[channel]};
  end

  // arbiter tree
  tfc_arbiter_stage #(
    .WIDTH(BEAT_WIDTH)
  ) u_stage01 (
    .clk_mem  (clk_mem),
    .mem_rst  (mem_rst),
    .scan_en  (scan_en),
    .in_valid (wr_valid[1:0]),
    .in_beat  (channel_beat[1:0]),
    .in_ready (wr_ready[1:0]),
    .out_valid(pair01_valid),
    .out_beat (pair01_beat),
    .out_ready(pair01_ready)
  );

  tfc_arbiter_stage #(
    .WIDTH(BEAT_WIDTH)
  ) u_stage23 (
    .clk_mem  (clk_mem),
    .mem_rst  (mem_rst),
    .scan_en  (scan_en),
    .in_valid (wr_valid[3:2]),
    .in_beat  (channel_beat[3:2]),
    .in_ready (wr_ready[3:2]),
    .out_valid(pair23_valid),
    .out_beat (pair23_beat),
    .out_ready(pair23_ready)
  );

  tfc_arbiter_stage #(
    .WIDTH(BEAT_WIDTH + 1)
  ) u_stage_last (
    .clk_mem  (clk_mem),
    .mem_rst  (mem_rst),
    .scan_en  (scan_en),
    .in_valid ({pair23_valid, pair01_valid}),
    .in_beat  ({pair23_beat, pair01_beat}),
    .in_ready (last_ready),
    .out_valid(tree_valid),
    .out_beat (tree_beat),
    .out_ready(tree_ready)
  );

  assign pair01_ready = last_ready[0];
  assign pair23_ready = last_ready[1];

  // aw and w registers, loaded together when both are free
  assign tree_ready = (!aw_valid || m_axi_awready) && (!w_valid || m_axi_wready);
  assign tree_take = tree_valid && tree_ready;

  always_ff @(posedge clk_mem) begin
    if (mem_rst) begin
      aw_valid <= 1'b0;
      w_valid <= 1'b0;
      aw_id <= 2'd0;
    end else begin
      if (tree_take) begin
        aw_valid <= 1'b1;
        aw_id <= tree_beat[BEAT_WIDTH+1:BEAT_WIDTH];
      end else if (m_axi_awready) begin
        aw_valid <= 1'b0;
      end
      if (tree_take) begin
        w_valid <= 1'b1;
      end else if (m_axi_wready) begin
        w_valid <= 1'b0;
      end
    end
  end

  tfc_clock_gate u_beat_gate (
    .clk    (clk_mem),
    .en     (tree_take),
    .test_en(scan_en),
    .gclk   (beat_clk)
  );

  // beat registers, with the two source bits on top of the beat going to aw_id
  always_ff @(posedge beat_clk) begin
    aw_addr <= tree_beat[BEAT_WIDTH-1:576];
    w_strb <= tree_beat[575:512];
    w_data <= tree_beat[511:0];
  end

  assign m_axi_awaddr = {aw_addr, 6'd0};
  assign m_axi_awid = aw_id;
  assign m_axi_awlen = 8'd0;
  assign m_axi_awsize = 3'd6;
  assign m_axi_awburst = 2'd1;
  assign m_axi_awvalid = aw_valid && !mem_rst;
  assign m_axi_wdata = w_data;
  assign m_axi_wstrb = w_strb;
  assign m_axi_wlast = 1'b1;
  assign m_axi_wvalid = w_valid && !mem_rst;

  // write responses
  assign m_axi_bready = !mem_rst;

  always_ff @(posedge clk_mem) begin
    if (mem_rst) begin
      wrsp_valid <= 4'h0;
    end else begin
      wrsp_valid <= m_axi_bvalid ? (4'b0001 << m_axi_bid) : 4'h0;
    end
  end

  always_ff @(posedge clk_mem) begin
    wrsp_error <= m_axi_bresp[1];
  end

endmodule
