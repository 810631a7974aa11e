// ----------------------------------------------------------------------
// scc_bank_arbiter.sv
// Bank pair arbitration and staging macros
// ----------------------------------------------------------------------

module scc_bank_arbiter
  import scc_pkg::*;
(
  input  logic                            clk,
  input  logic                            reset,
  input  logic                            scan_enable,

  input  logic                            merge_read_valid,
  input  logic [1:0]                      merge_read_bank,
  input  logic [7:0]                      merge_read_address,
  input  logic                            merge_write_valid,
  input  logic [1:0]                      merge_write_bank,
  input  logic [7:0]                      merge_write_address,
  input  logic [255:0]                    merge_write_data,

  input  logic [ENCODE_LANES-1:0]         encoder_read_valid,
  input  logic [ENCODE_LANES-1:0][1:0]    encoder_read_bank,
  input  logic [ENCODE_LANES-1:0][7:0]    encoder_read_address,
  output logic [ENCODE_LANES-1:0]         encoder_read_grant,    // combinational, same cycle

  input  logic [ENCODE_LANES-1:0]         decoder_write_valid,
  input  logic [ENCODE_LANES-1:0][1:0]    decoder_write_bank,
  input  logic [ENCODE_LANES-1:0][7:0]    decoder_write_address,
  input  logic [ENCODE_LANES-1:0][255:0]  decoder_write_data,
  output logic [ENCODE_LANES-1:0]         decoder_write_grant,   // combinational, same cycle

  output logic [255:0]                    merge_read_data,       // {pointer, staging}, the cycle after the read
  output logic [ENCODE_LANES-1:0][255:0]  encoder_read_data,
  output logic                            forced_request,        // a request has waited 16 cycles

  output logic [BANKS-1:0][1:0]           queue_count,           // registered: merge writes waiting per pair
  output logic [BANKS-1:0]                queue_full,            // registered: both entries used
  output logic                            busy                   // a merge write waits
);

  localparam int WAIT_LIMIT = 16;

  // ----------------------------------------------------------------------
  // Per-bank choice and macros
  // ----------------------------------------------------------------------

  logic [BANKS-1:0][ENCODE_LANES-1:0] encoder_bank_grant;
  logic [BANKS-1:0][ENCODE_LANES-1:0] decoder_bank_grant;
  logic [BANKS-1:0][255:0]            bank_read_data;
  // Kept, so that synthesis forms each pair's forwarded word apart and no
  // gate joins the queue entries of two pairs, whose nets then crossed the
  // bank row
  (* keep *)
  logic [BANKS-1:0][255:0]            forward_data;
  logic [BANKS-1:0]                   merge_owner;
  logic [BANKS-1:0][ENCODE_LANES-1:0] encoder_owner;
  logic [BANKS-1:0]                   queue_busy;

  for (genvar b = 0; b < BANKS; b++) begin : gen_bank

    logic                    merge_read_here;
    logic                    merge_write_here;
    logic [ENCODE_LANES-1:0] encoder_request;
    logic [ENCODE_LANES-1:0] decoder_request;
    logic [ENCODE_LANES-1:0] encoder_grant;
    logic [ENCODE_LANES-1:0] decoder_grant;
    logic                    enable;
    logic                    write;
    logic [7:0]              address;
    logic [255:0]            write_data;
    logic [ENCODE_LANES-1:0] encoder_first;
    logic [ENCODE_LANES-1:0] decoder_first;
    logic                    encoder_any;
    logic                    decoder_any;
    logic [7:0]              other_address;

    // Write queue, a ring of two entries
    logic                    occupied;
    logic                    full;
    logic                    head;
    logic                    tail;
    logic [1:0]              entry_valid;
    logic [1:0]              entry_load;
    logic [1:0][7:0]         entry_address;
    logic [1:0][255:0]       entry_data;
    logic                    merge_holds;
    logic                    direct_write;
    logic                    retire;
    logic                    append;
    logic [1:0]              entry_match;
    logic [1:0]              forward_select;

    assign merge_read_here  = merge_read_valid & (merge_read_bank == 2'(b));
    assign merge_write_here = merge_write_valid & (merge_write_bank == 2'(b));

    always_comb begin
      for (int l = 0; l < ENCODE_LANES; l++) begin
        encoder_request[l] = encoder_read_valid[l] & (encoder_read_bank[l] == 2'(b));
        decoder_request[l] = decoder_write_valid[l] & (decoder_write_bank[l] == 2'(b));
      end
    end

    // A merge write waits behind the queue and behind a merge read of the
    // pair. The encoder and the decoder get the pair only when no merge write
    // waits, so every read they make sees every earlier merge write.
    assign merge_holds  = merge_write_here | occupied;
    assign direct_write = merge_write_here & ~occupied;
    assign retire       = occupied & ~merge_read_here;
    assign append       = merge_write_here & (merge_read_here | occupied);

    // Merge, then the first encoder lane, then the first decoder lane
    always_comb begin
      logic taken;
      taken = merge_read_here | merge_holds;
      for (int l = 0; l < ENCODE_LANES; l++) begin
        encoder_grant[l] = encoder_request[l] & ~taken;
        taken            = taken | encoder_request[l];
      end
      for (int l = 0; l < ENCODE_LANES; l++) begin
        decoder_grant[l] = decoder_request[l] & ~taken;
        taken            = taken | decoder_request[l];
      end
    end

    // The merge read comes late from the issue check, so it steers only the
    // enables and a last 2:1 address select. Write data and the other address
    // are chosen from the requests alone, which is safe because a write that
    // loses the bank has its write enable low.
    always_comb begin
      logic found_encoder;
      logic found_decoder;
      found_encoder = merge_holds;
      found_decoder = merge_holds;
      for (int l = 0; l < ENCODE_LANES; l++) begin
        encoder_first[l] = encoder_request[l] & ~found_encoder;
        decoder_first[l] = decoder_request[l] & ~found_decoder;
        found_encoder    = found_encoder | encoder_request[l];
        found_decoder    = found_decoder | decoder_request[l];
      end
      encoder_any = |encoder_request;
      decoder_any = |decoder_request;
    end

    always_comb begin
      other_address = ({8{occupied}} & entry_address[head]) | ({8{direct_write}} & merge_write_address);
      write_data    = ({256{occupied}} & entry_data[head]) | ({256{direct_write}} & merge_write_data);
      for (int l = 0; l < ENCODE_LANES; l++) begin
        other_address |= {8{encoder_first[l]}} & encoder_read_address[l];
        other_address |= {8{decoder_first[l] & ~encoder_any}} & decoder_write_address[l];
        write_data    |= {256{decoder_first[l]}} & decoder_write_data[l];
      end
    end

    assign enable  = merge_read_here | merge_holds | encoder_any | decoder_any;
    assign write   = ~merge_read_here & (merge_holds | (decoder_any & ~encoder_any));
    assign address = merge_read_here ? merge_read_address : other_address;

    scc_sram_256x128 u_staging (
      .clk         (clk),
      .scan_enable (scan_enable),
      .enable      (enable),
      .write       (write),
      .address     (address),
      .write_data  (write_data[127:0]),
      .read_data   (bank_read_data[b][127:0])
    );

    scc_sram_256x128 u_pointer (
      .clk         (clk),
      .scan_enable (scan_enable),
      .enable      (enable),
      .write       (write),
      .address     (address),
      .write_data  (write_data[255:128]),
      .read_data   (bank_read_data[b][255:128])
    );

    assign encoder_bank_grant[b] = encoder_grant;
    assign decoder_bank_grant[b] = decoder_grant;

    // Queue update. The head retires in any cycle without a merge read of the
    // pair, and the merge write of the cycle goes behind what remains.
    always_ff @(posedge clk) begin
      if (reset) begin
        occupied <= 1'b0;
        full     <= 1'b0;
        head     <= 1'b0;
        tail     <= 1'b0;
      end else begin
        occupied <= full | (occupied & ~retire) | append;
        full     <= (full & (~retire | append)) | (occupied & ~retire & append);
        head     <= head ^ retire;
        tail     <= tail ^ append;
      end
    end

    assign entry_valid[0] = full | (occupied & ~head);
    assign entry_valid[1] = full | (occupied & head);

    // Every merge write of the pair loads the entry at the tail, and only an
    // append moves the tail. With a full queue the tail entry is the head,
    // which then retires to the pair in the same cycle, because the merge
    // issues no read of a pair whose queue is full while its S6 writes that
    // pair. The late merge read therefore reaches no entry input.
    // The gate enable is the S6 registers' bank decode and the tail register,
    // a few gates deep, so it needs no register of its own.
    for (genvar e = 0; e < 2; e++) begin : gen_entry
      logic         entry_clk;
      logic [7:0]   stored_address;
      logic [255:0] stored_data;

      assign entry_load[e] = merge_write_here & (tail == 1'(e));

      scc_clock_gate u_gate_entry (
        .clk         (clk),
        .enable      (entry_load[e]),
        .test_enable (scan_enable),
        .gated_clk   (entry_clk)
      );

      // No reset, because valid bits gate every read of an entry
      always_ff @(posedge entry_clk) begin
        stored_address <= merge_write_address;
        stored_data    <= merge_write_data;
      end

      assign entry_address[e] = stored_address;
      assign entry_data[e]    = stored_data;
    end

    // A merge read of a queued word takes the newest matching entry, which is
    // the one away from the head when both match. The match is registered
    // and the entry selected in the next cycle, when it still holds the word,
    // because the head does not retire in a cycle with a merge read, a merge
    // write then loads the free tail entry, and a full queue takes no merge
    // write in that cycle.
    always_comb begin
      for (int e = 0; e < 2; e++) begin
        entry_match[e] = entry_valid[e] & (entry_address[e] == merge_read_address);
      end
    end

    // Reader of the word out next cycle
    always_ff @(posedge clk) begin
      if (reset) begin
        merge_owner[b]    <= 1'b0;
        encoder_owner[b]  <= '0;
        forward_select    <= '0;
      end else begin
        merge_owner[b]    <= merge_read_here & ~(|entry_match);
        encoder_owner[b]  <= encoder_grant;
        forward_select[0] <= merge_read_here & entry_match[0] & ~(entry_match[1] & ~head);
        forward_select[1] <= merge_read_here & entry_match[1] & ~(entry_match[0] & head);
      end
    end

    assign forward_data[b] = ({256{forward_select[0]}} & entry_data[0]) | ({256{forward_select[1]}} & entry_data[1]);
    assign queue_count[b]  = 2'(occupied) + 2'(full);
    assign queue_full[b]   = full;
    assign queue_busy[b]   = occupied;

  end

  assign busy = |queue_busy;

  // ----------------------------------------------------------------------
  // Read data by reader
  // ----------------------------------------------------------------------

  always_comb begin
    merge_read_data   = '0;
    encoder_read_data = '0;
    for (int b = 0; b < BANKS; b++) begin
      merge_read_data |= ({256{merge_owner[b]}} & bank_read_data[b]) | forward_data[b];
      for (int l = 0; l < ENCODE_LANES; l++) begin
        encoder_read_data[l] |= {256{encoder_owner[b][l]}} & bank_read_data[b];
      end
    end
  end

  // ----------------------------------------------------------------------
  // Grants by lane
  // ----------------------------------------------------------------------

  always_comb begin
    encoder_read_grant  = '0;
    decoder_write_grant = '0;
    for (int b = 0; b < BANKS; b++) begin
      encoder_read_grant  |= encoder_bank_grant[b];
      decoder_write_grant |= decoder_bank_grant[b];
    end
  end

  // ----------------------------------------------------------------------
  // Wait counters
  // ----------------------------------------------------------------------

  logic [2*ENCODE_LANES-1:0]      lane_waiting;
  logic [2*ENCODE_LANES-1:0][4:0] wait_count;
  logic [2*ENCODE_LANES-1:0]      wait_limit_reached;

  assign lane_waiting = {decoder_write_valid & ~decoder_write_grant, encoder_read_valid & ~encoder_read_grant};

  // Consecutive waiting cycles per lane, held at the limit
  always_ff @(posedge clk) begin
    if (reset) begin
      wait_count <= '0;
    end else begin
      for (int l = 0; l < 2 * ENCODE_LANES; l++) begin
        if (!lane_waiting[l]) begin
          wait_count[l] <= '0;
        end else if (!wait_limit_reached[l]) begin
          wait_count[l] <= wait_count[l] + 5'd1;
        end
      end
    end
  end

  always_comb begin
    for (int l = 0; l < 2 * ENCODE_LANES; l++) begin
      wait_limit_reached[l] = wait_count[l] == 5'(WAIT_LIMIT);
    end
  end

  assign forced_request = |wait_limit_reached;

endmodule
