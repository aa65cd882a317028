// Match reporter

module dpi_reporter
  import dpi_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst,

  // records from the engines
  input  logic [ENGINES-1:0]                 record_valid,
  input  logic [ENGINES-1:0][RECORD_W-1:0]   record_data,
  output logic                               record_stall,

  // match output
  output logic                               match_valid,
  input  logic                               match_ready,
  output logic [RECORD_W-1:0]                match_data
);

  localparam int DEPTH = 16;

  // The stall flag is registered, so each engine can still deliver four
  // records after the count that raises it: one in the cycle the flag is
  // set, then those in the entry register, the bank read and the read being
  // issued.
  localparam int HEADROOM = 4 * ENGINES;

  logic [DEPTH-1:0][RECORD_W-1:0] queue_q;
  logic [3:0]                     head_q;
  logic [3:0]                     tail_q;
  logic [4:0]                     count_q;
  logic                           stall_q;
  logic                           match_valid_q;
  logic [RECORD_W-1:0]            match_data_q;

  // place the records of one cycle in engine order
  logic [ENGINES-1:0][3:0] write_index;
  logic [3:0]              position;
  logic [4:0]              push_count;

  always_comb begin
    position = tail_q;
    push_count = '0;
    for (int engine = 0; engine < ENGINES; engine++) begin
      write_index[engine] = position;
      position = position + 4'(record_valid[engine]);
      push_count = push_count + 5'(record_valid[engine]);
    end
  end

  always_ff @(posedge clk) begin
    for (int engine = 0; engine < ENGINES; engine++) begin
      if (record_valid[engine]) begin
        queue_q[write_index[engine]] <= record_data[engine];
      end
    end
  end

  // queue pointers and stall flag
  logic       pop;
  logic [4:0] count_next;

  assign pop = count_q != 5'd0 && (!match_valid_q || match_ready);
  assign count_next = count_q + push_count - 5'(pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      head_q <= 4'd0;
      tail_q <= 4'd0;
      count_q <= 5'd0;
      stall_q <= 1'b0;
    end
    else begin
      tail_q <= position;
      if (pop) begin
        head_q <= head_q + 4'd1;
      end
      count_q <= count_next;
      stall_q <= count_next > 5'(DEPTH - HEADROOM);
    end
  end

  assign record_stall = stall_q;

  // output register
  always_ff @(posedge clk) begin
    if (rst) begin
      match_valid_q <= 1'b0;
    end
    else if (pop) begin
      match_valid_q <= 1'b1;
    end
    else if (match_ready) begin
      match_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      match_data_q <= queue_q[head_q];
    end
  end

  assign match_valid = match_valid_q;
  assign match_data = match_data_q;

endmodule
