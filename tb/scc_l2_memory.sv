// ----------------------------------------------------------------------
// scc_l2_memory.sv
// L2 model with read credits and write back-pressure
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module scc_l2_memory (
  input  logic         clk,
  input  logic         rst_n,

  // Configuration
  input  logic [6:0]   credit_limit,
  input  logic [9:0]   read_latency,
  input  logic [3:0]   read_jitter,
  input  logic [1:0]   write_ready_mode,
  input  logic         write_hold,          // l2_write_ready low whatever the mode

  // Read channel
  input  logic         l2_read_valid,
  input  logic [27:0]  l2_read_addr,
  output logic         l2_read_credit,
  output logic         l2_read_data_valid,
  output logic [511:0] l2_read_data,

  // Write channel
  input  logic         l2_write_valid,
  output logic         l2_write_ready,
  input  logic [27:0]  l2_write_addr,
  input  logic [511:0] l2_write_data,
  input  logic [63:0]  l2_write_byte_enable
);

  // ----------------------------------------------------------------------
  // Write ready patterns
  // ----------------------------------------------------------------------

  localparam logic [1:0] READY_ALWAYS = 2'd0;
  localparam logic [1:0] READY_RANDOM = 2'd1;
  localparam logic [1:0] READY_TOGGLE = 2'd2;
  localparam logic [1:0] READY_SPARSE = 2'd3;

  // ----------------------------------------------------------------------
  // Beat storage
  // ----------------------------------------------------------------------

  logic [511:0] beats [logic [27:0]];
  logic [511:0] saved_beats [logic [27:0]];

  typedef struct {
    longint       due;
    logic [27:0]  address;
    logic [511:0] data;
  } read_t;

  read_t  pending_reads [$];
  longint cycle;
  int     credits_to_grant;
  int     credits_held;
  int     hold_cycles;
  int     reset_cycles;
  int     error_count;
  longint write_count;
  longint read_count;
  int     return_run;
  int     return_run_longest;

  function automatic logic [511:0] read_beat(input logic [27:0] address);
    if (beats.exists(address)) begin
      return beats[address];
    end
    return '0;
  endfunction

  function automatic void write_beat(input logic [27:0] address, input logic [511:0] data,
                                     input logic [63:0] enables);
    logic [511:0] merged;

    merged = read_beat(address);
    for (int b = 0; b < 64; b++) begin
      if (enables[b]) begin
        merged[8*b +: 8] = data[8*b +: 8];
      end
    end
    beats[address] = merged;
  endfunction

  function automatic void save_contents();
    saved_beats = beats;
  endfunction

  function automatic void restore_contents();
    beats = saved_beats;
  endfunction

  function automatic void clear_contents();
    beats.delete();
  endfunction

  function automatic void report_error(input string message);
    error_count++;
    if (error_count <= 20) begin
      $display("ERROR l2 cycle %0d: %s", cycle, message);
    end
  endfunction

  initial begin
    cycle              = 0;
    credits_to_grant   = 0;
    credits_held       = 0;
    hold_cycles        = 0;
    reset_cycles       = 0;
    error_count        = 0;
    write_count        = 0;
    read_count         = 0;
    return_run         = 0;
    return_run_longest = 0;
    l2_read_credit     = 1'b0;
    l2_read_data_valid = 1'b0;
    l2_read_data       = '0;
    l2_write_ready     = 1'b0;
  end

  // ----------------------------------------------------------------------
  // Channels
  // ----------------------------------------------------------------------

  always @(posedge clk) begin
    read_t  request;
    longint due;

    cycle++;

    // Writes accepted at this edge
    if (l2_write_valid && l2_write_ready) begin
      if ($isunknown({l2_write_addr, l2_write_byte_enable})) begin
        report_error("write with an unknown address or byte enable");
      end
      write_beat(l2_write_addr, l2_write_data, l2_write_byte_enable);
      write_count++;
    end

    if (!rst_n) begin
      // Reset drops outstanding reads and every credit
      pending_reads.delete();
      credits_to_grant   = 0;
      credits_held       = 0;
      hold_cycles        = 0;
      return_run         = 0;
      l2_read_credit     <= 1'b0;
      l2_read_data_valid <= 1'b0;
      l2_write_ready     <= 1'b0;

      // Requests close at the fourth edge after rst_n falls, so the fifth
      // edge is the first to sample a cycle that must carry none
      if (l2_read_valid && reset_cycles >= 4) begin
        report_error("read request while rst_n is low");
      end
      reset_cycles++;
    end else begin
      reset_cycles = 0;
      if (hold_cycles < 4) begin
        hold_cycles++;
        if (hold_cycles == 4) begin
          credits_to_grant = int'(credit_limit);
        end
      end

      // Requests
      if (l2_read_credit) begin
        credits_held++;
      end
      if (l2_read_valid) begin
        if ($isunknown(l2_read_addr)) begin
          report_error("read request with an unknown address");
        end
        if (credits_held == 0) begin
          report_error("read request without a credit");
        end else begin
          credits_held--;
        end
        if (l2_write_valid) begin
          report_error($sformatf("read of %07h while write beat %07h is offered", l2_read_addr,
                                 l2_write_addr));
        end
        due = cycle + longint'(read_latency) + longint'($urandom_range(int'(read_jitter)));
        if (pending_reads.size() > 0 && pending_reads[$].due >= due) begin
          due = pending_reads[$].due + 1;
        end
        request.due     = due;
        request.address = l2_read_addr;
        request.data    = read_beat(l2_read_addr);
        pending_reads.push_back(request);
        read_count++;
      end

      // Returns in request order, one a cycle
      if (pending_reads.size() > 0 && pending_reads[0].due <= cycle + 1) begin
        request = pending_reads.pop_front();
        l2_read_data_valid <= 1'b1;
        l2_read_data       <= request.data;
        credits_to_grant++;
        return_run++;
        if (return_run > return_run_longest) begin
          return_run_longest = return_run;
        end
      end else begin
        l2_read_data_valid <= 1'b0;
        return_run         = 0;
      end

      // One credit a cycle
      if (credits_to_grant > 0) begin
        l2_read_credit <= 1'b1;
        credits_to_grant--;
      end else begin
        l2_read_credit <= 1'b0;
      end

      case (write_ready_mode)
        READY_ALWAYS: l2_write_ready <= 1'b1;
        READY_RANDOM: l2_write_ready <= 1'($urandom_range(1));
        READY_TOGGLE: l2_write_ready <= !l2_write_ready;
        default:      l2_write_ready <= $urandom_range(3) == 0;
      endcase
      if (write_hold) begin
        l2_write_ready <= 1'b0;
      end
    end
  end

endmodule
