`timescale 1ns / 1ps

module mdp_slice_xcheck_tb;

  // PORTS
  logic         clk = 1'b0;
  logic         n_rst_n;
  logic         n_scan_en;
  logic         n_op_valid;
  logic [639:0] n_op_data;
  logic         n_ext_valid;
  logic [127:0] n_ext_data;
  logic [1:0]   n_credit;
  logic         w_cmd_valid;
  logic [63:0]  w_cmd_data;
  logic [1:0]   w_inst_idx;
  logic         w_fill_valid;
  logic [287:0] w_fill_data;
  logic [15:0]  w_scan_in;
  logic         e_cmd_valid;
  logic [63:0]  e_cmd_data;
  logic [1:0]   e_inst_idx;
  logic         e_fill_valid;
  logic [287:0] e_fill_data;
  logic [15:0]  e_scan_out;

  mdp_slice dut (
    .clk          (clk),
    .n_rst_n      (n_rst_n),
    .n_scan_en    (n_scan_en),
    .n_op_valid   (n_op_valid),
    .n_op_data    (n_op_data),
    .n_ext_valid  (n_ext_valid),
    .n_ext_data   (n_ext_data),
    .n_credit     (n_credit),
    .w_cmd_valid  (w_cmd_valid),
    .w_cmd_data   (w_cmd_data),
    .w_inst_idx   (w_inst_idx),
    .w_fill_valid (w_fill_valid),
    .w_fill_data  (w_fill_data),
    .w_scan_in    (w_scan_in),
    .e_cmd_valid  (e_cmd_valid),
    .e_cmd_data   (e_cmd_data),
    .e_inst_idx   (e_inst_idx),
    .e_fill_valid (e_fill_valid),
    .e_fill_data  (e_fill_data),
    .e_scan_out   (e_scan_out)
  );

  always #0.5 clk = ~clk;

  int reset_cycles;
  int cycle;
  int failures;

  // Control outputs after the edge just passed
  task automatic step_and_check();
    @(posedge clk);
    @(negedge clk);
    cycle++;
    if ($isunknown({n_credit, n_ext_valid, e_cmd_valid, e_fill_valid, e_inst_idx})) begin
      failures++;
      $display("XCHECK cycle %0d: n_credit %b n_ext_valid %b e_cmd_valid %b e_fill_valid %b e_inst_idx %b",
               cycle, n_credit, n_ext_valid, e_cmd_valid, e_fill_valid, e_inst_idx);
    end
  endtask

  task automatic command(logic [63:0] word, logic op_valid);
    w_cmd_valid = 1;
    w_cmd_data = word;
    n_op_valid = op_valid;
    step_and_check();
    w_cmd_valid = 0;
    n_op_valid = 0;
  endtask

  initial begin
    if (!$value$plusargs("reset_cycles=%d", reset_cycles))
      reset_cycles = 8;
    cycle = 0;
    failures = 0;

    // KNOWN INPUTS, UNKNOWN STATE
    n_rst_n = 0;
    n_scan_en = 0;
    n_op_valid = 0;
    w_cmd_valid = 0;
    w_cmd_data = '0;
    w_inst_idx = 2'd1;
    w_fill_valid = 0;
    w_fill_data = '0;
    w_scan_in = '0;
    for (int k = 0; k < 20; k++)
      n_op_data[32 * k +: 32] = 32'h0102_0304 * (k + 1);

    if (reset_cycles > 0)
      repeat (reset_cycles)
        @(negedge clk);
    n_rst_n = 1;

    // COMMANDS OF EVERY KIND FROM THE FIRST CYCLE
    command(64'h0000_0000_0000_0042, 0);  // ZERO, four vectors, core 0
    command(64'h0000_0000_0000_0441, 1);  // DOT, four vectors
    command(64'h0000_0000_0001_0011, 1);  // DOT pair, bank bit 1
    command(64'h0000_0000_0000_0021, 1);  // DOT pair, bank bit 0
    command(64'h0000_0000_0000_0001, 0);  // DOT, bank bit 0
    command(64'h0000_0000_0000_1001, 0);  // DOT in conflict with the one ahead
    command(64'h0000_0000_0001_0003, 0);  // EXTRACT
    command(64'h0000_0000_0000_0214, 0);  // CONFIG read, stall counter
    command(64'h0000_0005_0000_00D4, 0);  // CONFIG broadcast write, enables
    command(64'h0000_0000_0000_0006, 0);  // reserved
    command(64'h0000_0000_0000_0014, 0);  // CONFIG read, enables
    w_fill_valid = 1;
    w_fill_data = {9{32'hA5A5_0F0F}};
    step_and_check();
    w_fill_valid = 0;
    repeat (30)
      step_and_check();

    if (failures != 0) begin
      $display("XCHECK FAIL: %0d cycles with an unknown control output after a reset of %0d cycles",
               failures, reset_cycles);
      $error("control outputs unknown after reset");
    end else begin
      $display("XCHECK PASS: control outputs known in %0d cycles after a reset of %0d cycles", cycle,
               reset_cycles);
    end
    $finish;
  end

endmodule
