// ----------------------------------------------------------------------
// scc_l2_memory_tb.sv
// Reset window of the L2 model's read check
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module scc_l2_memory_tb;

  logic         clk;
  logic         rst_n;
  logic         l2_read_valid;
  logic         l2_read_credit;
  logic         l2_read_data_valid;
  logic [511:0] l2_read_data;
  logic         l2_write_ready;

  int failures = 0;

  scc_l2_memory l2 (
    .clk                  (clk),
    .rst_n                (rst_n),
    .credit_limit         (7'd4),
    .read_latency         (10'd8),
    .read_jitter          (4'd0),
    .write_ready_mode     (2'd0),
    .write_hold           (1'b0),
    .l2_read_valid        (l2_read_valid),
    .l2_read_addr         (28'd0),
    .l2_read_credit       (l2_read_credit),
    .l2_read_data_valid   (l2_read_data_valid),
    .l2_read_data         (l2_read_data),
    .l2_write_valid       (1'b0),
    .l2_write_ready       (l2_write_ready),
    .l2_write_addr        (28'd0),
    .l2_write_data        ('0),
    .l2_write_byte_enable ('0)
  );

  initial begin
    clk = 1'b0;
    forever begin
      #0.5;
      clk = ~clk;
    end
  end

  // rst_n falls right after edge 0, and l2_read_valid is high in the cycles
  // that start at edges 0 to last_edge
  task automatic reset_case(input int last_edge, input int expected);
    int earlier;

    @(posedge clk);
    earlier = l2.error_count;
    rst_n         <= 1'b0;
    l2_read_valid <= 1'b1;
    for (int e = 1; e <= 8; e++) begin
      @(posedge clk);
      if (e == last_edge + 1) begin
        l2_read_valid <= 1'b0;
      end
    end
    rst_n <= 1'b1;
    repeat (8) @(posedge clk);
    if (l2.error_count - earlier != expected) begin
      $display("FAIL request up to edge %0d: %0d errors, expected %0d", last_edge, l2.error_count - earlier,
               expected);
      failures++;
    end else begin
      $display("PASS request up to edge %0d: %0d errors", last_edge, expected);
    end
  endtask

  initial begin
    rst_n         = 1'b0;
    l2_read_valid = 1'b0;
    repeat (8) @(posedge clk);
    rst_n <= 1'b1;
    repeat (8) @(posedge clk);

    // The interface closes l2_read_valid from the fourth edge on
    reset_case(2, 0);
    reset_case(3, 0);
    reset_case(4, 1);
    reset_case(6, 3);

    if (failures == 0) begin
      $display("L2 MODEL PASS");
    end else begin
      $display("L2 MODEL FAIL");
    end
    $finish;
  end

endmodule
