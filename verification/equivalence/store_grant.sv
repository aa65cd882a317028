// Environment of the engine miters: dpi_window_store grants its read port
// only to an engine that requests it, in every state and for every input.
module store_grant
  import dpi_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst,
  input  logic                            link_valid,
  input  logic [1:0]                      link_kind,
  input  logic [WORD_W-1:0]               link_data,
  input  logic                            link_commit,
  input  logic                            link_abort,
  input  logic [ENGINES-1:0]              read_request,
  input  logic [ENGINES-1:0]              read_start,
  input  logic [ENGINES-1:0][2:0]         read_slot,
  input  logic [ENGINES-1:0][2:0]         read_word,
  input  logic [ENGINES-1:0]              engine_idle,
  input  logic [ENGINES-1:0]              finish_valid,
  input  logic [ENGINES-1:0][2:0]         finish_slot,
  input  logic [ENGINES-1:0][15:0]        finish_offset,
  input  logic [ENGINES-1:0][STATE_W-1:0] finish_state,
  input  logic [ENGINES-1:0]              finish_done,
  input  logic                            release_valid,
  input  logic [2:0]                      release_slot
);
  logic                         start_valid;
  logic [2:0]                   start_slot;
  logic [5:0]                   start_last_byte;
  logic [ENGINES-1:0]           read_grant;
  logic [WORD_W-1:0]            read_data;
  logic [SLOTS-1:0][META_W-1:0] slot_header;
  logic [SLOTS-1:0]             slot_closes;
  logic                         order_valid;
  logic [2:0]                   order_slot;
  logic                         order_complete;

  dpi_window_store store (.*);

  always_comb begin
    for (int engine = 0; engine < ENGINES; engine++)
      assert (!read_grant[engine] || read_request[engine]);
  end
endmodule
