module tfc_clock_gen (
  input  logic       clk_source,
  input  logic       scan_clk,
  input  logic       test_mode,
  input  logic       rst_core_n,
  input  logic       rst_mem_n,
  input  logic       rst_reg_n,
  output logic       clk_core,
  output logic       clk_mem,
  output logic       clk_reg,
  output logic       clk_mem_out,
  output logic       clk_reg_out,
  output logic       core_rst,
  output logic       mem_rst,
  output logic       reg_rst,
  output logic       reg_rst_next,
  output logic [2:0] core_phase
);

  (* keep *) logic div2;
  (* keep *) logic div4;
  logic        core_req;
  logic        mem_req;
  logic        reg_req;
  logic [11:0] hold;
  logic        block_reset;
  logic        div_clear;

  // dividers on the port clock
  always_ff @(posedge clk_source) begin
    if (div_clear) begin
      div2 <= 1'b0;
      div4 <= 1'b0;
    end else begin
      div2 <= !div2;
      div4 <= div4 ^ !div2;
    end
  end

  // clock roots
  tfc_clock_mux u_core_mux (
    .clk_func   (clk_source),
    .clk_test   (scan_clk),
    .select_test(test_mode),
    .clk_out    (clk_core)
  );

  tfc_clock_mux u_mem_mux (
    .clk_func   (div2),
    .clk_test   (scan_clk),
    .select_test(test_mode),
    .clk_out    (clk_mem)
  );

  tfc_clock_mux u_reg_mux (
    .clk_func   (div4),
    .clk_test   (scan_clk),
    .select_test(test_mode),
    .clk_out    (clk_reg)
  );

  assign clk_mem_out = clk_mem;
  assign clk_reg_out = clk_reg;

  // reset synchronizers
  tfc_reset_sync u_core_sync (
    .clk  (clk_core),
    .rst_n(rst_core_n),
    .rst  (core_req)
  );

  tfc_reset_sync u_mem_sync (
    .clk  (clk_mem),
    .rst_n(rst_mem_n),
    .rst  (mem_req)
  );

  tfc_reset_sync u_reg_sync (
    .clk  (clk_reg),
    .rst_n(rst_reg_n),
    .rst  (reg_req)
  );

  // reset sequencer
  // the dividers stop 8 core cycles after a core reset is seen, so the
  // divided domains take their reset with running clocks first
  always_ff @(posedge clk_core) begin
    hold <= {hold[10:0], core_req};
    block_reset <= core_req | (|hold);
    div_clear <= core_req & hold[7];
    core_rst <= block_reset;
  end

  always_ff @(posedge clk_mem) begin
    mem_rst <= mem_req | block_reset;
  end

  assign reg_rst_next = reg_req | block_reset;

  always_ff @(posedge clk_reg) begin
    reg_rst <= reg_rst_next;
  end

  // core phase
  always_ff @(posedge clk_core) begin
    if (div_clear) begin
      core_phase <= 3'd7;
    end else begin
      core_phase <= core_phase + 3'd1;
    end
  end

endmodule
