module tfc_reg_block (
  input  logic             clk_reg,
  input  logic             clk_core,
  input  logic             reg_rst,
  input  logic             reg_rst_next,
  input  logic             core_rst,
  input  logic             reg_req,
  input  logic             reg_write,
  input  logic [6:0]       reg_addr,
  input  logic [31:0]      reg_wdata,
  output logic             reg_ack,
  output logic [31:0]      reg_rdata,
  output logic             reg_irq,
  output logic [3:0]       cfg_write,
  output logic [3:0]       cfg_addr,
  output logic [31:0]      cfg_wdata,
  input  logic [3:0][31:0] cfg_rdata,
  input  logic [3:0]       cfg_done
);

  localparam logic [1:0] PORT_IDLE = 2'd0;
  localparam logic [1:0] PORT_CHANNEL = 2'd1;
  localparam logic [1:0] PORT_ACK = 2'd2;

  localparam logic [6:0] ADDR_IRQ_STATUS = 7'h40;
  localparam logic [6:0] ADDR_IRQ_ENABLE = 7'h41;

  logic [1:0]  port_state;
  logic        request_toggle;
  logic        response_seen;
  logic        access_write;
  logic [1:0]  access_channel;
  logic [3:0]  access_offset;
  logic [31:0] access_wdata;
  logic        ack_q;
  logic [31:0] rdata_q;
  logic        irq_q;
  logic [3:0]  irq_status;
  logic [3:0]  irq_enable;
  logic [3:0]  done_seen;

  logic        core_side_rst;
  logic        request_seen;
  logic        request_new;
  logic        response_toggle;
  logic        write_stage;
  logic [1:0]  read_stage;
  logic [1:0]  read_channel;
  logic [31:0] read_data;
  logic [3:0]  done_previous;
  logic [3:0]  done_toggle;

  logic        port_start;
  logic        global_access;
  logic [31:0] global_rdata;
  logic        status_write;
  logic        enable_write;
  logic [3:0]  status_clear;
  logic [3:0]  status_set;
  logic        response_arrived;

  // register port, clk_reg
  assign port_start = (port_state == PORT_IDLE) && reg_req;
  assign global_access = reg_addr[6];
  assign status_write = port_start && reg_write && (reg_addr == ADDR_IRQ_STATUS);
  assign enable_write = port_start && reg_write && (reg_addr == ADDR_IRQ_ENABLE);
  assign status_clear = status_write ? reg_wdata[3:0] : 4'h0;
  assign status_set = done_toggle ^ done_seen;
  assign response_arrived = response_toggle != response_seen;

  always_comb begin
    global_rdata = 32'h0;
    if (reg_addr == ADDR_IRQ_STATUS) begin
      global_rdata[3:0] = irq_status;
    end
    if (reg_addr == ADDR_IRQ_ENABLE) begin
      global_rdata[3:0] = irq_enable;
    end
  end

  always_ff @(posedge clk_reg) begin
    if (reg_rst) begin
      port_state <= PORT_IDLE;
      request_toggle <= 1'b0;
      response_seen <= 1'b0;
      ack_q <= 1'b0;
      rdata_q <= 32'h0;
    end else begin
      case (port_state)
        PORT_IDLE: begin
          if (reg_req && global_access) begin
            ack_q <= 1'b1;
            rdata_q <= reg_write ? 32'h0 : global_rdata;
            port_state <= PORT_ACK;
          end else if (reg_req) begin
            request_toggle <= !request_toggle;
            port_state <= PORT_CHANNEL;
          end
        end
        PORT_CHANNEL: begin
          if (response_arrived) begin
            response_seen <= response_toggle;
            ack_q <= 1'b1;
            rdata_q <= access_write ? 32'h0 : read_data;
            port_state <= PORT_ACK;
          end
        end
        default: begin
          if (!reg_req) begin
            ack_q <= 1'b0;
            rdata_q <= 32'h0;
            port_state <= PORT_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk_reg) begin
    if (port_start) begin
      access_write <= reg_write;
      access_channel <= reg_addr[5:4];
      access_offset <= reg_addr[3:0];
      access_wdata <= reg_wdata;
    end
  end

  // interrupt state, clk_reg
  always_ff @(posedge clk_reg) begin
    if (reg_rst) begin
      irq_status <= 4'h0;
      irq_enable <= 4'h0;
      done_seen <= 4'h0;
    end else begin
      irq_status <= (irq_status & ~status_clear) | status_set;
      if (enable_write) begin
        irq_enable <= reg_wdata[3:0];
      end
      done_seen <= done_toggle;
    end
  end

  // reg_irq is sampled on a foreign clock, so it comes straight from its flop. the flop
  // takes the reset request, and falls at the edge at which reg_rst rises.
  always_ff @(posedge clk_reg) begin
    irq_q <= !reg_rst_next && |(irq_status & irq_enable);
  end

  assign reg_irq = irq_q;

  // no other output of the port is active while the register domain is in reset
  assign reg_ack = ack_q && !reg_rst;
  assign reg_rdata = rdata_q & {32{!reg_rst}};

  // channel access, clk_core
  assign core_side_rst = core_rst || reg_rst;
  assign request_new = request_toggle != request_seen;

  always_ff @(posedge clk_core) begin
    if (core_side_rst) begin
      request_seen <= 1'b0;
      response_toggle <= 1'b0;
      cfg_write <= 4'h0;
      write_stage <= 1'b0;
      read_stage <= 2'b00;
    end else begin
      request_seen <= request_toggle;
      cfg_write <= (request_new && access_write) ? (4'b0001 << access_channel) : 4'h0;
      write_stage <= request_new && access_write;
      read_stage <= {read_stage[0], request_new && !access_write};
      response_toggle <= response_toggle ^ (write_stage || read_stage[1]);
    end
  end

  always_ff @(posedge clk_core) begin
    if (request_new) begin
      cfg_addr <= access_offset;
      cfg_wdata <= access_wdata;
      read_channel <= access_channel;
    end
    if (read_stage[1]) begin
      read_data <= cfg_rdata[read_channel];
    end
  end

  // done rising edges, clk_core
  // the previous value follows DONE while in reset, so leaving reset raises
  // no interrupt for a job that ended meanwhile
  always_ff @(posedge clk_core) begin
    done_previous <= cfg_done;
    if (core_side_rst) begin
      done_toggle <= 4'h0;
    end else begin
      done_toggle <= done_toggle ^ (cfg_done & ~done_previous);
    end
  end

endmodule
