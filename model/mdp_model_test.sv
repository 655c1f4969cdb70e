module mdp_model_test;
  import mdp_model_pkg::*;

  bit [31:0] row_cases [0:255];
  bit [31:0] dot_cases [0:255];
  bit [31:0] stream_operands [0:63];
  bit [31:0] stream_cases [0:1023];
  int        failures;
  int        cases;

  function automatic void expect_equal(string what, bit [127:0] got, bit [127:0] expected);
    cases++;
    if (got !== expected) begin
      failures++;
      $display("MODEL MISMATCH %s: expected %h got %h", what, expected, got);
    end
  endfunction

  function automatic bit [639:0] operand_set(int set);
    bit [639:0] data;
    for (int k = 0; k < 20; k++)
      data[32 * k +: 32] = stream_operands[20 * set + k];
    return data;
  endfunction

  // ROW RULE
  task automatic check_rows();
    int n;
    for (n = 0; row_cases[7 * n] != 32'hFFFF_FFFF; n++) begin
      bit [63:0] word;
      int        rows[4];
      int        count;
      word = '0;
      word[2:0] = OP_ZERO;
      word[6] = row_cases[7 * n][0];
      word[16:12] = row_cases[7 * n + 1][4:0];
      word[19:17] = row_cases[7 * n + 2][2:0];
      count = group_rows(word, rows);
      expect_equal($sformatf("row count, case %0d", n), 128'(count), word[6] ? 4 : 2);
      for (int i = 0; i < 4; i++)
        expect_equal($sformatf("row of source %0d, case %0d", i, n),
                     {96'b0, 32'(rows[i])}, 128'(row_cases[7 * n + 3 + i]));
    end
    expect_equal("row cases read", 128'(n), 13);
  endtask

  // LANE ARITHMETIC
  task automatic check_lanes();
    int n;
    // the signedness word ends the table, because a source word can be all ones
    for (n = 0; dot_cases[5 * n + 2] != 32'hFFFF_FFFF; n++)
      expect_equal($sformatf("lane sum, case %0d", n),
                   128'(lane_dot(dot_cases[5 * n], dot_cases[5 * n + 1],
                                 dot_cases[5 * n + 2][0], dot_cases[5 * n + 3][0])),
                   128'(dot_cases[5 * n + 4]));
    expect_equal("lane cases read", 128'(n), 11);
  endtask

  // TIMED STREAM
  task automatic check_stream();
    mdp_slice_model model;
    int             n;
    model = new();
    repeat (9)
      model.clock(0, 0, '0, 0, '0, 2'd0);
    for (n = 0; stream_cases[11 * n] != 32'hFFFF_FFFF; n++) begin
      int base;
      bit [127:0] data;
      base = 11 * n;
      model.clock(1, stream_cases[base][0], {stream_cases[base + 1], stream_cases[base + 2]},
                  stream_cases[base + 3][0], operand_set(int'(stream_cases[base + 4])), 2'd0);
      data = {stream_cases[base + 7], stream_cases[base + 8], stream_cases[base + 9], stream_cases[base + 10]};
      expect_equal($sformatf("n_credit, edge %0d", n), 128'(model.credit), 128'(stream_cases[base + 5]));
      expect_equal($sformatf("n_ext_valid, edge %0d", n), 128'(model.ext_valid),
                   128'(stream_cases[base + 6] == 1));
      if (stream_cases[base + 6] != 0) begin
        expect_equal($sformatf("n_ext_data, edge %0d", n), model.ext_data, data);
        expect_equal($sformatf("n_ext_data known, edge %0d", n), 128'(model.ext_data_known), 1);
      end
    end
    expect_equal("stream edges read", 128'(n), 38);
  endtask

  // STALL COUNTER SATURATION
  task automatic check_saturation();
    mdp_slice_model model;
    bit [63:0]      group;
    model = new();
    repeat (9)
      model.clock(0, 0, '0, 0, '0, 2'd1);
    group = 64'h0000_0000_0000_0012;
    for (int n = 0; n < 65540; n++)
      model.clock(1, 1, group, 0, '0, 2'd1);
    model.clock(1, 0, '0, 0, '0, 2'd1);
    expect_equal("conflicts counted", 128'(model.conflict_count), 65539);
    expect_equal("stall counter saturated", 128'(model.stall_count), 128'(16'hFFFF));
  endtask

  // RESET AND ROW CONTENTS
  task automatic check_reset_rows();
    mdp_slice_model model;
    model = new();
    repeat (9)
      model.clock(0, 0, '0, 0, '0, 2'd0);
    model.clock(1, 1, 64'h0000_0000_0000_3042, 0, '0, 2'd0);
    model.clock(1, 1, 64'h0000_0000_0000_3052, 0, '0, 2'd0);
    repeat (12)
      model.clock(1, 0, '0, 0, '0, 2'd0);
    model.clock(1, 1, 64'h0000_0000_0000_5062, 0, '0, 2'd0);
    repeat (3)
      model.clock(1, 0, '0, 0, '0, 2'd0);
    expect_equal("row 5 of core 2 zeroed", 128'(model.row_known[128 + 5]), 1);
    model.clock(0, 0, '0, 0, '0, 2'd0);
    repeat (8)
      model.clock(0, 0, '0, 0, '0, 2'd0);
    expect_equal("row 3 of core 0 kept", 128'(model.row_known[3]), 1);
    expect_equal("row 51 of core 1 kept", 128'(model.row_known[64 + 51]), 1);
    expect_equal("row 5 of core 2, zero discarded", 128'(model.row_known[128 + 5]), 0);
    expect_equal("row 53 of core 2, zero discarded", 128'(model.row_known[128 + 53]), 0);
    expect_equal("enables after reset", 128'(model.context_enable), 128'(4'hF));
    expect_equal("credit in reset", 128'(model.credit), 0);
  endtask

  // A DOT of ones into zeroed rows, with n_rst_n first sampled low at its E<low_edge>
  task automatic check_reset_write_edge(int low_edge, bit written);
    mdp_slice_model model;
    model = new();
    repeat (9)
      model.clock(0, 0, '0, 0, '0, 2'd0);
    model.clock(1, 1, 64'h0000_0000_0000_5062, 0, '0, 2'd0);
    repeat (8)
      model.clock(1, 0, '0, 0, '0, 2'd0);
    model.clock(1, 1, 64'h0000_0000_0000_5061, 1, {80{8'h01}}, 2'd0);
    repeat (low_edge - 1)
      model.clock(1, 0, '0, 0, '0, 2'd0);
    repeat (8)
      model.clock(0, 0, '0, 0, '0, 2'd0);
    for (int q = 0; q < 4; q++) begin
      expect_equal($sformatf("row %0d of core 2, reset low at E%0d", 16 * q + 5, low_edge),
                   model.row_value[128 + 16 * q + 5], written ? {4{32'd4}} : '0);
      expect_equal($sformatf("row %0d of core 2 known", 16 * q + 5),
                   128'(model.row_known[128 + 16 * q + 5]), 1);
    end
  endtask

  initial begin
    for (int k = 0; k < 256; k++) begin
      row_cases[k] = 32'hFFFF_FFFF;
      dot_cases[k] = 32'hFFFF_FFFF;
    end
    for (int k = 0; k < 1024; k++)
      stream_cases[k] = 32'hFFFF_FFFF;
    failures = 0;
    cases = 0;
    $readmemh("tests/cases/row_rule.hex", row_cases);
    $readmemh("tests/cases/lane_dot.hex", dot_cases);
    $readmemh("tests/cases/stream_operands.hex", stream_operands);
    $readmemh("tests/cases/stream.hex", stream_cases);

    check_rows();
    check_lanes();
    check_stream();
    check_saturation();
    check_reset_rows();
    check_reset_write_edge(5, 0);
    check_reset_write_edge(6, 1);

    if (cases < 150 || failures != 0) begin
      $display("MODEL FAIL: %0d of %0d checks failed", failures, cases);
      $error("model known-answer cases failed");
    end else begin
      $display("MODEL PASS: %0d checks", cases);
    end
    $finish;
  end

endmodule
