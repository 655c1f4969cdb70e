`timescale 1ns / 1ps

package mdp_slice_test_pkg;
  import mdp_model_pkg::*;

  localparam int ANY = -1;  // drawn at random
  localparam int RESET_CHECK = 10;  // steps ahead of a reset whose groups' rows are read back after it

  typedef enum int {
    STEP_IDLE,
    STEP_COMMAND,
    STEP_RESET
  } step_kind_t;

  // One cycle at the ports. A command step waits for a credit.
  typedef struct {
    step_kind_t kind;
    bit         cmd_valid;   // with STEP_RESET: a command that must be dropped
    bit [63:0]  word;
    bit         op_valid;
    bit [639:0] op_data;
    bit         set_index;
    bit [1:0]   index;
    int         fill_percent;
  } step_t;

  class mdp_slice_stimulus;

    step_t     steps[$];
    bit [63:0] random_state;
    bit [1:0]  own_index;
    int        fill_percent;
    bit        word_noise;
    bit [5:0]  gate_value;         // clock-gate overrides written by random traffic
    int        reset_per_mille;    // chance of a reset before each random command
    bit [63:0] recent[$];          // words of the last steps, 0 where no group
    bit [63:0] reset_groups[$];    // groups just ahead of a reset

    function new(int seed, string name);
      random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hBF58_476D_1CE4_E5B9);
      for (int k = 0; k < name.len(); k++)
        random_state = random_state ^ (64'(name[k]) << (8 * (k % 8)));
      if (random_state == 0)
        random_state = 1;
      own_index = '0;
      fill_percent = 30;
      word_noise = 1;
      gate_value = '0;
      reset_per_mille = 0;
    endfunction

    // RANDOM NUMBERS
    function bit [63:0] random64();
      random_state = random_state ^ (random_state << 13);
      random_state = random_state ^ (random_state >> 7);
      random_state = random_state ^ (random_state << 17);
      return random_state;
    endfunction

    function int below(int limit);
      return int'(random64() % 64'(limit));
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

    // Operands of several kinds: uniform, extreme bytes, small values, negative bytes.
    function bit [639:0] random_operands();
      bit [639:0] data;
      int         mode;
      mode = below(5);
      for (int k = 0; k < 10; k++) begin
        bit [63:0] bits;
        bits = random64();
        case (mode)
          1: begin
            for (int b = 0; b < 8; b++)
              case (bits[8*b +: 3])
                0, 1: bits[8*b +: 8] = 8'h80;
                2, 3: bits[8*b +: 8] = 8'h7F;
                4:    bits[8*b +: 8] = 8'hFF;
                5:    bits[8*b +: 8] = 8'h00;
                default: ;
              endcase
          end
          2: begin
            for (int b = 0; b < 8; b++)
              bits[8*b +: 8] = bits[8*b + 7] ? 8'hFE | 8'(bits[8*b]) : 8'(bits[8*b +: 2]);
          end
          3: bits = bits | 64'h8080_8080_8080_8080;
          default: ;
        endcase
        data[64 * k +: 64] = bits;
      end
      return data;
    endfunction

    // COMMAND WORDS
    function bit [63:0] named_bits(bit [2:0] op);
      case (op)
        OP_DOT:     return 64'h0000_0000_000F_FFF7;
        OP_ZERO:    return 64'h0000_0000_000F_F077;
        OP_EXTRACT: return 64'h0000_0000_0003_F037;
        OP_CONFIG:  return 64'h0000_FFFF_0000_03F7;
        default:    return 64'h0000_0000_0000_0007;
      endcase
    endfunction

    // Fill the bits that the command ignores, half of the time.
    function bit [63:0] noisy(bit [63:0] word);
      if (word_noise && chance(50))
        word = word | (random64() & ~named_bits(word[2:0]));
      return word;
    endfunction

    // Fields given as ANY are drawn one after another, so the order never depends on the
    // simulator's order of argument evaluation.
    function int pick(int value, int limit);
      return value == ANY ? below(limit) : value;
    endfunction

    function bit [63:0] group_word(bit [2:0] op, int core, int four, int v, int bank,
                                   int element_percent = 30);
      bit [63:0] word;
      int        offset;
      int        base;
      word = '0;
      word[2:0] = op;
      word[5:4] = 2'(pick(core, 4));
      word[6] = pick(four, 2) != 0;
      v = pick(v, 16);
      bank = pick(bank, 2);
      offset = below(8);
      base = ((v - offset) & 15) | (bank << 4);
      word[7] = chance(element_percent);
      word[9:8] = 2'(below(4));
      word[10] = chance(50);
      word[11] = chance(50);
      word[16:12] = 5'(base);
      word[19:17] = 3'(offset);
      return noisy(word);
    endfunction

    function bit [63:0] dot_word(int core, int four, int v, int bank);
      return group_word(OP_DOT, core, four, v, bank);
    endfunction

    function bit [63:0] zero_word(int core, int four, int v, int bank);
      return group_word(OP_ZERO, core, four, v, bank, 50);
    endfunction

    function bit [63:0] extract_word(int core, int row);
      bit [63:0] word;
      word = '0;
      word[2:0] = OP_EXTRACT;
      word[5:4] = 2'(pick(core, 4));
      word[17:12] = 6'(pick(row, 64));
      return noisy(word);
    endfunction

    function bit [63:0] config_word(int target, bit broadcast, bit write, int address, int data);
      bit [63:0] word;
      word = '0;
      word[2:0] = OP_CONFIG;
      word[5:4] = 2'(pick(target, 4));
      word[6] = broadcast;
      word[7] = write;
      word[9:8] = 2'(pick(address, 4));
      word[47:32] = data == ANY ? 16'(random64()) : 16'(data);
      return noisy(word);
    endfunction

    function bit [63:0] reserved_word();
      bit [63:0] word;
      int        code;
      code = below(4);
      word = random64();
      word[2:0] = code == 0 ? 3'd0 : 3'(4 + code);
      return word;
    endfunction

    function int other_index();
      return (int'(own_index) + 1 + below(3)) % 4;
    endfunction

    // A CONFIG of any kind, with enables and overrides mostly kept usable.
    function bit [63:0] random_config();
      int        address;
      bit [15:0] data;
      int        target;
      bit        broadcast;
      address = below(4);
      data = 16'(random64());
      if (address == 0 && chance(70))
        data[3:0] = 4'hF;
      if (address == 1 && chance(80))
        data[5:0] = gate_value;
      case (below(4))
        0, 1:    target = int'(own_index);
        2:       target = other_index();
        default: target = ANY;
      endcase
      broadcast = target == ANY;
      return config_word(target, broadcast, chance(40), address, int'(data));
    endfunction

    // STEPS
    function step_t new_step(step_kind_t kind);
      step_t step;
      step.kind = kind;
      step.cmd_valid = 0;
      step.word = '0;
      step.op_valid = 0;
      step.op_data = '0;
      step.set_index = 0;
      step.index = '0;
      step.fill_percent = fill_percent;
      return step;
    endfunction

    function void remember(bit [63:0] word);
      recent.push_back(is_group(word) ? word : 64'h0);
      if (recent.size() > RESET_CHECK)
        void'(recent.pop_front());
    endfunction

    function void idle(int cycles);
      step_t step;
      step = new_step(STEP_IDLE);
      for (int k = 0; k < cycles; k++) begin
        steps.push_back(step);
        remember(64'h0);
      end
    endfunction

    function void send(bit [63:0] word, bit op_valid = 0, bit [639:0] op_data = '0);
      step_t step;
      step = new_step(STEP_COMMAND);
      step.word = word;
      step.op_valid = op_valid;
      step.op_data = op_data;
      steps.push_back(step);
      remember(word);
    endfunction

    function void send_with_operands(bit [63:0] word, int percent);
      if (chance(percent))
        send(word, 1, random_operands());
      else
        send(word);
    endfunction

    // DOT commands bring new operands most of the time, other commands now and then.
    function void send_group(bit [63:0] word);
      send_with_operands(word, word[2:0] == OP_DOT ? 80 : 5);
    endfunction

    // Reset for the given cycles. The groups just ahead of it are noted, to read their rows back.
    function void reset(int cycles, bit drop_commands = 0, bit change_index = 0);
      step_t step;
      foreach (recent[k])
        if (recent[k] != 0)
          reset_groups.push_back(recent[k]);
      recent.delete();
      for (int k = 0; k < cycles; k++) begin
        step = new_step(STEP_RESET);
        // the controller should hold commands back in reset, and they must be dropped
        if (drop_commands && chance(40)) begin
          step.cmd_valid = 1;
          step.word = chance(50) ? random_config() : dot_word(ANY, ANY, ANY, 0);
          step.op_valid = chance(70);
          step.op_data = random_operands();
        end
        if (k == 2 && change_index) begin
          own_index = 2'(below(4));
          step.set_index = 1;
          step.index = own_index;
        end
        steps.push_back(step);
      end
    endfunction

    function void start(int index);
      step_t step;
      own_index = 2'(index);
      step = new_step(STEP_RESET);
      step.set_index = 1;
      step.index = own_index;
      steps.push_back(step);
      reset(9);
    endfunction

    // ROUTINES
    function void zero_all();
      for (int core = 0; core < 4; core++)
        for (int v = 0; v < 16; v++)
          send(zero_word(core, 1, v, ANY));
    endfunction

    // Every row of the groups ahead of the last resets, written or discarded by the reset
    function void extract_reset_rows();
      while (reset_groups.size() > 0) begin
        bit [63:0] word;
        int        rows[4];
        int        count;
        word = reset_groups.pop_front();
        count = group_rows(word, rows);
        for (int i = 0; i < count; i++)
          send(extract_word(int'(word[5:4]), rows[i]));
      end
    endfunction

    function void extract_all();
      for (int core = 0; core < 4; core++)
        for (int row = 0; row < 64; row++)
          send(extract_word(core, row));
    endfunction

    function void read_register(int address);
      send(config_word(int'(own_index), 0, 0, address, ANY));
    endfunction

    function void write_register(int address, int data);
      send(config_word(int'(own_index), 0, 1, address, data));
    endfunction

    function void read_all_registers();
      for (int address = 0; address < 4; address++)
        read_register(address);
    endfunction

    function int pick_gap(int dense_percent);
      if (chance(dense_percent))
        return 0;
      case (below(4))
        0, 1:    return 1;
        2:       return 2 + below(2);
        default: return 4 + below(5);
      endcase
    endfunction

    // Random traffic of every kind, with half of the groups on a few rows to meet in the banks.
    function void random_traffic(int commands, int dense_percent);
      int hot_core[4];
      int hot_v[4];
      for (int k = 0; k < 4; k++) begin
        hot_core[k] = below(4);
        hot_v[k] = below(16);
      end
      for (int n = 0; n < commands; n++) begin
        int choice;
        int core;
        int v;
        int hot;
        hot = below(4);
        core = chance(50) ? hot_core[hot] : below(4);
        v = chance(50) ? hot_v[hot] : below(16);
        idle(pick_gap(dense_percent));
        if (reset_per_mille > 0 && below(1000) < reset_per_mille) begin
          reset_in_traffic(below(6));
          continue;
        end
        choice = below(100);
        if (choice < 40)
          send_group(dot_word(core, ANY, v, ANY));
        else if (choice < 47)
          send_group(zero_word(core, ANY, v, ANY));
        else if (choice < 65)
          send_with_operands(extract_word(core, chance(60) ? 16 * below(4) + v : below(64)), 5);
        else if (choice < 77)
          send_with_operands(random_config(), 5);
        else if (choice < 82)
          send_with_operands(reserved_word(), 5);
        else begin
          // back-to-back two-vector groups, pairing or in conflict
          int length;
          length = 2 + below(5);
          for (int k = 0; k < length; k++)
            send_group(chance(85) ? dot_word(chance(70) ? core : ANY, 0, v, ANY)
                                  : zero_word(core, 0, v, ANY));
        end
      end
    endfunction

    // Reset in mid-traffic with fills flowing. Commands just before it leave returns in
    // flight, and the command in the first cycle after it is of the given kind.
    function void reset_in_traffic(int kind);
      int saved_fill;
      int length;
      saved_fill = fill_percent;
      fill_percent = 90;
      for (int k = 0; k < 4; k++)
        send(extract_word(ANY, ANY));
      send_group(dot_word(ANY, ANY, ANY, ANY));
      send(extract_word(ANY, ANY));
      // the slice itself acts fully on a reset of one cycle
      length = chance(40) ? (chance(50) ? 1 : 2 + below(6)) : 8 + below(5);
      reset(length, kind == 1 || kind == 5, length > 2 && chance(50));
      case (kind)
        0: read_register(below(3));
        1: send(extract_word(ANY, ANY));
        2: begin
          send_group(dot_word(ANY, 0, ANY, 0));
          send_group(dot_word(ANY, 0, ANY, 1));
        end
        3:       send(zero_word(ANY, 1, ANY, 0));
        4:       send_group(dot_word(ANY, 1, ANY, 0));
        default: begin
          // kept operands, which the dropped commands must not have replaced
          int core;
          int v;
          core = below(4);
          v = below(16);
          send(zero_word(core, 1, v, ANY));
          send(dot_word(core, 1, v, ANY));
          send(extract_word(core, 16 * below(4) + v));
        end
      endcase
      fill_percent = saved_fill;
      read_all_registers();
      extract_reset_rows();
    endfunction

    // Unrelated commands that keep the issue distance: four-vector groups on other rows of
    // the same banks, extracts of other rows, or register reads.
    function void filler(int cycles, int core, int v);
      for (int k = 0; k < cycles; k++) begin
        case (below(5))
          0, 1: idle(1);
          2:    send_group(dot_word(core, 1, (v + 1 + below(15)) % 16, ANY));
          3:    send_group(dot_word((core + 1 + below(3)) % 4, 1, v, ANY));
          default: begin
            if (chance(50))
              send(extract_word((core + 1 + below(3)) % 4, ANY));
            else
              read_register(below(4));
          end
        endcase
      end
    endfunction

    function void send_pattern_group(int core, int v, int four, int bank);
      send_group(chance(90) ? dot_word(core, four, v, bank) : zero_word(core, four, v, bank));
    endfunction

    // TESTS
    function void workload();
      fill_percent = 40;
      word_noise = 0;
      start(0);
      zero_all();
      idle(4);
      for (int n = 0; n < 4000; n++)
        send_with_operands(group_word(OP_DOT, ANY, 1, ANY, ANY, 25), 90);
      idle(6);
      read_register(REG_STALLS);
      extract_all();
    endfunction

    function void pairing();
      start(1);
      zero_all();

      // pairs on alternating banks
      for (int n = 0; n < 200; n++)
        send_group(chance(85) ? dot_word(ANY, 0, ANY, n % 2)
                              : zero_word(ANY, 0, ANY, n % 2));
      read_register(REG_STALLS);

      // conflicts on one bank pair
      for (int n = 0; n < 200; n++)
        send_group(dot_word(ANY, 0, ANY, int'(n >= 100)));
      read_register(REG_STALLS);
      write_register(REG_STALLS, ANY);
      read_register(REG_STALLS);

      // arrival timing decides
      for (int n = 0; n < 1500; n++) begin
        int choice;
        idle(pick_gap(70));
        choice = below(100);
        if (choice < 75)
          send_group(dot_word(ANY, 0, ANY, ANY));
        else if (choice < 82)
          send_group(zero_word(ANY, 0, ANY, ANY));
        else if (choice < 88)
          send_group(dot_word(ANY, 1, ANY, ANY));
        else if (choice < 91)
          send(reserved_word());
        else if (choice < 95)
          send(extract_word(ANY, ANY));
        else if (choice < 98)
          read_register(REG_STALLS);
        else begin
          int target;
          target = chance(50) ? int'(own_index) : other_index();
          send(config_word(target, chance(30), 1, REG_STALLS, ANY));
        end
      end

      // disabled contexts still pair and conflict
      write_register(REG_CONTEXT, 16'h0005);
      for (int n = 0; n < 300; n++)
        send_group(dot_word(ANY, 0, ANY, ANY));
      read_register(REG_STALLS);
      write_register(REG_CONTEXT, 16'h000F);
      extract_all();

      // saturation
      write_register(REG_STALLS, 16'h0);
      for (int n = 0; n < 65600; n++)
        send(dot_word(ANY, 0, ANY, 1));
      read_register(REG_STALLS);
      write_register(REG_STALLS, 16'hFFFF);
      read_register(REG_STALLS);
      extract_all();
    endfunction

    function void forwarding();
      start(2);
      zero_all();

      // group after group on the same rows
      for (int round = 0; round < 2; round++)
        for (int core = 0; core < 4; core++)
          for (int distance = 1; distance <= 6; distance++)
            for (int pattern = 0; pattern < 6; pattern++) begin
              int v;
              bit bank;
              v = below(16);
              bank = chance(50);
              case (pattern)
                0, 2, 5: send_pattern_group(core, v, 1, bank);
                4: begin
                  send_pattern_group(core, v, 0, bank);
                  send_pattern_group(core, v, 0, !bank);
                end
                default: send_pattern_group(core, v, 0, bank);
              endcase
              filler(distance - 1, core, v);
              case (pattern)
                0: send_pattern_group(core, v, 0, !bank);
                3: send_pattern_group(core, v, 0, bank);
                5: begin
                  send_pattern_group(core, v, 0, bank);
                  send_pattern_group(core, v, 0, !bank);
                end
                default: send_pattern_group(core, v, 1, bank);
              endcase
              filler(below(6), core, v);
              send(extract_word(core, 16 * below(4) + v));
            end

      // extract after group
      for (int core = 0; core < 4; core++)
        for (int distance = 1; distance <= 6; distance++)
          for (int k = 0; k < 4; k++) begin
            int v;
            bit four;
            bit bank;
            v = below(16);
            four = chance(50);
            bank = chance(50);
            send_pattern_group(core, v, four, bank);
            filler(distance - 1, core, v);
            send(extract_word(core, four ? 16 * below(4) + v : 16 * (2 * below(2) + int'(bank)) + v));
          end

      // long runs on one set of rows
      for (int chain = 0; chain < 24; chain++) begin
        int core;
        int v;
        core = below(4);
        v = below(16);
        for (int n = 0; n < 60; n++) begin
          idle(pick_gap(60));
          case (below(6))
            0:    send_pattern_group(core, v, 1, ANY);
            1, 2: send_pattern_group(core, v, 0, ANY);
            3: begin
              send_pattern_group(core, v, 0, 0);
              send_pattern_group(core, v, 0, 1);
            end
            default: send(extract_word(core, 16 * below(4) + v));
          endcase
        end
      end
      extract_all();
    endfunction

    function void row_rule();
      start(3);
      zero_all();

      for (int four = 0; four < 2; four++)
        for (int base = 0; base < 32; base++)
          for (int offset = 0; offset < 8; offset++) begin
            bit [63:0] word;
            word = dot_word(ANY, four, 0, 0);
            word[16:12] = 5'(base);
            word[19:17] = 3'(offset);
            send(word, 1, random_operands());
            if (chance(30)) begin
              int group[4];
              int count;
              count = group_rows(word, group);
              send(extract_word(int'(word[5:4]), group[below(count)]));
            end
          end
      extract_all();

      // the row examples: base 12 and 28 with offset 4
      for (int core = 0; core < 4; core++) begin
        send(64'h0000_0000_0008_C042 | 64'(core << 4));
        send(64'h0000_0000_0008_C041 | 64'(core << 4), 1, random_operands());
        send(64'h0000_0000_0008_C001 | 64'(core << 4), 1, random_operands());
        send(64'h0000_0000_0008_C002 | 64'(core << 4));
        send(64'h0000_0000_0009_C001 | 64'(core << 4), 1, random_operands());
        send(64'h0000_0000_0009_C002 | 64'(core << 4));
      end
      extract_all();

      // any size, base and offset, with ZERO too
      for (int n = 0; n < 400; n++) begin
        bit [63:0] word;
        word = (n % 4 == 0) ? zero_word(ANY, ANY, 0, 0) : dot_word(ANY, ANY, 0, 0);
        word[16:12] = 5'(below(32));
        word[19:17] = 3'(below(8));
        send_group(word);
      end
      extract_all();
    endfunction

    function void configuration();
      start(2);

      // reset values, other instances, broadcast
      read_all_registers();
      for (int target = 0; target < 4; target++)
        for (int address = 0; address < 4; address++) begin
          send(config_word(target, 0, 0, address, ANY));
          send(config_word(target, 1, 0, address, ANY));
        end
      for (int n = 0; n < 120; n++) begin
        int target;
        idle(pick_gap(70));
        target = chance(40) ? int'(own_index) : ANY;
        send(config_word(target, chance(25), 1, ANY, ANY));
        read_register(below(4));
      end
      write_register(3, 16'hFFFF);
      read_register(3);
      write_register(REG_GATES, 16'h0000);
      write_register(REG_CONTEXT, 16'h000F);

      // context enables changing in the stream
      zero_all();
      for (int n = 0; n < 800; n++) begin
        int core;
        core = below(4);
        idle(pick_gap(80));
        case (below(10))
          0: begin
            int target;
            target = chance(50) ? int'(own_index) : other_index();
            send(config_word(target, chance(30), 1, REG_CONTEXT, ANY));
          end
          1: send_group(zero_word(core, ANY, ANY, ANY));
          2: send(extract_word(core, ANY));
          3: read_register(REG_CONTEXT);
          default: send_group(dot_word(core, ANY, ANY, ANY));
        endcase
      end
      write_register(REG_CONTEXT, 16'h000F);
      extract_all();

      // a context disabled at every distance behind a group, and groups at every distance behind that
      for (int distance = 0; distance <= 8; distance++)
        for (int core = 0; core < 4; core++) begin
          int v;
          v = below(16);
          send(zero_word(core, 1, v, ANY));
          send(dot_word(core, ANY, v, ANY), 1, random_operands());
          idle(distance);
          write_register(REG_CONTEXT, 16'(4'hF & ~(4'b1 << core)));
          idle(below(9));
          send(dot_word(core, ANY, v, ANY), 1, random_operands());
          send(zero_word(core, 0, v, ANY));
          send(extract_word(core, 16 * below(4) + v));
          write_register(REG_CONTEXT, 16'h000F);
          idle(distance);
          send(dot_word(core, ANY, v, ANY), 1, random_operands());
          send(extract_word(core, 16 * below(4) + v));
        end
      extract_all();

      // extracts and register reads returning at every spacing, in both orders
      for (int n = 0; n < 6; n++)
        send_group(dot_word(ANY, 0, ANY, 0));
      for (int spacing = 0; spacing <= 8; spacing++)
        for (int address = 0; address < 4; address++) begin
          send(extract_word(ANY, ANY));
          idle(spacing);
          read_register(address);
          idle(below(3));
          read_register(address);
          idle(spacing);
          send(extract_word(ANY, ANY));
          idle(below(3));
        end
      for (int n = 0; n < 60; n++) begin
        if (n % 2 == 0)
          send(extract_word(ANY, ANY));
        else
          read_register(below(4));
      end

      // reserved codes between groups that would pair
      for (int n = 0; n < 300; n++) begin
        if (chance(40))
          send_with_operands(reserved_word(), 10);
        else
          send_group(dot_word(ANY, 0, ANY, ANY));
      end
      read_register(REG_STALLS);

      // another own index, set in reset
      reset(9, 0, 1);
      read_all_registers();
      for (int n = 0; n < 100; n++) begin
        bit broadcast;
        broadcast = chance(25);
        send(config_word(ANY, broadcast, chance(50), ANY, ANY));
        read_register(below(4));
      end
      write_register(REG_CONTEXT, 16'h000F);
      extract_reset_rows();
      extract_all();
    endfunction

    function void gates();
      start(3);
      gate_value = 6'h3F;
      write_register(REG_GATES, 16'h003F);
      read_register(REG_GATES);
      zero_all();
      random_traffic(1500, 60);
      for (int group = 0; group < 6; group++) begin
        gate_value = 6'(1 << group);
        write_register(REG_GATES, 16'(gate_value));
        random_traffic(150, 60);
      end
      gate_value = 6'h3F;
      write_register(REG_GATES, 16'h003F);
      random_traffic(600, 60);
      write_register(REG_CONTEXT, 16'h000F);
      extract_all();
    endfunction

    function void resets();
      start(1);
      read_all_registers();
      zero_all();

      // reset alone, then a command in the first cycle
      idle(5);
      reset(8);
      read_register(REG_CONTEXT);
      read_all_registers();
      for (int k = 0; k < 16; k++)
        send(extract_word(ANY, ANY));

      // registers away from their reset values
      write_register(REG_CONTEXT, 16'h000A);
      write_register(REG_GATES, 16'h0015);
      for (int n = 0; n < 6; n++)
        send_group(dot_word(1, 0, ANY, 0));
      read_all_registers();
      reset(8);
      read_all_registers();
      extract_reset_rows();
      extract_all();

      // reset in mid-traffic, each kind of first command
      for (int round = 0; round < 18; round++) begin
        random_traffic(30 + below(30), 80);
        reset_in_traffic(round % 6);
      end
      extract_all();
    endfunction

    function void random_mix(int seed);
      start(seed % 4);
      reset_per_mille = 2;
      zero_all();
      random_traffic(4500, 55);
      write_register(REG_CONTEXT, 16'h000F);
      extract_reset_rows();
      extract_all();
    endfunction

  endclass

endpackage
