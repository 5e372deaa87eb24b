module tfc_tile_requester (
  input  logic              clk_mem,
  input  logic              mem_rst,
  input  logic [3:0]        fetch_valid,
  input  logic [3:0][39:11] fetch_addr,
  input  logic [3:0][1:0]   fetch_slot,
  output logic [3:0]        fetch_ready,
  input  logic [63:0]       free_ids,
  output logic              alloc_valid,
  output logic [5:0]        alloc_id,
  output logic [1:0]        alloc_channel,
  output logic [1:0]        alloc_slot,
  output logic [2:0]        alloc_group,
  output logic [39:0]       m_axi_araddr,
  output logic [5:0]        m_axi_arid,
  output logic [7:0]        m_axi_arlen,
  output logic [2:0]        m_axi_arsize,
  output logic [1:0]        m_axi_arburst,
  output logic              m_axi_arvalid,
  input  logic              m_axi_arready
);

  logic [3:0]     offer;
  logic [1:0]     last_channel;
  logic           wait_valid;
  logic [39:11]   wait_addr;
  logic [1:0]     wait_channel;
  logic [1:0]     wait_slot;
  logic           issue_valid;
  logic [39:11]   issue_addr;
  logic [1:0]     issue_channel;
  logic [1:0]     issue_slot;
  logic [2:0]     issue_group;
  logic           ar_valid;
  logic [39:8]    ar_addr;
  logic [5:0]     ar_id;

  logic [3:0]     fetch_take_mask;
  logic           fetch_take;
  logic [1:0]     fetch_channel;
  logic [3:0]     offer_pick;
  logic           id_free;
  logic [5:0]     id_pick;
  logic           ar_load;
  logic           issue_done;
  logic           issue_take;
  logic           wait_valid_next;

  // fetch handshake
  assign fetch_ready = offer;
  assign fetch_take_mask = fetch_valid & offer;
  assign fetch_take = |fetch_take_mask;

  always_comb begin
    fetch_channel = 2'd0;
    for (int channel = 0; channel < 4; channel++) begin
      if (offer[channel]) begin
        fetch_channel = 2'(channel);
      end
    end
  end

  // round-robin offer, one channel at a time, only while the waiting entry
  // will be free to take it
  always_comb begin
    offer_pick = 4'h0;
    for (int step = 4; step >= 1; step--) begin
      if (fetch_valid[2'(int'(last_channel) + step)]) begin
        offer_pick = 4'b0001 << 2'(int'(last_channel) + step);
      end
    end
  end

  assign wait_valid_next = (wait_valid && !issue_take) || fetch_take;

  always_ff @(posedge clk_mem) begin
    if (mem_rst) begin
      offer <= 4'h0;
      last_channel <= 2'd3;
    end else begin
      offer <= wait_valid_next ? 4'h0 : offer_pick;
      if (fetch_take) begin
        last_channel <= fetch_channel;
      end
    end
  end

  // free id pick, lowest first
  assign id_free = |free_ids;

  always_comb begin
    id_pick = 6'd0;
    for (int id = 63; id >= 0; id--) begin
      if (free_ids[id]) begin
        id_pick = 6'(id);
      end
    end
  end

  // burst issue
  assign ar_load = issue_valid && id_free && (!ar_valid || m_axi_arready);
  assign issue_done = ar_load && (issue_group == 3'd7);
  assign issue_take = wait_valid && (!issue_valid || issue_done);

  always_ff @(posedge clk_mem) begin
    if (mem_rst) begin
      wait_valid <= 1'b0;
      issue_valid <= 1'b0;
      issue_group <= 3'd0;
      ar_valid <= 1'b0;
      ar_id <= 6'd0;
    end else begin
      wait_valid <= wait_valid_next;
      if (issue_take) begin
        issue_valid <= 1'b1;
      end else if (issue_done) begin
        issue_valid <= 1'b0;
      end
      if (ar_load) begin
        issue_group <= issue_group + 3'd1;
      end
      if (ar_load) begin
        ar_valid <= 1'b1;
        ar_id <= id_pick;
      end else if (m_axi_arready) begin
        ar_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_mem) begin
    if (fetch_take) begin
      wait_addr <= fetch_addr[fetch_channel];
      wait_channel <= fetch_channel;
      wait_slot <= fetch_slot[fetch_channel];
    end
    if (issue_take) begin
      issue_addr <= wait_addr;
      issue_channel <= wait_channel;
      issue_slot <= wait_slot;
    end
    if (ar_load) begin
      ar_addr <= {issue_addr, issue_group};
    end
  end

  // allocation, presented for the edge at which the ar register loads
  assign alloc_valid = ar_load;
  assign alloc_id = id_pick;
  assign alloc_channel = issue_channel;
  assign alloc_slot = issue_slot;
  assign alloc_group = issue_group;

  // ar port
  assign m_axi_araddr = {ar_addr, 8'h00};
  assign m_axi_arid = ar_id;
  assign m_axi_arlen = 8'd3;
  assign m_axi_arsize = 3'd6;
  assign m_axi_arburst = 2'd1;
  assign m_axi_arvalid = ar_valid && !mem_rst;

endmodule
