// ----------------------------------------------------------------------
// scc_encoder.sv
// Tile classification, record coding and beat packing
// ----------------------------------------------------------------------

module scc_encoder
  import scc_pkg::*;
(
  input  logic                            clk,          // gated clock
  input  logic                            reset,
  input  logic [27:0]                     data_base,

  input  logic                            evict_valid,
  input  logic [5:0]                      evict_slot,
  input  logic [23:0]                     evict_tile,
  input  logic [2:0]                      evict_max_count,
  input  logic                            evict_uniform,
  input  logic [7:0]                      evict_value,
  output logic                            evict_ready,
  output logic                            evict_read_done,
  output logic                            evict_done,

  output logic [ENCODE_LANES-1:0]         read_valid,
  output logic [ENCODE_LANES-1:0][1:0]    read_bank,
  output logic [ENCODE_LANES-1:0][7:0]    read_address,
  input  logic [ENCODE_LANES-1:0]         read_grant,
  input  logic [ENCODE_LANES-1:0][255:0]  read_data,

  output logic                            beat_valid,
  output logic [27:0]                     beat_address,
  output logic [511:0]                    beat_data,
  output logic [63:0]                     beat_byte_enable,
  input  logic                            beat_ready,
  output logic                            beat_soon,    // beat_valid may be high in the next cycle

  output logic                            class_update_valid,
  output logic [23:0]                     class_update_tile,
  output class_entry_t                    class_update_entry,
  input  logic                            class_update_ready,

  output logic                            busy
);

  // ----------------------------------------------------------------------
  // Sizes
  // ----------------------------------------------------------------------

  // A packet is the unit that moves through the coder: four quads of class
  // one or two, or two quads of the uncompressed class, so that its records
  // never exceed one beat. Four packet buffers hold the packets being read,
  // compared, placed and packed. Three tile contexts cover the tile being
  // read, the command held behind it, and the tile still being packed or
  // waiting for the class cache.
  localparam int BUFFERS  = 4;
  localparam int CONTEXTS = 3;
  localparam int STEPS    = (4 + ENCODE_LANES - 1) / ENCODE_LANES;

  // ----------------------------------------------------------------------
  // Helpers
  // ----------------------------------------------------------------------

  // Next entry of the context ring
  function automatic logic [1:0] next_context_of(input logic [1:0] index);
    next_context_of = (index == 2'd2) ? 2'd0 : index + 2'd1;
  endfunction

  // Quad of a packet position
  function automatic logic [3:0] quad_of(input logic wide, input logic [2:0] packet, input logic [1:0] position);
    quad_of = wide ? {packet, position[0]} : {packet[1:0], position};
  endfunction

  // Sum and sum plus one of two 25-bit values through a prefix carry
  // network, since a ripple carry of this width does not fit one cycle
  function automatic logic [49:0] sums_of(input logic [24:0] left, input logic [24:0] right);
    logic [24:0] carry_generate;
    logic [24:0] carry_propagate;
    logic [24:0] half_sum;
    half_sum        = left ^ right;
    carry_generate  = left & right;
    carry_propagate = half_sum;
    for (int span = 1; span < 25; span = span * 2) begin
      for (int i = 24; i >= span; i--) begin
        carry_generate[i]  = carry_generate[i] | (carry_propagate[i] & carry_generate[i - span]);
        carry_propagate[i] = carry_propagate[i] & carry_propagate[i - span];
      end
    end
    sums_of = {half_sum ^ {carry_generate[23:0] | carry_propagate[23:0], 1'b1}, half_sum ^ {carry_generate[23:0], 1'b0}};
  endfunction

  // Record of one bank word in the layout of its class
  function automatic logic [255:0] record_of(input logic [1:0] tile_class, input logic [255:0] word);
    record_of = '0;
    for (int p = 0; p < 4; p++) begin
      case (tile_class)
        CLASS_ONE: begin
          record_of[8*p +: 8] = word[32*p +: 8];
        end
        CLASS_TWO: begin
          record_of[32*p +: 16] = word[32*p +: 16];
          for (int s = 0; s < 16; s++) begin
            record_of[32*p + 16 + s] = word[128 + 32*p + 2*s];
          end
        end
        default: begin
          record_of[64*p +: 32]      = word[32*p +: 32];
          record_of[64*p + 32 +: 32] = word[128 + 32*p +: 32];
        end
      endcase
    end
  endfunction

  // ----------------------------------------------------------------------
  // Command and tile contexts
  // ----------------------------------------------------------------------

  logic [CONTEXTS-1:0]        context_valid;
  logic [CONTEXTS-1:0]        context_sent;
  logic [CONTEXTS-1:0][23:0]  context_tile;
  logic [CONTEXTS-1:0][1:0]   context_class;
  logic [CONTEXTS-1:0][7:0]   context_value;
  logic [CONTEXTS-1:0][3:0]   context_beats;
  logic [CONTEXTS-1:0]        context_coded;
  logic [1:0]                 context_head;
  logic [1:0]                 context_tail;

  logic                       reader_active;
  logic                       accept;
  logic [1:0]                 command_class;
  logic                       finish;
  logic                       update_taken;
  logic                       finished_last;
  logic                       read_done_clear;

  // Class from the slot summary
  always_comb begin
    if (evict_uniform) begin
      command_class = CLASS_CLEAR;
    end else if (evict_max_count <= 3'd1) begin
      command_class = CLASS_ONE;
    end else if (evict_max_count == 3'd2) begin
      command_class = CLASS_TWO;
    end else begin
      command_class = CLASS_UNCOMPRESSED;
    end
  end

  // One command waits while a tile is read, so that the reader moves from
  // the last packet of a tile to the first of the next without a gap. A
  // command that arrives while the reader is busy always goes to the held
  // register.
  logic       stored_held_valid;
  logic       held_valid;
  logic [5:0] held_slot;
  logic [1:0] held_class;
  logic [1:0] held_context;
  logic       idle_take;
  logic       idle_load;
  logic [5:0] next_slot;
  logic [1:0] next_class;
  logic [1:0] next_context;

  assign evict_ready  = ~held_valid & ~context_valid[context_tail];
  assign accept       = evict_valid & evict_ready;
  assign next_slot    = held_valid ? held_slot : evict_slot;
  assign next_class   = held_valid ? held_class : command_class;
  assign next_context = held_valid ? held_context : context_tail;

  // A clear tile is taken only by an idle reader, so that its read-done
  // pulse never meets the pulse of the tile before it
  assign idle_take = ~reader_active & (held_valid | accept);
  assign idle_load = idle_take & (next_class != CLASS_CLEAR);

  always_ff @(posedge clk) begin
    if (reset) begin
      stored_held_valid <= 1'b0;
      held_slot         <= '0;
      held_class        <= '0;
      held_context      <= '0;
    end else if (accept & reader_active) begin
      stored_held_valid <= 1'b1;
      held_slot         <= evict_slot;
      held_class        <= command_class;
      held_context      <= context_tail;
    end else begin
      stored_held_valid <= held_valid & reader_active;
    end
  end

  // ----------------------------------------------------------------------
  // Reader
  // ----------------------------------------------------------------------

  logic        stored_active;
  logic [5:0]  stored_slot;
  logic [1:0]  stored_class;
  logic [1:0]  stored_context;
  logic [2:0]  stored_packet;
  logic [3:0]  stored_pending;
  logic        stored_started;
  logic [1:0]  stored_buffer;
  logic        stored_wide;
  logic        stored_last;
  logic [3:0]  stored_remaining;
  logic [3:0]  granted_last;
  logic        advance_last;
  logic        switch_last;

  logic        reader_wide;
  logic        reader_last;
  logic [5:0]  reader_slot;
  logic [1:0]  reader_class;
  logic [1:0]  reader_context;
  logic [2:0]  reader_packet;
  logic [3:0]  reader_pending;
  logic        reader_started;
  logic [1:0]  reader_buffer;
  logic        reader_issue;
  logic        reader_claim;
  logic [3:0]  granted;

  logic [ENCODE_LANES-1:0]       lane_found;
  logic [ENCODE_LANES-1:0][1:0]  lane_position;
  logic [ENCODE_LANES-1:0][3:0]  lane_quad;

  logic [BUFFERS-1:0]            buffer_busy;
  logic                          pack_release;
  logic [1:0]                    pack_buffer;

  // The grants arrive late in the cycle, so they are only registered. The
  // reader state of a cycle is its stored state with the grants of the
  // cycle before applied, which gives the same sequence as an update at
  // the grant itself.
  assign stored_wide      = stored_class == CLASS_UNCOMPRESSED;
  assign stored_last      = stored_wide ? (stored_packet == 3'd7) : (stored_packet == 3'd3);
  assign stored_remaining = stored_pending & ~granted_last;
  assign advance_last     = stored_active & (stored_remaining == 4'd0);
  assign finished_last    = advance_last & stored_last;
  assign switch_last      = finished_last & stored_held_valid & (held_class != CLASS_CLEAR);
  assign held_valid       = stored_held_valid & ~switch_last;

  always_comb begin
    reader_active  = stored_active;
    reader_slot    = stored_slot;
    reader_class   = stored_class;
    reader_context = stored_context;
    reader_packet  = stored_packet;
    reader_pending = stored_remaining;
    reader_started = stored_started;
    reader_buffer  = stored_buffer;
    if (advance_last) begin
      reader_started = 1'b0;
      reader_buffer  = stored_buffer + 2'd1;
      if (switch_last) begin
        reader_slot    = held_slot;
        reader_class   = held_class;
        reader_context = held_context;
        reader_packet  = '0;
        reader_pending = (held_class == CLASS_UNCOMPRESSED) ? 4'b0011 : 4'b1111;
      end else begin
        reader_active  = ~stored_last;
        reader_packet  = stored_packet + 3'd1;
        reader_pending = stored_wide ? 4'b0011 : 4'b1111;
      end
    end
  end

  assign reader_wide = reader_class == CLASS_UNCOMPRESSED;
  assign reader_last = reader_wide ? (reader_packet == 3'd7) : (reader_packet == 3'd3);

  // A packet may start only into a buffer that is free by the time its data
  // returns. The packer frees a buffer in the cycle it writes the packet to
  // the accumulator, so the reader can reuse it at once and keep one packet
  // per cycle. The buffer is claimed in the first cycle the packet is
  // offered, whether or not a bank grants it.
  assign reader_issue = reader_started | ~buffer_busy[reader_buffer] | (pack_release & (pack_buffer == reader_buffer));
  assign reader_claim = reader_active & ~reader_started & reader_issue;

  // Lane l serves positions l, l + ENCODE_LANES, and so on
  always_comb begin
    for (int lane = 0; lane < ENCODE_LANES; lane++) begin
      lane_found[lane]    = 1'b0;
      lane_position[lane] = '0;
      for (int step = STEPS - 1; step >= 0; step--) begin
        if (lane + ENCODE_LANES * step < 4) begin
          if (reader_pending[lane + ENCODE_LANES * step]) begin
            lane_found[lane]    = 1'b1;
            lane_position[lane] = 2'(lane + ENCODE_LANES * step);
          end
        end
      end
      lane_quad[lane]    = quad_of(reader_wide, reader_packet, lane_position[lane]);
      read_valid[lane]   = reader_active & reader_issue & lane_found[lane];
      read_bank[lane]    = bank_of(lane_quad[lane]);
      read_address[lane] = address_of(reader_slot, lane_quad[lane]);
    end
  end

  // Positions granted in this cycle; a grant comes only with a request
  always_comb begin
    granted = '0;
    for (int lane = 0; lane < ENCODE_LANES; lane++) begin
      for (int position = lane; position < 4; position += ENCODE_LANES) begin
        granted[position] = read_grant[lane] & (lane_position[lane] == 2'(position));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      stored_active  <= 1'b0;
      stored_slot    <= '0;
      stored_class   <= '0;
      stored_context <= '0;
      stored_packet  <= '0;
      stored_pending <= '0;
      stored_started <= 1'b0;
      stored_buffer  <= '0;
      granted_last   <= '0;
    end else begin
      granted_last <= granted;
      if (idle_load) begin
        stored_active  <= 1'b1;
        stored_slot    <= next_slot;
        stored_class   <= next_class;
        stored_context <= next_context;
        stored_packet  <= '0;
        stored_pending <= (next_class == CLASS_UNCOMPRESSED) ? 4'b0011 : 4'b1111;
        stored_started <= 1'b0;
      end else begin
        stored_active  <= reader_active;
        stored_slot    <= reader_slot;
        stored_class   <= reader_class;
        stored_context <= reader_context;
        stored_packet  <= reader_packet;
        stored_pending <= reader_pending;
        stored_started <= reader_started | reader_claim;
      end
      stored_buffer <= reader_buffer;
    end
  end

  // ----------------------------------------------------------------------
  // Packet buffers
  // ----------------------------------------------------------------------

  logic [BUFFERS-1:0][511:0]  buffer_data;
  logic [BUFFERS-1:0][3:0]    buffer_arrived;
  logic [BUFFERS-1:0][1:0]    buffer_class;
  logic [BUFFERS-1:0][1:0]    buffer_context;
  logic [BUFFERS-1:0][2:0]    buffer_packet;
  logic [BUFFERS-1:0]         buffer_first;
  logic [BUFFERS-1:0]         buffer_last;
  logic [BUFFERS-1:0]         buffer_complete;
  logic                       buffer_start;

  logic [3:0]                 land_mask;
  logic [1:0]                 land_buffer;
  logic [1:0]                 land_class;
  logic [3:0][255:0]          land_record;
  logic [15:0][31:0]          land_word;
  logic [15:0]                land_write;

  logic                       code_fire;
  logic [1:0]                 code_buffer;

  assign buffer_start = reader_claim;

  // Positions read in this cycle
  always_ff @(posedge clk) begin
    if (reset) begin
      land_mask   <= '0;
      land_buffer <= '0;
      land_class  <= '0;
    end else begin
      land_mask   <= granted;
      land_buffer <= reader_buffer;
      land_class  <= reader_class;
    end
  end

  // Records of the returning quads, placed at their packet words
  always_comb begin
    for (int position = 0; position < 4; position++) begin
      land_record[position] = record_of(land_class, read_data[position % ENCODE_LANES]);
    end
    for (int w = 0; w < 16; w++) begin
      case (land_class)
        CLASS_ONE: begin
          land_word[w]  = land_record[w % 4][31:0];
          land_write[w] = (w < 4) & land_mask[w % 4];
        end
        CLASS_TWO: begin
          land_word[w]  = land_record[w / 4][32*(w % 4) +: 32];
          land_write[w] = land_mask[w / 4];
        end
        default: begin
          land_word[w]  = land_record[w / 8][32*(w % 8) +: 32];
          land_write[w] = land_mask[w / 8];
        end
      endcase
    end
  end

  always_comb begin
    for (int b = 0; b < BUFFERS; b++) begin
      buffer_complete[b] = buffer_arrived[b] == ((buffer_class[b] == CLASS_UNCOMPRESSED) ? 4'b0011 : 4'b1111);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      buffer_data    <= '0;
      buffer_busy    <= '0;
      buffer_arrived <= '0;
      buffer_class   <= '0;
      buffer_context <= '0;
      buffer_packet  <= '0;
      buffer_first   <= '0;
      buffer_last    <= '0;
    end else begin
      for (int b = 0; b < BUFFERS; b++) begin

        // Release by the packer
        if (pack_release & (pack_buffer == 2'(b))) begin
          buffer_busy[b] <= 1'b0;
        end

        // Claim by the reader
        if (buffer_start & (reader_buffer == 2'(b))) begin
          buffer_busy[b]    <= 1'b1;
          buffer_arrived[b] <= '0;
          buffer_class[b]   <= reader_class;
          buffer_context[b] <= reader_context;
          buffer_packet[b]  <= reader_packet;
          buffer_first[b]   <= reader_packet == 3'd0;
          buffer_last[b]    <= reader_last;
        end

        // Returning data
        if ((land_buffer == 2'(b)) & (land_mask != 4'd0)) begin
          buffer_arrived[b] <= buffer_arrived[b] | land_mask;
          for (int w = 0; w < 16; w++) begin
            if (land_write[w]) begin
              buffer_data[b][32*w +: 32] <= land_word[w];
            end
          end
        end
      end
    end
  end

  // ----------------------------------------------------------------------
  // Coder: repeat flags
  // ----------------------------------------------------------------------

  logic [3:0]        code_select;
  logic [3:0]        code_select_before;
  logic [1:0]        code_class;
  logic              code_last;
  logic              code_ready;
  logic [15:0][31:0] code_current;
  logic [15:0][31:0] code_before;
  logic [3:0]        code_repeat_one;
  logic [3:0]        code_repeat_two;
  logic [1:0]        code_repeat_wide;

  logic              place_valid;
  logic              place_fire;
  logic [1:0]        place_buffer;
  logic [1:0]        place_class;
  logic [3:0]        place_equal_one;
  logic [3:0]        place_equal_two;
  logic [1:0]        place_equal_wide;
  logic              place_first;
  logic [3:0]        place_fresh;
  logic [3:0]        place_repeat;
  logic [2:0]        place_packet;
  logic              place_last;
  logic [1:0]        place_context;

  assign code_class    = buffer_class[code_buffer];
  assign code_last     = buffer_last[code_buffer];
  assign code_ready    = buffer_busy[code_buffer] & buffer_complete[code_buffer];
  assign code_fire     = code_ready & (~place_valid | place_fire);

  // Each record is compared with the record of the quad before it, which
  // for the first record of a packet is the last record of the packet
  // before. That packet's buffer is not reused until this one is coded.
  // The three layouts are compared side by side, and the placer picks the
  // tile's class from the reduced results.
  always_comb begin
    code_current = '0;
    code_before  = '0;
    for (int b = 0; b < BUFFERS; b++) begin
      code_current = code_current | ({512{code_select[b]}} & buffer_data[b]);
      code_before  = code_before | ({512{code_select_before[b]}} & buffer_data[b]);
    end
    for (int i = 0; i < 4; i++) begin
      code_repeat_one[i] = code_current[i] == ((i == 0) ? code_before[3] : code_current[(i + 3) % 4]);
      code_repeat_two[i] = code_current[4*i +: 4] == ((i == 0) ? code_before[12 +: 4] : code_current[4*((i + 3) % 4) +: 4]);
    end
    code_repeat_wide[0] = code_current[0 +: 8] == code_before[8 +: 8];
    code_repeat_wide[1] = code_current[8 +: 8] == code_current[0 +: 8];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      code_buffer        <= '0;
      code_select        <= 4'b0001;
      code_select_before <= 4'b1000;
      place_valid        <= 1'b0;
      place_buffer       <= '0;
      place_class        <= '0;
      place_equal_one    <= '0;
      place_equal_two    <= '0;
      place_equal_wide   <= '0;
      place_first        <= 1'b0;
      place_packet       <= '0;
      place_last         <= 1'b0;
      place_context      <= '0;
    end else if (code_fire) begin
      code_buffer        <= code_buffer + 2'd1;
      code_select        <= {code_select[2:0], code_select[3]};
      code_select_before <= code_select;
      place_valid        <= 1'b1;
      place_buffer       <= code_buffer;
      place_class        <= code_class;
      place_equal_one    <= code_repeat_one;
      place_equal_two    <= code_repeat_two;
      place_equal_wide   <= code_repeat_wide;
      place_first        <= buffer_first[code_buffer];
      place_packet       <= buffer_packet[code_buffer];
      place_last         <= code_last;
      place_context      <= buffer_context[code_buffer];
    end else if (place_fire) begin
      place_valid        <= 1'b0;
    end
  end

  // ----------------------------------------------------------------------
  // Placer: record offsets
  // ----------------------------------------------------------------------

  // The stream position is a ring beat, a word within it and the beat's
  // index within the tile. Records are aligned to their own size, so a
  // packet's records end within the current beat or the one after it.
  logic              place_beat;
  logic [3:0]        place_word;
  logic [2:0]        place_index;
  logic [15:0]       place_flags;
  logic [15:0]       place_tile_flags;
  logic              place_coded;
  logic [4:0]        place_size;
  logic [2:0]        place_count;
  logic [3:0][1:0]   place_rank;
  logic [4:0][4:0]   place_offset;
  logic [3:0][31:0]  place_cover;
  logic [4:0]        place_end;
  logic [4:0]        place_count_is;
  logic [1:0]        place_open;
  logic [1:0]        place_inc;
  logic [31:0][3:0]  place_stride;
  logic [31:0][3:0]  place_short;

  logic              pack_valid;
  logic [31:0][3:0]  pack_stride;
  logic [31:0][3:0]  pack_short;
  logic [1:0]        pack_flag_write;
  logic [15:0]       pack_flags;
  logic [1:0]        pack_need;
  logic [1:0]        pack_done;
  logic [1:0][4:0]   pack_used;
  logic [1:0]        pack_final;
  logic              pack_coded;
  logic              pack_last;
  logic [3:0]        pack_beats;
  logic              pack_beat;
  logic [2:0]        pack_index;
  logic [1:0]        pack_context;

  assign place_fire = place_valid & (~pack_valid | pack_release);

  // Repeat flags of the packet, and of the tile so far with bit q for
  // quad q; the first quad of a tile never repeats
  always_comb begin
    case (place_class)
      CLASS_ONE: place_repeat = place_equal_one;
      CLASS_TWO: place_repeat = place_equal_two;
      default:   place_repeat = {2'b00, place_equal_wide};
    endcase
    place_repeat[0]  = place_repeat[0] & ~place_first;
    place_fresh      = ((place_class == CLASS_UNCOMPRESSED) ? 4'b0011 : 4'b1111) & ~place_repeat;
    place_tile_flags = place_flags;
    for (int i = 0; i < 4; i++) begin
      if (place_repeat[i]) begin
        place_tile_flags[quad_of(place_class == CLASS_UNCOMPRESSED, place_packet, 2'(i))] = 1'b1;
      end
    end
    place_coded = (place_flags != 16'd0) | (place_repeat != 4'd0);
  end

  always_comb begin
    case (place_class)
      CLASS_ONE: place_size = 5'd1;
      CLASS_TWO: place_size = 5'd4;
      default:   place_size = 5'd8;
    endcase
    place_count = 3'd0;
    for (int i = 0; i < 4; i++) begin
      place_rank[i] = place_count[1:0];
      place_count   = place_count + {2'd0, place_fresh[i]};
    end

    // Word offset of the fresh record of each rank, from the current beat,
    // and its span; the offset for the count of fresh records is the end
    for (int k = 0; k < 5; k++) begin
      place_offset[k] = {1'b0, place_word} + 5'(k * place_size);
    end
    for (int k = 0; k < 4; k++) begin
      for (int r = 0; r < 32; r++) begin
        case (place_class)
          CLASS_ONE: place_cover[k][r] = 5'(r) == place_offset[k];
          CLASS_TWO: place_cover[k][r] = 3'(r / 4) == place_offset[k][4:2];
          default:   place_cover[k][r] = 2'(r / 8) == place_offset[k][4:3];
        endcase
      end
    end
    place_count_is = '0;
    place_count_is[place_count] = 1'b1;
    place_end = '0;
    for (int k = 0; k < 5; k++) begin
      place_end = place_end | ({5{place_count_is[k]}} & place_offset[k]);
    end
    place_open[0] = (place_word == 4'd0) & ((place_count != 3'd0) | (place_last & place_coded & ~place_end[4]));
    place_open[1] = place_end[4] & ((place_end[3:0] != 4'd0) | (place_last & place_coded));
    place_inc     = 2'd1 + {1'b0, place_coded & place_end[4]};

    // Packet words selected by each ring word; ring word a is relative
    // word a ^ 16 when the current beat is ring beat 1
    for (int a = 0; a < 32; a++) begin
      place_stride[a] = '0;
      place_short[a]  = '0;
      for (int i = 0; i < 4; i++) begin
        if (place_fresh[i] & place_cover[place_rank[i]][a ^ (place_beat ? 16 : 0)]) begin
          case (place_class)
            CLASS_ONE: place_short[a][i] = 1'b1;
            CLASS_TWO: place_stride[a][i] = 1'b1;
            default:   place_stride[a][(2 * i + (a / 4) % 2) % 4] = 1'b1;
          endcase
        end
      end
    end
  end

  // Beats opened and completed. A coded tile's flags go to word 15 of the
  // beat where its records end, or of a beat of their own when the records
  // end on a beat boundary.
  always_ff @(posedge clk) begin
    if (reset) begin
      place_beat      <= 1'b0;
      place_word      <= '0;
      place_index     <= '0;
      place_flags     <= '0;
      pack_valid      <= 1'b0;
      pack_buffer     <= '0;
      pack_stride     <= '0;
      pack_short      <= '0;
      pack_flag_write <= '0;
      pack_flags      <= '0;
      pack_need       <= '0;
      pack_done       <= '0;
      pack_used       <= '0;
      pack_final      <= '0;
      pack_coded      <= 1'b0;
      pack_last       <= 1'b0;
      pack_beats      <= '0;
      pack_beat       <= 1'b0;
      pack_index      <= '0;
      pack_context    <= '0;
    end else if (place_fire) begin
      pack_valid      <= 1'b1;
      pack_buffer     <= place_buffer;
      pack_stride     <= place_stride;
      pack_short      <= place_short;
      pack_flag_write <= '0;
      if (place_last & place_coded) begin
        pack_flag_write[place_beat ^ place_end[4]] <= 1'b1;
      end
      pack_flags      <= place_tile_flags;
      pack_need       <= {1'b0, place_open[0]} + {1'b0, place_open[1]};
      pack_done[0]    <= place_end[4] | place_last;
      pack_done[1]    <= place_last & place_coded & place_end[4];
      pack_used[0]    <= place_end[4] ? 5'd16 : {1'b0, place_end[3:0]};
      pack_used[1]    <= {1'b0, place_end[3:0]};
      pack_final[0]   <= place_last & ~(place_coded & place_end[4]);
      pack_final[1]   <= place_last & place_coded & place_end[4];
      pack_coded      <= place_coded;
      pack_last       <= place_last;
      pack_beats      <= {1'b0, place_index} + {2'd0, place_inc};
      pack_beat       <= place_beat;
      pack_index      <= place_index;
      pack_context    <= place_context;

      // Next stream position
      if (place_last) begin
        place_beat  <= place_beat ^ ~place_inc[1];
        place_word  <= '0;
        place_index <= '0;
        place_flags <= '0;
      end else begin
        place_beat  <= place_beat ^ place_end[4];
        place_word  <= place_end[3:0];
        place_index <= place_index + {2'd0, place_end[4]};
        place_flags <= place_tile_flags;
      end
    end else if (pack_release) begin
      pack_valid <= 1'b0;
    end
  end

  // ----------------------------------------------------------------------
  // Packer: accumulator and beat output
  // ----------------------------------------------------------------------

  // Two beats of 512 bits in a ring. A packet writes at most two beats, and
  // it may write a beat that leaves in the same cycle.
  logic [31:0][31:0]  accumulator;
  logic [1:0]         beat_complete;
  logic [1:0][4:0]    beat_used;
  logic [1:0]         beat_flagged;
  logic [1:0]         beat_last;
  logic [1:0][1:0]    beat_context;
  logic [1:0][27:0]   beat_address_ring;
  logic               beat_head;
  logic [1:0]         beats_in_use;
  logic               take;
  logic [2:0]         beats_free;
  logic               room_kept;
  logic               room_taken;
  logic [1:0]         ring_writable;
  logic [15:0][31:0]  pack_packet;
  logic [31:0][31:0]  pack_data;
  logic [49:0]        pack_sums;
  logic [1:0][27:0]   pack_address;

  // The write path's ready arrives late, so the room for the packet is
  // compared for both outcomes of the take and the take picks one
  assign take         = beat_valid & beat_ready;
  assign beats_free   = 3'd2 - {1'b0, beats_in_use};
  assign room_kept    = {1'b0, pack_need} <= beats_free;
  assign room_taken   = {1'b0, pack_need} <= beats_free + 3'd1;
  assign pack_release = pack_valid & (take ? room_taken : room_kept);

  always_comb begin
    pack_packet = buffer_data[pack_buffer];
    for (int a = 0; a < 32; a++) begin
      pack_data[a] = '0;
      for (int m = 0; m < 4; m++) begin
        pack_data[a] = pack_data[a] | ({32{pack_stride[a][m]}} & pack_packet[(a % 4) + 4 * m]);
        pack_data[a] = pack_data[a] | ({32{pack_short[a][m]}} & pack_packet[m]);
      end
    end
  end

  // Beat i of tile t is at data_base + 8t + i, so bits [27:3] take the
  // carry out of data_base[2:0] + i
  always_comb begin
    pack_sums = sums_of(data_base[27:3], {1'b0, context_tile[pack_context]});
    for (int x = 0; x < 2; x++) begin
      logic [3:0] low;
      low             = {1'b0, data_base[2:0]} + {1'b0, pack_index} + 4'(x);
      pack_address[x] = {low[3] ? pack_sums[49:25] : pack_sums[24:0], low[2:0]};
    end
  end

  // A waiting packet writes its words in every cycle until it is released,
  // into any beat that is not complete or that leaves in this cycle, so the
  // write port's ready reaches the accumulator enables through one gate. A
  // blocked packet rewrites the same words, and a beat that is still
  // complete is never touched.
  always_comb begin
    for (int x = 0; x < 2; x++) begin
      ring_writable[x] = ~beat_complete[x] | (take & (beat_head == 1'(x)));
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      accumulator <= '0;
    end else if (pack_valid) begin
      for (int a = 0; a < 32; a++) begin
        if (ring_writable[a / 16] & ((pack_stride[a] | pack_short[a]) != 4'd0)) begin
          accumulator[a] <= pack_data[a];
        end
      end
      for (int x = 0; x < 2; x++) begin
        if (ring_writable[x] & pack_flag_write[x]) begin
          accumulator[16*x + 15][31:16] <= pack_flags;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      beat_complete     <= '0;
      beat_used         <= '0;
      beat_flagged      <= '0;
      beat_last         <= '0;
      beat_context      <= '0;
      beat_address_ring <= '0;
      beat_head         <= 1'b0;
      beats_in_use      <= '0;
    end else begin
      if (take) begin
        beat_complete[beat_head] <= 1'b0;
        beat_head                <= ~beat_head;
      end
      if (pack_release) begin
        for (int x = 0; x < 2; x++) begin
          if (pack_done[x]) begin
            beat_complete[pack_beat ^ 1'(x)]     <= 1'b1;
            beat_used[pack_beat ^ 1'(x)]         <= pack_used[x];
            beat_flagged[pack_beat ^ 1'(x)]      <= pack_final[x] & pack_coded;
            beat_last[pack_beat ^ 1'(x)]         <= pack_final[x];
            beat_context[pack_beat ^ 1'(x)]      <= pack_context;
            beat_address_ring[pack_beat ^ 1'(x)] <= pack_address[x];
          end
        end
      end
      beats_in_use <= beats_in_use + (pack_release ? pack_need : 2'd0) - {1'b0, take};
    end
  end

  assign beat_valid   = beat_complete[beat_head];

  // A beat completes only when a packet is released, so for the write
  // path's clock gate a beat is near while one is complete or a packet waits
  assign beat_soon = (|beat_complete) | pack_valid;
  assign beat_data    = accumulator[16*beat_head +: 16];
  assign beat_address = beat_address_ring[beat_head];

  // The last beat enables the bytes of its records and those of the flags
  always_comb begin
    for (int y = 0; y < 64; y++) begin
      beat_byte_enable[y] = (5'(y / 4) < beat_used[beat_head]) | (beat_flagged[beat_head] & (y >= 62));
    end
  end

  // ----------------------------------------------------------------------
  // Contexts and completion
  // ----------------------------------------------------------------------

  assign finish       = context_valid[context_head] & context_sent[context_head] & (~class_update_valid | class_update_ready);
  assign update_taken = class_update_valid & class_update_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      context_valid      <= '0;
      context_sent       <= '0;
      context_tile       <= '0;
      context_class      <= '0;
      context_value      <= '0;
      context_beats      <= '0;
      context_coded      <= '0;
      context_head       <= '0;
      context_tail       <= '0;
      class_update_valid <= 1'b0;
      class_update_tile  <= '0;
      class_update_entry <= '0;
      read_done_clear    <= 1'b0;
      evict_done         <= 1'b0;
    end else begin

      // Allocation
      if (accept) begin
        context_valid[context_tail] <= 1'b1;
        context_sent[context_tail]  <= command_class == CLASS_CLEAR;
        context_tile[context_tail]  <= evict_tile;
        context_class[context_tail] <= command_class;
        context_value[context_tail] <= (command_class == CLASS_CLEAR) ? evict_value : 8'd0;
        context_beats[context_tail] <= '0;
        context_coded[context_tail] <= 1'b0;
        context_tail                <= next_context_of(context_tail);
      end

      // Length and coding from the tile's last packet
      if (pack_release & pack_last) begin
        context_beats[pack_context] <= pack_beats;
        context_coded[pack_context] <= pack_coded;
      end

      // Last beat taken by the write path
      if (take & beat_last[beat_head]) begin
        context_sent[beat_context[beat_head]] <= 1'b1;
      end

      // Class entry, in command order
      if (finish) begin
        class_update_valid            <= 1'b1;
        class_update_tile             <= context_tile[context_head];
        class_update_entry.value      <= context_value[context_head];
        class_update_entry.beats      <= context_beats[context_head];
        class_update_entry.coded      <= context_coded[context_head];
        class_update_entry.tile_class <= context_class[context_head];
        context_valid[context_head]   <= 1'b0;
        context_head                  <= next_context_of(context_head);
      end else if (update_taken) begin
        class_update_valid <= 1'b0;
      end

      read_done_clear <= idle_take & (next_class == CLASS_CLEAR);
      evict_done      <= update_taken;
    end
  end

  assign evict_read_done = read_done_clear | finished_last;

  assign busy = (context_valid != '0) | class_update_valid | evict_done;

endmodule
