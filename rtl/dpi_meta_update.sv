// Slice metadata update

module dpi_meta_update
  import dpi_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst,

  // windows in arrival order
  input  logic                            order_valid,
  input  logic [2:0]                      order_slot,
  input  logic                            order_complete,

  // windows completed by the engines
  input  logic [ENGINES-1:0]              finish_valid,
  input  logic [ENGINES-1:0][2:0]         finish_slot,

  // updated metadata held in the slot headers
  input  logic [SLOTS-1:0][META_W-1:0]    slot_header,

  // metadata output
  output logic                            meta_valid,
  input  logic                            meta_ready,
  output logic [META_W-1:0]               meta_data,

  // slot release and credit return
  output logic                            release_valid,
  output logic [2:0]                      release_slot,
  output logic                            credit
);

  logic [SLOTS-1:0][2:0] order_q;
  logic [2:0]            order_head_q;
  logic [2:0]            order_tail_q;
  logic [3:0]            order_count_q;
  logic [SLOTS-1:0]      complete_q;
  logic                  meta_valid_q;
  logic [META_W-1:0]     meta_data_q;
  logic [2:0]            meta_slot_q;
  logic                  credit_q;

  // send the oldest window once it is complete
  logic [2:0] head_slot;
  logic       head_ready;
  logic       output_load;

  assign head_slot = order_q[order_head_q];
  assign head_ready = order_count_q != 4'd0 && complete_q[head_slot];
  assign output_load = head_ready && (!meta_valid_q || meta_ready);

  // arrival order
  always_ff @(posedge clk) begin
    if (rst) begin
      order_head_q <= 3'd0;
      order_tail_q <= 3'd0;
      order_count_q <= 4'd0;
    end
    else begin
      if (order_valid) begin
        order_tail_q <= order_tail_q + 3'd1;
      end
      if (output_load) begin
        order_head_q <= order_head_q + 3'd1;
      end
      if (order_valid && !output_load) begin
        order_count_q <= order_count_q + 4'd1;
      end
      else if (output_load && !order_valid) begin
        order_count_q <= order_count_q - 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (order_valid) begin
      order_q[order_tail_q] <= order_slot;
    end
  end

  // completion flags
  always_ff @(posedge clk) begin
    if (rst) begin
      complete_q <= '0;
    end
    else begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (output_load && head_slot == 3'(slot)) begin
          complete_q[slot] <= 1'b0;
        end
        if (order_valid && order_complete && order_slot == 3'(slot)) begin
          complete_q[slot] <= 1'b1;
        end
        for (int engine = 0; engine < ENGINES; engine++) begin
          if (finish_valid[engine] && finish_slot[engine] == 3'(slot)) begin
            complete_q[slot] <= 1'b1;
          end
        end
      end
    end
  end

  // output register
  always_ff @(posedge clk) begin
    if (rst) begin
      meta_valid_q <= 1'b0;
      credit_q <= 1'b0;
    end
    else begin
      if (output_load) begin
        meta_valid_q <= 1'b1;
      end
      else if (meta_ready) begin
        meta_valid_q <= 1'b0;
      end
      credit_q <= meta_valid_q && meta_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (output_load) begin
      meta_data_q <= slot_header[head_slot];
      meta_slot_q <= head_slot;
    end
  end

  assign meta_valid = meta_valid_q;
  assign meta_data = meta_data_q;
  assign release_valid = meta_valid_q && meta_ready;
  assign release_slot = meta_slot_q;
  assign credit = credit_q;

endmodule
