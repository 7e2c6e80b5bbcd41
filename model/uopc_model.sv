package uopc_model_pkg;

  import uopc_pkg::*;

  typedef struct packed {
    logic [ADDR_BITS-1:0] addr;
    logic [MODE_BITS-1:0] mode;
    logic mode_change;
    logic thread;
  } lookup_request_t;

  typedef struct packed {
    logic [ADDR_BITS-1:0] addr;
    logic [MODE_BITS-1:0] mode;
    logic [UOPS_BITS-1:0] uops;
    logic [IMM_BITS-1:0] imm;
    logic [LENS_BITS-1:0] len;
    logic [PREFIX_BITS-1:0] prefix;
  } fill_request_t;

  typedef struct packed {
    logic [UOPS_BITS-1:0] uops;
    logic [IMM_BITS-1:0] imm;
    logic [LENS_BITS-1:0] len;
    logic [PREFIX_BITS-1:0] prefix;
    logic [ADDR_BITS-1:0] next_addr;
    logic hit;
    logic thread;
    logic [2:0] count;
    logic error;
  } delivery_t;

  // a delivery the model expects, in lookup order
  typedef struct {
    delivery_t value;
    int id;
    longint accepted;
    bit miss_allowed;
    int set_index;
    int way;
  } expected_t;

  typedef enum int {LOOKUP, FILL, INVALIDATE, SWEEP} operation_kind_t;

  // line helpers
  function automatic int length_sum(logic [LENS_BITS-1:0] len);
    int sum = 0;
    for (int i = 0; i < SLOTS; i++) begin
      sum += int'(len[LEN_BITS*i +: LEN_BITS]);
    end
    return sum;
  endfunction

  function automatic logic [2:0] uop_count(logic [LENS_BITS-1:0] len);
    logic [2:0] count = 0;
    for (int i = 0; i < SLOTS; i++) begin
      if (len[LEN_BITS*i +: LEN_BITS] != 0) begin
        count = 3'(i + 1);
      end
    end
    return count;
  endfunction

  function automatic logic [TAGW_BITS-1:0] tag_word(logic [ADDR_BITS-1:0] addr, logic [MODE_BITS-1:0] mode,
                                                    logic [LENS_BITS-1:0] len);
    logic [TAGW_BITS-1:0] word = '0;
    word[TAGW_TAG_LSB +: TAG_BITS] = addr[ADDR_BITS-1 -: TAG_BITS];
    word[TAGW_MODE_LSB +: MODE_BITS] = mode;
    word[TAGW_OFFSET_LSB +: OFFSET_BITS] = addr[OFFSET_BITS-1:0];
    word[TAGW_CROSS_BIT] = (int'(addr[OFFSET_BITS-1:0]) + length_sum(len)) > 32;
    word[TAGW_PARITY_BIT] = ^word[TAGW_CROSS_BIT:0];
    return word;
  endfunction

  function automatic bit parity_good(logic [TAGW_BITS-1:0] word);
    return (^word[TAGW_PARITY_BIT:0]) == 1'b0;
  endfunction

  function automatic logic [SET_BITS-1:0] set_of(logic [ADDR_BITS-1:0] addr);
    return addr[OFFSET_BITS +: SET_BITS];
  endfunction

  function automatic int popcount(logic [WAYS-1:0] mask);
    int count = 0;
    for (int w = 0; w < WAYS; w++) begin
      count += int'(mask[w]);
    end
    return count;
  endfunction

  class uopc_operation;
    operation_kind_t kind;
    longint accepted;
    int id;
    lookup_request_t lookup;
    fill_request_t fill;
    logic [ADDR_BITS-1:0] invalidate_addr;
    logic [MODE_BITS-1:0] sweep_mode;
    bit window;

    // what the arrays gave this operation
    logic [WAYS-1:0][TAGW_BITS-1:0] tags;
    logic [WAYS-1:0][DATA_BITS-1:0] data0;
    logic [WAYS-1:0][DATA_BITS-1:0] data1;
    logic [WAYS-1:0][LENW_BITS-1:0] lens;
    logic [WAYS-1:0][TAGW_BITS-1:0] previous_tags;
    logic [WAYS-1:0] sample1;
    logic [WAYS-1:0] sample2;
    int way;
  endclass

  class uopc_model;

    // arrays and line state
    logic [TAGW_BITS-1:0] tag_array [SETS][WAYS];
    logic [DATA_BITS-1:0] data0_array [SETS][WAYS];
    logic [DATA_BITS-1:0] data1_array [SETS][WAYS];
    logic [LENW_BITS-1:0] len_array [SETS][WAYS];
    logic [WAYS-1:0] valid [SETS];
    logic [WAYS-1:0] nru [SETS];
    logic [WAYS-1:0] uncertain [SETS];
    logic [WAYS-1:0] window_written [SETS];

    bit enable;
    bit drop_next_fill;
    bit flush_window;

    // way mask of the core and the turn pointer of fills that find no invalid way in service
    logic [WAYS-1:0] way_mask;
    logic [WAYS-1:0] next_mask;
    bit mask_window;
    int turn;
    bit turn_uncertain;
    int turns_taken;

    // one bit of every word held, in the macros named by the mask
    logic [MACROS-1:0] stuck_macros;
    int stuck_bit;
    bit stuck_value;

    // the counters of the register map, hits counted by the bench as they are delivered
    int unsigned lookups;
    int unsigned hits;
    int unsigned fills;
    int unsigned invalidates;
    int unsigned revalidations;
    int unsigned parity_errors;

    uopc_operation operations[$];

    // what one edge registers
    logic [WAYS-1:0] nru_set [SETS];
    logic [WAYS-1:0] clear [SETS];
    logic [WAYS-1:0] fill_set [SETS];
    expected_t expected[$];
    string problems[$];

    // array slot owners by edge, for the slot rule
    string slot_owner [longint];
    longint exclusive_accepted;
    bit exclusive_was_fill;
    bit exclusive_dropped;

    function new();
      for (int s = 0; s < SETS; s++) begin
        for (int w = 0; w < WAYS; w++) begin
          tag_array[s][w] = '0;
          data0_array[s][w] = '0;
          data1_array[s][w] = '0;
          len_array[s][w] = '0;
        end
      end
      stuck_macros = '0;
      stuck_bit = -1;
      stuck_value = 0;
      enable = 1;
      way_mask = '0;
      next_mask = '0;
      mask_window = 0;
      turns_taken = 0;
      core_reset();
    endfunction

    function void configure_fault(logic [MACROS-1:0] macros, int bit_index, bit value);
      stuck_macros = macros;
      stuck_bit = bit_index;
      stuck_value = value;
    endfunction

    // an armed fill drop is kept, see reset_edge
    function void core_reset();
      for (int s = 0; s < SETS; s++) begin
        valid[s] = '0;
        nru[s] = '0;
        uncertain[s] = '0;
        window_written[s] = '0;
      end
      flush_window = 0;
      turn = 0;
      turn_uncertain = 0;
      lookups = 0;
      hits = 0;
      fills = 0;
      invalidates = 0;
      revalidations = 0;
      parity_errors = 0;
      operations.delete();
      expected.delete();
      slot_owner.delete();
      exclusive_accepted = -1000;
      exclusive_was_fill = 0;
      exclusive_dropped = 0;
    endfunction

    // An edge in core reset keeps an armed drop while fill_valid is high, and clears it when fill_valid
    // is low. Where the register-file reset is asserted in clk as well, a fill on offer arms the drop,
    // since such a reset cannot be told from power-up.
    function void reset_edge(bit fill_offered, bit both);
      if (both && fill_offered) begin
        drop_next_fill = 1;
      end else if (!fill_offered) begin
        drop_next_fill = 0;
      end
    endfunction

    // flush and MBIST end
    function void clear_lines();
      for (int s = 0; s < SETS; s++) begin
        valid[s] = '0;
        nru[s] = '0;
        uncertain[s] = '0;
        window_written[s] = '0;
      end
    endfunction

    // Lookups accepted while a flush command is on its way may see the lines or not, and a fill
    // accepted then may land before or after the clear, so both stay open until a lookup settles them.
    function void open_flush_window();
      flush_window = 1;
      for (int s = 0; s < SETS; s++) begin
        window_written[s] = '0;
      end
    endfunction

    function void close_flush_window();
      for (int s = 0; s < SETS; s++) begin
        valid[s] = valid[s] & window_written[s];
        uncertain[s] = valid[s];
        nru[s] = valid[s];
        window_written[s] = '0;
      end
      flush_window = 0;
      if (mask_window) begin
        way_mask = next_mask;
        mask_window = 0;
      end
    endfunction

    // A WAY_DISABLE write loads the mask at an edge D that the ports do not show and then flushes,
    // so it is modelled as a flush whose fills choose with the old mask, or with the new one where
    // the old gives no way. Fills that could have taken a turn leave the pointer unknown.
    function void open_mask_window(logic [WAYS-1:0] value);
      open_flush_window();
      next_mask = value;
      mask_window = 1;
    endfunction

    // both resets together, as at power-up
    function void reset_both();
      way_mask = '0;
      next_mask = '0;
    endfunction

    function void resolve(int set_index, int way, bit present);
      if (set_index < 0 || way < 0) begin
        return;
      end
      uncertain[set_index][way] = 0;
      if (!present) begin
        valid[set_index][way] = 0;
        nru[set_index][way] = 0;
      end
    endfunction

    function bit idle();
      return operations.size() == 0 && expected.size() == 0;
    endfunction

    function bit line_uncertain();
      for (int s = 0; s < SETS; s++) begin
        if (uncertain[s] != '0) begin
          return 1;
        end
      end
      return 0;
    endfunction

    function logic [TAGW_BITS-1:0] hold(logic [TAGW_BITS-1:0] word, int way, int kind, int width);
      if (stuck_macros[way*4+kind] && stuck_bit >= 0 && stuck_bit < width) begin
        word[stuck_bit] = stuck_value;
      end
      return word;
    endfunction

    function logic [DATA_BITS-1:0] hold_data(logic [DATA_BITS-1:0] word, int way, int kind, int width);
      if (stuck_macros[way*4+kind] && stuck_bit >= 0 && stuck_bit < width) begin
        word[stuck_bit] = stuck_value;
      end
      return word;
    endfunction

    function void take_slot(longint clock_edge, string owner);
      if (slot_owner.exists(clock_edge)) begin
        problems.push_back($sformatf("array slot of edge %0d wanted by %s and by %s", clock_edge, slot_owner[clock_edge], owner));
      end
      slot_owner[clock_edge] = owner;
    endfunction

    function void read_set(uopc_operation operation, int set_index);
      for (int w = 0; w < WAYS; w++) begin
        operation.tags[w] = tag_array[set_index][w];
        operation.data0[w] = data0_array[set_index][w];
        operation.data1[w] = data1_array[set_index][w];
        operation.lens[w] = len_array[set_index][w];
      end
    endfunction

    // the lookup's L3 result: hit, error, NRU and parity clears
    function void finish_lookup(uopc_operation operation);
      int set_index = int'(set_of(operation.lookup.addr));
      logic [WAYS-1:0] match = '0;
      logic [WAYS-1:0] bad = '0;
      expected_t entry;
      int way = -1;
      entry.value = '0;
      entry.value.thread = operation.lookup.thread;
      entry.id = operation.id;
      entry.accepted = operation.accepted;
      entry.miss_allowed = operation.window;
      entry.set_index = -1;
      entry.way = -1;
      for (int w = 0; w < WAYS; w++) begin
        logic [TAGW_BITS-1:0] word = operation.tags[w];
        bit seen = operation.sample1[w] && operation.sample2[w];
        if (seen && !parity_good(word)) begin
          bad[w] = 1;
        end
        if (seen && parity_good(word)
            && word[TAGW_TAG_LSB +: TAG_BITS] == operation.lookup.addr[ADDR_BITS-1 -: TAG_BITS]
            && word[TAGW_OFFSET_LSB +: OFFSET_BITS] == operation.lookup.addr[OFFSET_BITS-1:0]
            && word[TAGW_MODE_LSB +: MODE_BITS] == operation.lookup.mode) begin
          match[w] = 1;
          way = w;
        end
      end
      if (popcount(match) > 1) begin
        problems.push_back($sformatf("model: lookup %0d matches ways %b of set %0d", operation.id, match, set_index));
      end
      entry.value.error = bad != '0;
      parity_errors += popcount(bad);
      clear[set_index] |= bad;
      if (enable && way >= 0) begin
        logic [LENS_BITS-1:0] len = operation.lens[way][LENS_BITS-1:0];
        entry.value.hit = 1;
        entry.value.uops = {operation.data1[way][UOPS_BITS-DATA_BITS-1:0], operation.data0[way]};
        entry.value.imm = operation.data1[way][DATA_BITS-1 -: IMM_BITS];
        entry.value.len = len;
        entry.value.prefix = operation.lens[way][LENW_BITS-1 -: PREFIX_BITS];
        entry.value.next_addr = operation.lookup.addr + ADDR_BITS'(length_sum(len));
        entry.value.count = uop_count(len);
        nru_set[set_index][way] = 1;
        if (uncertain[set_index][way]) begin
          entry.miss_allowed = 1;
          entry.set_index = set_index;
          entry.way = way;
        end
      end
      expected.push_back(entry);
    endfunction

    // The three rules over all 12 ways, then the mask: a second-rule way out of service gives way to
    // the lowest invalid way in service, else to the turn. Returns -1 when nothing is written.
    function int pick_way(uopc_operation operation, logic [WAYS-1:0] mask, logic [WAYS-1:0] valid_bits,
                          output bit turned);
      int set_index = int'(set_of(operation.fill.addr));
      logic [TAGW_BITS-1:0] wanted = tag_word(operation.fill.addr, operation.fill.mode, operation.fill.len);
      int way = -1;
      turned = 0;

      // first rule: the matching line
      for (int w = WAYS - 1; w >= 0; w--) begin
        logic [TAGW_BITS-1:0] word = operation.tags[w];
        if (valid_bits[w] && parity_good(word)
            && word[TAGW_TAG_LSB +: TAG_BITS] == wanted[TAGW_TAG_LSB +: TAG_BITS]
            && word[TAGW_MODE_LSB +: MODE_BITS] == wanted[TAGW_MODE_LSB +: MODE_BITS]
            && word[TAGW_OFFSET_LSB +: OFFSET_BITS] == wanted[TAGW_OFFSET_LSB +: OFFSET_BITS]) begin
          way = w;
        end
      end
      if (way >= 0) begin
        return mask[way] ? -1 : way;
      end

      // second rule, with its replacement in service
      for (int w = WAYS - 1; w >= 0; w--) begin
        if (!valid_bits[w]) begin
          way = w;
        end
      end
      if (way >= 0 && !mask[way]) begin
        return way;
      end
      if (way >= 0) begin
        way = -1;
        for (int w = WAYS - 1; w >= 0; w--) begin
          if (!valid_bits[w] && !mask[w]) begin
            way = w;
          end
        end
        if (way >= 0 || mask == '1) begin
          return way;
        end
        turned = 1;
        for (int w = WAYS - 1; w >= 0; w--) begin
          if (!mask[w]) begin
            way = w;
          end
        end
        for (int w = WAYS - 1; w >= turn; w--) begin
          if (!mask[w]) begin
            way = w;
          end
        end
        return way;
      end

      // third rule
      for (int w = WAYS - 1; w >= 0; w--) begin
        if (!nru[set_index][w]) begin
          way = w;
        end
      end
      if (way < 0) begin
        problems.push_back($sformatf("model: no way for fill %0d in set %0d", operation.id, set_index));
        return -1;
      end
      return mask[way] ? -1 : way;
    endfunction

    // way choice of a fill from its tag read and the line state after the edge before the choice
    function void choose_way(uopc_operation operation);
      int set_index = int'(set_of(operation.fill.addr));
      bit turned;
      bit turned_new;
      bit turned_empty;
      operation.way = pick_way(operation, way_mask, valid[set_index], turned);
      if (!mask_window) begin
        if (turned) begin
          turn = (operation.way + 1) % WAYS;
          turns_taken++;
        end
        return;
      end
      void'(pick_way(operation, next_mask, valid[set_index], turned_new));
      if (operation.way < 0) begin
        operation.way = pick_way(operation, next_mask, valid[set_index] & window_written[set_index], turned_empty);
      end else begin
        void'(pick_way(operation, next_mask, valid[set_index] & window_written[set_index], turned_empty));
      end
      if (turned || turned_new || turned_empty) begin
        turn_uncertain = 1;
      end
    endfunction

    function void write_fill(uopc_operation operation);
      int set_index = int'(set_of(operation.fill.addr));
      int w = operation.way;
      logic [DATA_BITS-1:0] data1;
      logic [TAGW_BITS-1:0] tag = tag_word(operation.fill.addr, operation.fill.mode, operation.fill.len);
      if (w < 0) begin
        return;
      end
      data1 = '0;
      data1[UOPS_BITS-DATA_BITS-1:0] = operation.fill.uops[UOPS_BITS-1:DATA_BITS];
      data1[DATA_BITS-1 -: IMM_BITS] = operation.fill.imm;
      data0_array[set_index][w] = hold_data(operation.fill.uops[DATA_BITS-1:0], w, KIND_DATA0, DATA_BITS);
      data1_array[set_index][w] = hold_data(data1, w, KIND_DATA1, DATA_BITS);
      tag_array[set_index][w] = hold(tag, w, KIND_TAG, TAGW_BITS);
      len_array[set_index][w] = LENW_BITS'(hold(TAGW_BITS'({operation.fill.prefix, operation.fill.len}), w, KIND_LEN, LENW_BITS));
      fill_set[set_index][w] = 1;
      nru_set[set_index][w] = 1;
      uncertain[set_index][w] = 0;
      if (flush_window) begin
        window_written[set_index][w] = 1;
      end
    endfunction

    function logic [WAYS-1:0] bad_parity(logic [WAYS-1:0][TAGW_BITS-1:0] tags);
      logic [WAYS-1:0] bad = '0;
      for (int w = 0; w < WAYS; w++) begin
        bad[w] = !parity_good(tags[w]);
      end
      return bad;
    endfunction

    function logic [WAYS-1:0] invalidate_match(uopc_operation operation, bit previous);
      logic [WAYS-1:0] match = '0;
      logic [ADDR_BITS-OFFSET_BITS-1:0] window = operation.invalidate_addr[ADDR_BITS-1:OFFSET_BITS];
      if (previous) begin
        window = window - 1;
      end
      for (int w = 0; w < WAYS; w++) begin
        logic [TAGW_BITS-1:0] word = previous ? operation.previous_tags[w] : operation.tags[w];
        if (!parity_good(word)) begin
          match[w] = 1;
        end else if (word[TAGW_TAG_LSB +: TAG_BITS] == window[ADDR_BITS-OFFSET_BITS-1 -: TAG_BITS]
                     && (!previous || word[TAGW_CROSS_BIT])) begin
          match[w] = 1;
        end
      end
      return match;
    endfunction

    function void check_exclusive(longint clock_edge, bit is_fill);
      longint gap = clock_edge - exclusive_accepted;
      if (!exclusive_dropped && gap < 5) begin
        problems.push_back($sformatf("%s accepted at clock_edge %0d while the %s accepted at clock_edge %0d is in progress",
                                     is_fill ? "fill" : "invalidate", clock_edge,
                                     exclusive_was_fill ? "fill" : "invalidate", exclusive_accepted));
      end
      exclusive_accepted = clock_edge;
      exclusive_was_fill = is_fill;
      exclusive_dropped = 0;
    endfunction

    // Advance the model over one clk edge: apply what the pipeline registers at that edge, take the
    // valid samples and array reads of that edge, then enter the transfers accepted at it.
    function void step(longint clock_edge, bit lookup_accepted, lookup_request_t lookup, int lookup_id,
                       bit fill_accepted, fill_request_t fill, bit fill_offered,
                       bit invalidate_accepted, logic [ADDR_BITS-1:0] invalidate_addr);
      uopc_operation remaining[$];
      longint stale[$];

      for (int s = 0; s < SETS; s++) begin
        nru_set[s] = '0;
        clear[s] = '0;
        fill_set[s] = '0;
      end

      // array reads issued at this edge see the arrays before its writes
      foreach (operations[i]) begin
        uopc_operation operation = operations[i];
        longint age = clock_edge - operation.accepted;
        case (operation.kind)
          LOOKUP: if (age == 1) read_set(operation, int'(set_of(operation.lookup.addr)));
          FILL: if (age == 1) read_set(operation, int'(set_of(operation.fill.addr)));
          INVALIDATE: begin
            if (age == 1) begin
              read_set(operation, int'(set_of(operation.invalidate_addr)));
            end
            if (age == 2) begin
              int previous_set = (int'(set_of(operation.invalidate_addr)) + SETS - 1) % SETS;
              for (int w = 0; w < WAYS; w++) begin
                operation.previous_tags[w] = tag_array[previous_set][w];
              end
            end
          end
          default: ;
        endcase
      end

      // results registered at this edge, all from the state after the edge before
      foreach (operations[i]) begin
        uopc_operation operation = operations[i];
        longint age = clock_edge - operation.accepted;
        case (operation.kind)
          LOOKUP: if (age == 3) finish_lookup(operation);
          FILL: begin
            if (age == 3) choose_way(operation);
            if (age == 4) write_fill(operation);
          end
          INVALIDATE: begin
            int own_set = int'(set_of(operation.invalidate_addr));
            logic [WAYS-1:0] match;
            int previous_set = (own_set + SETS - 1) % SETS;
            if (age == 3) begin
              match = invalidate_match(operation, 0);
              clear[own_set] |= match;
              parity_errors += popcount(valid[own_set] & bad_parity(operation.tags));
            end
            if (age == 4) begin
              match = invalidate_match(operation, 1);
              clear[previous_set] |= match;
              parity_errors += popcount(valid[previous_set] & bad_parity(operation.previous_tags));
            end
          end
          SWEEP: begin
            if (age == 6) begin
              for (int s = 0; s < SETS; s++) begin
                for (int w = 0; w < WAYS; w++) begin
                  if (!parity_good(tag_array[s][w])
                      || tag_array[s][w][TAGW_MODE_LSB +: MODE_BITS] != operation.sweep_mode) begin
                    clear[s][w] = 1;
                  end
                  if (valid[s][w] && !parity_good(tag_array[s][w])) begin
                    parity_errors++;
                  end
                end
              end
            end
          end
          default: ;
        endcase
      end

      for (int s = 0; s < SETS; s++) begin
        logic [WAYS-1:0] next_nru;
        if ((clear[s] & fill_set[s]) != '0) begin
          problems.push_back($sformatf("model: set %0d way mask %b cleared and filled at clock_edge %0d", s, clear[s] & fill_set[s], clock_edge));
        end
        valid[s] = (valid[s] & ~clear[s]) | fill_set[s];
        uncertain[s] &= valid[s];
        if (nru_set[s] != '0) begin
          next_nru = nru[s] | nru_set[s];
          nru[s] = (&next_nru) ? nru_set[s] : next_nru;
        end
      end

      // valid samples after this edge
      foreach (operations[i]) begin
        uopc_operation operation = operations[i];
        longint age = clock_edge - operation.accepted;
        if (operation.kind == LOOKUP) begin
          if (age == 1) operation.sample1 = valid[int'(set_of(operation.lookup.addr))];
          if (age == 2) operation.sample2 = valid[int'(set_of(operation.lookup.addr))];
        end
      end

      foreach (operations[i]) begin
        longint age = clock_edge - operations[i].accepted;
        if (!(operations[i].kind == SWEEP ? age >= 6 : (operations[i].kind == LOOKUP ? age >= 3 : age >= 4))) begin
          remaining.push_back(operations[i]);
        end
      end
      operations = remaining;
      foreach (slot_owner[e]) begin
        if (e < clock_edge - 8) begin
          stale.push_back(e);
        end
      end
      foreach (stale[i]) begin
        slot_owner.delete(stale[i]);
      end

      // transfers of this edge
      if (lookup_accepted && (fill_accepted || invalidate_accepted)) begin
        problems.push_back($sformatf("a lookup and a %s accepted together at clock_edge %0d", fill_accepted ? "fill" : "invalidate", clock_edge));
      end
      if (fill_accepted && invalidate_accepted) begin
        problems.push_back($sformatf("a fill and an invalidate accepted together at clock_edge %0d", clock_edge));
      end

      if (lookup_accepted) begin
        uopc_operation operation = new();
        operation.kind = LOOKUP;
        operation.accepted = clock_edge;
        operation.id = lookup_id;
        operation.lookup = lookup;
        operation.window = flush_window;
        operations.push_back(operation);
        take_slot(clock_edge + 1, $sformatf("lookup %0d", lookup_id));
        lookups++;
        if (lookup.mode_change) begin
          uopc_operation sweep = new();
          sweep.kind = SWEEP;
          sweep.accepted = clock_edge;
          sweep.sweep_mode = lookup.mode;
          operations.push_back(sweep);
          revalidations++;
        end
      end

      if (fill_accepted) begin
        check_exclusive(clock_edge, 1);
        fills++;
        if (drop_next_fill) begin
          drop_next_fill = 0;
          exclusive_dropped = 1;
        end else begin
          uopc_operation operation = new();
          operation.kind = FILL;
          operation.accepted = clock_edge;
          operation.fill = fill;
          operations.push_back(operation);
          take_slot(clock_edge + 1, "fill tag read");
          take_slot(clock_edge + 4, "fill write");
        end
      end

      if (invalidate_accepted) begin
        uopc_operation operation = new();
        check_exclusive(clock_edge, 0);
        invalidates++;
        operation.kind = INVALIDATE;
        operation.accepted = clock_edge;
        operation.invalidate_addr = invalidate_addr;
        operations.push_back(operation);
        take_slot(clock_edge + 1, "invalidate read");
        take_slot(clock_edge + 2, "invalidate previous read");
        if (fill_offered) begin
          drop_next_fill = 1;
        end
      end
    endfunction

  endclass

endpackage
