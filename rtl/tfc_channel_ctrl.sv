module tfc_channel_ctrl (
  input  logic         clk_core,
  input  logic         clk_mem,
  input  logic         core_rst,
  input  logic         mem_rst,
  input  logic         scan_en,

  input  logic         cfg_write,
  input  logic [3:0]   cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic [31:0]  cfg_rdata,
  output logic         cfg_done,

  output logic         mode_unpack,
  output logic         mode_split,
  output logic [39:6]  destination,
  output logic [39:6]  destination2,

  output logic         job_unpack,
  output logic         job_split,
  output logic         job_block_linear,
  output logic [11:0]  job_width,
  output logic [11:0]  job_height,
  output logic [23:6]  job_pitch,

  output logic         fetch_valid,
  output logic [39:11] fetch_addr,
  output logic [1:0]   fetch_slot,
  input  logic         fetch_ready,

  input  logic         fill_valid,
  input  logic [1:0]   fill_slot,
  input  logic [2:0]   fill_group,
  input  logic         fill_error,

  output logic [31:0]  landed,
  input  logic         release_toggle,

  output logic         job_start,
  input  logic         rows_finished,
  input  logic         writes_idle,
  input  logic         write_error
);

  localparam int REGISTERS = 10;

  logic                 mode_block_linear;
  logic [11:0]          width;
  logic [11:0]          height;
  logic [23:6]          pitch;
  logic                 handshake_rst;
  logic                 busy;
  logic                 done;
  logic                 error;
  logic                 abort;
  logic                 start_toggle;
  logic                 done_seen;
  logic                 done_toggle;
  logic                 error_level;
  logic                 job_end_seen;
  logic                 size_zero;
  logic                 start_request;
  logic                 control_write;
  logic [REGISTERS-1:2] write_select;
  logic [REGISTERS-1:2] register_clock;
  logic [31:11]         source_low;
  logic [7:0]           source_high;
  logic [31:6]          destination_low;
  logic [7:0]           destination_high;
  logic [31:6]          destination2_low;
  logic [7:0]           destination2_high;
  logic [31:0]          read_value;

  assign handshake_rst = core_rst | mem_rst;

  // register write decode
  assign control_write = cfg_write & ~busy & (cfg_addr == 4'h0);

  always_comb begin
    for (int i = 2; i < REGISTERS; i++) begin
      write_select[i] = cfg_write & ~busy & (cfg_addr == 4'(i));
    end
  end

  assign start_request = control_write & cfg_wdata[0];
  assign size_zero = (width == 12'd0) | (height == 12'd0);

  // mode bits
  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      mode_unpack <= 1'b0;
      mode_split <= 1'b0;
      mode_block_linear <= 1'b0;
    end else if (control_write) begin
      mode_unpack <= cfg_wdata[1];
      mode_split <= cfg_wdata[2];
      mode_block_linear <= cfg_wdata[3];
    end
  end

  // address and size registers
  // each register has its own clock gate, so its flops need no hold mux. the reset
  // opens the gate because the reset is synchronous.
  for (genvar i = 2; i < REGISTERS; i++) begin : g_register_gate
    tfc_clock_gate u_gate (
      .clk     (clk_core),
      .en      (write_select[i] | core_rst),
      .test_en (scan_en),
      .gclk    (register_clock[i])
    );
  end

  always_ff @(posedge register_clock[2]) begin
    if (core_rst) begin
      source_low <= '0;
    end else begin
      source_low <= cfg_wdata[31:11];
    end
  end

  always_ff @(posedge register_clock[3]) begin
    if (core_rst) begin
      source_high <= '0;
    end else begin
      source_high <= cfg_wdata[7:0];
    end
  end

  always_ff @(posedge register_clock[4]) begin
    if (core_rst) begin
      width <= '0;
      height <= '0;
    end else begin
      width <= cfg_wdata[11:0];
      height <= cfg_wdata[27:16];
    end
  end

  always_ff @(posedge register_clock[5]) begin
    if (core_rst) begin
      destination_low <= '0;
    end else begin
      destination_low <= cfg_wdata[31:6];
    end
  end

  always_ff @(posedge register_clock[6]) begin
    if (core_rst) begin
      destination_high <= '0;
    end else begin
      destination_high <= cfg_wdata[7:0];
    end
  end

  always_ff @(posedge register_clock[7]) begin
    if (core_rst) begin
      pitch <= '0;
    end else begin
      pitch <= cfg_wdata[23:6];
    end
  end

  always_ff @(posedge register_clock[8]) begin
    if (core_rst) begin
      destination2_low <= '0;
    end else begin
      destination2_low <= cfg_wdata[31:6];
    end
  end

  always_ff @(posedge register_clock[9]) begin
    if (core_rst) begin
      destination2_high <= '0;
    end else begin
      destination2_high <= cfg_wdata[7:0];
    end
  end

  assign destination = {destination_high, destination_low};
  assign destination2 = {destination2_high, destination2_low};

  // status
  // a zero-size job is busy for one cycle, so that DONE falls and rises again and the
  // interrupt sees its end
  assign job_end_seen = busy & (done_toggle != done_seen);

  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      busy <= 1'b0;
      done <= 1'b0;
      error <= 1'b0;
      abort <= 1'b0;
    end else if (mem_rst) begin
      busy <= 1'b0;
      if (busy | start_request) begin
        abort <= 1'b1;
      end
      if (start_request) begin
        done <= 1'b0;
        error <= 1'b0;
      end
    end else if (start_request) begin
      busy <= 1'b1;
      done <= 1'b0;
      error <= 1'b0;
      abort <= 1'b0;
    end else if (busy & size_zero) begin
      busy <= 1'b0;
      done <= 1'b1;
    end else if (job_end_seen) begin
      busy <= 1'b0;
      done <= 1'b1;
      error <= error_level;
    end
  end

  assign cfg_done = done;

  // core ends of the job handshake
  always_ff @(posedge clk_core) begin
    if (handshake_rst) begin
      start_toggle <= 1'b0;
      done_seen <= 1'b0;
    end else begin
      done_seen <= done_toggle;
      if (start_request & ~size_zero) begin
        start_toggle <= ~start_toggle;
      end
    end
  end

  // register read
  always_comb begin
    read_value = '0;
    case (cfg_addr)
      4'h0: read_value[3:1] = {mode_block_linear, mode_split, mode_unpack};
      4'h1: read_value[3:0] = {abort, error, done, busy};
      4'h2: read_value[31:11] = source_low;
      4'h3: read_value[7:0] = source_high;
      4'h4: read_value = {4'h0, height, 4'h0, width};
      4'h5: read_value[31:6] = destination_low;
      4'h6: read_value[7:0] = destination_high;
      4'h7: read_value[23:6] = pitch;
      4'h8: read_value[31:6] = destination2_low;
      4'h9: read_value[7:0] = destination2_high;
      default: read_value = '0;
    endcase
  end

  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      cfg_rdata <= '0;
    end else begin
      cfg_rdata <= read_value;
    end
  end

  // memory side of the job
  logic        start_seen;
  logic        start_event;
  logic        job_active;
  logic        fill_error_seen;
  logic        fetch_more;
  logic [11:0] fetch_column;
  logic [11:0] fetch_row;
  logic        fetch_last_column;
  logic        fetch_last_tile;
  logic        fetch_taken;
  logic [2:0]  slots_used;
  logic        release_seen;
  logic        release_event;
  logic [1:0]  release_slot;
  logic        job_done;

  assign start_event = start_toggle ^ start_seen;

  always_ff @(posedge clk_mem) begin
    if (mem_rst) begin
      start_seen <= 1'b0;
      job_start <= 1'b0;
    end else begin
      start_seen <= start_toggle;
      job_start <= start_event;
    end
  end

  // job configuration on clk_mem
  // the registers are copied when the start is seen, so that the adders and compares
  // of the memory side get a whole clk_mem cycle instead of a crossing's core cycle.
  always_ff @(posedge clk_mem) begin
    if (start_event) begin
      job_unpack <= mode_unpack;
      job_split <= mode_split;
      job_block_linear <= mode_block_linear;
      job_width <= width;
      job_height <= height;
      job_pitch <= pitch;
    end
  end

  assign job_done = job_active & ~job_start & rows_finished & writes_idle;

  always_ff @(posedge clk_mem) begin
    if (mem_rst) begin
      job_active <= 1'b0;
      done_toggle <= 1'b0;
    end else if (job_start) begin
      job_active <= 1'b1;
    end else if (job_done) begin
      job_active <= 1'b0;
      done_toggle <= ~done_toggle;
    end
  end

  // error of fills, held with the end of the job
  always_ff @(posedge clk_mem) begin
    if (mem_rst) begin
      fill_error_seen <= 1'b0;
    end else if (job_start) begin
      fill_error_seen <= 1'b0;
    end else if (fill_valid & fill_error) begin
      fill_error_seen <= 1'b1;
    end
  end

  assign error_level = fill_error_seen | write_error;

  // tile fetch walk
  assign fetch_taken = fetch_valid & fetch_ready;
  assign fetch_last_column = (fetch_column + 12'd1) == job_width;
  assign fetch_last_tile = fetch_last_column & ((fetch_row + 12'd1) == job_height);

  always_ff @(posedge clk_mem) begin
    if (mem_rst) begin
      fetch_more <= 1'b0;
      fetch_column <= '0;
      fetch_row <= '0;
    end else if (job_start) begin
      fetch_more <= 1'b1;
      fetch_column <= '0;
      fetch_row <= '0;
    end else if (fetch_taken) begin
      if (fetch_last_tile) begin
        fetch_more <= 1'b0;
      end
      if (fetch_last_column) begin
        fetch_column <= '0;
        fetch_row <= fetch_row + 12'd1;
      end else begin
        fetch_column <= fetch_column + 12'd1;
      end
    end
  end

  always_ff @(posedge clk_mem) begin
    if (job_start) begin
      fetch_addr <= {source_high, source_low};
    end else if (fetch_taken) begin
      fetch_addr <= fetch_addr + 29'd1;
    end
  end

  always_ff @(posedge clk_mem) begin
    if (mem_rst) begin
      fetch_valid <= 1'b0;
    end else if (fetch_taken) begin
      fetch_valid <= 1'b0;
    end else if (job_active & fetch_more & ~slots_used[2]) begin
      fetch_valid <= 1'b1;
    end
  end

  // slot ring
  assign release_event = release_toggle ^ release_seen;

  always_ff @(posedge clk_mem) begin
    if (mem_rst) begin
      fetch_slot <= '0;
      release_slot <= '0;
      release_seen <= 1'b0;
      slots_used <= '0;
    end else begin
      release_seen <= release_toggle;
      if (fetch_taken) begin
        fetch_slot <= fetch_slot + 2'd1;
      end
      if (release_event) begin
        release_slot <= release_slot + 2'd1;
      end
      if (fetch_taken & ~release_event) begin
        slots_used <= slots_used + 3'd1;
      end else if (release_event & ~fetch_taken) begin
        slots_used <= slots_used - 3'd1;
      end
    end
  end

  // landed groups
  always_ff @(posedge clk_mem) begin
    if (mem_rst) begin
      landed <= '0;
    end else begin
      for (int slot = 0; slot < 4; slot++) begin
        for (int group = 0; group < 8; group++) begin
          if (release_event & (release_slot == 2'(slot))) begin
            landed[slot * 8 + group] <= 1'b0;
          end else if (fill_valid & (fill_slot == 2'(slot)) & (fill_group == 3'(group))) begin
            landed[slot * 8 + group] <= 1'b1;
          end
        end
      end
    end
  end

endmodule
