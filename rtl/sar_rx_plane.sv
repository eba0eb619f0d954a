// ----------------------------------------------------------------------------
// sar_rx_plane.sv : receive plane link, check and deskew buffer
// ----------------------------------------------------------------------------

module sar_rx_plane
  import sar_pkg::*;
#(
  parameter int PLANE = 0
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,
  input  logic              scan_mode,
  input  logic              phase,
  input  logic              plane_mask,
  input  logic              plane_down,
  input  logic              plane_held,
  input  logic [SEQ_W-1:0]  expected_seq,
  input  logic              expected_valid,

  input  logic              link_valid,
  input  logic              link_first,
  input  logic [BEAT_W-1:0] link_data,
  input  logic [HDR_W-1:0]  link_hdr,
  input  logic              link_peer_up,
  output logic              link_credit,
  output logic              link_up,

  output logic              head_valid,
  output logic [SEQ_W-1:0]  head_seq,
  output logic [FLOW_W-1:0] head_flow,
  output logic              head_erased,
  output logic              head_guess,
  output logic [SLOT_W:0]   queue_fill,
  input  logic              pop,
  input  logic              pop_read,
  input  logic              read_en,
  input  logic              read_word,
  output logic [WORD_W-1:0] read_data,

  output logic              plane_up,
  output logic              check_error
);

  localparam int ENTRY_W = SEQ_W + FLOW_W + 1;
  localparam int COUNT_W = SLOT_W + 1;
  localparam int ADDR_W  = SLOT_W + 1;

  logic rst_q;

  always_ff @(posedge clk)
    rst_q <= rst;

  // ==========================================================================
  // Port register and link state
  // ==========================================================================

  logic              rx_valid;
  logic              rx_first;
  logic [BEAT_W-1:0] rx_data;
  logic [HDR_W-1:0]  rx_hdr;
  logic              hdr_clk;
  logic              peer_up;
  logic              mask;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      rx_valid <= 1'b0;
      rx_first <= 1'b0;
      peer_up  <= 1'b0;
      mask     <= 1'b0;
    end else begin
      rx_valid <= link_valid;
      rx_first <= link_first;
      peer_up  <= link_peer_up;
      mask     <= plane_mask;
    end
  end

  always_ff @(posedge clk)
    rx_data <= link_data;

  // The header is only defined on the first beat and is held from there. A
  // clock gate takes the enable, so that the port inputs see no mux.
  sar_clock_gate u_hdr_gate (
    .clk       (clk),
    .enable    (link_valid & link_first),
    .scan_en   (scan_en),
    .gated_clk (hdr_clk)
  );

  always_ff @(posedge hdr_clk)
    rx_hdr <= link_hdr;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      link_up  <= 1'b0;
      plane_up <= 1'b0;
    end else begin
      link_up  <= 1'b1;
      plane_up <= peer_up;
    end
  end

  // ==========================================================================
  // Beat tracking
  // ==========================================================================

  logic       in_cell;
  logic [1:0] next_beat;
  logic       beat_start;
  logic       beat_cont;
  logic       beat_take;
  logic [1:0] beat;
  logic       cell_done;
  logic       abandon;

  assign beat_start = rx_valid & rx_first;
  assign beat_cont  = rx_valid & ~rx_first & in_cell;
  assign beat_take  = plane_up & (beat_start | beat_cont);
  assign beat       = beat_start ? 2'd0 : next_beat;
  assign cell_done  = plane_up & beat_cont & (next_beat == 2'd3);
  assign abandon    = plane_up & in_cell & ~beat_cont;

  always_ff @(posedge clk) begin
    if (rst_q || !plane_up) begin
      in_cell   <= 1'b0;
      next_beat <= 2'd0;
    end else begin
      in_cell   <= beat_take & ~cell_done;
      next_beat <= beat + 2'd1;
    end
  end

  // ==========================================================================
  // Check
  // ==========================================================================

  localparam int CRC_IN_W = 16 + BEAT_W;

  // The check is affine in its inputs, so each state bit is built as one
  // balanced XOR of the inputs that reach it, which the serial form of the
  // package does not give after synthesis. The masks come from that form.
  function automatic logic [15:0][CRC_IN_W-1:0] crc_masks(input logic first);
    logic [15:0][CRC_IN_W-1:0] masks;
    logic [CRC_IN_W-1:0]       unit;
    logic [15:0]               base;
    logic [15:0]               response;
    base = first ? crc_first('0, '0) : crc_next('0, '0);
    for (int j = 0; j < CRC_IN_W; j++) begin
      unit    = '0;
      unit[j] = 1'b1;
      if (first)
        response = crc_first(unit[15:0], unit[CRC_IN_W-1:16]) ^ base;
      else
        response = crc_next(unit[15:0], unit[CRC_IN_W-1:16]) ^ base;
      for (int i = 0; i < 16; i++)
        masks[i][j] = response[i];
    end
    return masks;
  endfunction

  localparam logic [15:0][CRC_IN_W-1:0] FIRST_MASK = crc_masks(1'b1);
  localparam logic [15:0][CRC_IN_W-1:0] NEXT_MASK  = crc_masks(1'b0);
  localparam logic [15:0]               FIRST_BASE = crc_first('0, '0);

  logic [15:0] crc_state;
  logic [15:0] crc_start;
  logic [15:0] crc_step;
  logic        crc_ok;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      crc_start[i] = ^({rx_data, rx_hdr[31:16]} & FIRST_MASK[i]) ^ FIRST_BASE[i];
      crc_step[i]  = ^({rx_data, crc_state} & NEXT_MASK[i]);
    end
  end

  always_ff @(posedge clk)
    if (beat_take)
      crc_state <= beat_start ? crc_start : crc_step;

  assign crc_ok = crc_final(crc_step) == rx_hdr[15:0];

  // ==========================================================================
  // Word assembly and buffer writes
  // ==========================================================================

  logic              even_enable;
  logic              odd_enable;
  logic              even_clk;
  logic              odd_clk;
  logic [BEAT_W-1:0] even_beat;
  logic [BEAT_W-1:0] odd_beat;
  logic              beat_odd;
  logic              write_direct;
  logic              write_held;
  logic [ADDR_W-1:0] held_address;
  logic              write_now;
  logic [ADDR_W-1:0] write_address;
  logic [WORD_W-1:0] write_data;
  logic [SLOT_W-1:0] tail_slot;

  // writes own the phase 0 cycles, so an odd beat seen in phase 1 waits a cycle
  assign beat_odd     = beat_take & beat[0];
  assign write_direct = beat_odd & ~phase;
  assign even_enable  = beat_take & ~beat[0];
  assign odd_enable   = beat_odd & phase;

  sar_clock_gate u_even_gate (
    .clk       (clk),
    .enable    (even_enable),
    .scan_en   (scan_en),
    .gated_clk (even_clk)
  );

  sar_clock_gate u_odd_gate (
    .clk       (clk),
    .enable    (odd_enable),
    .scan_en   (scan_en),
    .gated_clk (odd_clk)
  );

  always_ff @(posedge even_clk)
    even_beat <= rx_data;

  always_ff @(posedge odd_clk)
    odd_beat <= rx_data;

  always_ff @(posedge clk) begin
    if (rst_q)
      write_held <= 1'b0;
    else
      write_held <= odd_enable;
  end

  always_ff @(posedge clk)
    if (odd_enable)
      held_address <= {tail_slot, beat[1]};

  assign write_now     = write_direct | write_held;
  assign write_address = write_held ? held_address : {tail_slot, beat[1]};
  assign write_data    = {write_held ? odd_beat : rx_data, even_beat};

  // ==========================================================================
  // Header FIFO
  // ==========================================================================

  logic [ENTRY_W-1:0] entry [SLOTS];
  logic [ENTRY_W-1:0] push_entry;
  logic [ENTRY_W-1:0] next_entry;
  logic [SLOT_W-1:0]  head_slot;
  logic [SLOT_W-1:0]  after_slot;
  logic [COUNT_W-1:0] fill;
  logic [SEQ_W-1:0]   last_seq;
  logic [SEQ_W-1:0]   bad_seq;
  logic               bad_seq_valid;
  logic               cell_kept;
  logic               cell_good;
  logic               cell_bad;
  logic               push;
  logic               take_head;
  logic               take_read;
  logic               empty_next;
  logic               guess_push;
  logic               same_label;
  logic               next_label;
  logic               follow;
  logic               relabel_due;
  logic               confirm_due;
  logic               relabel;

  // A failed cell can't be trusted for its own sequence. It follows the
  // newest entry, or takes the aligner's expected group when the buffer is
  // empty, since a sequence register kept across a gap in the plane's
  // traffic can lie far behind (found by the protocol model). On a marked
  // plane it is discarded, unless the aligner holds its group for the plane.
  assign bad_seq       = (fill != '0) ? last_seq + 1'b1 : expected_seq;
  assign bad_seq_valid = (fill != '0) | expected_valid;

  assign cell_kept  = cell_done & ~mask & ~fill[SLOT_W];
  assign cell_good  = cell_kept & crc_ok;
  assign cell_bad   = cell_kept & ~crc_ok & bad_seq_valid & (~plane_down | plane_held);
  assign push       = cell_good | cell_bad;
  assign push_entry = cell_good ? {rx_hdr[31:22], rx_hdr[21:16], 1'b0}
                                : {bad_seq, rx_hdr[21:16], 1'b1};

  // A masked plane drains its own entries. The aligner sees the mask with
  // the same one-cycle delay, so it never pops an entry that is drained.
  assign take_head  = plane_up & head_valid & (pop | mask);
  assign take_read  = pop & pop_read;
  assign empty_next = take_head ? (fill == COUNT_W'(1)) : (fill == '0);
  assign next_entry = entry[after_slot];

  always_ff @(posedge clk) begin
    if (rst_q || !plane_up) begin
      head_slot  <= '0;
      after_slot <= SLOT_W'(1);
      tail_slot  <= '0;
      fill       <= '0;
    end else begin
      if (take_head) begin
        head_slot  <= after_slot;
        after_slot <= after_slot + 1'b1;
      end
      tail_slot  <= tail_slot + SLOT_W'(push);
      fill       <= fill + COUNT_W'(push) - COUNT_W'(take_head);
    end
  end

  always_ff @(posedge clk)
    if (push)
      entry[tail_slot] <= push_entry;

  always_ff @(posedge clk) begin
    if (rst_q || !plane_up)
      head_valid <= 1'b0;
    else if (empty_next)
      head_valid <= push;
    else
      head_valid <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (empty_next)
      {head_seq, head_flow, head_erased} <= push_entry;
    else if (take_head)
      {head_seq, head_flow, head_erased} <= next_entry;
    else if (relabel)
      head_seq <= head_seq - 1'b1;
  end

  always_ff @(posedge clk)
    if (push)
      last_seq <= push_entry[ENTRY_W-1 -: SEQ_W];

  assign queue_fill = fill;

  // A failed cell that took the expected sequence may be a late cell of a
  // group already released. The next intact cell tells: with the same
  // sequence, the guess is moved one group back, so that the aligner drops
  // it as stale. With the sequence after it, the guess was right.
  assign guess_push = cell_bad & (fill == '0);
  assign same_label = rx_hdr[31:22] == head_seq;
  assign next_label = rx_hdr[31:22] == head_seq + 1'b1;
  assign follow     = cell_good & head_guess & (fill == COUNT_W'(1)) & ~take_head;
  assign relabel    = relabel_due & head_guess & ~take_head;

  always_ff @(posedge clk) begin
    if (rst_q || !plane_up) begin
      relabel_due <= 1'b0;
      confirm_due <= 1'b0;
    end else begin
      relabel_due <= follow & same_label;
      confirm_due <= follow & next_label;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_q || !plane_up)
      head_guess <= 1'b0;
    else if (empty_next)
      head_guess <= guess_push;
    else if (take_head || relabel_due || confirm_due)
      head_guess <= 1'b0;
  end

  // ==========================================================================
  // Read port
  // ==========================================================================

  logic              read_pending;
  logic [SLOT_W-1:0] read_slot;
  logic              read_now;
  logic              read_done;
  logic [ADDR_W-1:0] read_address;

  // word 0 is read in the cycle of the pop, so the head slot is used directly
  assign read_now     = read_en & (take_read | read_pending);
  assign read_done    = read_now & read_word;
  assign read_address = {take_read ? head_slot : read_slot, read_word};

  always_ff @(posedge clk) begin
    if (rst_q)
      read_pending <= 1'b0;
    else
      read_pending <= (read_pending | take_read) & ~read_done;
  end

  always_ff @(posedge clk)
    if (take_read)
      read_slot <= head_slot;

  sar_sram_deskew u_sram (
    .clk        (clk),
    .scan_mode  (scan_mode),
    .enable     (write_now | read_now),
    .write      (write_now),
    .address    (write_now ? write_address : read_address),
    .write_data (write_data),
    .read_data  (read_data)
  );

  // ==========================================================================
  // Credits and events
  // ==========================================================================

  logic [COUNT_W-1:0] owed;
  logic [1:0]         freed;
  logic               free_cell;
  logic               free_head;
  logic               free_read;

  assign free_cell = cell_done & ~push | abandon;
  assign free_head = take_head & ~take_read;
  assign free_read = plane_up & read_done;
  // freed slots are counted a cycle late to keep pop off the counter path
  always_ff @(posedge clk) begin
    if (rst_q)
      freed <= '0;
    else
      freed <= {1'b0, free_cell} + {1'b0, free_head} + {1'b0, free_read};
  end

  // the 32 slots are granted again each time the link comes up
  always_ff @(posedge clk) begin
    if (rst_q || !plane_up) begin
      owed        <= COUNT_W'(SLOTS);
      link_credit <= 1'b0;
    end else begin
      owed        <= owed + COUNT_W'(freed) - COUNT_W'(owed != '0);
      link_credit <= owed != '0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_q)
      check_error <= 1'b0;
    else
      check_error <= (cell_done & ~crc_ok) | abandon;
  end

endmodule
