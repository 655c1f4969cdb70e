`timescale 1ns / 1ps

module mdp_slice_tb;
  import mdp_model_pkg::*;
  import mdp_slice_test_pkg::*;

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

  // CLOCK
  real period_ns;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.941;
    forever begin
      #(period_ns / 2.0) clk = 1;
      #(period_ns / 2.0) clk = 0;
    end
  end

  // BENCH STATE
  mdp_slice_model    model;
  mdp_slice_stimulus stimulus;
  string             test_name;
  int                seed;
  bit                running;
  bit                idle_noise;
  bit [63:0]         noise_state;     // own generator, so the stimulus never depends on timing
  int                cycle;
  int                errors;
  int                error_limit;
  int                max_cycles;
  int                credit_wait;
  bit                trace;

  int                credit_limit;    // unit controller, with a registered credit count
  int                credits;
  int                credit_seen;     // n_credit after the last edge
  int                credit_counted;  // n_credit of the edge before, now in the count
  int                outstanding;     // accepted and not yet returned
  bit                previous_rst_n;
  bit                reset_acted;
  bit [1:0]          previous_index;

  int                max_credit_seen;
  int                last_write_cycle [256];
  bit                last_write_four [256];
  int                distance_count [3][7];
  int                four_dot_issued;
  int                first_four_dot;
  int                last_four_dot;
  int                per_kcycle;      // four-vector groups per 1,000 cycles

  localparam int HISTORY = 24;
  string             history [HISTORY];

  function automatic bit [63:0] noise64();
    noise_state = noise_state ^ (noise_state << 13);
    noise_state = noise_state ^ (noise_state >> 7);
    noise_state = noise_state ^ (noise_state << 17);
    return noise_state;
  endfunction

  // CHECKS
  function automatic void mismatch(string message);
    errors++;
    $display("MISMATCH cycle %0d: %s", cycle, message);
  endfunction

  function automatic void compare(string name, logic [287:0] got, logic [287:0] expected);
    if (got !== expected)
      mismatch($sformatf("%s expected %0h got %0h", name, expected, got));
  endfunction

  function automatic void print_history();
    $display("last edges (inputs at the edge | outputs after it):");
    for (int k = cycle - HISTORY + 1; k <= cycle; k++)
      if (k > 0)
        $display("  %s", history[k % HISTORY]);
  endfunction

  task automatic finish_fail(string reason);
    $display("FAIL in test %s seed %0d: %s", test_name, seed, reason);
    print_history();
    $display("BENCH FAIL");
    $error("test %s failed: %s", test_name, reason);
    $finish;
  endtask

  // Distances in issue cycles from a group to later groups and extracts on its rows.
  function automatic void record_distances();
    for (int k = 0; k < model.issued; k++) begin
      bit [63:0] word;
      word = model.issued_word[k];
      if (word[2:0] == OP_EXTRACT) begin
        int index;
        int distance;
        index = int'(word[5:4]) * 64 + int'(word[17:12]);
        distance = cycle - last_write_cycle[index];
        if (distance >= 1 && distance <= 6)
          distance_count[2][distance]++;
      end
      if (is_group(word)) begin
        int rows[4];
        int count;
        count = group_rows(word, rows);
        for (int i = 0; i < count; i++) begin
          int index;
          int distance;
          index = int'(word[5:4]) * 64 + rows[i];
          distance = cycle - last_write_cycle[index];
          if (distance >= 1 && distance <= 6) begin
            distance_count[0][distance]++;
            if (last_write_four[index] != word[6])
              distance_count[1][distance]++;
          end
          last_write_cycle[index] = cycle;
          last_write_four[index] = word[6];
        end
        if (word[2:0] == OP_DOT && word[6]) begin
          if (four_dot_issued == 0)
            first_four_dot = cycle;
          last_four_dot = cycle;
          four_dot_issued++;
        end
      end
    end
  endfunction

  // Every output after one edge, against the model and the stated latencies.
  function automatic void observe();
    bit accepted;
    cycle++;
    model.clock(n_rst_n, w_cmd_valid, w_cmd_data, n_op_valid, n_op_data, w_inst_idx);
    history[cycle % HISTORY] = $sformatf("cycle %0d rst_n %b cmd %b %h op %b idx %0d | credit %0d ext %b",
                                         cycle, n_rst_n, w_cmd_valid, w_cmd_data, n_op_valid,
                                         w_inst_idx, n_credit, n_ext_valid);
    if (trace)
      $display("%s", history[cycle % HISTORY]);
    record_distances();

    // PASS-THROUGH
    compare("e_cmd_valid", 288'(e_cmd_valid), 288'(w_cmd_valid));
    compare("e_cmd_data", 288'(e_cmd_data), 288'(w_cmd_data));
    compare("e_fill_valid", 288'(e_fill_valid), 288'(w_fill_valid));
    compare("e_fill_data", e_fill_data, w_fill_data);
    if (cycle >= 2)
      compare("e_inst_idx", 288'(e_inst_idx), 288'(2'(previous_index + 2'd1)));
    previous_index = w_inst_idx;

    // NORTH
    if (model.control_known()) begin
      compare("n_credit", 288'(n_credit), 288'(model.credit));
      compare("n_ext_valid", 288'(n_ext_valid), 288'(model.ext_valid));
    end
    if (model.ext_data_known)
      compare("n_ext_data", 288'(n_ext_data), 288'(model.ext_data));

    // UNIT CONTROLLER
    // The controller registers n_credit and then adds it to its count, so a
    // credit can be spent two edges after n_credit shows it.
    if (!n_rst_n) begin
      credits = credit_limit;
      credit_counted = 0;
    end else begin
      if (w_cmd_valid) begin
        if (credits < 1)
          mismatch("command sent without a credit");
        credits--;
      end
      credits += credit_counted;
      if (credits > credit_limit)
        mismatch($sformatf("controller holds %0d credits", credits));
      credit_counted = credit_seen;
    end
    credit_seen = (n_rst_n && !$isunknown(n_credit)) ? int'(n_credit) : 0;
    if (reset_acted && !$isunknown(n_credit) && int'(n_credit) > max_credit_seen)
      max_credit_seen = int'(n_credit);

    // QUEUE BOUND, FROM THE PORTS ALONE
    accepted = w_cmd_valid && n_rst_n;
    if (!previous_rst_n) begin
      reset_acted = 1;
      outstanding = int'(accepted);
    end else if (reset_acted) begin
      outstanding = outstanding + int'(accepted) - ($isunknown(n_credit) ? 0 : int'(n_credit));
      if (outstanding > 2 || outstanding < 0)
        mismatch($sformatf("%0d commands accepted and not returned", outstanding));
    end
    previous_rst_n = n_rst_n;
  endfunction

  // Inputs for the next edge: the next step, or an idle cycle with noise on ignored inputs.
  function automatic bit drive();
    step_t step;
    int    fill;
    w_cmd_valid = 0;
    n_op_valid = 0;
    n_rst_n = 1;
    fill = stimulus.fill_percent;
    if (idle_noise) begin
      w_cmd_data = noise64();
      if (noise64() % 10 == 0) begin
        n_op_valid = 1;
        for (int k = 0; k < 10; k++)
          n_op_data[64 * k +: 64] = noise64();
      end
      w_scan_in = 16'(noise64());
    end

    if (stimulus.steps.size() > 0) begin
      step = stimulus.steps[0];
      fill = step.fill_percent;
      if (step.set_index)
        w_inst_idx = step.index;
      case (step.kind)
        STEP_RESET: begin
          n_rst_n = 0;
          if (step.cmd_valid) begin
            w_cmd_valid = 1;
            w_cmd_data = step.word;
            n_op_valid = step.op_valid;
            if (step.op_valid)
              n_op_data = step.op_data;
          end
          void'(stimulus.steps.pop_front());
        end
        STEP_COMMAND: begin
          if (credits >= 1) begin
            w_cmd_valid = 1;
            w_cmd_data = step.word;
            n_op_valid = step.op_valid;
            if (step.op_valid)
              n_op_data = step.op_data;
            credit_wait = 0;
            void'(stimulus.steps.pop_front());
          end else begin
            credit_wait++;
          end
        end
        default: void'(stimulus.steps.pop_front());
      endcase
    end

    w_fill_valid = (noise64() % 100) < 64'(fill);
    if (w_fill_valid || idle_noise) begin
      for (int k = 0; k < 4; k++)
        w_fill_data[64 * k +: 64] = noise64();
      w_fill_data[287:256] = 32'(noise64());
    end
    return credit_wait <= 32;
  endfunction

  always @(negedge clk) begin
    if (running) begin
      observe();
      if (errors >= error_limit)
        finish_fail($sformatf("%0d mismatches", errors));
      if (cycle >= max_cycles)
        finish_fail($sformatf("watchdog after %0d cycles", cycle));
      if (!drive())
        finish_fail("no credit returned for 32 cycles");
    end
  end

  // MAIN
  initial begin
    n_rst_n = 0;
    n_scan_en = 0;
    n_op_valid = 0;
    n_op_data = '0;
    w_cmd_valid = 0;
    w_cmd_data = '0;
    w_inst_idx = '0;
    w_fill_valid = 0;
    w_fill_data = '0;
    w_scan_in = '0;

    cycle = 0;
    errors = 0;
    credit_wait = 0;
    credit_seen = 0;
    credit_counted = 0;
    outstanding = 0;
    previous_rst_n = 1;
    reset_acted = 0;
    previous_index = '0;
    max_credit_seen = 0;
    four_dot_issued = 0;
    first_four_dot = 0;
    last_four_dot = 0;
    for (int r = 0; r < 256; r++) begin
      last_write_cycle[r] = -100;
      last_write_four[r] = 0;
    end
    for (int kind = 0; kind < 3; kind++)
      for (int distance = 0; distance < 7; distance++)
        distance_count[kind][distance] = 0;
    for (int k = 0; k < HISTORY; k++)
      history[k] = "";

    if (!$value$plusargs("test=%s", test_name))
      test_name = "random";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("max_errors=%d", error_limit))
      error_limit = 1;
    if (!$value$plusargs("max_cycles=%d", max_cycles))
      max_cycles = 150000;
    trace = $test$plusargs("trace");
    if (!$value$plusargs("credits=%d", credit_limit))
      credit_limit = test_name == "credits" ? 4 : 8;
    credits = credit_limit;
    noise_state = 64'h2545_F491_4F6C_DD1D ^ 64'(seed);
    idle_noise = test_name != "workload" && test_name != "credits";
    model = new();
    stimulus = new(seed, test_name);

    case (test_name)
      "workload":   stimulus.workload();
      "credits":    stimulus.workload();
      "pairing":    stimulus.pairing();
      "forwarding": stimulus.forwarding();
      "rows":       stimulus.row_rule();
      "config":     stimulus.configuration();
      "gates":      stimulus.gates();
      "reset":      stimulus.resets();
      "random":     stimulus.random_mix(seed);
      default:      finish_fail($sformatf("no test named %s", test_name));
    endcase
    running = 1;

    while (stimulus.steps.size() > 0)
      @(negedge clk);
    repeat (12)
      @(negedge clk);

    // CLOSING CHECKS
    if (errors > 0)
      finish_fail($sformatf("%0d mismatches", errors));
    if (outstanding != 0 || credits != credit_limit)
      finish_fail($sformatf("%0d commands outstanding, controller holds %0d credits", outstanding, credits));
    if (model.command_count < 100)
      finish_fail($sformatf("only %0d commands issued", model.command_count));
    per_kcycle = four_dot_issued * 1000 / (last_four_dot - first_four_dot + 1);
    case (test_name)
      "workload": begin
        $display("FIGURE groups_per_kcycle %0d", per_kcycle);
        if (per_kcycle < 990)
          finish_fail($sformatf("%0d four-vector groups in %0d cycles", four_dot_issued,
                                last_four_dot - first_four_dot + 1));
      end
      "credits": begin
        int expected;
        expected = credit_limit >= 5 ? 1000 : 200 * credit_limit;
        $display("%0d credits, registered count: %0d groups per 1,000 cycles", credit_limit, per_kcycle);
        if (per_kcycle < expected - 5 || per_kcycle > expected)
          finish_fail($sformatf("credit loop is not 5 cycles: %0d four-vector groups in %0d cycles",
                                four_dot_issued, last_four_dot - first_four_dot + 1));
      end
      "pairing": begin
        if (model.pair_count < 300 || model.conflict_count < 65600 || max_credit_seen != 2)
          finish_fail($sformatf("only %0d pairs, %0d conflicts, largest credit %0d",
                                model.pair_count, model.conflict_count, max_credit_seen));
      end
      "forwarding": begin
        $display("distances 1 to 6, group after group: %p", distance_count[0]);
        $display("distances 1 to 6, sizes differing:   %p", distance_count[1]);
        $display("distances 1 to 6, extract after group: %p", distance_count[2]);
        for (int kind = 0; kind < 3; kind++)
          for (int distance = 1; distance <= 6; distance++)
            if (distance_count[kind][distance] < 20)
              finish_fail($sformatf("distance %0d of kind %0d met only %0d times", distance, kind,
                                    distance_count[kind][distance]));
      end
      default: ;
    endcase
    $display("%s: %0d commands, %0d pairs, %0d conflicts", test_name, model.command_count,
             model.pair_count, model.conflict_count);
    $display("FIGURE cycles %0d", cycle);
    $display("BENCH PASS");
    $finish;
  end

endmodule
