// ----------------------------------------------------------------------
// scc_tb.sv
// Self-checking top-level testbench of scc
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module scc_tb;

  import scc_reference::*;

  // ----------------------------------------------------------------------
  // Clock
  // ----------------------------------------------------------------------

  real  period_ns;
  logic clk;
  logic rst_n;

  initial begin
    period_ns = 0.888;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // ----------------------------------------------------------------------
  // Design under test
  // ----------------------------------------------------------------------

  quad_t         offered;
  logic          fragment_valid;
  logic          fragment_ready;
  logic          result_valid;
  logic [7:0]    result_tag;
  logic [63:0]   result_pass;
  logic          l2_read_valid;
  logic [27:0]   l2_read_addr;
  logic          l2_read_credit;
  logic          l2_read_data_valid;
  logic [511:0]  l2_read_data;
  logic          l2_write_valid;
  logic          l2_write_ready;
  logic [27:0]   l2_write_addr;
  logic [511:0]  l2_write_data;
  logic [63:0]   l2_write_byte_enable;
  logic          reg_req;
  logic          reg_ack;
  logic          reg_write;
  logic [11:0]   reg_addr;
  logic [31:0]   reg_write_data;
  logic [31:0]   reg_read_data;
  logic [7:0]    scan_out;

  scc dut (
    .fragment_valid         (fragment_valid),
    .fragment_ready         (fragment_ready),
    .fragment_tile          (offered.tile),
    .fragment_quad          (offered.quad),
    .fragment_coverage      (offered.coverage),
    .fragment_depth_pass    (offered.depth_pass),
    .fragment_tag           (offered.tag),
    .fragment_stencil_ref   (offered.stencil_ref),
    .fragment_read_mask     (offered.read_mask),
    .fragment_write_mask    (offered.write_mask),
    .fragment_compare       (offered.compare),
    .fragment_fail_op       (offered.fail_op),
    .fragment_depth_fail_op (offered.depth_fail_op),
    .fragment_pass_op       (offered.pass_op),
    .result_valid           (result_valid),
    .result_tag             (result_tag),
    .result_pass            (result_pass),
    .l2_read_valid          (l2_read_valid),
    .l2_read_addr           (l2_read_addr),
    .l2_read_credit         (l2_read_credit),
    .l2_read_data_valid     (l2_read_data_valid),
    .l2_read_data           (l2_read_data),
    .l2_write_valid         (l2_write_valid),
    .l2_write_ready         (l2_write_ready),
    .l2_write_addr          (l2_write_addr),
    .l2_write_data          (l2_write_data),
    .l2_write_byte_enable   (l2_write_byte_enable),
    .reg_req                (reg_req),
    .reg_ack                (reg_ack),
    .reg_write              (reg_write),
    .reg_addr               (reg_addr),
    .reg_write_data         (reg_write_data),
    .reg_read_data          (reg_read_data),
    .clk                    (clk),
    .rst_n                  (rst_n),
    .scan_enable            (1'b0),
    .scan_in                (8'd0),
    .scan_out               (scan_out)
  );

  // ----------------------------------------------------------------------
  // L2
  // ----------------------------------------------------------------------

  logic [6:0] credit_limit;
  logic [9:0] read_latency;
  logic [3:0] read_jitter;
  logic [1:0] write_ready_mode;
  logic       write_hold;

  localparam logic [1:0] READY_ALWAYS = 2'd0;
  localparam logic [1:0] READY_RANDOM = 2'd1;
  localparam logic [1:0] READY_TOGGLE = 2'd2;
  localparam logic [1:0] READY_SPARSE = 2'd3;

  scc_l2_memory l2 (
    .clk                  (clk),
    .rst_n                (rst_n),
    .credit_limit         (credit_limit),
    .read_latency         (read_latency),
    .read_jitter          (read_jitter),
    .write_ready_mode     (write_ready_mode),
    .write_hold           (write_hold),
    .l2_read_valid        (l2_read_valid),
    .l2_read_addr         (l2_read_addr),
    .l2_read_credit       (l2_read_credit),
    .l2_read_data_valid   (l2_read_data_valid),
    .l2_read_data         (l2_read_data),
    .l2_write_valid       (l2_write_valid),
    .l2_write_ready       (l2_write_ready),
    .l2_write_addr        (l2_write_addr),
    .l2_write_data        (l2_write_data),
    .l2_write_byte_enable (l2_write_byte_enable)
  );

  // ----------------------------------------------------------------------
  // Bench state
  // ----------------------------------------------------------------------

  localparam longint WATCHDOG_CYCLES = 200000;
  localparam int     DRAIN_LIMIT     = 30000;

  localparam int STYLE_SINGLE  = 0;
  localparam int STYLE_MIXED   = 1;
  localparam int STYLE_PARTIAL = 2;
  localparam int STYLE_PROBE   = 3;
  localparam int STYLE_EMPTY   = 4;

  localparam int DRIVE_QUEUE = 0;
  localparam int DRIVE_JUNK  = 1;

  typedef struct {
    logic        valid;
    logic [63:0] pass;
    longint      accept_cycle;
    logic        known_hit;
    logic        replay;
    logic [23:0] tile;
    logic [3:0]  quad;
  } expectation_t;

  typedef struct {
    longint     index;
    longint     accept_cycle;
    logic [7:0] tag;
    logic       outstanding;
  } partial_t;

  string        test_name;
  int           seed;
  longint       cycle;
  int           errors;
  int           drive_mode;

  // Reference state
  tile_t        model [logic [23:0]];
  tile_t        snapshot_model [logic [23:0]];
  logic [27:0]  data_base;
  logic [27:0]  class_base;

  // Traffic
  quad_t        send_queue [$];
  int           offers_before_gap;
  expectation_t expected [256];
  partial_t     partial [logic [27:0]];
  int           known_order [$];
  int           outstanding;
  int           outstanding_peak;
  logic [7:0]   next_tag;
  longint       quads_accepted;
  longint       accepted_history [64];
  logic         ready_history [16];
  longint       last_accept [logic [23:0]];

  // Hit tracking
  bit           epoch_tiles [logic [23:0]];
  bit           filled_tiles [logic [23:0]];
  bit           window_tiles [logic [23:0]];
  int           nonhit_outstanding [logic [23:0]];
  longint       nonhit_last_result [logic [23:0]];
  bit           flush_in_progress;
  longint       known_hits;
  int           hit_latency_max;
  longint       expected_misses;
  bit           counts_exact;

  // Overflow
  longint       overflow_expected;
  bit           overflow_sticky;

  // Reset windows
  logic         rst_n_seen;
  longint       reset_fall_edge;
  longint       reset_rise_edge;
  longint       reset_count;

  // L2 observation
  longint       last_data_write [logic [23:0]];
  longint       reread_after_write [logic [23:0]];
  longint       rereference_events;
  longint       class_writes_outside_flush;
  longint       l2_writes_since_snapshot;
  bit           measure_writes;
  longint       measured_write_cycle [$];
  logic [23:0]  measured_write_tile [$];

  // Traffic on a separate set of tiles while a flush runs
  logic [23:0]  flush_traffic_tiles [$];

  // Timed flush: edges of acceptances and the model when fragment_ready fell
  bit           watch_flush;
  longint       watch_ack_cycle;
  longint       watch_ready_fall;
  longint       watch_accepts [$];
  tile_t        flush_model [logic [23:0]];

  // Register requests
  bit           register_lock;
  bit           request_pending;
  bit           request_active;
  bit           request_done;
  logic         request_write;
  logic [11:0]  request_address;
  logic [31:0]  request_data;
  logic [31:0]  request_result;
  int           request_reset_offset;
  longint       request_raise_cycle;
  longint       request_earliest;

  longint       traffic_budget;
  longint       watchdog_limit;

  // Timed stimulus
  longint       offer_not_before;
  bit           requester_holds_in_reset;
  int           request_fall_offset;
  longint       request_fall_count;
  longint       request_reset_count;
  longint       request_ack_cycle;
  bit           request_during_reset;
  longint       reset_offers;

  // Burst measurement
  bit           measure_burst;
  longint       burst_valid_cycles;
  longint       burst_accepted;
  longint       burst_origin;
  longint       burst_stalls [$];

  // Figures
  real          quad_rate_pct;
  int           tile_encode_cycles;
  int           encode_lanes;

  // Larger pure functions carry a no_inline_task pragma, because Verilator
  // would otherwise copy them, with their unrolled loops, into every caller.

  // ----------------------------------------------------------------------
  // Errors
  // ----------------------------------------------------------------------

  function automatic void fail(input string message);
    errors++;
    if (errors <= 40) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endfunction

  // ----------------------------------------------------------------------
  // Stimulus
  // ----------------------------------------------------------------------

  // The generator keeps its own state, so a seed gives the same quads
  // whatever the timing of the block.
  class stimulus;
    longint unsigned state;

    function new(input int start);
      state = 64'h9e37_79b9_7f4a_7c15 ^ longint'(start);
      for (int i = 0; i < 8; i++) begin
        void'(next32());
      end
    endfunction

    function logic [31:0] next32();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state[47:16];
    endfunction

    function logic [63:0] next64();
      return {next32(), next32()};
    endfunction

    function int below(input int limit);
      return int'(next32() % 32'(limit));
    endfunction

    function logic chance(input int percent);
      return below(100) < percent;
    endfunction

    function logic [7:0] value();
      case (below(8))
        0:       return 8'h00;
        1:       return 8'h01;
        2:       return 8'h7f;
        3:       return 8'h80;
        4:       return 8'hfe;
        5:       return 8'hff;
        default: return 8'(next32());
      endcase
    endfunction

    function logic [63:0] pixel_pattern();
      logic [63:0] pattern;

      for (int p = 0; p < 4; p++) begin
        pattern[16*p +: 16] = chance(50) ? 16'hffff : 16'h0000;
      end
      return pattern;
    endfunction

    function logic [63:0] coverage_pattern();
      case (below(8))
        0, 1:    return '1;
        2:       return pixel_pattern();
        3:       return {4{16'h0001 << below(16)}};
        4:       return {4{16'h00ff}};
        5:       return next64() & next64();
        default: return next64();
      endcase
    endfunction

    function quad_t quad(input logic [23:0] tile, input logic [3:0] index, input int style);
      quad_t q;

      q               = '0;
      q.tile          = tile;
      q.quad          = index;
      q.stencil_ref   = value();
      q.read_mask     = chance(80) ? 8'hff : 8'(next32());
      q.write_mask    = 8'hff;
      q.compare       = 3'(below(8));
      q.fail_op       = 3'(below(8));
      q.depth_fail_op = 3'(below(8));
      q.pass_op       = 3'(below(8));
      case (style)
        STYLE_SINGLE: begin
          q.coverage   = '1;
          q.depth_pass = pixel_pattern();
        end
        STYLE_PROBE: begin
          q.coverage      = coverage_pattern();
          q.depth_pass    = chance(50) ? '1 : next64();
          q.fail_op       = OP_KEEP;
          q.depth_fail_op = OP_KEEP;
          q.pass_op       = OP_KEEP;
        end
        STYLE_EMPTY: begin
          q.coverage   = '0;
          q.depth_pass = next64();
        end
        default: begin
          q.coverage   = coverage_pattern();
          q.depth_pass = chance(40) ? '1 : next64();
          if (style == STYLE_PARTIAL) begin
            q.write_mask = 8'(next32()) & 8'hfe;
          end
        end
      endcase
      return q;
    endfunction

    // Canonical quad with distinct values in each pixel
    function void quad_words(input int largest, output logic [127:0] staging, output logic [127:0] pointers);
      int         count;
      logic [7:0] values [4];
      logic       clash;

      staging  = '0;
      pointers = '0;
      for (int p = 0; p < 4; p++) begin
        count = 1 + below(largest);
        for (int f = 0; f < count; f++) begin
          do begin
            values[f] = value();
            clash = 1'b0;
            for (int e = 0; e < f; e++) begin
              clash |= values[e] == values[f];
            end
          end while (clash);
          staging[32*p+8*f +: 8] = values[f];
        end
        for (int s = 0; s < 16; s++) begin
          pointers[32*p+2*s +: 2] = 2'((s < count) ? s : below(count));
        end
      end
    endfunction

    // Quads that are not meant to repeat differ from the one before
    function tile_t content(input int largest, input int repeat_percent);
      tile_t        tile;
      logic [127:0] staging;
      logic [127:0] pointers;

      tile = '0;
      for (int q = 0; q < 16; q++) begin
        if (q > 0 && chance(repeat_percent)) begin
          tile.staging[q]  = tile.staging[q-1];
          tile.pointers[q] = tile.pointers[q-1];
        end else begin
          do begin
            quad_words(largest, staging, pointers);
          end while (q > 0 && staging == tile.staging[q-1] && pointers == tile.pointers[q-1]);
          tile.staging[q]  = staging;
          tile.pointers[q] = pointers;
        end
      end
      return tile;
    endfunction
  endclass

  stimulus source;

  // Distinct tiles for distinct indices, since the multiplier is odd
  function automatic logic [23:0] tile_number(input int index, input logic [23:0] salt);
    /*verilator no_inline_task*/
    return 24'(index * 24'h9e3779) ^ salt;
  endfunction

  // ----------------------------------------------------------------------
  // Reference state from L2
  // ----------------------------------------------------------------------

  function automatic tile_t tile_from_l2(input logic [23:0] tile);
    logic [511:0]      line;
    logic [7:0][511:0] data;
    class_entry_t      entry;

    line  = l2.read_beat(class_address(class_base, tile));
    entry = entry_of_word(line[32*tile[3:0] +: 32]);
    for (int i = 0; i < 8; i++) begin
      data[i] = l2.read_beat(data_address(data_base, tile, i));
    end
    return decode_tile(entry, data);
  endfunction

  function automatic void preload_tile(input logic [23:0] tile, input tile_t content);
    tile_image_t  image;
    logic [511:0] line;

    image = encode_tile(content);
    for (int i = 0; i < 8; i++) begin
      if (i < int'(image.entry.beats)) begin
        l2.write_beat(data_address(data_base, tile, i), image.data[i], image.enables[i]);
      end
    end
    line = '0;
    line[32*tile[3:0] +: 32] = entry_word(image.entry);
    l2.write_beat(class_address(class_base, tile), line, class_enables(tile));
  endfunction

  function automatic int compare_tile(input logic [23:0] tile);
    return compare_content(tile, model[tile]);
  endfunction

  function automatic int compare_content(input logic [23:0] tile, input tile_t content);
    tile_image_t  image;
    logic [511:0] line;
    logic [31:0]  entry;
    int           mismatches;

    image      = encode_tile(content);
    line       = l2.read_beat(class_address(class_base, tile));
    entry      = line[32*tile[3:0] +: 32];
    mismatches = 0;
    if (entry !== entry_word(image.entry)) begin
      fail($sformatf("tile %06h class entry got %08h expected %08h", tile, entry, entry_word(image.entry)));
      mismatches++;
    end
    return mismatches + compare_beats(tile, image);
  endfunction

  // Data beats alone, as an eviction leaves them. The new class entry stays
  // dirty in the class cache until a flush or a class-cache miss.
  function automatic int compare_beats(input logic [23:0] tile, input tile_image_t image);
    logic [511:0] beat;
    logic [63:0]  difference;
    int           first;
    int           mismatches;

    mismatches = 0;
    for (int i = 0; i < int'(image.entry.beats); i++) begin
      beat       = l2.read_beat(data_address(data_base, tile, i));
      difference = byte_difference(beat, image.data[i], image.enables[i]);
      if (difference != '0) begin
        first = lowest_set(difference);
        fail($sformatf("tile %06h beat %0d: %0d bytes differ, byte %0d got %02h expected %02h", tile, i,
                       $countones(difference), first, beat[8*first +: 8], image.data[i][8*first +: 8]));
        mismatches++;
      end
    end
    return mismatches;
  endfunction

  function automatic void take_snapshot();
    snapshot_model = model;
    l2.save_contents();
    l2_writes_since_snapshot = 0;
  endfunction

  // ----------------------------------------------------------------------
  // Quads
  // ----------------------------------------------------------------------

  function automatic quad_t replace_quad(input logic [23:0] tile, input logic [3:0] quad,
                                         input logic [63:0] coverage, input logic [7:0] value);
    /*verilator no_inline_task*/
    quad_t q;

    q             = '0;
    q.tile        = tile;
    q.quad        = quad;
    q.coverage    = coverage;
    q.depth_pass  = '1;
    q.stencil_ref = value;
    q.read_mask   = 8'hff;
    q.write_mask  = 8'hff;
    q.compare     = COMPARE_ALWAYS;
    q.pass_op     = OP_REPLACE;
    return q;
  endfunction

  // Junk comes from the simulator's generator, so that the stimulus stream
  // does not depend on the timing of the block.
  function automatic quad_t random_junk();
    logic [223:0] junk;

    junk = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    return junk[$bits(quad_t)-1:0];
  endfunction

  function automatic void push(input quad_t q);
    send_queue.push_back(q);
  endfunction

  // ----------------------------------------------------------------------
  // Acceptance
  // ----------------------------------------------------------------------

  function automatic void accept_quad(input quad_t q);
    tile_t       updated;
    logic [63:0] pass;
    logic        overflow;
    logic        known;
    logic        replay;

    if (expected[q.tag].valid) begin
      fail($sformatf("bench reused tag %02h", q.tag));
    end
    if (!model.exists(q.tile)) begin
      model[q.tile] = tile_from_l2(q.tile);
    end
    apply_quad(model[q.tile], q, updated, pass, overflow);
    model[q.tile] = updated;
    if (overflow) begin
      overflow_expected++;
      overflow_sticky = 1'b1;
    end

    // Known hit: filled in this epoch, no held quad, no eviction possible.
    // The first quad of a tile in an epoch always misses, so it is held and
    // leaves through a replay.
    replay = !epoch_tiles.exists(q.tile) && !flush_in_progress;
    if (!epoch_tiles.exists(q.tile)) begin
      epoch_tiles[q.tile] = 1'b1;
      if (!flush_in_progress) begin
        expected_misses++;
      end
    end
    if (epoch_tiles.size() > TILE_SLOTS || flush_in_progress) begin
      counts_exact = 1'b0;
    end
    known = !flush_in_progress && epoch_tiles.size() <= TILE_SLOTS && filled_tiles.exists(q.tile)
         && nonhit_outstanding[q.tile] == 0 && nonhit_last_result[q.tile] < cycle;
    if (flush_in_progress) begin
      window_tiles[q.tile] = 1'b1;
    end
    if (!known) begin
      nonhit_outstanding[q.tile] = nonhit_outstanding[q.tile] + 1;
      if (!flush_in_progress) begin
        filled_tiles[q.tile] = 1'b1;
      end
    end else begin
      known_order.push_back(int'(q.tag));
    end

    expected[q.tag] = '{1'b1, pass, cycle, known, replay, q.tile, q.quad};
    if (q.write_mask != 8'hff) begin
      partial[{q.tile, q.quad}] = '{quads_accepted, cycle, q.tag, 1'b1};
    end
    last_accept[q.tile] = cycle;
    quads_accepted++;
    outstanding++;
    if (outstanding > outstanding_peak) begin
      outstanding_peak = outstanding;
    end
  endfunction

  // ----------------------------------------------------------------------
  // Results
  // ----------------------------------------------------------------------

  function automatic void check_result(input logic [7:0] tag, input logic [63:0] pass);
    expectation_t entry;
    int           latency;
    logic [27:0]  location;

    entry = expected[tag];
    if (!entry.valid) begin
      fail($sformatf("result with tag %02h that no outstanding quad has", tag));
      return;
    end
    latency = int'(cycle - entry.accept_cycle);
    if (pass !== entry.pass) begin
      fail($sformatf("tag %02h tile %06h quad %0d accepted at %0d: pass got %016h expected %016h", tag, entry.tile,
                     entry.quad, entry.accept_cycle, pass, entry.pass));
    end
    // A replay issues three cycles before its result, in a cycle with
    // fragment_ready low and after every quad accepted before that cycle.
    if (entry.replay) begin
      if (ready_history[int'((cycle - 3) % 16)]) begin
        fail($sformatf("replay tag %02h tile %06h quad %0d issued at %0d with fragment_ready high", tag, entry.tile,
                       entry.quad, cycle - 3));
      end
      if (known_order.size() > 0 && expected[known_order[0]].accept_cycle <= cycle - 4) begin
        fail($sformatf("replay tag %02h tile %06h quad %0d issued at %0d ahead of hit tag %02h accepted at %0d", tag,
                       entry.tile, entry.quad, cycle - 3, known_order[0], expected[known_order[0]].accept_cycle));
      end
    end

    if (entry.known_hit) begin
      if (latency > hit_latency_max) begin
        hit_latency_max = latency;
      end
      if (latency > HIT_LATENCY_LIMIT) begin
        fail($sformatf("hit tag %02h tile %06h quad %0d accepted at %0d took %0d cycles", tag, entry.tile,
                       entry.quad, entry.accept_cycle, latency));
      end
      if (known_order.size() == 0 || known_order[0] != int'(tag)) begin
        fail($sformatf("hit tag %02h left out of acceptance order", tag));
      end
      for (int i = 0; i < known_order.size(); i++) begin
        if (known_order[i] == int'(tag)) begin
          known_order.delete(i);
          break;
        end
      end
      known_hits++;
    end else begin
      nonhit_outstanding[entry.tile] = nonhit_outstanding[entry.tile] - 1;
      nonhit_last_result[entry.tile] = cycle;
    end

    // Re-reference during eviction: written after acceptance, read again
    if (last_data_write.exists(entry.tile) && last_data_write[entry.tile] > entry.accept_cycle
        && reread_after_write.exists(entry.tile) && reread_after_write[entry.tile] > last_data_write[entry.tile]) begin
      rereference_events++;
    end

    location = {entry.tile, entry.quad};
    if (partial.exists(location) && partial[location].tag == tag) begin
      partial[location].outstanding = 1'b0;
    end
    expected[tag].valid = 1'b0;
    outstanding--;
  endfunction

  // ----------------------------------------------------------------------
  // L2 observation
  // ----------------------------------------------------------------------

  function automatic logic [27:0] data_offset(input logic [27:0] address);
    return address - data_base;
  endfunction

  function automatic logic [27:0] class_offset(input logic [27:0] address);
    return address - class_base;
  endfunction

  function automatic void observe_write(input logic [27:0] address, input logic [63:0] enables);
    logic [23:0] tile;
    logic [27:0] offset;
    int          group;

    l2_writes_since_snapshot++;
    if (class_offset(address) < 28'h0100000) begin
      group = -1;
      for (int j = 0; j < 16; j++) begin
        if (enables == class_enables(24'(j))) begin
          group = j;
        end
      end
      if (group < 0) begin
        fail($sformatf("class write to %07h with byte enables %016h", address, enables));
        return;
      end
      offset = class_offset(address);
      tile   = {offset[19:0], 4'(group)};
      if (!model.exists(tile)) begin
        fail($sformatf("class write for tile %06h that no quad touched", tile));
      end
      if (!flush_in_progress) begin
        class_writes_outside_flush++;
      end
    end else if (data_offset(address) < 28'h8000000) begin
      offset = data_offset(address);
      tile   = offset[26:3];
      if (!model.exists(tile)) begin
        fail($sformatf("data write to %07h for tile %06h that no quad touched", address, tile));
      end
      last_data_write[tile] = cycle;
      if (measure_writes) begin
        measured_write_cycle.push_back(cycle);
        measured_write_tile.push_back(tile);
      end
    end else begin
      fail($sformatf("write to %07h outside the data and class regions", address));
    end
  endfunction

  function automatic void observe_read(input logic [27:0] address);
    logic [23:0] tile;
    logic [27:0] offset;

    if (class_offset(address) < 28'h0100000) begin
      return;
    end
    if (data_offset(address) < 28'h8000000) begin
      offset = data_offset(address);
      tile   = offset[26:3];
      if (!model.exists(tile)) begin
        fail($sformatf("data read of %07h for tile %06h that no quad touched", address, tile));
      end
      if (last_data_write.exists(tile)
          && (!reread_after_write.exists(tile) || reread_after_write[tile] < last_data_write[tile])) begin
        reread_after_write[tile] = cycle;
      end
    end else begin
      fail($sformatf("read of %07h outside the data and class regions", address));
    end
  endfunction

  // ----------------------------------------------------------------------
  // Reset bookkeeping
  // ----------------------------------------------------------------------

  // Every quad inside the block is dropped, so expectations go with it.
  function automatic void drop_traffic();
    for (int t = 0; t < 256; t++) begin
      expected[t].valid = 1'b0;
    end
    known_order.delete();
    partial.delete();
    epoch_tiles.delete();
    filled_tiles.delete();
    window_tiles.delete();
    nonhit_outstanding.delete();
    nonhit_last_result.delete();
    outstanding       = 0;
    quads_accepted    = 0;
    overflow_expected = 0;
    overflow_sticky   = 1'b0;
    known_hits        = 0;
    expected_misses   = 0;
    counts_exact      = 1'b1;
    flush_in_progress = 1'b0;
  endfunction

  function automatic logic in_reset_window(input longint edge_number);
    return edge_number >= reset_fall_edge + 5 && (reset_rise_edge < reset_fall_edge
                                                  || edge_number <= reset_rise_edge + 4);
  endfunction

  // ----------------------------------------------------------------------
  // Quad driver
  // ----------------------------------------------------------------------

  // The frozen design forwards a result before its write mask applies, so a
  // quad with a partial write mask holds back later quads of its location
  // until its result is back and 16 quads or 32 cycles have passed.
  function automatic logic blocked(input quad_t q);
    partial_t earlier;

    if (!partial.exists({q.tile, q.quad})) begin
      return 1'b0;
    end
    earlier = partial[{q.tile, q.quad}];
    return earlier.outstanding || (quads_accepted - earlier.index < 16 && cycle - earlier.accept_cycle < 32);
  endfunction

  function automatic int free_tag();
    for (int i = 0; i < 256; i++) begin
      if (!expected[8'(next_tag + 8'(i))].valid) begin
        return int'(8'(next_tag + 8'(i)));
      end
    end
    return -1;
  endfunction

  function automatic void drive_next();
    quad_t q;
    int    tag;
    int    pick;

    if (drive_mode == DRIVE_JUNK) begin
      offered        <= random_junk();
      fragment_valid <= 1'b1;
      return;
    end
    if (cycle < offer_not_before) begin
      offered        <= random_junk();
      fragment_valid <= 1'b0;
      return;
    end
    // One idle cycle once the counted quads have been offered
    if (offers_before_gap == 0) begin
      offers_before_gap = -1;
      offered        <= random_junk();
      fragment_valid <= 1'b0;
      return;
    end
    pick = -1;
    tag  = free_tag();
    if (tag >= 0) begin
      for (int i = 0; i < send_queue.size() && i < 64; i++) begin
        if (pick < 0 && !blocked(send_queue[i])) begin
          pick = i;
        end
      end
    end
    if (pick < 0) begin
      offered        <= random_junk();
      fragment_valid <= 1'b0;
      return;
    end
    q = send_queue[pick];
    send_queue.delete(pick);
    if (offers_before_gap > 0) begin
      offers_before_gap--;
    end
    q.tag = 8'(tag);
    next_tag = 8'(tag + 1);
    offered        <= q;
    fragment_valid <= 1'b1;
  endfunction

  // ----------------------------------------------------------------------
  // Register port driver
  // ----------------------------------------------------------------------

  // Called by the monitor at every edge. A value driven at an edge is
  // visible in the cycle that starts there, which carries the edge's number.
  function automatic void serve_register_port();
    int latency;

    if (!rst_n && !requester_holds_in_reset) begin
      if (request_active) begin
        request_active = 1'b0;
        request_result = '0;
        request_done   = 1'b1;
      end
      reg_req <= 1'b0;
      return;
    end

    if (request_active) begin
      if (reg_ack) begin
        latency = int'(cycle - 1 - request_raise_cycle);
        request_ack_cycle = cycle - 1;

        // A request held through a reset is served after it
        if ((latency < 2 || latency > 4) && reset_count == request_reset_count && !request_during_reset) begin
          fail($sformatf("register %03h: acknowledge %0d cycles after the request", request_address, latency));
        end
        request_result   = reg_read_data;
        request_active   = 1'b0;
        request_done     = 1'b1;
        request_earliest = cycle + 1;
        reg_req        <= 1'b0;
        reg_write      <= 1'($urandom_range(1));
        reg_addr       <= 12'($urandom);
        reg_write_data <= $urandom;
        return;
      end
      if (cycle - request_raise_cycle > 64) begin
        fail($sformatf("register %03h: no acknowledge", request_address));
        request_active = 1'b0;
        request_result = '0;
        request_done   = 1'b1;
        reg_req <= 1'b0;
      end
      return;
    end

    if (reg_ack && cycle > 4) begin
      fail("reg_ack without a request, or longer than one cycle");
    end
    if (request_pending && cycle >= request_earliest
        && (request_reset_offset == 0 || cycle >= reset_rise_edge + longint'(request_reset_offset))
        && (request_fall_offset == 0
            || (reset_count > request_fall_count && cycle >= reset_fall_edge + longint'(request_fall_offset)))) begin
      reg_req        <= 1'b1;
      reg_write      <= request_write;
      reg_addr       <= request_address;
      reg_write_data <= request_data;
      request_pending      = 1'b0;
      request_active       = 1'b1;
      request_raise_cycle  = cycle;
      request_reset_count  = reset_count;
      request_during_reset = !rst_n || (reset_count > 0 && reset_rise_edge < reset_fall_edge);
      request_reset_offset = 0;
      request_fall_offset  = 0;
    end
  endfunction

  // ----------------------------------------------------------------------
  // Monitor
  // ----------------------------------------------------------------------

  always @(posedge clk) begin
    logic transfer;

    cycle++;
    accepted_history[int'(cycle % 64)] = quads_accepted;
    ready_history[int'(cycle % 16)]    = fragment_ready;

    // Reset edges, seen one cycle late
    if (rst_n_seen && !rst_n) begin
      reset_fall_edge = cycle - 1;
      reset_count++;
    end
    if (!rst_n_seen && rst_n) begin
      reset_rise_edge = cycle - 1;
    end
    rst_n_seen = rst_n;
    if (cycle == reset_fall_edge + 5) begin
      drop_traffic();
    end

    transfer = fragment_valid && fragment_ready;

    // The ports close at the third edge after rst_n falls, so nothing may
    // transfer in the cycle that starts there or later
    if (reset_count > 0 && cycle >= reset_fall_edge + 4
        && (reset_rise_edge < reset_fall_edge || cycle <= reset_rise_edge + 4)) begin
      if (fragment_valid) begin
        reset_offers++;
      end
      if (transfer) begin
        fail($sformatf("quad transferred in cycle %0d, which starts at edge %0d after rst_n fell", cycle - 1,
                       cycle - reset_fall_edge - 1));
      end
      if (reg_ack) begin
        fail($sformatf("reg_ack in cycle %0d, which starts at edge %0d after rst_n fell", cycle - 1,
                       cycle - reset_fall_edge - 1));
      end
    end

    if (in_reset_window(cycle)) begin
      if (fragment_ready || result_valid || reg_ack || l2_read_valid || l2_write_valid) begin
        fail($sformatf("output high during reset: ready %b result %b ack %b read %b write %b", fragment_ready,
                       result_valid, reg_ack, l2_read_valid, l2_write_valid));
      end
    end else if (cycle == reset_rise_edge + 5 && reset_rise_edge > reset_fall_edge) begin
      if (fragment_ready !== 1'b1) begin
        fail("fragment_ready is not high in the cycle after the internal reset ends");
      end
    end
    if (cycle > 5 && !in_reset_window(cycle)) begin
      if (transfer && drive_mode == DRIVE_QUEUE) begin
        accept_quad(offered);
      end
      if (measure_burst) begin
        if (fragment_valid) begin
          if (burst_valid_cycles == 0) begin
            burst_origin = cycle - 1;
          end
          burst_valid_cycles++;
          if (!fragment_ready) begin
            burst_stalls.push_back(cycle - 1 - burst_origin);
          end
        end
        if (transfer) begin
          burst_accepted++;
        end
      end
      if (result_valid) begin
        check_result(result_tag, result_pass);
      end
      if (l2_write_valid && l2_write_ready) begin
        observe_write(l2_write_addr, l2_write_byte_enable);
      end
      if (l2_read_valid) begin
        observe_read(l2_read_addr);
      end
    end
    // Model as it stands when fragment_ready first falls after the flush's
    // reg_ack, which every later L2 image must match
    if (watch_flush) begin
      if (watch_ack_cycle < 0 && request_ack_cycle >= 0) begin
        watch_ack_cycle = request_ack_cycle;
      end
      if (transfer) begin
        watch_accepts.push_back(cycle);
      end
      if (watch_ack_cycle >= 0 && watch_ready_fall < 0 && cycle - 1 > watch_ack_cycle && !fragment_ready) begin
        watch_ready_fall = cycle;
        flush_model      = model;
      end
    end
    serve_register_port();

    // Next quad, held until accepted
    if (!fragment_valid || transfer || drive_mode == DRIVE_JUNK) begin
      drive_next();
    end

    if (cycle > watchdog_limit) begin
      fail("watchdog: the run did not finish");
      finish_run();
    end
  end

  // ----------------------------------------------------------------------
  // Register port
  // ----------------------------------------------------------------------

  // The monitor drives the register port and samples its outputs, and this
  // task only posts a request and waits for the monitor to finish it.
  task automatic register_access(input logic write, input logic [11:0] address, input logic [31:0] data,
                                 output logic [31:0] read_data);
    while (register_lock) begin
      @(posedge clk);
    end
    register_lock     = 1'b1;
    request_write     = write;
    request_address   = address;
    request_data      = data;
    request_done      = 1'b0;
    request_pending   = 1'b1;
    while (!request_done) begin
      @(posedge clk);
    end
    read_data     = request_result;
    register_lock = 1'b0;
  endtask

  task automatic register_read(input logic [11:0] address, output logic [31:0] data);
    register_access(1'b0, address, 32'd0, data);
  endtask

  task automatic register_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] ignored;

    register_access(1'b1, address, data, ignored);
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] data;

    register_read(address, data);
    if (data !== value) begin
      fail($sformatf("register %03h read %08h expected %08h", address, data, value));
    end
  endtask

  // Counter reads during traffic fall between the counts around the access.
  task automatic check_quad_count_in_traffic();
    logic [31:0] data;
    longint      low;
    longint      high;

    low = accepted_history[int'((cycle - 4) % 64)];
    register_read(REG_QUAD_COUNT, data);
    high = quads_accepted;
    if (longint'(data) < low || longint'(data) > high) begin
      fail($sformatf("QUAD_COUNT read %0d during traffic, expected %0d to %0d", data, low, high));
    end
  endtask

  // ----------------------------------------------------------------------
  // Waiting
  // ----------------------------------------------------------------------

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_queue_below(input int length);
    int waited;

    waited = 0;
    while (send_queue.size() >= length && waited < DRAIN_LIMIT) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= DRAIN_LIMIT) begin
      fail($sformatf("quads not accepted: %0d still queued", send_queue.size()));
      finish_run();
    end
  endtask

  task automatic wait_drain();
    int waited;

    waited = 0;
    while ((send_queue.size() > 0 || fragment_valid || outstanding > 0) && waited < DRAIN_LIMIT) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= DRAIN_LIMIT) begin
      fail($sformatf("traffic did not drain: %0d queued, %0d results outstanding", send_queue.size(),
                     outstanding));
      for (int t = 0; t < 256; t++) begin
        if (expected[t].valid) begin
          $display("  outstanding tag %02h tile %06h quad %0d accepted at %0d", t, expected[t].tile,
                   expected[t].quad, expected[t].accept_cycle);
        end
      end
      finish_run();
    end
    wait_cycles(2);
  endtask

  task automatic wait_idle();
    logic [31:0] status;
    int          polls;

    polls = 0;
    do begin
      register_read(REG_STATUS, status);
      polls++;
    end while (!status[STATUS_IDLE] && polls < 2000);
    if (!status[STATUS_IDLE]) begin
      fail($sformatf("STATUS.IDLE never set, STATUS %08h", status));
    end
  endtask

  // ----------------------------------------------------------------------
  // Flush
  // ----------------------------------------------------------------------

  task automatic flush(input bit second_request);
    logic [31:0] status;
    longint      busy_accepted;
    int          polls;
    bit          busy_seen;

    longint      resets;

    resets = reset_count;
    flush_in_progress = 1'b1;
    register_write(REG_CONTROL, 32'h1);
    if (second_request) begin
      register_write(REG_CONTROL, 32'h1);
    end

    polls     = 0;
    busy_seen = 1'b0;
    busy_accepted = 0;
    do begin
      register_read(REG_STATUS, status);
      polls++;
      if (status[STATUS_FLUSH_BUSY]) begin
        if (busy_seen && quads_accepted != busy_accepted && resets == reset_count) begin
          fail($sformatf("%0d quads accepted while FLUSH_BUSY", quads_accepted - busy_accepted));
        end
        if (!busy_seen) begin
          wait_cycles(2);
          busy_accepted = quads_accepted;
        end
        busy_seen = 1'b1;
      end
      if (send_queue.size() < 8 && flush_traffic_tiles.size() > 0) begin
        push_flush_traffic(16);
      end
    end while (status[STATUS_FLUSH_BUSY] && polls < 20000 && resets == reset_count);
    if (status[STATUS_FLUSH_BUSY] && resets == reset_count) begin
      fail("flush did not finish");
    end

    close_flush_epoch();
  endtask

  // A new epoch, in which tiles touched during the flush count as seen
  function automatic void close_flush_epoch();
    epoch_tiles.delete();
    filled_tiles.delete();
    foreach (window_tiles[tile]) begin
      epoch_tiles[tile] = 1'b1;
    end
    window_tiles.delete();
    flush_in_progress = 1'b0;
  endfunction

  // Traffic on a separate set of tiles while a flush runs
  task automatic push_flush_traffic(input int count);
    for (int i = 0; i < count; i++) begin
      push(source.quad(flush_traffic_tiles[source.below(flush_traffic_tiles.size())], 4'(source.below(16)),
                     source.chance(70) ? STYLE_MIXED : STYLE_SINGLE));
    end
  endtask

  // ----------------------------------------------------------------------
  // Checks at a quiet point
  // ----------------------------------------------------------------------

  task automatic check_counters();
    logic [31:0] quad_count;
    logic [31:0] hit_count;
    logic [31:0] miss_count;
    logic [31:0] evict_count;
    logic [31:0] status;

    expect_register(REG_OVERFLOW_COUNT, 32'(overflow_expected));
    register_read(REG_QUAD_COUNT, quad_count);
    register_read(REG_HIT_COUNT, hit_count);
    register_read(REG_MISS_COUNT, miss_count);
    register_read(REG_EVICT_COUNT, evict_count);
    register_read(REG_STATUS, status);
    if (quad_count !== 32'(quads_accepted)) begin
      fail($sformatf("QUAD_COUNT %0d, %0d quads accepted", quad_count, quads_accepted));
    end
    if (evict_count !== miss_count) begin
      fail($sformatf("EVICT_COUNT %0d differs from MISS_COUNT %0d after a flush", evict_count, miss_count));
    end
    if (counts_exact && miss_count !== 32'(expected_misses)) begin
      fail($sformatf("MISS_COUNT %0d, expected %0d", miss_count, expected_misses));
    end
    if (!counts_exact && longint'(miss_count) < expected_misses) begin
      fail($sformatf("MISS_COUNT %0d below the %0d distinct tiles", miss_count, expected_misses));
    end
    if (longint'(hit_count) < known_hits || longint'(hit_count) + longint'(miss_count) > quads_accepted) begin
      fail($sformatf("HIT_COUNT %0d with %0d known hits, %0d misses and %0d quads", hit_count, known_hits,
                     miss_count, quads_accepted));
    end
    if (status !== {29'd0, 1'b1, overflow_sticky, 1'b0}) begin
      fail($sformatf("STATUS %08h at rest, expected %08h", status, {29'd0, 1'b1, overflow_sticky, 1'b0}));
    end
    $display("INFO cycle %0d: quads %0d hits %0d misses %0d evictions %0d overflows %0d", cycle, quad_count,
             hit_count, miss_count, evict_count, overflow_expected);
  endtask

  task automatic compare_all();
    int tiles;
    int bad;

    tiles = 0;
    bad   = 0;
    foreach (model[tile]) begin
      tiles++;
      if (compare_tile(tile) > 0) begin
        bad++;
      end
    end
    $display("INFO cycle %0d: %0d tiles compared with L2, %0d differ", cycle, tiles, bad);
  endtask

  // Drain, flush, compare every tile and the counters, keep a snapshot
  task automatic quiet_flush();
    wait_drain();
    flush(1'b0);
    wait_idle();
    compare_all();
    check_counters();
    take_snapshot();
  endtask

  // ----------------------------------------------------------------------
  // Reset
  // ----------------------------------------------------------------------

  // Both models return to the last quiet flush, because the block drops
  // its staging contents and leaves any eviction half written.
  function automatic void restore_after_reset();
    model = snapshot_model;
    l2.restore_contents();
    data_base  = DATA_BASE_RESET;
    class_base = CLASS_BASE_RESET;
    last_data_write.delete();
    reread_after_write.delete();
    last_accept.delete();
  endfunction

  task automatic reset_block(input int low_cycles, input bit junk, input int access_offset);
    quad_t first;

    @(posedge clk);
    rst_n <= 1'b0;
    send_queue.delete();
    drive_mode = junk ? DRIVE_JUNK : DRIVE_QUEUE;
    if (!junk) begin
      fragment_valid <= 1'b0;
    end
    wait_cycles(low_cycles);
    rst_n <= 1'b1;
    restore_after_reset();

    // A quad offered before fragment_ready rises, and a register request
    // raised three or four cycles after rst_n
    @(posedge clk);
    drive_mode = DRIVE_QUEUE;
    fragment_valid <= 1'b0;
    first = source.quad(tile_number(int'(reset_count), 24'h5a0000), 4'(source.below(16)), STYLE_MIXED);
    push(first);
    request_reset_offset = access_offset;
    expect_register(REG_OVERFLOW_COUNT, 32'd0);
    expect_register(REG_CLASS_BASE, {4'd0, CLASS_BASE_RESET});
  endtask

  // ----------------------------------------------------------------------
  // Test: workload
  // ----------------------------------------------------------------------

  task automatic measure_burst_rate(input logic [23:0] tiles [64], input bit group_order, output real rate);
    longint length;

    length = 0;
    for (int pass_number = 0; pass_number < 4; pass_number++) begin
      for (int i = 0; i < 64; i++) begin
        for (int position = 0; position < 16; position++) begin
          push(source.quad(tiles[i], group_order ? group_order_quad(position) : 4'(position), STYLE_SINGLE));
          length++;
        end
      end
    end
    run_burst(group_order ? "2x2-group" : "raster", length, rate);
  endtask

  // Counts the cycles with fragment_valid high while the queued quads go
  task automatic run_burst(input string label, input longint length, output real rate);
    burst_valid_cycles = 0;
    burst_accepted     = 0;
    burst_stalls.delete();
    measure_burst      = 1'b1;
    while (burst_accepted < length) begin
      @(posedge clk);
    end
    measure_burst = 1'b0;
    rate = 100.0 * real'(burst_accepted) / real'(burst_valid_cycles);
    $display("INFO %s burst: %0d quads in %0d cycles with valid high, %.3f%%", label, burst_accepted,
             burst_valid_cycles, rate);
    wait_drain();
  endtask

  // ----------------------------------------------------------------------
  // Conflict-free streams
  // ----------------------------------------------------------------------

  // At one quad a cycle, quad n issues at cycle n + 2 and writes its bank
  // pair at n + 6, so its read meets the write of quad n - 4. A quad of the
  // same tile and quad as quad n - 2, n - 3 or n - 4 forwards and reads
  // nothing.
  function automatic logic conflict_free_next(input logic [27:0] stream [$], input logic [27:0] location);
    int n;

    n = stream.size();
    if (n >= 1 && location == stream[n-1]) begin
      return 1'b0;
    end
    if (n >= 4 && bank_of(location[3:0]) == bank_of(stream[n-4][3:0]) && location != stream[n-2]
        && location != stream[n-3] && location != stream[n-4]) begin
      return 1'b0;
    end
    return 1'b1;
  endfunction

  // Locations are {tile, quad}; one in ten repeats a quad 2 to 4 back
  function automatic void extend_conflict_free(input stimulus generator, input logic [23:0] tiles [$],
                                               input int length, ref logic [27:0] stream [$]);
    logic [27:0] location;

    for (int k = 0; k < length; k++) begin
      if (stream.size() >= 4 && generator.chance(10)) begin
        location = stream[stream.size() - 2 - generator.below(3)];
      end else begin
        location = {tiles[generator.below(tiles.size())], 4'(generator.below(16))};
      end
      while (!conflict_free_next(stream, location)) begin
        location = {tiles[generator.below(tiles.size())], 4'(generator.below(16))};
      end
      stream.push_back(location);
    end
  endfunction

  // Sends a stream back to back from an idle pipeline and records the
  // cycles with fragment_ready low. Single-fragment quads keep one-fragment
  // tiles as they are.
  task automatic conflict_free_burst(input string label, input stimulus generator, input logic [27:0] stream [$],
                                     input bit single_only, output real rate);
    string stalls;

    wait_drain();
    wait_cycles(8);
    foreach (stream[i]) begin
      push(generator.quad(stream[i][27:4], stream[i][3:0],
                          (single_only || generator.chance(50)) ? STYLE_SINGLE : STYLE_MIXED));
    end
    run_burst(label, stream.size(), rate);
    if (burst_stalls.size() > 0) begin
      stalls = "";
      for (int i = 0; i < burst_stalls.size() && i < 8; i++) begin
        stalls = $sformatf("%s %0d", stalls, burst_stalls[i]);
      end
      if (burst_stalls.size() > 8) begin
        stalls = {stalls, " ..."};
      end
      $display("INFO %s burst: fragment_ready low in cycles%s", label, stalls);
    end
  endtask

  task automatic measure_encode_flush();
    int spacing [$];
    int sorted [$];

    measured_write_cycle.delete();
    measured_write_tile.delete();
    measure_writes = 1'b1;
    flush(1'b0);
    measure_writes = 1'b0;
    for (int i = 1; i < measured_write_tile.size(); i++) begin
      if (measured_write_tile[i] != measured_write_tile[i-1]) begin
        spacing.push_back(int'(measured_write_cycle[i] - measured_write_cycle[i-1]));
      end
    end
    if (spacing.size() < 32) begin
      fail($sformatf("only %0d tile spacings seen in the encode flush", spacing.size()));
      tile_encode_cycles = 99;
      return;
    end
    sorted = spacing;
    sorted.sort();
    tile_encode_cycles = sorted[sorted.size() / 2];
    $display("INFO encode flush: %0d tiles, spacing median %0d, min %0d, max %0d cycles", spacing.size() + 1,
             tile_encode_cycles, sorted[0], sorted[sorted.size() - 1]);
  endtask

  // Hits at full rate on resident tiles, with misses spliced in whose fills
  // end while the hits go on.
  task automatic fills_under_hits(input logic [23:0] salt, input int resident, input int newcomers);
    logic [23:0] tiles [$];
    logic [23:0] fresh;

    for (int i = 0; i < resident; i++) begin
      tiles.push_back(tile_number(i, salt));
      push(source.quad(tiles[i], 4'(source.below(16)), STYLE_MIXED));
    end
    wait_drain();
    for (int i = 0; i < resident * 16; i++) begin
      if (i % (resident * 16 / newcomers) == 3) begin
        fresh = tile_number(resident + i, salt);
        for (int k = 0; k < 6; k++) begin
          push(source.quad(fresh, 4'(source.below(16)), STYLE_MIXED));
        end
      end
      push(source.quad(tiles[(i / 16) % resident], 4'(i % 16), source.chance(50) ? STYLE_MIXED : STYLE_SINGLE));
    end
    wait_drain();
  endtask

  // Quads of a filling tile alternate with hits on resident tiles until the
  // fill has surely ended, so that the fill ends in a cycle in which a held
  // quad is looked up with a hit right behind it.
  task automatic fills_between_hits(input logic [23:0] salt, input int resident, input int newcomers);
    logic [23:0] tiles [$];
    logic [23:0] fresh;
    int          position;
    int          pairs;

    for (int i = 0; i < resident; i++) begin
      tiles.push_back(tile_number(i, salt));
      push(source.quad(tiles[i], 4'(source.below(16)), STYLE_MIXED));
    end
    wait_drain();
    position = 0;
    for (int n = 0; n < newcomers; n++) begin
      fresh = tile_number(resident + n, salt);
      pairs = 30 + source.below(30);
      for (int k = 0; k < pairs; k++) begin
        push(source.quad(fresh, 4'(source.below(16)), STYLE_MIXED));
        push(source.quad(tiles[(position / 16) % resident], 4'(position % 16), STYLE_SINGLE));
        position++;
      end
      wait_drain();
    end
  endtask

  // Random traffic over a pool of tiles, with hot tiles, repeats and
  // optional partial write masks. It stops early past the cycle budget of
  // the run, which bounds the run time whatever the miss cost.
  task automatic random_traffic(input logic [23:0] pool [$], input int quads, input int hot,
                                input int partial_percent, input int idle_percent);
    logic [23:0] tile;
    logic [3:0]  quad;
    int          style;
    int          roll;

    for (int i = 0; i < quads && cycle < traffic_budget; i++) begin
      tile = source.chance(85) ? pool[source.below((hot < pool.size()) ? hot : pool.size())]
                        : pool[source.below(pool.size())];
      quad = 4'(source.below(16));
      roll = source.below(100);
      if (roll < partial_percent) begin
        style = STYLE_PARTIAL;
      end else if (roll < partial_percent + 15) begin
        style = STYLE_SINGLE;
      end else if (roll < partial_percent + 25) begin
        style = STYLE_PROBE;
      end else if (roll < partial_percent + 28) begin
        style = STYLE_EMPTY;
      end else begin
        style = STYLE_MIXED;
      end
      push(source.quad(tile, quad, style));

      // Same location again at distance 1 to 5
      if (source.chance(8)) begin
        int distance;

        distance = 1 + source.below(5);
        for (int k = 1; k < distance; k++) begin
          push(source.quad(pool[source.below(pool.size())], 4'(source.below(16)), STYLE_MIXED));
        end
        push(source.quad(tile, quad, source.chance(50) ? STYLE_MIXED : STYLE_SINGLE));
      end
      if (send_queue.size() > 48) begin
        wait_queue_below(16);
      end
      if (source.chance(idle_percent)) begin
        wait_queue_below(1);
        wait_cycles(1 + source.below(20));
      end
    end
  endtask

  function automatic void tile_pool(output logic [23:0] pool [$], input int size, input logic [23:0] salt,
                                    input int set_percent);
    logic [23:0] tile;

    pool.delete();
    for (int i = 0; i < size; i++) begin
      tile = tile_number(i, salt);
      if (source.chance(set_percent)) begin
        tile[7:0] = 8'h3c ^ 8'(source.below(3));
      end
      pool.push_back(tile);
    end
  endfunction

  task automatic test_workload();
    logic [23:0] tiles [64];
    logic [23:0] pool [$];
    logic [31:0] config_word;
    real         raster_rate;
    real         group_rate;
    real         random_rate;
    logic [23:0] resident [$];
    logic [27:0] stream [$];
    stimulus     generator;

    register_read(REG_CONFIG, config_word);
    encode_lanes = int'(config_word[3:0]);

    // Fill 64 tiles with one distinct fragment value per quad
    for (int i = 0; i < 64; i++) begin
      tiles[i] = tile_number(i, 24'h000100);
      for (int q = 0; q < 16; q++) begin
        push(replace_quad(tiles[i], 4'(q), '1, 8'(17 * q + i + 1)));
      end
    end
    wait_drain();

    // Conflict-free hits in raster and 2x2-group order
    measure_burst_rate(tiles, 1'b0, raster_rate);
    measure_burst_rate(tiles, 1'b1, group_rate);
    quad_rate_pct = (raster_rate < group_rate) ? raster_rate : group_rate;

    // Random conflict-free bursts, each from a generator of its own so that
    // the rest of the run keeps its stimulus
    foreach (tiles[i]) begin
      resident.push_back(tiles[i]);
    end
    for (int burst = 1; burst <= 3; burst++) begin
      generator = new(1000 + burst);
      stream.delete();
      extend_conflict_free(generator, resident, 2048, stream);
      conflict_free_burst($sformatf("conflict-free %0d", burst), generator, stream, 1'b1, random_rate);
      if (random_rate < quad_rate_pct) begin
        quad_rate_pct = random_rate;
      end
    end

    // Flush of 64 one-fragment tiles with the merge idle
    wait_drain();
    measure_encode_flush();
    wait_idle();
    compare_all();
    check_counters();
    take_snapshot();

    // Fills that end under full-rate hits
    fills_under_hits(24'h000200, 40, 8);

    // Sustained traffic with misses and evictions
    write_ready_mode = READY_RANDOM;
    tile_pool(pool, 120, 24'h000300, 10);
    random_traffic(pool, 2000, 48, 0, 2);
    write_ready_mode = READY_ALWAYS;
    quiet_flush();
  endtask

  // ----------------------------------------------------------------------
  // Test: repeat chains
  // ----------------------------------------------------------------------

  // Hits on resident tiles from an idle pipeline, with one idle cycle after
  // the first gap_after quads. Each location is {tile index, quad}.
  task automatic gap_run(input logic [23:0] tiles [$], input logic [4:0] locations [$], input int gap_after);
    wait_drain();
    wait_cycles(8);
    offers_before_gap = gap_after;
    foreach (locations[i]) begin
      push(source.quad(tiles[locations[i][4]], locations[i][3:0], STYLE_SINGLE));
    end
    wait_drain();
  endtask

  task automatic test_repeat();
    logic [23:0] tiles [$];
    logic [23:0] tile;
    logic [3:0]  quad;
    quad_t       chained;

    for (int i = 0; i < 16; i++) begin
      tiles.push_back(tile_number(i, 24'h010000));
      push(source.quad(tiles[i], 4'(i), STYLE_MIXED));
    end
    wait_drain();

    // One location every d quads, fillers in every bank between
    for (int round = 0; round < 6; round++) begin
      for (int distance = 1; distance <= 5; distance++) begin
        tile = tiles[source.below(16)];
        quad = 4'(source.below(16));
        for (int k = 0; k < 24; k++) begin
          if (k % distance == 0) begin
            chained = source.quad(tile, quad, STYLE_MIXED);
            if (source.chance(30)) begin
              chained.pass_op = OP_INCREMENT_WRAP;
              chained.compare = COMPARE_ALWAYS;
            end
            push(chained);
          end else begin
            push(source.quad(tiles[source.below(16)], 4'(source.below(16)),
                           source.chance(50) ? STYLE_SINGLE : STYLE_MIXED));
          end
        end
        wait_queue_below(4);
      end
    end
    wait_drain();

    // Back-to-back repeats in long chains
    for (int round = 0; round < 8; round++) begin
      tile = tiles[source.below(16)];
      quad = 4'(source.below(16));
      for (int k = 0; k < 4 + round; k++) begin
        push(source.quad(tile, quad, STYLE_MIXED));
      end
      push(source.quad(tiles[source.below(16)], 4'(source.below(16)), STYLE_MIXED));
    end
    wait_drain();

    // Partial write masks far apart on one location
    for (int k = 0; k < 40; k++) begin
      push(source.quad(tiles[0], 4'd5, (k % 2 == 0) ? STYLE_PARTIAL : STYLE_MIXED));
      for (int f = 0; f < 17; f++) begin
        push(source.quad(tiles[1 + source.below(15)], 4'(source.below(16)), STYLE_SINGLE));
      end
    end
    wait_drain();

    // Runs that leave the port register empty for one cycle while the
    // write slots that the throttle sees load one bank pair, so that the
    // throttle must lower fragment_ready with no quad in the port register.
    // Without that, a quad after the gap issues 6 cycles after acceptance.
    for (int shift = -1; shift <= 1; shift++) begin
      gap_run(tiles, '{5'h1b, 5'h14, 5'h1b, 5'h1d, 5'h0d, 5'h0d, 5'h1b, 5'h1b, 5'h0b}, 3 + shift);
      gap_run(tiles, '{5'h06, 5'h06, 5'h01, 5'h08, 5'h1e, 5'h17, 5'h11, 5'h1b, 5'h1f}, 5 + shift);
    end

    // Fills ending under full-rate hits, then repeats inside held quads
    fills_under_hits(24'h020000, 32, 8);
    read_latency = 10'd120;
    for (int k = 0; k < 4; k++) begin
      tile = tile_number(k, 24'h030000);
      quad = 4'(source.below(16));
      for (int r = 0; r < 6; r++) begin
        push(source.quad(tile, quad, STYLE_MIXED));
        push(source.quad(tile, 4'(source.below(16)), STYLE_MIXED));
      end
    end
    wait_drain();
    read_latency = 10'd24;
    quiet_flush();

    // Fills that end while held quads and hits alternate
    fills_between_hits(24'h038000, 16, 12);
    quiet_flush();
  endtask

  // ----------------------------------------------------------------------
  // Test: hold queue and slots
  // ----------------------------------------------------------------------

  task automatic test_hold();
    logic [23:0] resident [$];
    logic [23:0] filling [$];
    logic [23:0] pool [$];

    for (int i = 0; i < 8; i++) begin
      resident.push_back(tile_number(i, 24'h040000));
      push(source.quad(resident[i], 4'(i), STYLE_MIXED));
    end
    wait_drain();

    // Held quads past the queue size, with hits behind them
    read_latency = 10'd400;
    for (int i = 0; i < 4; i++) begin
      filling.push_back(tile_number(i, 24'h050000));
    end
    outstanding_peak = 0;
    for (int k = 0; k < 220; k++) begin
      push(source.quad(filling[k % 4], 4'(source.below(16)), source.chance(80) ? STYLE_MIXED : STYLE_SINGLE));
    end
    for (int k = 0; k < 64; k++) begin
      push(source.quad(resident[k % 8], 4'(k % 16), STYLE_MIXED));
    end
    wait_drain();
    $display("INFO hold run: %0d results outstanding at the peak", outstanding_peak);
    if (outstanding_peak < HOLD_ENTRIES) begin
      fail($sformatf("hold queue run reached only %0d outstanding quads", outstanding_peak));
    end

    // More missing tiles than slots
    read_latency = 10'd150;
    tile_pool(pool, 96, 24'h060000, 0);
    for (int i = 0; i < 96; i++) begin
      push(source.quad(pool[i], 4'(source.below(16)), STYLE_MIXED));
      push(source.quad(pool[i], 4'(source.below(16)), STYLE_SINGLE));
    end
    wait_drain();
    read_latency = 10'd30;
    random_traffic(pool, 800, 64, 2, 0);
    quiet_flush();
  endtask

  // ----------------------------------------------------------------------
  // Test: evictions, re-references and the class cache
  // ----------------------------------------------------------------------

  task automatic test_evict();
    logic [23:0] tiles [$];
    logic [23:0] tile;

    // Tiles in two class-cache sets, made uncompressed
    for (int i = 0; i < 64; i++) begin
      tile = {16'(16'h0700 + i), (i % 2 == 0) ? 8'h3c : 8'hc3};
      tiles.push_back(tile);
      for (int q = 0; q < 16; q++) begin
        push(source.quad(tile, 4'(q), STYLE_MIXED));
      end
    end
    wait_drain();
    for (int i = 0; i < 64; i++) begin
      push(source.quad(tiles[i], 4'(source.below(16)), STYLE_MIXED));
    end
    wait_drain();

    // Each newcomer evicts a tile that is referenced right after
    write_ready_mode = READY_RANDOM;
    for (int k = 0; k < 48; k++) begin
      tile = {16'(16'h0740 + k), (k % 2 == 0) ? 8'h3c : 8'hc3};
      push(source.quad(tile, 4'(source.below(16)), STYLE_MIXED));
      for (int r = 0; r < 4; r++) begin
        push(source.quad(tiles[(k + r) % tiles.size()], 4'(source.below(16)), STYLE_MIXED));
      end
      tiles.push_back(tile);
      wait_queue_below(1);
      wait_cycles(source.below(12));
    end
    wait_drain();
    write_ready_mode = READY_ALWAYS;
    quiet_flush();

    // Refetch of uncompressed tiles gives back-to-back returns
    for (int i = 0; i < 40; i++) begin
      push(source.quad(tiles[i], 4'(source.below(16)), STYLE_PROBE));
    end
    wait_drain();
    random_traffic(tiles, 800, 64, 0, 1);
    quiet_flush();
    $display("INFO evict run: %0d re-references during eviction, %0d class write-backs outside a flush",
             rereference_events, class_writes_outside_flush);
    $display("INFO evict run: %0d L2 returns back to back at most", l2.return_run_longest);
    if (rereference_events == 0) begin
      fail("no tile was re-referenced during its eviction");
    end
    if (class_writes_outside_flush == 0) begin
      fail("no dirty class entry was written back on a class-cache miss");
    end
    if (l2.return_run_longest < 8) begin
      fail("no eight L2 returns came back to back");
    end
  endtask

  // ----------------------------------------------------------------------
  // Test: eviction of a tile whose last write waits in a write queue
  // ----------------------------------------------------------------------

  // Each trial first uses every resident tile, so the clock hand must sweep
  // once and take the slot where it stands, which holds the target tile.
  // One quad of the target is replaced, in odd trials in half of each pixel,
  // which raises the target's class from one to two. From the fourth quad
  // on its bank pair is read in every cycle that the throttle allows, so
  // that the write waits in the pair's queue. A miss follows the write by
  // 7 quads, where the target becomes a victim while the write still
  // waits, or by 6 or 8 quads around that cycle. The reads of the pair go
  // on while the encoder reads the victim.
  localparam int QUEUED_TRIALS = 16;

  task automatic test_queued_eviction();
    logic [23:0] slot_tiles [64];
    logic [23:0] victims [$];
    logic [3:0]  victim_quads [$];
    logic [7:0]  victim_values [$];
    logic [3:0]  members [$];
    logic [3:0]  others [$];
    logic [27:0] recent [$];
    logic [27:0] location;
    logic [23:0] target;
    logic [23:0] newcomer;
    logic [3:0]  target_quad;
    logic [7:0]  value;
    logic [63:0] coverage;
    logic        clash;
    quad_t       check;
    longint      start;
    int          hand;
    int          pair;
    int          distance;
    int          slot;
    string       outcome;
    int          evictions;
    int          hits;

    // 64 one-fragment tiles, filled in order into slots 0 to 63
    for (int i = 0; i < 64; i++) begin
      slot_tiles[i] = tile_number(i, 24'h170000);
      for (int q = 0; q < 16; q++) begin
        push(replace_quad(slot_tiles[i], 4'(q), '1, 8'(17 * q + i + 1)));
      end
    end
    wait_drain();

    hand = 0;
    hits = 0;
    for (int trial = 0; trial < QUEUED_TRIALS; trial++) begin
      pair     = trial % 4;
      distance = (trial < 8) ? 7 : (trial < 12) ? 6 : 8;

      // Every resident tile used since the hand last passed
      foreach (slot_tiles[i]) begin
        push(source.quad(slot_tiles[i], 4'(source.below(16)), STYLE_PROBE));
      end
      wait_drain();

      members.delete();
      others.delete();
      for (int quad = 0; quad < 16; quad++) begin
        if (bank_of(4'(quad)) == 2'(pair)) begin
          members.push_back(4'(quad));
        end else begin
          others.push_back(4'(quad));
        end
      end
      target      = slot_tiles[hand];
      target_quad = members[source.below(4)];
      newcomer    = tile_number(100 + trial, 24'h170000);
      coverage    = (trial % 2 == 1) ? {4{16'h00ff}} : '1;
      value       = 8'(8'h81 + 8'(7 * trial));
      do begin
        clash = 1'b0;
        for (int b = 0; b < 16; b++) begin
          clash |= model[target].staging[target_quad][8*b +: 8] == value;
        end
        if (clash) begin
          value++;
        end
      end while (clash);

      // The write, quads of other pairs up to the fourth quad, then reads of
      // the pair by tiles away from the hand, none within four quads of the
      // same location, with the miss spliced in
      start = cycle;
      recent.delete();
      for (int k = 0; k < 40; k++) begin
        if (k == distance) begin
          push(replace_quad(newcomer, 4'(source.below(16)), '1, 8'(8'h40 + 8'(trial))));
          continue;
        end
        if (k == 0) begin
          push(replace_quad(target, target_quad, coverage, value));
          recent.push_back({target, target_quad});
          continue;
        end
        do begin
          location[27:4] = slot_tiles[(hand + 8 + source.below(56)) % 64];
          location[3:0]  = (k < 4) ? others[source.below(others.size())] : members[source.below(4)];
          clash = 1'b0;
          for (int back = 1; back <= 4 && back <= recent.size(); back++) begin
            clash |= recent[recent.size() - back] == location;
          end
        end while (clash);
        push(source.quad(location[27:4], location[3:0], STYLE_SINGLE));
        recent.push_back(location);
      end
      wait_drain();
      wait_idle();

      // Victim, the one resident tile with new data beats in L2
      evictions = 0;
      slot      = -1;
      foreach (slot_tiles[i]) begin
        if (last_data_write.exists(slot_tiles[i]) && last_data_write[slot_tiles[i]] > start) begin
          evictions++;
          slot = i;
        end
      end
      if (evictions != 1) begin
        fail($sformatf("queued eviction trial %0d: %0d resident tiles written to L2 for one miss", trial, evictions));
        continue;
      end
      outcome = (slot == hand) ? "the target" : $sformatf("slot %0d", slot);
      $display("INFO queued eviction trial %0d: pair %0d, miss %0d quads after the write, victim %s", trial, pair,
               distance, outcome);
      if (slot == hand) begin
        hits++;
        void'(compare_beats(target, encode_tile(model[target])));
        victims.push_back(target);
        victim_quads.push_back(target_quad);
        victim_values.push_back(value);
      end
      slot_tiles[slot] = newcomer;
      hand = (slot + 1) % 64;
    end

    // Every target refilled and tested for the value of its last write
    foreach (victims[i]) begin
      check         = replace_quad(victims[i], victim_quads[i], '1, victim_values[i]);
      check.compare = COMPARE_EQUAL;
      check.pass_op = OP_KEEP;
      push(check);
    end
    wait_drain();
    quiet_flush();
    $display("INFO queued eviction: %0d of %0d trials evicted the target", hits, QUEUED_TRIALS);
    if (hits < QUEUED_TRIALS / 2) begin
      fail($sformatf("only %0d of %0d trials evicted the target", hits, QUEUED_TRIALS));
    end
  endtask

  // ----------------------------------------------------------------------
  // Test: write back-pressure
  // ----------------------------------------------------------------------

  task automatic test_backpressure();
    logic [23:0] pool [$];

    tile_pool(pool, 100, 24'h080000, 20);
    write_ready_mode = READY_TOGGLE;
    random_traffic(pool, 1500, 56, 0, 1);
    wait_drain();
    flush(1'b0);
    write_ready_mode = READY_SPARSE;
    random_traffic(pool, 600, 56, 0, 1);
    wait_drain();
    flush(1'b0);
    write_ready_mode = READY_TOGGLE;
    quiet_flush();
    write_ready_mode = READY_ALWAYS;
    held_write_flush();
  endtask

  // A flush of 64 one-beat tiles whose first 800 cycles see l2_write_ready
  // low. The beats collect in the write path meanwhile, so at least 60 of
  // them leave in consecutive cycles once ready rises.
  task automatic held_write_flush();
    logic [23:0] tile;
    int          run;
    bit          flushed;

    for (int i = 0; i < 64; i++) begin
      tile = tile_number(i, 24'h0c0000);
      for (int q = 0; q < 16; q++) begin
        push(replace_quad(tile, 4'(q), '1, 8'(17 * q + i + 1)));
      end
    end
    wait_drain();
    write_hold = 1'b1;
    flushed    = 1'b0;
    fork
      begin
        flush(1'b0);
        flushed = 1'b1;
      end
    join_none
    wait_cycles(800);
    write_hold = 1'b0;
    @(posedge clk);
    while (!(l2_write_valid && l2_write_ready)) begin
      @(posedge clk);
    end
    run = 0;
    while (l2_write_valid && l2_write_ready) begin
      run++;
      @(posedge clk);
    end
    while (!flushed) begin
      @(posedge clk);
    end
    $display("INFO held write flush: %0d beats back to back after ready rose", run);
    if (run < 60) begin
      fail($sformatf("only %0d beats left back to back after 800 cycles of l2_write_ready low", run));
    end
  endtask

  // ----------------------------------------------------------------------
  // Test: fragment overflow
  // ----------------------------------------------------------------------

  // Three replaced groups of four samples make four values per pixel, and
  // an increment of one sample in each group makes eight.
  task automatic overflow_recipe(input logic [23:0] tile, input logic [3:0] quad);
    quad_t split;

    push(replace_quad(tile, quad, {4{16'h000f}}, 8'd10 + 8'(source.below(4))));
    push(replace_quad(tile, quad, {4{16'h00f0}}, 8'd20));
    push(replace_quad(tile, quad, {4{16'h0f00}}, 8'd30));
    split         = replace_quad(tile, quad, {4{16'h1111}}, 8'd0);
    split.pass_op = OP_INCREMENT_WRAP;
    push(split);
    push(source.quad(tile, quad, STYLE_PROBE));
    push(source.quad(tile, quad, STYLE_MIXED));
  endtask

  task automatic test_overflow();
    logic [23:0] tiles [$];
    logic [31:0] status;

    for (int i = 0; i < 12; i++) begin
      tiles.push_back(tile_number(i, 24'h090000));
      push(source.quad(tiles[i], 4'd0, STYLE_SINGLE));
    end
    wait_drain();

    // Overflow on resident tiles, back to back and spread out
    for (int k = 0; k < 24; k++) begin
      overflow_recipe(tiles[k % 12], 4'(source.below(16)));
      if (k % 3 == 0) begin
        wait_drain();
      end
    end
    wait_drain();
    for (int k = 0; k < 600; k++) begin
      quad_t q;

      q = source.quad(tiles[source.below(4)], 4'(source.below(4)), STYLE_MIXED);
      q.compare = source.chance(50) ? COMPARE_ALWAYS : q.compare;
      push(q);
    end
    wait_drain();
    if (overflow_expected < 24) begin
      fail($sformatf("only %0d overflowing quads were made", overflow_expected));
    end

    // Overflow in quads held for a filling tile
    read_latency = 10'd90;
    overflow_recipe(tile_number(40, 24'h090000), 4'd6);
    overflow_recipe(tile_number(41, 24'h090000), 4'd9);
    wait_drain();
    read_latency = 10'd20;

    // Counter and sticky bit
    expect_register(REG_OVERFLOW_COUNT, 32'(overflow_expected));
    register_read(REG_STATUS, status);
    if (!status[STATUS_OVERFLOW]) begin
      fail("STATUS.OVERFLOW not set after overflows");
    end
    register_write(REG_STATUS, 32'h0000_0005);
    register_read(REG_STATUS, status);
    if (!status[STATUS_OVERFLOW]) begin
      fail("STATUS.OVERFLOW cleared by a write of zero to its bit");
    end
    register_write(REG_STATUS, 32'h0000_0002);
    overflow_sticky = 1'b0;
    register_read(REG_STATUS, status);
    if (status[STATUS_OVERFLOW]) begin
      fail("STATUS.OVERFLOW not cleared by a write of one");
    end
    expect_register(REG_OVERFLOW_COUNT, 32'(overflow_expected));

    overflow_recipe(tiles[0], 4'd3);
    quiet_flush();
    $display("INFO overflow run: %0d overflowing quads", overflow_expected);
  endtask

  // ----------------------------------------------------------------------
  // Test: flush during traffic and registers while idle
  // ----------------------------------------------------------------------

  task automatic test_flush();
    logic [23:0] pool [$];
    logic [23:0] next_pool [$];
    logic [31:0] data;
    longint      flush_start;
    int          compared;

    // Every register at rest after reset
    expect_register(REG_CONTROL, 32'h0);
    expect_register(REG_STATUS, 32'h4);
    expect_register(REG_DATA_BASE, 32'h0);
    expect_register(REG_CLASS_BASE, 32'h0800_0000);
    expect_register(REG_OVERFLOW_COUNT, 32'h0);
    expect_register(REG_QUAD_COUNT, 32'h0);
    expect_register(REG_HIT_COUNT, 32'h0);
    expect_register(REG_MISS_COUNT, 32'h0);
    expect_register(REG_EVICT_COUNT, 32'h0);
    register_read(REG_CONFIG, data);
    if (data[3:0] != 4'd2 && data[3:0] != 4'd4) begin
      fail($sformatf("CONFIG reads %08h, ENCODE_LANES must be 2 or 4", data));
    end
    expect_register(12'h028, 32'h0);
    expect_register(12'h100, 32'h0);
    expect_register(12'hffc, 32'h0);
    register_write(12'h028, 32'hffff_ffff);
    expect_register(12'h028, 32'h0);
    register_write(REG_CONFIG, 32'h0);
    expect_register(REG_CONFIG, data);
    register_write(REG_QUAD_COUNT, 32'h1234);
    expect_register(REG_QUAD_COUNT, 32'h0);
    register_write(REG_DATA_BASE, 32'hffff_ffff);
    expect_register(REG_DATA_BASE, 32'h0fff_ffff);
    expect_register(12'h00b, 32'h0fff_ffff);

    // Bases away from their reset values
    register_write(12'h00a, 32'h0012_3450);
    register_write(REG_CLASS_BASE, 32'h07ff_0000);
    expect_register(REG_DATA_BASE, 32'h0012_3450);
    expect_register(REG_CLASS_BASE, 32'h07ff_0000);
    data_base  = 28'h0123450;
    class_base = 28'h7ff0000;
    take_snapshot();

    // Flush with nothing resident
    flush(1'b0);
    expect_register(REG_STATUS, 32'h4);

    // Flush during traffic, then new tiles while it runs
    for (int i = 0; i < 48; i++) begin
      pool.push_back({8'h00, 16'(16'h0a00 + 7 * i)});
    end
    for (int i = 0; i < 24; i++) begin
      next_pool.push_back({8'h00, 16'(16'h0b00 + 5 * i)});
    end
    random_traffic(pool, 800, 48, 0, 0);
    random_traffic(pool, 200, 48, 0, 0);
    wait_cycles(10);
    check_quad_count_in_traffic();
    flush_start = cycle;
    flush_traffic_tiles = next_pool;
    send_queue.delete();
    flush(1'b1);
    flush_traffic_tiles.delete();
    compared = 0;
    foreach (pool[i]) begin
      if (model.exists(pool[i]) && last_accept.exists(pool[i]) && last_accept[pool[i]] < flush_start - 1) begin
        void'(compare_tile(pool[i]));
        compared++;
      end
    end
    $display("INFO flush run: %0d tiles compared right after the flush during traffic", compared);
    if (compared < 24) begin
      fail("too few tiles settled before the flush during traffic");
    end

    // Register reads while traffic runs
    for (int k = 0; k < 10; k++) begin
      random_traffic(next_pool, 60, 24, 0, 0);
      check_quad_count_in_traffic();
      expect_register(REG_DATA_BASE, 32'h0012_3450);
    end
    quiet_flush();

    // A second request while busy has no effect
    random_traffic(pool, 300, 48, 0, 0);
    wait_drain();
    flush(1'b1);
    wait_cycles(40);
    expect_register(REG_STATUS, {29'd0, 1'b1, overflow_sticky, 1'b0});
    compare_all();
    check_counters();

    // Hits past 65,536, so that QUAD_COUNT and HIT_COUNT carry into their
    // upper halves. The tiles are low, because with these bases the data of
    // tiles FD9976 to FF9975 would land in the class table.
    for (int i = 0; i < 64; i++) begin
      push(source.quad({16'h0b80, 8'(i)}, 4'd0, STYLE_SINGLE));
    end
    wait_drain();
    for (int pass_number = 0; pass_number < 66; pass_number++) begin
      for (int i = 0; i < 64; i++) begin
        for (int q = 0; q < 16; q++) begin
          push(source.quad({16'h0b80, 8'(i)}, 4'(q), STYLE_SINGLE));
        end
      end
      wait_queue_below(256);
    end
    quiet_flush();
  endtask

  // ----------------------------------------------------------------------
  // Test: reset in mid-traffic
  // ----------------------------------------------------------------------

  task automatic test_reset();
    logic [23:0] pool [$];
    logic [23:0] big_pool [$];

    // Hits and fills, then reset while quads are in flight
    tile_pool(pool, 40, 24'h0c0000, 0);
    random_traffic(pool, 600, 40, 0, 0);
    for (int k = 0; k < 6; k++) begin
      overflow_recipe(pool[k], 4'(k));
    end
    random_traffic(pool, 120, 40, 0, 0);
    if (l2_writes_since_snapshot != 0) begin
      fail($sformatf("%0d L2 writes with no eviction or flush due", l2_writes_since_snapshot));
    end
    reset_block(6, 1'b0, 3);
    random_traffic(pool, 400, 40, 0, 0);
    quiet_flush();

    // Reset while evictions and a flush are under way
    tile_pool(big_pool, 100, 24'h0d0000, 30);
    write_ready_mode = READY_RANDOM;
    random_traffic(big_pool, 700, 100, 0, 0);
    reset_block(4, 1'b1, 4);
    random_traffic(big_pool, 500, 100, 0, 0);
    wait_drain();
    fork
      flush(1'b0);
      begin
        wait_cycles(12);
        reset_block(9, 1'b1, 3);
      end
    join
    random_traffic(pool, 300, 40, 0, 0);
    write_ready_mode = READY_ALWAYS;
    quiet_flush();

    // Reset with every unit idle and its clock gate closed; stale credits
    // would let the block read past the L2 model's credit count
    wait_cycles(64);
    reset_block(4, 1'b0, 3);
    random_traffic(big_pool, 300, 100, 0, 0);
    quiet_flush();
  endtask

  // ----------------------------------------------------------------------
  // Test: tiles preloaded in L2
  // ----------------------------------------------------------------------

  task automatic test_preload();
    logic [23:0] tiles [$];
    tile_t       content;
    int          variant;

    // Clear, one, two and uncompressed, coded and uncoded
    for (int i = 0; i < 48; i++) begin
      logic [23:0] tile;

      tile    = tile_number(i, 24'h0e0000);
      variant = i % 8;
      case (variant)
        0: begin
          content = '0;
          content.summary = '{3'd1, 1'b1, 8'(source.below(255) + 1)};
          for (int q = 0; q < 16; q++) begin
            content.staging[q] = {4{24'd0, content.summary.value}};
          end
        end
        1, 2: begin
          content = source.content(1, (variant == 2) ? 60 : 0);
          content.summary = '{3'd1, 1'b0, 8'd0};
        end
        3, 4: begin
          content = source.content(2, (variant == 4) ? 60 : 0);
          content.summary = '{3'd2, 1'b0, 8'd0};
        end
        5: begin
          content = source.content(2, 0);
          for (int q = 1; q < 16; q++) begin
            if (q % 4 != 0) begin
              content.staging[q]  = content.staging[q-1];
              content.pointers[q] = content.pointers[q-1];
            end
          end
          content.summary = '{3'd2, 1'b0, 8'd0};
        end
        6, 7: begin
          content = source.content(4, (variant == 7) ? 50 : 0);
          content.summary = '{3'd4, 1'b0, 8'd0};
        end
        default: content = '0;
      endcase
      preload_tile(tile, content);
      tiles.push_back(tile);
    end
    take_snapshot();

    // Probes read back every decoded value, then a few quads change them
    for (int i = 0; i < 48; i++) begin
      for (int q = 0; q < 16; q++) begin
        push(source.quad(tiles[i], 4'(q), (i % 3 == 0 && q == 7) ? STYLE_MIXED : STYLE_PROBE));
      end
    end
    wait_drain();
    for (int i = 0; i < 48; i += 2) begin
      push(source.quad(tiles[i], 4'(source.below(16)), STYLE_EMPTY));
    end
    quiet_flush();

    // Second round through the tiles as the block wrote them
    read_latency = 10'd8;
    random_traffic(tiles, 1200, 48, 3, 0);
    quiet_flush();
  endtask

  // ----------------------------------------------------------------------
  // Test: random traffic
  // ----------------------------------------------------------------------

  task automatic test_random();
    logic [23:0] pool [$];
    logic [23:0] side_pool [$];
    int          reset_phase;

    tile_pool(pool, 24 + source.below(4) * 40, 24'(source.next32()), source.below(40));
    tile_pool(side_pool, 16, 24'(source.next32()), 0);
    for (int i = 0; i < pool.size(); i++) begin
      if (source.chance(15)) begin
        tile_t content;
        int    largest;

        largest = 1 + source.below(4);
        content = source.content(largest, source.below(2) * 50);
        content.summary = '{3'((largest == 3) ? 4 : largest), 1'b0, 8'd0};
        preload_tile(pool[i], content);
      end
    end
    take_snapshot();

    reset_phase = source.below(6);
    for (int phase = 0; phase < 6; phase++) begin
      read_latency     = 10'(2 + source.below(80));
      read_jitter      = 4'(source.below(8));
      write_ready_mode = 2'(source.below(4));
      random_traffic(pool, 700, 8 + source.below(64), source.below(6), source.below(6));
      if (source.chance(50)) begin
        check_quad_count_in_traffic();
      end
      if (phase == reset_phase && seed % 2 == 1) begin
        reset_block(4 + source.below(8), source.chance(50), 3 + source.below(2));
      end else if (source.chance(40)) begin
        flush_traffic_tiles = side_pool;
        send_queue.delete();
        flush(source.chance(30));
        flush_traffic_tiles.delete();
      end
    end
    write_ready_mode = READY_ALWAYS;
    quiet_flush();
  endtask

  // ----------------------------------------------------------------------
  // Test: flush start against a quad on the port
  // ----------------------------------------------------------------------

  // A flush of nine class-two tiles with l2_write_ready high takes a drain
  // with at most one fill (two L2 round trips of 24 cycles and 8 beats),
  // nine evictions of at most 16 cycles, the class cache's scan at two
  // cycles for each of its 512 entries and 9 more for each valid one, and
  // the write path's 66 beats, about 1,400 cycles in all.
  localparam int FLUSH_BUSY_LIMIT = 2000;

  function automatic string signed_text(input int value);
    return (value < 0) ? $sformatf("%0d", value) : $sformatf("+%0d", value);
  endfunction

  task automatic flush_start_case(input logic [23:0] tiles [$], input bit hit, input int target, input int offset,
                                  input int index, input int ack_latency);
    logic [31:0] status;
    logic [23:0] tile;
    logic [7:0]  value;
    logic [63:0] coverage;
    logic        clash;
    quad_t       quad_offered;
    longint      raise;
    longint      ack;
    longint      last_busy_ack;
    longint      accepted;
    string       label;
    string       kind;
    string       place;
    int          bad;

    // Eight class-two tiles resident and nothing else in flight
    foreach (tiles[i]) begin
      push(source.quad(tiles[i], 4'(source.below(16)), STYLE_PROBE));
    end
    wait_drain();
    wait_idle();

    // Quad 0 replaced by a value that it does not hold yet
    tile = hit ? tiles[target] : tile_number(index, 24'h0f8000);
    if (!model.exists(tile)) begin
      model[tile] = tile_from_l2(tile);
    end
    value = 8'(8'h31 + 8'(index));
    do begin
      clash = 1'b0;
      for (int b = 0; b < 16; b++) begin
        clash |= model[tile].staging[0][8*b +: 8] == value;
      end
      if (clash) begin
        value++;
      end
    end while (clash);
    quad_offered = replace_quad(tile, 4'd0, '1, value);

    // CONTROL write raised at a known cycle, the quad offered relative to
    // its reg_ack and held until taken
    raise             = cycle + 8;
    request_earliest  = raise;
    offer_not_before  = raise + longint'(ack_latency + offset);
    push(quad_offered);
    flush_in_progress = 1'b1;
    watch_accepts.delete();
    watch_ack_cycle   = -1;
    watch_ready_fall  = -1;
    request_ack_cycle = -1;
    watch_flush       = 1'b1;
    register_write(REG_CONTROL, 32'h1);
    ack = request_ack_cycle;
    kind = "miss";
    if (hit) begin
      kind = $sformatf("hit on tile %0d", target);
    end
    label = $sformatf("flush start, %s offered at reg_ack%s", kind, signed_text(offset));
    if (ack != raise + longint'(ack_latency)) begin
      fail($sformatf("%s: reg_ack in cycle %0d, expected %0d", label, ack, raise + longint'(ack_latency)));
    end

    // FLUSH_BUSY must clear within the bound
    last_busy_ack = ack;
    do begin
      register_read(REG_STATUS, status);
      if (status[STATUS_FLUSH_BUSY]) begin
        last_busy_ack = request_ack_cycle;
      end
    end while (status[STATUS_FLUSH_BUSY] && request_ack_cycle - ack < FLUSH_BUSY_LIMIT);
    if (status[STATUS_FLUSH_BUSY]) begin
      fail($sformatf("%s: FLUSH_BUSY still set %0d cycles after reg_ack", label, request_ack_cycle - ack));
      for (int t = 0; t < 256; t++) begin
        if (expected[t].valid) begin
          $display("  outstanding tag %02h tile %06h quad %0d accepted at %0d", t, expected[t].tile,
                   expected[t].quad, expected[t].accept_cycle);
        end
      end
      finish_run();
    end
    watch_flush = 1'b0;

    // fragment_ready falls in the cycle after reg_ack, and every quad taken
    // before that is inside the flush, so L2 holds the model of that moment
    if (watch_ready_fall < 0 || watch_ready_fall - 1 > ack + 1) begin
      fail($sformatf("%s: fragment_ready still high in cycle %0d after reg_ack in cycle %0d", label, ack + 1, ack));
    end
    bad = 0;
    foreach (flush_model[t]) begin
      if (compare_content(t, flush_model[t]) > 0) begin
        bad++;
      end
    end
    if (bad > 0) begin
      fail($sformatf("%s: %0d tiles in L2 differ from the model when fragment_ready fell", label, bad));
    end
    accepted = -1;
    foreach (watch_accepts[i]) begin
      if (watch_accepts[i] >= watch_ready_fall && watch_accepts[i] <= last_busy_ack + 1) begin
        fail($sformatf("%s: quad accepted in cycle %0d between the fall of fragment_ready and FLUSH_BUSY clear",
                       label, watch_accepts[i] - 1));
      end
      if (accepted < 0) begin
        accepted = watch_accepts[i] - 1;
      end
    end
    place = "after it";
    if (accepted >= 0 && accepted < watch_ready_fall - 1) begin
      place = "inside the flush";
    end
    $display("INFO %s: taken at reg_ack%s, %s, fragment_ready low from reg_ack%s, FLUSH_BUSY clear by reg_ack%s",
             label, signed_text(int'(accepted - ack)), place, signed_text(int'(watch_ready_fall - 1 - ack)),
             signed_text(int'(request_ack_cycle - 1 - ack)));
    close_flush_epoch();
    offer_not_before = 0;

    // Every accepted quad returns its result, then a flush leaves L2 exact
    quiet_flush();
  endtask

  task automatic test_flush_start();
    logic [23:0] tiles [$];
    tile_t       content;
    longint      raise;
    int          ack_latency;
    int          index;

    // Eight tiles of class two in L2
    for (int i = 0; i < 8; i++) begin
      tiles.push_back(tile_number(i, 24'h0f0000));
      content = source.content(2, 0);
      content.summary = '{3'd2, 1'b0, 8'd0};
      preload_tile(tiles[i], content);
    end
    take_snapshot();

    // Acknowledge latency of a write that changes nothing
    raise = cycle + 4;
    request_earliest = raise;
    register_write(REG_STATUS, 32'h0);
    ack_latency = int'(request_ack_cycle - raise);
    $display("INFO register write acknowledged %0d cycles after reg_req", ack_latency);

    // Hits on the tile filled first, which takes the lowest slot and is
    // evicted first, then the cycle after reg_ack on every other tile
    index = 0;
    for (int offset = -2; offset <= 3; offset++) begin
      flush_start_case(tiles, 1'b1, 0, offset, index, ack_latency);
      index++;
    end
    for (int target = 1; target < 8; target++) begin
      flush_start_case(tiles, 1'b1, target, 1, index, ack_latency);
      index++;
    end

    // Misses last, because a lost miss leaves the block hung
    for (int offset = -2; offset <= 3; offset++) begin
      flush_start_case(tiles, 1'b0, 8, offset, index, ack_latency);
      index++;
    end
  endtask

  // ----------------------------------------------------------------------
  // Test: reset entry with the sender and the requester running
  // ----------------------------------------------------------------------

  task automatic test_reset_entry();
    logic [23:0] pool [$];
    logic [31:0] data;
    real         fall_phase;
    real         rise_phase;
    real         low_cycles;
    int          access;
    longint      offers;

    tile_pool(pool, 24, 24'h130000, 0);
    requester_holds_in_reset = 1'b1;
    for (int trial = 0; trial < 12; trial++) begin
      // Resident tiles, then a stream of hits
      foreach (pool[i]) begin
        push(source.quad(pool[i], 4'(source.below(16)), STYLE_MIXED));
      end
      wait_drain();
      for (int k = 0; k < 300; k++) begin
        push(source.quad(pool[source.below(pool.size())], 4'(source.below(16)),
                       source.chance(50) ? STYLE_SINGLE : STYLE_MIXED));
      end
      wait_cycles(16 + source.below(32));

      // Register read: none, in flight at the fall, or raised one or two
      // cycles after it and held until acknowledged
      access = trial % 4;
      if (access > 0) begin
        fork
          begin
            if (access >= 2) begin
              request_fall_count  = reset_count;
              request_fall_offset = access - 1;
            end
            register_read(REG_CLASS_BASE, data);
            if (data !== {4'd0, CLASS_BASE_RESET}) begin
              fail($sformatf("CLASS_BASE read %08h across a reset", data));
            end
            if (access >= 2 && request_raise_cycle != reset_fall_edge + longint'(access - 1)) begin
              fail($sformatf("register read raised in cycle %0d, %0d after rst_n fell", request_raise_cycle,
                             request_raise_cycle - reset_fall_edge));
            end
          end
        join_none
      end

      // rst_n falls and rises between edges, low for 4 to 8 cycles
      fall_phase = 0.1 + 0.8 * real'(source.below(1000)) / 1000.0;
      do begin
        low_cycles = 4.0 + 4.0 * real'(source.below(1000)) / 1000.0;
        rise_phase = fall_phase + low_cycles - real'(int'($floor(fall_phase + low_cycles)));
      end while (rise_phase < 0.1 || rise_phase > 0.9);
      offers = reset_offers;
      @(posedge clk);
      #(fall_phase * period_ns);
      rst_n = 1'b0;
      #(low_cycles * period_ns);
      rst_n = 1'b1;
      restore_after_reset();
      $display("INFO reset %0d: rst_n low from %.2f of cycle %0d for %.2f cycles, register access %0d", trial,
               fall_phase, reset_fall_edge, low_cycles, access);

      // The held quad and the rest of the stream go after the reset
      wait_drain();
      if (reset_offers == offers) begin
        fail($sformatf("fragment_valid low throughout reset %0d", trial));
      end
      while (register_lock) begin
        @(posedge clk);
      end
      quiet_flush();
    end
    requester_holds_in_reset = 1'b0;
  endtask

  // ----------------------------------------------------------------------
  // Test: conflict-free streams at one quad a cycle
  // ----------------------------------------------------------------------

  task automatic test_conflict_free();
    logic [23:0] tiles [$];
    logic [23:0] few [$];
    logic [27:0] stream [$];
    stimulus     generator;
    real         rate;
    real         lowest;

    for (int i = 0; i < 64; i++) begin
      tiles.push_back(tile_number(i, 24'h100000));
      push(source.quad(tiles[i], 4'(i % 16), STYLE_MIXED));
    end
    wait_drain();

    // Quads 0 to 11 of A, quad 2 of B, C and D, then 25 hits on A to D
    for (int i = 0; i < 4; i++) begin
      few.push_back(tiles[i]);
    end
    for (int q = 0; q < 12; q++) begin
      stream.push_back({few[0], 4'(q)});
    end
    for (int i = 1; i < 4; i++) begin
      stream.push_back({few[i], 4'd2});
    end
    extend_conflict_free(source, few, 25, stream);
    conflict_free_burst("four-tile", source, stream, 1'b0, rate);
    lowest = rate;
    if (burst_stalls.size() > 0) begin
      fail($sformatf("fragment_ready low in %0d cycles of the four-tile conflict-free stream", burst_stalls.size()));
    end

    // Random streams on 4, 16 and 64 resident tiles
    for (int burst = 1; burst <= 6; burst++) begin
      generator = new(seed * 100 + burst);
      few.delete();
      for (int i = 0; i < ((burst <= 2) ? 4 : (burst <= 4) ? 16 : 64); i++) begin
        few.push_back(tiles[i]);
      end
      stream.delete();
      extend_conflict_free(generator, few, 1500, stream);
      conflict_free_burst($sformatf("conflict-free %0d on %0d tiles", burst, few.size()), generator, stream, 1'b0,
                          rate);
      if (rate < lowest) begin
        lowest = rate;
      end
      if (burst_stalls.size() > 0) begin
        fail($sformatf("fragment_ready low in %0d cycles of conflict-free stream %0d", burst_stalls.size(), burst));
      end
    end
    $display("INFO conflict-free streams: lowest rate %.3f%%", lowest);
    quiet_flush();
  endtask

  // ----------------------------------------------------------------------
  // Test: reads that meet merge writes in one bank pair
  // ----------------------------------------------------------------------

  task automatic test_bank_stress();
    logic [23:0] tiles [$];
    logic [27:0] recent [$];
    logic [27:0] location;
    logic [3:0]  members [$];
    quad_t       q;
    int          length;
    int          back;

    for (int i = 0; i < 8; i++) begin
      tiles.push_back(tile_number(i, 24'h110000));
      push(source.quad(tiles[i], 4'(i), STYLE_MIXED));
    end
    wait_drain();

    // Runs in one bank pair, with one location in two of five quads taken
    // again 5 to 10 quads later and one quad in ten from another pair
    for (int round = 0; round < 64; round++) begin
      members.delete();
      for (int quad = 0; quad < 16; quad++) begin
        if (bank_of(4'(quad)) == 2'(round % 4)) begin
          members.push_back(4'(quad));
        end
      end
      recent.delete();
      length = 24 + source.below(24);
      for (int k = 0; k < length; k++) begin
        back = 5 + source.below(6);
        if (k >= back && source.chance(40)) begin
          location = recent[k - back];
        end else if (source.chance(10)) begin
          location = {tiles[source.below((round < 32) ? 8 : 2)], 4'(source.below(16))};
        end else begin
          location = {tiles[source.below((round < 32) ? 8 : 2)], members[source.below(4)]};
        end
        q = source.quad(location[27:4], location[3:0], source.chance(50) ? STYLE_SINGLE : STYLE_MIXED);
        if (source.chance(30)) begin
          q.compare = COMPARE_ALWAYS;
          q.pass_op = OP_INCREMENT_WRAP;
        end
        push(q);
        recent.push_back(location);
      end
      if (round % 8 == 7) begin
        wait_drain();
      end else begin
        wait_queue_below(8);
      end
    end
    wait_drain();
    quiet_flush();
  endtask

  // ----------------------------------------------------------------------
  // Test: replays into a full write queue
  // ----------------------------------------------------------------------

  // A quad that changes the values it covers
  function automatic quad_t bump_quad(input logic [23:0] tile, input logic [3:0] quad);
    quad_t q;

    q         = source.quad(tile, quad, STYLE_MIXED);
    q.compare = COMPARE_ALWAYS;
    q.pass_op = OP_INCREMENT_WRAP;
    return q;
  endfunction

  // Held quads of one tile, replayed back to back after its fill. Each group
  // reads the four quads of a pair and then one of another pair, so from the
  // second group on the reads of the pair meet its merge writes, the queue
  // fills and later reads must wait. In the last block quads 0 and 2 write
  // one location, the reads of quads 4 and 6 queue both writes, and quad 7
  // reads the location, which must take the newer write.
  task automatic held_pair_list(input logic [23:0] tile, input logic [3:0] members [$],
                                input logic [3:0] others [$]);
    logic [3:0] order [$];

    order = members;
    order.shuffle();
    push(source.quad(tile, order[0], STYLE_MIXED));
    for (int group = 0; group < 3; group++) begin
      foreach (order[i]) begin
        push(source.chance(50) ? bump_quad(tile, order[i]) : source.quad(tile, order[i], STYLE_MIXED));
      end
      push(source.quad(tile, others[source.below(others.size())], STYLE_MIXED));
    end
    for (int k = 0; k < 6; k++) begin
      push(source.quad(tile, others[k % others.size()], STYLE_MIXED));
    end
    order.shuffle();
    push(bump_quad(tile, order[0]));
    push(source.quad(tile, others[0], STYLE_MIXED));
    push(bump_quad(tile, order[0]));
    push(source.quad(tile, others[1], STYLE_MIXED));
    for (int i = 1; i < 4; i++) begin
      push(bump_quad(tile, order[i]));
    end
    push(source.quad(tile, order[0], STYLE_MIXED));
  endtask

  task automatic test_queue_replay();
    logic [23:0] resident [$];
    logic [23:0] tile;
    logic [3:0]  members [$];
    logic [3:0]  others [$];
    int          pair;

    for (int i = 0; i < 8; i++) begin
      resident.push_back(tile_number(i, 24'h150000));
      push(source.quad(resident[i], 4'(i), STYLE_MIXED));
    end
    wait_drain();

    // A new tile each round, its held quads in one pair, and in odd rounds
    // hits in that pair while the fill runs, so that the first replays meet
    // a queue that the hits left full
    for (int round = 0; round < 48; round++) begin
      pair = round % 4;
      members.delete();
      others.delete();
      for (int quad = 0; quad < 16; quad++) begin
        if (bank_of(4'(quad)) == 2'(pair)) begin
          members.push_back(4'(quad));
        end else begin
          others.push_back(4'(quad));
        end
      end
      others.shuffle();
      tile = tile_number(round, 24'h160000);
      read_latency = 10'(60 + source.below(40));
      held_pair_list(tile, members, others);
      if (round % 2 == 1) begin
        for (int k = 0; k < 40 + source.below(40); k++) begin
          push(source.quad(resident[source.below(8)], members[source.below(4)],
                           source.chance(50) ? STYLE_SINGLE : STYLE_MIXED));
        end
      end
      wait_drain();
    end
    read_latency = 10'd24;
    quiet_flush();
  endtask

  // ----------------------------------------------------------------------
  // End of run
  // ----------------------------------------------------------------------

  task automatic finish_run();
    $display("INFO %s: %0d cycles, %0d resets, %0d known hits, hold peak %0d", test_name, cycle, reset_count,
             known_hits, outstanding_peak);
    if (test_name == "workload") begin
      $display("FIGURE quad_rate_pct %.3f", quad_rate_pct);
      $display("FIGURE tile_encode_cycles %0d", tile_encode_cycles);
      $display("FIGURE encode_lanes %0d", encode_lanes);
    end
    $display("FIGURE hit_latency_max %0d", hit_latency_max);
    if (errors == 0 && l2.error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d bench errors, %0d L2 errors", errors, l2.error_count);
      $error("scc_tb found mismatches");
    end
    $finish;
  endtask

  // ----------------------------------------------------------------------
  // Run
  // ----------------------------------------------------------------------

  // Traffic and stimulus settings as a test expects them at its start
  function automatic void clear_test_state();
    next_tag           = '0;
    offers_before_gap  = -1;
    outstanding_peak   = 0;
    rereference_events = 0;
    class_writes_outside_flush = 0;
    l2_writes_since_snapshot   = 0;
    measure_writes     = 1'b0;
    request_reset_offset = 0;
    request_raise_cycle  = 0;
    request_earliest     = 0;
    request_fall_offset  = 0;
    request_fall_count   = 0;
    request_reset_count  = 0;
    request_ack_cycle    = -1;
    request_during_reset = 1'b0;
    reset_offers         = 0;
    requester_holds_in_reset = 1'b0;
    offer_not_before     = 0;
    burst_origin         = 0;
    watch_flush          = 1'b0;
    watch_ack_cycle      = -1;
    watch_ready_fall     = -1;
    measure_burst      = 1'b0;
    burst_valid_cycles = 0;
    burst_accepted     = 0;
    data_base          = DATA_BASE_RESET;
    class_base         = CLASS_BASE_RESET;
    credit_limit       = 7'd64;
    traffic_budget     = cycle + 60000;
    watchdog_limit     = cycle + WATCHDOG_CYCLES;
    read_latency       = 10'd24;
    read_jitter        = 4'd0;
    write_ready_mode   = READY_ALWAYS;
    write_hold         = 1'b0;
    for (int i = 0; i < 64; i++) begin
      accepted_history[i] = 0;
    end
    for (int i = 0; i < 16; i++) begin
      ready_history[i] = 1'b0;
    end
    last_data_write.delete();
    reread_after_write.delete();
    last_accept.delete();
    drop_traffic();
  endfunction

  // A second test in the same run starts as a run does: the block reset,
  // L2 and the model empty, the stimulus drawn afresh from the seed
  task automatic start_next_test(input string name);
    wait_drain();
    while (register_lock) begin
      @(posedge clk);
    end
    @(posedge clk);
    rst_n <= 1'b0;
    fragment_valid <= 1'b0;
    send_queue.delete();
    wait_cycles(8);
    clear_test_state();
    model.delete();
    l2.clear_contents();
    take_snapshot();
    source = new(seed);
    rst_n <= 1'b1;
    wait_cycles(8);
    $display("INFO test %s seed %0d from cycle %0d", name, seed, cycle);
  endtask

  initial begin
    // Bench variables start defined, whatever the simulator fills in
    cycle              = 0;
    errors             = 0;
    drive_mode         = DRIVE_QUEUE;
    rst_n              = 1'b0;
    rst_n_seen         = 1'b0;
    reset_fall_edge    = 0;
    reset_rise_edge    = -1;
    reset_count        = 0;
    fragment_valid     = 1'b0;
    offered            = '0;
    reg_req            = 1'b0;
    reg_write          = 1'b0;
    reg_addr           = '0;
    reg_write_data     = '0;
    hit_latency_max    = 0;
    register_lock      = 1'b0;
    request_pending    = 1'b0;
    request_active     = 1'b0;
    request_done       = 1'b0;
    request_write      = 1'b0;
    request_address    = '0;
    request_data       = '0;
    request_result     = '0;
    quad_rate_pct      = 0.0;
    tile_encode_cycles = 0;
    encode_lanes       = 0;
    clear_test_state();

    test_name = "workload";
    seed      = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    source = new(seed);
    $display("INFO test %s seed %0d period %.3f ns", test_name, seed, period_ns);

    // Credits are granted afresh after each reset, so they are set here
    if (test_name == "hold") begin
      credit_limit = 7'd4;
    end else if (test_name == "random") begin
      credit_limit = 7'(2 + source.below(63));
    end

    // Reset long enough for the synchronizer and the L2 hold-off
    take_snapshot();
    wait_cycles(8);
    rst_n <= 1'b1;
    wait_cycles(8);

    // Tests that share a run follow the first one from a fresh start, and
    // each can also run alone
    case (test_name)
      "workload":     test_workload();
      "random":       test_random();
      "repeat": begin
        test_repeat();
        start_next_test("conflict_free");
        test_conflict_free();
        start_next_test("bank_stress");
        test_bank_stress();
      end
      "hold": begin
        test_hold();
        start_next_test("queue_replay");
        test_queue_replay();
      end
      "evict": begin
        test_evict();
        start_next_test("queued_eviction");
        test_queued_eviction();
      end
      "backpressure": test_backpressure();
      "overflow":     test_overflow();
      "flush": begin
        test_flush();
        start_next_test("flush_start");
        test_flush_start();
      end
      "reset": begin
        test_reset();
        start_next_test("reset_entry");
        test_reset_entry();
      end
      "preload":      test_preload();
      "flush_start":  test_flush_start();
      "reset_entry":  test_reset_entry();
      "conflict_free": test_conflict_free();
      "bank_stress":  test_bank_stress();
      "queue_replay": test_queue_replay();
      "queued_eviction": test_queued_eviction();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase
    if (outstanding != 0 || send_queue.size() != 0) begin
      fail($sformatf("%0d results outstanding at the end", outstanding));
    end
    finish_run();
  end

endmodule
