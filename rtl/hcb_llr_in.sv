// LLR port register, a two-entry skid buffer in front of the de-interleaver.
module hcb_llr_in
  import hcb_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     port_open,   // core reset synchroniser, asynchronous side

  // LLR port
  input  logic                     llr_valid,
  output logic                     llr_ready,
  input  logic [LANES*LLR_W-1:0]   llr_data,
  input  logic                     llr_first,
  input  logic                     llr_last,

  // block opened by the de-interleaver
  input  logic                     blk_open,
  input  logic                     rows_ready,  // no row holds a chunk in its skid entry or a parked word

  // beats to the de-interleaver
  output logic                     beat_valid,
  input  logic                     beat_ready,
  output logic [LANES*LLR_W-1:0]   beat_data,
  output logic                     beat_first,
  output logic                     beat_last
);

  logic [1:0][LANES*LLR_W-1:0] data;
  logic [1:0] first;
  logic [1:0] last;
  logic write_ptr;
  logic read_ptr;
  logic [1:0] count;
  logic ready;

  // Blocks opened by the de-interleaver minus blocks begun on the port. A beat that begins a block is taken only
  // against an open block, so that no beat is taken ahead of its descriptor. It drops to -1 only when llr_first
  // arrives inside a block, which then begins the next block early, and the port then takes no further beat until
  // that block has opened.
  logic signed [1:0] credit;
  logic in_block;                 // a block has begun on the port and its llr_last has not been taken

  logic accept;
  logic pop;
  logic begin_block;
  logic [1:0] count_next;
  logic signed [1:0] credit_next;
  logic in_block_next;

  // A beat is taken only while every row keeps pace. A row that falls behind at a jump fills its skid entry or
  // parks a word, and the port then stalls, so that the last beat of a block is never taken ahead of a backlog.
  assign llr_ready = ready & port_open & rows_ready;
  assign accept = llr_valid & llr_ready;
  assign pop = beat_valid & beat_ready;
  assign begin_block = accept && (!in_block || llr_first);

  assign count_next = count + 2'(accept) - 2'(pop);
  assign credit_next = credit + 2'(blk_open) - 2'(begin_block);
  assign in_block_next = accept ? !llr_last : in_block;

  // ENTRIES
  // The free entry at write_ptr loads the port on every cycle, whether or not llr_valid is high, so that the
  // port valid drives no load enable. The entry counts only once accept has moved write_ptr past it.

  logic [1:0] load;

  assign load[0] = !write_ptr && count != 2'd2;
  assign load[1] = write_ptr && count != 2'd2;

  for (genvar e = 0; e < 2; e++) begin : g_entry
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        data[e] <= '0;
        first[e] <= 1'b0;
        last[e] <= 1'b0;
      end else if (load[e]) begin
        data[e] <= llr_data;
        first[e] <= llr_first;
        last[e] <= llr_last;
      end
    end
  end

  // POINTERS AND READY

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= 1'b0;
      read_ptr <= 1'b0;
      count <= '0;
      credit <= '0;
      in_block <= 1'b0;
      ready <= 1'b0;
    end else begin
      write_ptr <= write_ptr ^ accept;
      read_ptr <= read_ptr ^ pop;
      count <= count_next;
      credit <= credit_next;
      in_block <= in_block_next;
      ready <= count_next != 2'd2 && (in_block_next ? credit_next >= 0 : credit_next > 0);
    end
  end

  assign beat_valid = count != 2'd0;
  assign beat_data = data[read_ptr];
  assign beat_first = first[read_ptr];
  assign beat_last = last[read_ptr];

endmodule
