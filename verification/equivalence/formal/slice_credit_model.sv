// Interface model of dpi_slice for m4_credits: its metadata output and credit
// return, as dpi_meta_update drives them, with the window store and engines
// left free. The slice registers its reset once (meta_rst_q); a metadata word
// once offered is held until taken; a credit pulses in the cycle after each
// word taken; the reset clears both. Which window completes, and when, is
// left to the solver ('load'). m4_slice_interface.sby proves that dpi_slice
// behaves within this model. The reset register is an output as well, for
// the induction invariants of credits_miter.sv.
module slice_credit_model (
  input  logic clk,
  input  logic core_rst_n,
  input  logic load,
  input  logic meta_ready,
  output logic meta_valid,
  output logic win_credit,
  output logic in_reset
);
  logic rst_q, valid_q, credit_q;

  always @(posedge clk) begin
    rst_q <= !core_rst_n;
    if (rst_q) begin
      valid_q <= 1'b0;
      credit_q <= 1'b0;
    end
    else begin
      if (!valid_q || meta_ready)
        valid_q <= load;
      credit_q <= valid_q && meta_ready;
    end
  end

  assign meta_valid = valid_q;
  assign win_credit = credit_q;
  assign in_reset = rst_q;
endmodule
