// ============================================================================
// dm_model_check.sv
// Self-check of the reference model
// ============================================================================

// The message is formatted only when the condition fails.
`define EXPECT(condition, message)                   \
  begin                                              \
    checks++;                                        \
    if (!(condition)) begin                          \
      failures++;                                    \
      if (failures <= REPORT_LIMIT) begin            \
        $display("ERROR: %s", message);              \
      end                                            \
    end                                              \
  end

module dm_model_check;

  import dm_model_pkg::*;

  // --------------------------------------------------------------------------
  // Run options and state
  // --------------------------------------------------------------------------

  longint unsigned seed;
  longint unsigned random_state;
  int              random_count;
  int              trial_count;
  int              frame_count;
  bit              bad_table;
  int              failures;
  int              checks;

  localparam int REPORT_LIMIT = 10;

  typedef logic [3:0][10:0] weights_t;

  // --------------------------------------------------------------------------
  // Utility functions
  // --------------------------------------------------------------------------

  // splitmix64, so that both simulators draw the same numbers
  function automatic longint unsigned next_random();
    longint unsigned mixed;
    random_state = random_state + 64'h9E37_79B9_7F4A_7C15;
    mixed        = random_state;
    mixed        = (mixed ^ (mixed >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    mixed        = (mixed ^ (mixed >> 27)) * 64'h94D0_49BB_1331_11EB;
    return mixed ^ (mixed >> 31);
  endfunction

  function automatic int random_below(int limit);
    return int'(next_random() % 64'(limit));
  endfunction

  function automatic string composition_name(dm_composition_t composition);
    return $sformatf("(%0d,%0d,%0d,%0d)", composition[0], composition[1],
                     composition[2], composition[3]);
  endfunction

  function automatic longint unsigned factorial(int value);
    longint unsigned result = 1;
    for (int factor = 2; factor <= value; factor++) begin
      result = result * longint'(factor);
    end
    return result;
  endfunction

  function automatic longint unsigned multinomial(dm_composition_t composition);
    longint unsigned result = factorial(SEQUENCE_LENGTH);
    for (int level = 0; level < 4; level++) begin
      result = result / factorial(level_count(composition, level));
    end
    return result;
  endfunction

  function automatic bit has_composition(dm_sequence_t amplitudes, dm_composition_t composition);
    int counts [4];
    for (int level = 0; level < 4; level++) begin
      counts[level] = 0;
    end
    for (int step = 0; step < SEQUENCE_LENGTH; step++) begin
      counts[amplitudes[step]]++;
    end
    for (int level = 0; level < 4; level++) begin
      if (counts[level] != level_count(composition, level)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // Amplitude 0 is the most significant digit of the unranking order.
  function automatic logic [39:0] order_key(dm_sequence_t amplitudes);
    logic [39:0] key;
    for (int step = 0; step < SEQUENCE_LENGTH; step++) begin
      key[2 * (SEQUENCE_LENGTH - 1 - step) +: 2] = amplitudes[step];
    end
    return key;
  endfunction

  function automatic dm_sequence_t sorted_sequence(dm_composition_t composition);
    dm_sequence_t amplitudes;
    int           step = 0;
    for (int level = 0; level < 4; level++) begin
      for (int count = 0; count < level_count(composition, level); count++) begin
        amplitudes[step] = 2'(level);
        step++;
      end
    end
    return amplitudes;
  endfunction

  function automatic weights_t make_weights(int w0, int w1, int w2, int w3);
    weights_t weights;
    weights[0] = 11'(w0);
    weights[1] = 11'(w1);
    weights[2] = 11'(w2);
    weights[3] = 11'(w3);
    return weights;
  endfunction

  function automatic bit trace_within(dm_trace_t trace, int unsigned states);
    for (int step = 0; step < SEQUENCE_LENGTH; step++) begin
      if (int'(trace[step]) >= states) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // --------------------------------------------------------------------------
  // Table figures and structure
  // --------------------------------------------------------------------------

  task automatic check_figures(input dm_table_t rows, input dm_composition_t composition,
                               input int unsigned expected_states,
                               input weights_t expected_weights,
                               input longint unsigned expected_root_count);
    string           name   = composition_name(composition);
    int unsigned     states = number_of_states(composition);
    longint unsigned count  = root_count(rows, composition);
    longint unsigned exact  = multinomial(composition);

    $display("composition %s", name);
    $display("  states           %0d", states);
    $display("  root address     %0d", root_address(composition));
    $display("  weights          %0d %0d %0d %0d", weight(composition, 0), weight(composition, 1),
             weight(composition, 2), weight(composition, 3));
    $display("  root count       %0d", count);
    $display("  exact count      %0d", exact);
    $display("  truncation loss  %0d", exact - count);

    `EXPECT(composition_valid(composition), {name, " rejected"});
    `EXPECT(states == expected_states, $sformatf("%s has %0d states", name, states));
    `EXPECT(int'(root_address(composition)) == expected_states - 1,
            $sformatf("%s root address %0d", name, root_address(composition)));
    for (int level = 0; level < 4; level++) begin
      `EXPECT(weight(composition, level) == int'(expected_weights[level]),
              $sformatf("%s weight %0d is %0d", name, level, weight(composition, level)));
    end
    `EXPECT(count == expected_root_count, $sformatf("%s root count %0d", name, count));
    `EXPECT(count >= 64'(INDEX_LIMIT), $sformatf("%s root count below 2^30", name));

    // Each state loses at most 2^-15 of its count in three truncations per
    // level, so the root keeps more than 1 - 60 * 2^-15 of the exact count.
    `EXPECT(count <= exact && (exact - count) * 32768 <= exact * 60,
            $sformatf("%s root count %0d against exact %0d", name, count, exact));
  endtask

  task automatic check_structure(input dm_table_t rows, input dm_composition_t composition);
    string       name   = composition_name(composition);
    int unsigned states = number_of_states(composition);
    dm_row_t     row;
    dm_count_t   field;
    bit          ordered    = 1'b1;
    bit          normalized = 1'b1;
    bit          empty      = 1'b1;

    for (int address = 0; address < TABLE_DEPTH; address++) begin
      row = rows[address];
      if (address >= states || address == 0) begin
        empty = empty && (row == '0);
      end else begin
        ordered = ordered && !row[63]
                          && threshold(row, 1) <= threshold(row, 2)
                          && threshold(row, 2) <= threshold(row, 3)
                          && (threshold(row, 3) == '0) == (address <= level_count(composition, 3));
        for (int level = 1; level < 4; level++) begin
          field      = row_field(row, level);
          normalized = normalized && (field[20:16] == '0 || field[15]);
        end
      end
    end

    `EXPECT(ordered,    {name, " has a row with unordered or missing thresholds or bit 63 set"});
    `EXPECT(normalized, {name, " has a shifted count without mantissa bit 15"});
    `EXPECT(empty,      {name, " has a nonzero row at address 0 or beyond the states"});
  endtask

  // --------------------------------------------------------------------------
  // Round trips
  // --------------------------------------------------------------------------

  task automatic check_index(input dm_table_t rows, input dm_composition_t composition,
                             input dm_index_t index);
    string             name   = composition_name(composition);
    int unsigned       states = number_of_states(composition);
    dm_unrank_result_t matched;
    dm_unrank_result_t next;
    dm_rank_result_t   ranked;

    matched = unrank(rows, composition, {2'b00, index});
    ranked  = rank(rows, composition, matched.amplitudes);

    `EXPECT(has_composition(matched.amplitudes, composition),
            $sformatf("%s index %0d gives %h", name, index, matched.amplitudes));
    `EXPECT(trace_within(matched.trace, states) && matched.last_address == '0,
            $sformatf("%s index %0d leaves the states", name, index));
    `EXPECT(ranked.index == index && !ranked.error && ranked.trace == matched.trace,
            $sformatf("%s index %0d ranks back to %0d error %b", name, index,
                      ranked.index, ranked.error));

    if (index != '1) begin
      next = unrank(rows, composition, {2'b00, index + 30'd1});
      `EXPECT(order_key(next.amplitudes) > order_key(matched.amplitudes),
              $sformatf("%s index %0d and the next are out of order", name, index));
    end
  endtask

  task automatic check_indices(input dm_table_t rows, input dm_composition_t composition,
                               input dm_sequence_t expected_last);
    string             name  = composition_name(composition);
    int                start = failures;
    dm_unrank_result_t matched;

    matched = unrank(rows, composition, 32'd0);
    `EXPECT(matched.amplitudes == sorted_sequence(composition),
            $sformatf("%s index 0 gives %h", name, matched.amplitudes));
    matched = unrank(rows, composition, 32'h3FFF_FFFF);
    `EXPECT(matched.amplitudes == expected_last,
            $sformatf("%s index 2^30-1 gives %h", name, matched.amplitudes));

    check_index(rows, composition, '0);
    check_index(rows, composition, '1);
    for (int count = 0; count < random_count; count++) begin
      check_index(rows, composition, dm_index_t'(next_random()));
    end
    $display("  indices          %0d random, %0d failed checks", random_count, failures - start);
  endtask

  // --------------------------------------------------------------------------
  // Ranking errors
  // --------------------------------------------------------------------------

  task automatic check_changed_amplitude(input dm_table_t rows, input dm_composition_t composition);
    string             name = composition_name(composition);
    dm_unrank_result_t matched;
    dm_rank_result_t   ranked;
    dm_sequence_t      changed;
    int                step;
    logic [1:0]        level;

    for (int count = 0; count < trial_count; count++) begin
      matched = unrank(rows, composition, {2'b00, dm_index_t'(next_random())});
      changed = matched.amplitudes;
      step    = random_below(SEQUENCE_LENGTH);
      level   = 2'(changed[step] + 2'(1 + random_below(3)));
      changed[step] = level;
      ranked  = rank(rows, composition, changed);
      `EXPECT(ranked.composition_error && ranked.error && !$isunknown(ranked),
              $sformatf("%s changed sequence %h not flagged", name, changed));
    end
  endtask

  task automatic check_swapped_amplitudes(input dm_table_t rows, input dm_composition_t composition);
    string             name = composition_name(composition);
    dm_unrank_result_t matched;
    dm_rank_result_t   ranked;
    dm_sequence_t      original;
    dm_sequence_t      swapped;
    int                first;
    int                second;

    for (int count = 0; count < trial_count; count++) begin
      matched = unrank(rows, composition, {2'b00, dm_index_t'(next_random())});
      first    = random_below(SEQUENCE_LENGTH);
      second   = random_below(SEQUENCE_LENGTH);
      original = matched.amplitudes;
      swapped  = original;
      swapped[first]  = original[second];
      swapped[second] = original[first];
      ranked   = rank(rows, composition, swapped);
      `EXPECT(!ranked.composition_error && !$isunknown(ranked),
              $sformatf("%s swapped sequence %h flagged", name, swapped));
    end
  endtask

  task automatic check_range(input dm_table_t rows, input dm_composition_t composition);
    string             name  = composition_name(composition);
    longint unsigned   count = root_count(rows, composition);
    longint unsigned   span  = count - 64'(INDEX_LIMIT);
    logic [31:0]       value;
    dm_unrank_result_t matched;
    dm_rank_result_t   ranked;

    for (int trial = 0; trial < trial_count + 3; trial++) begin
      case (trial)
        0:       value = INDEX_LIMIT - 32'd1;
        1:       value = INDEX_LIMIT;
        2:       value = 32'(count - 1);
        default: value = INDEX_LIMIT + 32'(next_random() % span);
      endcase
      matched = unrank(rows, composition, value);
      ranked  = rank(rows, composition, matched.amplitudes);
      `EXPECT(has_composition(matched.amplitudes, composition)
              && ranked.accumulator == value
              && ranked.index == value[INDEX_WIDTH-1:0]
              && !ranked.composition_error
              && ranked.range_error == (value >= INDEX_LIMIT)
              && ranked.error == ranked.range_error,
              $sformatf("%s value %0d ranks to %0d range error %b", name, value,
                        ranked.accumulator, ranked.range_error));
    end
  endtask

  task automatic check_invalid_walks(input dm_table_t rows, input dm_composition_t composition,
                                     input logic [31:0] expected_all_three,
                                     input logic [31:0] expected_wrapped);
    string           name   = composition_name(composition);
    int unsigned     states = number_of_states(composition);
    dm_sequence_t    amplitudes;
    dm_rank_result_t ranked;
    dm_trace_t       trace;

    amplitudes = '1;
    ranked     = rank(rows, composition, amplitudes);
    $display("  all 3 rank       %0d", ranked.accumulator);
    `EXPECT(ranked.accumulator == expected_all_three && ranked.composition_error
            && ranked.error && !$isunknown(ranked),
            $sformatf("%s all 3 ranks to %0d", name, ranked.accumulator));

    // Nine 0s take the address below 0 and on through the unused rows.
    for (int step = 0; step < SEQUENCE_LENGTH; step++) begin
      amplitudes[step] = (step < 9) ? 2'd0 : 2'd1;
    end
    ranked = rank(rows, composition, amplitudes);
    trace  = ranked.trace;
    $display("  wrapped rank     %0d", ranked.accumulator);
    `EXPECT(!trace_within(trace, states) && ranked.accumulator == expected_wrapped
            && ranked.composition_error && ranked.error && !$isunknown(ranked),
            $sformatf("%s nine 0s rank to %0d", name, ranked.accumulator));
  endtask

  // --------------------------------------------------------------------------
  // Gearboxes and frames
  // --------------------------------------------------------------------------

  function automatic dm_payload_frame_t random_payload();
    dm_payload_frame_t words;
    for (int word = 0; word < FRAME_PAYLOAD_WORDS; word++) begin
      words[word] = 32'(next_random());
    end
    return words;
  endfunction

  function automatic dm_amplitude_frame_t random_amplitudes();
    dm_amplitude_frame_t words;
    for (int word = 0; word < FRAME_AMPLITUDE_WORDS; word++) begin
      words[word] = 32'(next_random());
    end
    return words;
  endfunction

  function automatic logic index_bit(dm_index_frame_t indices, int index, int position);
    dm_index_t value = indices[index];
    return value[position];
  endfunction

  function automatic logic payload_bit(dm_payload_frame_t words, int position);
    logic [31:0] word = words[position / 32];
    return word[position % 32];
  endfunction

  function automatic logic [1:0] sequence_amplitude(dm_sequence_frame_t sequences, int index,
                                                    int step);
    logic [39:0] amplitudes = sequences[index];
    return amplitudes[2 * step +: 2];
  endfunction

  function automatic logic [1:0] word_amplitude(dm_amplitude_frame_t words, int position);
    logic [31:0] word = words[position / 16];
    return word[2 * (position % 16) +: 2];
  endfunction

  task automatic check_gearboxes();
    dm_payload_frame_t   payload;
    dm_index_frame_t     indices;
    dm_amplitude_frame_t words;
    dm_sequence_frame_t  sequences;
    bit                  placed;
    int                  position;

    for (int frame = 0; frame < frame_count; frame++) begin
      payload = random_payload();
      indices = payload_to_indices(payload);
      `EXPECT(indices_to_payload(indices) == payload, "payload round trip");
      `EXPECT(indices[1] == {payload[1][27:0], payload[0][31:30]}, "index 1 bits");

      placed = 1'b1;
      for (int index = 0; index < FRAME_SEQUENCES; index++) begin
        for (int bit_index = 0; bit_index < INDEX_WIDTH; bit_index++) begin
          position = INDEX_WIDTH * index + bit_index;
          placed   = placed && (index_bit(indices, index, bit_index) == payload_bit(payload, position));
        end
      end
      `EXPECT(placed, "index bit placement");

      words     = random_amplitudes();
      sequences = amplitudes_to_sequences(words);
      `EXPECT(sequences_to_amplitudes(sequences) == words, "amplitude round trip");
      `EXPECT(sequences[1] == {words[2][15:0], words[1][31:8]}, "sequence 1 bits");

      placed = 1'b1;
      for (int index = 0; index < FRAME_SEQUENCES; index++) begin
        for (int step = 0; step < SEQUENCE_LENGTH; step++) begin
          position = SEQUENCE_LENGTH * index + step;
          placed   = placed && (sequence_amplitude(sequences, index, step)
                                == word_amplitude(words, position));
        end
      end
      `EXPECT(placed, "amplitude placement");
    end
  endtask

  task automatic check_frames(input dm_table_t rows, input dm_composition_t composition);
    string               name = composition_name(composition);
    dm_payload_frame_t   payload;
    dm_amplitude_frame_t words;
    dm_sequence_frame_t  sequences;
    dm_dematch_result_t  dematched;
    dm_index_frame_t     indices;
    dm_index_frame_t     returned;
    bit                  valid;
    logic [31:0]         changed_word;
    int                  word;
    int                  slot;

    for (int frame = 0; frame < frame_count; frame++) begin
      payload   = random_payload();
      words     = match_frame(rows, composition, payload);
      sequences = amplitudes_to_sequences(words);
      valid     = 1'b1;
      for (int index = 0; index < FRAME_SEQUENCES; index++) begin
        valid = valid && has_composition(sequences[index], composition);
      end
      dematched = dematch_frame(rows, composition, words);
      `EXPECT(valid && dematched.payload == payload && dematched.error_count == 5'd0,
              $sformatf("%s frame %0d round trip, %0d errors", name, frame,
                        dematched.error_count));

      // One amplitude moved to another level spoils exactly its own sequence.
      word = random_below(FRAME_AMPLITUDE_WORDS);
      slot = random_below(16);
      changed_word = words[word];
      changed_word[2 * slot +: 2] = changed_word[2 * slot +: 2] + 2'd1;
      words[word]  = changed_word;

      dematched = dematch_frame(rows, composition, words);
      indices   = payload_to_indices(payload);
      returned  = payload_to_indices(dematched.payload);
      for (int index = 0; index < FRAME_SEQUENCES; index++) begin
        if (index != (16 * word + slot) / SEQUENCE_LENGTH) begin
          valid = valid && (returned[index] == indices[index]);
        end
      end
      `EXPECT(valid && dematched.error_count == 5'd1,
              $sformatf("%s frame %0d with a changed amplitude, %0d errors", name, frame,
                        dematched.error_count));
    end
  endtask

  // --------------------------------------------------------------------------
  // One composition
  // --------------------------------------------------------------------------

  // The corruption flips mantissa bit 12 of C1 in the root row, which every
  // walk reads. The row stays ordered and normalized, so only the walks can
  // see it.
  task automatic check_composition(input dm_composition_t composition,
                                   input int unsigned expected_states,
                                   input weights_t expected_weights,
                                   input longint unsigned expected_root_count,
                                   input dm_sequence_t expected_last,
                                   input logic [31:0] expected_all_three,
                                   input logic [31:0] expected_wrapped);
    dm_table_t   rows = build_table(composition);
    dm_address_t root = root_address(composition);
    dm_row_t     row;
    int          bit_index;

    if (bad_table) begin
      bit_index      = 12;
      row            = rows[root];
      row[bit_index] = ~row[bit_index];
      rows[root]     = row;
      $display("bad table: bit %0d of row %0d flipped", bit_index, root);
    end

    check_figures(rows, composition, expected_states, expected_weights, expected_root_count);
    check_structure(rows, composition);
    check_indices(rows, composition, expected_last);
    check_changed_amplitude(rows, composition);
    check_swapped_amplitudes(rows, composition);
    check_range(rows, composition);
    check_invalid_walks(rows, composition, expected_all_three, expected_wrapped);
    check_frames(rows, composition);
  endtask

  // --------------------------------------------------------------------------
  // Main
  // --------------------------------------------------------------------------

  initial begin
    seed         = 64'd1;
    random_count = 100000;
    trial_count  = 10000;
    frame_count  = 1000;
    failures     = 0;
    checks       = 0;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("count=%d", random_count));
    void'($value$plusargs("trials=%d", trial_count));
    void'($value$plusargs("frames=%d", frame_count));
    bad_table    = $test$plusargs("bad_table");
    random_state = seed;
    $display("seed %0d, %0d random indices, %0d error trials and %0d frames per composition",
             seed, random_count, trial_count, frame_count);

    `EXPECT(!composition_valid(make_composition(5, 5, 5, 5)), "(5,5,5,5) accepted");
    `EXPECT(!composition_valid(make_composition(8, 6, 4, 3)), "(8,6,4,3) accepted");
    `EXPECT(truncate_count(64'hFFFF) == {5'd0, 16'hFFFF}, "truncation of 2^16-1");
    `EXPECT(truncate_count(64'h1_0001) == {5'd1, 16'h8000}, "truncation of 2^16+1");
    `EXPECT(hardware_value({5'd16, 16'hFFFF}) == 32'hFFFF_0000, "value of ffff << 16");
    `EXPECT(hardware_value({5'd17, 16'h8000}) == 32'hFFFF_FFFF, "saturation at 2^32");
    check_gearboxes();

    // Composition, states, weights, root count, index 2^30-1, all-3 rank, nine-0 rank
    check_composition(make_composition(8, 6, 4, 2), 945,  make_weights(105, 15, 3, 1),
                      64'd1745682432, 40'h01_8D44_7A09, 32'd2789728842, 32'd39960);
    check_composition(make_composition(7, 6, 5, 2), 1008, make_weights(126, 18, 3, 1),
                      64'd2793078784, 40'h60_3A46_85C1, 32'hFFFF_FFFF,  32'd4092120);

    $display("%0d checks, %0d failed", checks, failures);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end

    // The run ends when this block does. Verilator prints a line of its own
    // after $finish, and the verdict must be the last line.
  end

endmodule

`undef EXPECT
