`timescale 1ns / 1ps

package mdp_model_pkg;

  // OPERATION CODES
  localparam bit [2:0] OP_DOT     = 3'd1;
  localparam bit [2:0] OP_ZERO    = 3'd2;
  localparam bit [2:0] OP_EXTRACT = 3'd3;
  localparam bit [2:0] OP_CONFIG  = 3'd4;

  // CONFIGURATION REGISTERS
  localparam bit [1:0] REG_CONTEXT = 2'd0;
  localparam bit [1:0] REG_GATES   = 2'd1;
  localparam bit [1:0] REG_STALLS  = 2'd2;

  localparam int RETURN_DELAY = 4;  // issue edge E2 to return at E6

  localparam int WRITE_DELAY = 5;   // issue edge to the array write

  typedef struct {
    bit         valid;
    bit [63:0]  word;
    bit [639:0] operands;
    bit         operands_known;
  } command_t;

  // COMMAND WORD FIELDS
  function automatic bit is_group(bit [63:0] word);
    return word[2:0] == OP_DOT || word[2:0] == OP_ZERO;
  endfunction

  function automatic bit is_two_vector_group(bit [63:0] word);
    return is_group(word) && !word[6];
  endfunction

  function automatic bit groups_pair(bit [63:0] first, bit [63:0] second);
    return is_two_vector_group(first) && is_two_vector_group(second) && first[16] != second[16];
  endfunction

  function automatic bit groups_conflict(bit [63:0] first, bit [63:0] second);
    return is_two_vector_group(first) && is_two_vector_group(second) && first[16] == second[16];
  endfunction

  // Rows of a DOT or ZERO in source order; returns the number of sources.
  function automatic int group_rows(bit [63:0] word, output int rows[4]);
    int v;
    v = (int'(word[16:12]) + int'(word[19:17])) % 16;
    if (word[6]) begin
      for (int i = 0; i < 4; i++)
        rows[i] = 16 * i + v;
      return 4;
    end
    for (int i = 0; i < 2; i++)
      rows[i] = 16 * (2 * i + int'(word[16])) + v;
    rows[2] = -1;
    rows[3] = -1;
    return 2;
  endfunction

  // One lane: four byte products summed, wrapped to 32 bits.
  function automatic bit [31:0] lane_dot(bit [31:0] source, bit [31:0] multiplier,
                                         bit source_signed, bit multiplier_signed);
    int sum;
    sum = 0;
    for (int b = 0; b < 4; b++) begin
      int s;
      int m;
      s = int'(source[8*b +: 8]);
      m = int'(multiplier[8*b +: 8]);
      if (source_signed && s > 127)
        s = s - 256;
      if (multiplier_signed && m > 127)
        m = m - 256;
      sum = sum + s * m;
    end
    return sum;
  endfunction

  // A row as it was before a group changed it
  typedef struct {
    int         issue_edge;
    int         index;
    bit [127:0] value;
    bit         known;
  } row_undo_t;

  class mdp_slice_model;

    // ARRAY
    bit [127:0] row_value [256];  // index core * 64 + row
    bit         row_known [256];

    // REGISTERS
    bit [3:0]   context_enable;
    bit [5:0]   gate_override;
    bit [15:0]  stall_count;
    bit [639:0] operands;
    bit         operands_known;

    // QUEUE AND PIPELINE
    command_t   west;
    command_t   pending;
    bit         reset_q;
    bit         reset_q_known;
    bit         in_reset;
    bit         started;  // a reset has acted since power-up
    bit [1:0]   index_q;
    bit         return_valid [8];
    bit [127:0] return_data [8];
    bit         return_known [8];
    row_undo_t  unwritten[$];  // changes of groups not yet written into the array
    int         edge_number;

    // PORTS AFTER THE LAST EDGE
    bit [1:0]   credit;
    bit         ext_valid;
    bit [127:0] ext_data;
    bit         ext_data_known;

    // ISSUE RECORD
    int         issued;
    bit [63:0]  issued_word [2];
    int         command_count;
    int         pair_count;
    int         conflict_count;

    function new();
      power_up();
    endfunction

    function void power_up();
      for (int r = 0; r < 256; r++) begin
        row_value[r] = '0;
        row_known[r] = 0;
      end
      for (int s = 0; s < 8; s++) begin
        return_valid[s] = 0;
        return_data[s] = '0;
        return_known[s] = 0;
      end
      unwritten.delete();
      context_enable = '0;
      gate_override = '0;
      stall_count = '0;
      operands = '0;
      operands_known = 0;
      west = '{default: '0};
      pending = '{default: '0};
      reset_q = 0;
      reset_q_known = 0;
      in_reset = 0;
      started = 0;
      index_q = '0;
      edge_number = 0;
      credit = '0;
      ext_valid = 0;
      ext_data = '0;
      ext_data_known = 0;
      issued = 0;
      issued_word[0] = '0;
      issued_word[1] = '0;
      command_count = 0;
      pair_count = 0;
      conflict_count = 0;
    endfunction

    // FUNCTION IN STREAM ORDER
    function bit [15:0] read_register(bit [1:0] address);
      case (address)
        REG_CONTEXT: return {12'b0, context_enable};
        REG_GATES:   return {10'b0, gate_override};
        REG_STALLS:  return stall_count;
        default:     return '0;
      endcase
    endfunction

    function void write_register(bit [1:0] address, bit [15:0] data);
      case (address)
        REG_CONTEXT: context_enable = data[3:0];
        REG_GATES:   gate_override = data[5:0];
        REG_STALLS:  stall_count = '0;
        default:     ;
      endcase
    endfunction

    function void note_change(int index);
      row_undo_t change;
      change.issue_edge = edge_number;
      change.index = index;
      change.value = row_value[index];
      change.known = row_known[index];
      unwritten.push_back(change);
    endfunction

    function void dot(command_t command);
      bit [63:0] word;
      int        rows[4];
      int        count;
      int        core;
      word = command.word;
      count = group_rows(word, rows);
      core = int'(word[5:4]);
      if (!context_enable[core])
        return;
      for (int i = 0; i < count; i++) begin
        int         index;
        bit [127:0] sum;
        index = core * 64 + rows[i];
        sum = row_value[index];
        for (int j = 0; j < 4; j++) begin
          int        lane;
          bit [31:0] source;
          bit [31:0] multiplier;
          lane = word[7] ? int'(word[9:8]) : j;
          source = command.operands[160 * j + 32 * i +: 32];
          multiplier = command.operands[160 * lane + 128 +: 32];
          sum[32 * j +: 32] = sum[32 * j +: 32] + lane_dot(source, multiplier, word[10], word[11]);
        end
        note_change(index);
        row_value[index] = sum;
        row_known[index] = row_known[index] && command.operands_known;
      end
    endfunction

    function void zero(bit [63:0] word);
      int rows[4];
      int count;
      int core;
      count = group_rows(word, rows);
      core = int'(word[5:4]);
      if (!context_enable[core])
        return;
      for (int i = 0; i < count; i++) begin
        note_change(core * 64 + rows[i]);
        row_value[core * 64 + rows[i]] = '0;
        row_known[core * 64 + rows[i]] = 1;
      end
    endfunction

    function void execute(command_t command, bit [1:0] own_index,
                          output bit returns, output bit [127:0] data, output bit data_known);
      bit [63:0] word;
      word = command.word;
      returns = 0;
      data = '0;
      data_known = 1;
      case (word[2:0])
        OP_DOT:  dot(command);
        OP_ZERO: zero(word);
        OP_EXTRACT: begin
          int index;
          index = int'(word[5:4]) * 64 + int'(word[17:12]);
          returns = 1;
          data = row_value[index];
          data_known = row_known[index];
        end
        OP_CONFIG: begin
          if (word[6] || word[5:4] == own_index) begin
            if (word[7]) begin
              write_register(word[9:8], word[47:32]);
            end else begin
              returns = 1;
              data = {112'b0, read_register(word[9:8])};
            end
          end
        end
        default: ;
      endcase
    endfunction

    // Groups whose write edge has passed are in the array for good.
    function void retire_written();
      while (unwritten.size() > 0 && unwritten[0].issue_edge + WRITE_DELAY <= edge_number)
        void'(unwritten.pop_front());
    endfunction

    // Take back, newest first, every group that the reset discards before its write.
    function void discard_unwritten();
      while (unwritten.size() > 0) begin
        row_undo_t change;
        change = unwritten.pop_back();
        row_value[change.index] = change.value;
        row_known[change.index] = change.known;
      end
    endfunction

    // PAIRING AND ISSUE
    function void issue();
      command_t order[2];
      issued = 0;
      if (pending.valid) begin
        order[0] = pending;
        issued = 1;
        if (west.valid && groups_pair(pending.word, west.word)) begin
          order[1] = west;
          issued = 2;
          west.valid = 0;
          pair_count++;
        end else if (west.valid && groups_conflict(pending.word, west.word)) begin
          conflict_count++;
          if (stall_count != 16'hFFFF)
            stall_count++;
        end
      end
      pending = west;

      for (int k = 0; k < issued; k++) begin
        bit         returns;
        bit [127:0] data;
        bit         known;
        execute(order[k], index_q, returns, data, known);
        issued_word[k] = order[k].word;
        if (returns) begin
          int slot;
          slot = int'((edge_number + RETURN_DELAY) % 8);
          return_valid[slot] = 1;
          return_data[slot] = data;
          return_known[slot] = known;
        end
      end
      credit = 2'(issued);
      command_count += issued;
    endfunction

    // One rising edge of clk with the inputs sampled there.
    function void clock(bit rst_n, bit cmd_valid, bit [63:0] cmd_word,
                        bit op_valid, bit [639:0] op_data, bit [1:0] inst_idx);
      int slot;
      bit accept;
      slot = int'(edge_number % 8);
      accept = cmd_valid && rst_n;
      issued = 0;

      retire_written();
      if (reset_q_known && !reset_q) begin
        discard_unwritten();
        west.valid = 0;
        pending.valid = 0;
        for (int s = 0; s < 8; s++)
          return_valid[s] = 0;
        context_enable = 4'b1111;
        gate_override = '0;
        stall_count = '0;
        credit = '0;
        ext_valid = 0;
        in_reset = 1;
        started = 1;
      end else begin
        in_reset = 0;
        if (started) begin
          issue();
          ext_valid = return_valid[slot];
          if (ext_valid) begin
            ext_data = return_data[slot];
            ext_data_known = return_known[slot];
          end
          return_valid[slot] = 0;
        end
      end

      // WEST REGISTER
      if (accept) begin
        if (op_valid) begin
          operands = op_data;
          operands_known = 1;
        end
        west.valid = 1;
        west.word = cmd_word;
        west.operands = operands;
        west.operands_known = operands_known;
      end else begin
        west.valid = 0;
      end

      reset_q = rst_n;
      reset_q_known = 1;
      index_q = inst_idx;
      edge_number++;
    endfunction

    // Outputs n_credit and n_ext_valid are defined once a reset has acted.
    function bit control_known();
      return started;
    endfunction

  endclass

endpackage
