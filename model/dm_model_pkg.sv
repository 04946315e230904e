// ============================================================================
// dm_model_pkg.sv
// Reference model of the matcher and dematcher
// ============================================================================

package dm_model_pkg;

  // --------------------------------------------------------------------------
  // Sizes
  // --------------------------------------------------------------------------

  localparam int SEQUENCE_LENGTH       = 20;
  localparam int INDEX_WIDTH           = 30;
  localparam int TABLE_DEPTH           = 1024;
  localparam int FRAME_PAYLOAD_WORDS   = 15;
  localparam int FRAME_SEQUENCES       = 16;
  localparam int FRAME_AMPLITUDE_WORDS = 20;
  localparam int FRAME_PAYLOAD_BITS    = 32 * FRAME_PAYLOAD_WORDS;
  localparam int FRAME_AMPLITUDE_BITS  = 32 * FRAME_AMPLITUDE_WORDS;

  localparam logic [31:0]     VALUE_LIMIT = 32'hFFFF_FFFF;
  localparam logic [31:0]     INDEX_LIMIT = 32'h4000_0000;

  // The larger functions carry the no_inline_task pragma. Verilator would
  // otherwise inline and unroll them into megabytes of C++ at every call.

  // --------------------------------------------------------------------------
  // Types
  // --------------------------------------------------------------------------

  // Element a of a composition is n_a, the number of amplitudes of level a.
  typedef logic [3:0][4:0]                         dm_composition_t;
  typedef logic [9:0]                              dm_address_t;
  typedef logic [20:0]                             dm_count_t;
  typedef logic [63:0]                             dm_row_t;
  typedef logic [INDEX_WIDTH-1:0]                  dm_index_t;
  typedef logic [SEQUENCE_LENGTH-1:0][1:0]         dm_sequence_t;
  typedef logic [SEQUENCE_LENGTH-1:0][9:0]         dm_trace_t;

  // The table is packed so that it can be passed to and returned from
  // functions in Icarus Verilog, which has no unpacked subroutine ports.
  typedef logic [TABLE_DEPTH-1:0][63:0]            dm_table_t;

  typedef logic [FRAME_PAYLOAD_WORDS-1:0][31:0]    dm_payload_frame_t;
  typedef logic [FRAME_SEQUENCES-1:0][29:0]        dm_index_frame_t;
  typedef logic [FRAME_SEQUENCES-1:0][39:0]        dm_sequence_frame_t;
  typedef logic [FRAME_AMPLITUDE_WORDS-1:0][31:0]  dm_amplitude_frame_t;

  typedef struct packed {
    dm_sequence_t amplitudes;
    dm_trace_t    trace;
    dm_address_t  last_address;
  } dm_unrank_result_t;

  typedef struct packed {
    dm_index_t    index;
    logic [31:0]  accumulator;
    logic         composition_error;
    logic         range_error;
    logic         error;
    dm_trace_t    trace;
  } dm_rank_result_t;

  typedef struct packed {
    dm_payload_frame_t payload;
    logic [4:0]        error_count;
  } dm_dematch_result_t;

  // --------------------------------------------------------------------------
  // Composition
  // --------------------------------------------------------------------------

  function automatic dm_composition_t make_composition(int n0, int n1, int n2, int n3);
    dm_composition_t composition;
    composition[0] = 5'(n0);
    composition[1] = 5'(n1);
    composition[2] = 5'(n2);
    composition[3] = 5'(n3);
    return composition;
  endfunction

  function automatic int unsigned level_count(dm_composition_t composition, int level);
    return int'(composition[level]);
  endfunction

  function automatic int unsigned number_of_states(dm_composition_t composition);
    int unsigned states = 1;
    for (int level = 0; level < 4; level++) begin
      states = states * (level_count(composition, level) + 1);
    end
    return states;
  endfunction

  function automatic bit composition_valid(dm_composition_t composition);
    int unsigned total = 0;
    for (int level = 0; level < 4; level++) begin
      total = total + level_count(composition, level);
    end
    return (total == SEQUENCE_LENGTH) && (number_of_states(composition) <= TABLE_DEPTH);
  endfunction

  function automatic int unsigned weight(dm_composition_t composition, int level);
    int unsigned result = 1;
    for (int lower = level + 1; lower < 4; lower++) begin
      result = result * (level_count(composition, lower) + 1);
    end
    return result;
  endfunction

  function automatic dm_address_t state_address(dm_composition_t composition,
                                                int r0, int r1, int r2, int r3);
    int unsigned address;
    address = (((r0 * (level_count(composition, 1) + 1)) + r1)
               * (level_count(composition, 2) + 1) + r2)
              * (level_count(composition, 3) + 1) + r3;
    return dm_address_t'(address);
  endfunction

  function automatic dm_address_t root_address(dm_composition_t composition);
    return state_address(composition,
                         level_count(composition, 0), level_count(composition, 1),
                         level_count(composition, 2), level_count(composition, 3));
  endfunction

  function automatic dm_address_t child_address(dm_composition_t composition,
                                                dm_address_t address, int level);
    return address - dm_address_t'(weight(composition, level));
  endfunction

  // --------------------------------------------------------------------------
  // Truncated counts
  // --------------------------------------------------------------------------

  // Counts of a valid composition stay below 4^20, so the shift never
  // exceeds 24 and fits its 5 bits.
  function automatic dm_count_t truncate_count(longint unsigned value);
    int unsigned length = 0;
    int unsigned shift  = 0;
    while (length < 64 && (value >> length) != 0) begin
      length++;
    end
    if (length > 16) begin
      shift = length - 16;
    end
    return {5'(shift), 16'(value >> shift)};
  endfunction

  function automatic longint unsigned count_value(dm_count_t count);
    return 64'(count[15:0]) << count[20:16];
  endfunction

  function automatic logic [31:0] hardware_value(dm_count_t count);
    longint unsigned value = count_value(count);
    if (value > 64'(VALUE_LIMIT)) begin
      return VALUE_LIMIT;
    end
    return value[31:0];
  endfunction

  function automatic dm_row_t make_row(dm_count_t c1, dm_count_t c2, dm_count_t c3);
    return {1'b0, c3, c2, c1};
  endfunction

  function automatic dm_count_t row_field(dm_row_t row, int level);
    return row[21 * (level - 1) +: 21];
  endfunction

  function automatic logic [31:0] threshold(dm_row_t row, int level);
    if (level == 0) begin
      return '0;
    end
    return hardware_value(row_field(row, level));
  endfunction

  // --------------------------------------------------------------------------
  // Table build
  // --------------------------------------------------------------------------

  function automatic dm_table_t build_table(dm_composition_t composition);
    /* verilator no_inline_task */
    dm_table_t       rows;
    longint unsigned counts [TABLE_DEPTH];
    longint unsigned children [4];
    int              remaining [4];
    int              r3;
    dm_address_t     address;
    dm_count_t       c1;
    dm_count_t       c2;
    dm_count_t       c3;

    for (int row = 0; row < TABLE_DEPTH; row++) begin
      rows[row]   = '0;
      counts[row] = 0;
    end

    // States by increasing r0+r1+r2+r3, so that every child is done first
    for (int depth = 0; depth <= SEQUENCE_LENGTH; depth++) begin
      for (int r0 = 0; r0 <= level_count(composition, 0); r0++) begin
        for (int r1 = 0; r1 <= level_count(composition, 1); r1++) begin
          for (int r2 = 0; r2 <= level_count(composition, 2); r2++) begin
            r3 = depth - r0 - r1 - r2;
            if (r3 >= 0 && r3 <= level_count(composition, 3)) begin
              address      = state_address(composition, r0, r1, r2, r3);
              remaining[0] = r0;
              remaining[1] = r1;
              remaining[2] = r2;
              remaining[3] = r3;

              if (depth == 0) begin
                counts[address] = 1;
              end else begin
                for (int level = 0; level < 4; level++) begin
                  children[level] = 0;
                  if (remaining[level] > 0) begin
                    children[level] = counts[child_address(composition, address, level)];
                  end
                end

                c1 = truncate_count(children[0]);
                c2 = truncate_count(count_value(c1) + children[1]);
                c3 = truncate_count(count_value(c2) + children[2]);
                rows[address]   = make_row(c1, c2, c3);
                counts[address] = count_value(truncate_count(count_value(c3) + children[3]));
              end
            end
          end
        end
      end
    end

    return rows;
  endfunction

  // A state's count is C3 plus the count of its level-3 child, so it follows
  // from the rows along r3 down to the state with r3 = 0.
  function automatic longint unsigned sequence_count(dm_table_t rows,
                                                     dm_composition_t composition,
                                                     dm_address_t address);
    /* verilator no_inline_task */
    int unsigned     span  = level_count(composition, 3) + 1;
    int unsigned     r3    = int'(address) % span;
    int unsigned     base  = int'(address) - r3;
    longint unsigned count = 1;

    if (base != 0) begin
      count = count_value(row_field(rows[base], 3));
    end
    for (int unsigned step = 1; step <= r3; step++) begin
      count = count_value(truncate_count(count_value(row_field(rows[base + step], 3)) + count));
    end
    return count;
  endfunction

  function automatic longint unsigned root_count(dm_table_t rows, dm_composition_t composition);
    return sequence_count(rows, composition, root_address(composition));
  endfunction

  // --------------------------------------------------------------------------
  // Unranking
  // --------------------------------------------------------------------------

  // An index is zero-extended into value. Values from 2^30 up to the root
  // count are accepted as well, to reach the sequences ranked 2^30 or more.
  function automatic dm_unrank_result_t unrank(dm_table_t rows, dm_composition_t composition,
                                               logic [31:0] value);
    /* verilator no_inline_task */
    dm_unrank_result_t result;
    dm_sequence_t      amplitudes;
    dm_trace_t         trace;
    dm_address_t       address   = root_address(composition);
    logic [31:0]       remainder = value;
    logic [3:0][31:0]  thresholds;
    int                level;

    for (int step = 0; step < SEQUENCE_LENGTH; step++) begin
      trace[step] = address;
      for (level = 0; level < 4; level++) begin
        thresholds[level] = threshold(rows[address], level);
      end

      if (remainder >= thresholds[3]) begin
        level = 3;
      end else if (remainder >= thresholds[2]) begin
        level = 2;
      end else if (remainder >= thresholds[1]) begin
        level = 1;
      end else begin
        level = 0;
      end

      remainder        = remainder - thresholds[level];
      address          = child_address(composition, address, level);
      amplitudes[step] = 2'(level);
    end

    result.amplitudes   = amplitudes;
    result.trace        = trace;
    result.last_address = address;
    return result;
  endfunction

  // --------------------------------------------------------------------------
  // Ranking
  // --------------------------------------------------------------------------

  // After a composition error the walk goes on through whatever rows it
  // reaches, zero rows beyond the last state included.
  function automatic dm_rank_result_t rank(dm_table_t rows, dm_composition_t composition,
                                           dm_sequence_t amplitudes);
    /* verilator no_inline_task */
    dm_rank_result_t result;
    dm_trace_t       trace;
    dm_address_t     address           = root_address(composition);
    logic [32:0]     sum;
    logic [31:0]     accumulator       = '0;
    logic            composition_error = 1'b0;
    int              remaining [4];
    int              level;

    for (level = 0; level < 4; level++) begin
      remaining[level] = level_count(composition, level);
    end

    for (int step = 0; step < SEQUENCE_LENGTH; step++) begin
      level       = int'(amplitudes[step]);
      trace[step] = address;

      if (remaining[level] == 0) begin
        composition_error = 1'b1;
      end else begin
        remaining[level] = remaining[level] - 1;
      end

      if (level > 0) begin
        sum         = {1'b0, accumulator} + {1'b0, threshold(rows[address], level)};
        accumulator = sum[32] ? VALUE_LIMIT : sum[31:0];
      end

      address = child_address(composition, address, level);
    end

    result.index             = accumulator[INDEX_WIDTH-1:0];
    result.accumulator       = accumulator;
    result.composition_error = composition_error;
    result.range_error       = (accumulator >= INDEX_LIMIT);
    result.error             = result.composition_error | result.range_error;
    result.trace             = trace;
    return result;
  endfunction

  // --------------------------------------------------------------------------
  // Gearboxes
  // --------------------------------------------------------------------------

  // Payload is one stream, least significant bit of each word first.
  function automatic dm_index_frame_t payload_to_indices(dm_payload_frame_t words);
    /* verilator no_inline_task */
    dm_index_frame_t               indices;
    logic [FRAME_PAYLOAD_BITS-1:0] stream;
    for (int word = 0; word < FRAME_PAYLOAD_WORDS; word++) begin
      stream[32 * word +: 32] = words[word];
    end
    for (int index = 0; index < FRAME_SEQUENCES; index++) begin
      indices[index] = stream[INDEX_WIDTH * index +: INDEX_WIDTH];
    end
    return indices;
  endfunction

  function automatic dm_payload_frame_t indices_to_payload(dm_index_frame_t indices);
    /* verilator no_inline_task */
    dm_payload_frame_t             words;
    logic [FRAME_PAYLOAD_BITS-1:0] stream;
    for (int index = 0; index < FRAME_SEQUENCES; index++) begin
      stream[INDEX_WIDTH * index +: INDEX_WIDTH] = indices[index];
    end
    for (int word = 0; word < FRAME_PAYLOAD_WORDS; word++) begin
      words[word] = stream[32 * word +: 32];
    end
    return words;
  endfunction

  function automatic dm_amplitude_frame_t sequences_to_amplitudes(dm_sequence_frame_t sequences);
    /* verilator no_inline_task */
    dm_amplitude_frame_t             words;
    logic [FRAME_AMPLITUDE_BITS-1:0] stream;
    for (int index = 0; index < FRAME_SEQUENCES; index++) begin
      stream[40 * index +: 40] = sequences[index];
    end
    for (int word = 0; word < FRAME_AMPLITUDE_WORDS; word++) begin
      words[word] = stream[32 * word +: 32];
    end
    return words;
  endfunction

  function automatic dm_sequence_frame_t amplitudes_to_sequences(dm_amplitude_frame_t words);
    /* verilator no_inline_task */
    dm_sequence_frame_t              sequences;
    logic [FRAME_AMPLITUDE_BITS-1:0] stream;
    for (int word = 0; word < FRAME_AMPLITUDE_WORDS; word++) begin
      stream[32 * word +: 32] = words[word];
    end
    for (int index = 0; index < FRAME_SEQUENCES; index++) begin
      sequences[index] = stream[40 * index +: 40];
    end
    return sequences;
  endfunction

  // --------------------------------------------------------------------------
  // Frames
  // --------------------------------------------------------------------------

  function automatic dm_amplitude_frame_t match_frame(dm_table_t rows, dm_composition_t composition,
                                                      dm_payload_frame_t payload);
    /* verilator no_inline_task */
    dm_index_frame_t    indices = payload_to_indices(payload);
    dm_sequence_frame_t sequences;
    dm_unrank_result_t  result;
    for (int index = 0; index < FRAME_SEQUENCES; index++) begin
      result           = unrank(rows, composition, {2'b00, indices[index]});
      sequences[index] = result.amplitudes;
    end
    return sequences_to_amplitudes(sequences);
  endfunction

  function automatic dm_dematch_result_t dematch_frame(dm_table_t rows, dm_composition_t composition,
                                                       dm_amplitude_frame_t words);
    /* verilator no_inline_task */
    dm_dematch_result_t frame;
    dm_sequence_frame_t sequences = amplitudes_to_sequences(words);
    dm_index_frame_t    indices;
    dm_rank_result_t    result;
    logic [4:0]         error_count = '0;
    for (int index = 0; index < FRAME_SEQUENCES; index++) begin
      result         = rank(rows, composition, sequences[index]);
      indices[index] = result.index;
      error_count    = error_count + 5'(result.error);
    end
    frame.payload     = indices_to_payload(indices);
    frame.error_count = error_count;
    return frame;
  endfunction

endpackage
