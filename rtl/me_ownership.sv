module me_ownership (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        core_running,
  input  logic        core_frames_next,
  input  logic [6:0]  cfg_blocks_wide,
  input  logic [6:0]  cfg_blocks_high,

  input  logic        ref_valid,
  input  logic        ref_transfer,
  input  logic        ref_sof,
  input  logic        ref_in_flight,
  input  logic        ref_complete,
  input  logic        ref_final,
  input  logic        core_ref_ready,
  input  logic        edge_ref_continue,
  input  logic        edge_ref_start,
  output logic        ref_to_core,
  output logic        ref_to_edge,
  output logic        ref_ready,
  output logic [13:0] ref_start_size,

  input  logic        tile_valid,
  input  logic        tile_transfer,
  input  logic        tile_sof,
  input  logic        tile_in_flight,
  input  logic        tile_last,
  input  logic        tile_complete,
  input  logic        tile_final,
  input  logic        core_tile_ready,
  input  logic        edge_tile_continue,
  input  logic        edge_tile_start,
  input  logic        tile_spaced,
  output logic        tile_to_core,
  output logic        tile_to_edge,
  output logic        tile_owned,
  output logic        tile_ready,
  output logic [13:0] tile_start_size,

  input  logic        core_mv_valid,
  input  logic [31:0] core_mv_data,
  output logic        core_mv_ready,
  input  logic        edge_mv_valid,
  input  logic [31:0] edge_mv_data,
  output logic        edge_mv_ready,
  output logic        mv_valid,
  output logic [31:0] mv_data,
  input  logic        mv_ready,

  output logic [3:0]  vectors_owed,
  output logic        core_active,
  output logic        streams_passed,
  output logic        frame_open
);

  localparam logic [1:0] DROP = 2'd0;
  localparam logic [1:0] EDGE = 2'd1;
  localparam logic [1:0] CORE = 2'd2;

  // whatever the core holds when it stops is dropped
  function automatic logic [1:0] settle(input logic [1:0] owner, input logic running);
    settle = (owner == CORE && !running) ? DROP : owner;
  endfunction

  // owner that a frame start on each stream gets in this cycle, chosen in the cycle before
  logic [1:0] ref_start_owner_q;
  logic [1:0] tile_start_owner_q;
  logic [1:0] ref_start_owner;
  logic [1:0] tile_start_owner;
  logic       ref_start;
  logic       tile_start;

  assign ref_start_owner  = settle(ref_start_owner_q, core_running);
  assign tile_start_owner = settle(tile_start_owner_q, core_running);
  assign ref_start        = ref_transfer & ref_sof;
  assign tile_start       = tile_transfer & tile_sof;

  // owners and frame sizes chosen by the stream that started a frame first, for the other stream
  logic [1:0][1:0]  pending;
  logic [1:0][1:0]  pending_next;
  logic [1:0][13:0] pending_size;
  logic [1:0][13:0] pending_size_next;
  logic [13:0]      live_size;
  logic [1:0]      pending_count;
  logic [1:0]      pending_count_next;
  logic            pending_for_tile;
  logic            pending_for_tile_next;
  logic            ref_pops;
  logic            tile_pops;
  logic            ref_opens;
  logic            tile_opens;

  assign ref_pops   = ref_start && pending_count != 2'd0 && !pending_for_tile;
  assign tile_pops  = tile_start && pending_count != 2'd0 && pending_for_tile;
  assign ref_opens  = ref_start && !ref_pops && !(tile_start && !tile_pops);
  assign tile_opens = tile_start && !tile_pops && !(ref_start && !ref_pops);
  assign live_size  = {cfg_blocks_high, cfg_blocks_wide};

  // a frame's second start takes the size that its first start took
  assign ref_start_size  = ref_pops ? pending_size[0] : live_size;
  assign tile_start_size = tile_pops ? pending_size[0] : live_size;

  always_comb begin
    pending_next          = {settle(pending[1], core_running), settle(pending[0], core_running)};
    pending_size_next     = pending_size;
    pending_count_next    = pending_count;
    pending_for_tile_next = pending_for_tile;
    if (ref_pops || tile_pops) begin
      pending_next[0]      = settle(pending[1], core_running);
      pending_size_next[0] = pending_size[1];
      pending_count_next   = pending_count - 2'd1;
    end
    if ((ref_opens || tile_opens) && pending_count_next != 2'd2) begin
      pending_next[pending_count_next[0]]      = ref_opens ? ref_start_owner : tile_start_owner;
      pending_size_next[pending_count_next[0]] = live_size;
      pending_count_next = pending_count_next + 2'd1;
    end
    if (ref_opens || tile_opens) begin
      pending_for_tile_next = ref_opens;
    end
  end

  // start owners for the next cycle
  logic [1:0] fresh_next;
  logic       queued_next;
  logic [1:0] ref_start_owner_next;
  logic [1:0] tile_start_owner_next;

  assign fresh_next            = core_frames_next ? CORE : EDGE;
  assign queued_next           = pending_count_next != 2'd0;
  assign ref_start_owner_next  = (queued_next && !pending_for_tile_next) ? pending_next[0] : fresh_next;
  assign tile_start_owner_next = (queued_next && pending_for_tile_next) ? pending_next[0] : fresh_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending            <= '0;
      pending_size       <= '0;
      pending_count      <= '0;
      pending_for_tile   <= 1'b0;
      ref_start_owner_q  <= EDGE;
      tile_start_owner_q <= EDGE;
    end else begin
      pending            <= pending_next;
      pending_size       <= pending_size_next;
      pending_count      <= pending_count_next;
      pending_for_tile   <= pending_for_tile_next;
      ref_start_owner_q  <= ref_start_owner_next;
      tile_start_owner_q <= tile_start_owner_next;
    end
  end

  // owner of the registered word and of the words after it
  logic [1:0] ref_owner_q;
  logic [1:0] tile_owner_q;
  logic [1:0] ref_owner;
  logic [1:0] tile_owner;

  assign ref_owner  = ref_start ? ref_start_owner : settle(ref_owner_q, core_running);
  assign tile_owner = tile_start ? tile_start_owner : settle(tile_owner_q, core_running);

  // the core's valid is a select between registers, for the core's short input budget.
  // it leaves out core_running, whose fall comes with the stop of the partition clock
  // or with its reset.
  logic ref_start_core;
  logic tile_start_core;
  logic ref_continue_core;
  logic tile_continue_core;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ref_owner_q        <= DROP;
      tile_owner_q       <= DROP;
      ref_start_core     <= 1'b0;
      tile_start_core    <= 1'b0;
      ref_continue_core  <= 1'b0;
      tile_continue_core <= 1'b0;
    end else begin
      ref_owner_q        <= ref_owner;
      tile_owner_q       <= tile_owner;
      ref_start_core     <= ref_in_flight & ref_start_owner_next == CORE;
      tile_start_core    <= tile_in_flight & tile_start_owner_next == CORE;
      ref_continue_core  <= ref_in_flight & ref_owner == CORE;
      tile_continue_core <= tile_in_flight & tile_owner == CORE;
    end
  end

  assign ref_to_core  = ref_valid & (ref_sof ? ref_start_core : ref_continue_core);
  assign ref_to_edge  = ref_transfer & ref_owner == EDGE;
  assign tile_to_core = tile_valid & (tile_sof ? tile_start_core : tile_continue_core);
  assign tile_to_edge = tile_transfer & tile_owner == EDGE;
  assign tile_owned   = tile_owner != DROP;

  // ready for the next word: its owner's, and at a possible frame start also
  // that of each side the new frame could go to; tile last words keep their
  // spacing across a change of owner. a word may be at the pins unseen, and a
  // frame can also start after it when it is the last of its frame.
  logic ref_may_start;
  logic tile_may_start;
  logic ref_core_needed;
  logic tile_core_needed;
  logic ref_edge_needed;
  logic tile_edge_needed;
  logic ref_edge_ready;
  logic tile_edge_ready;

  assign ref_may_start    = ref_complete | ref_owner == DROP | (ref_in_flight & ref_final);
  assign tile_may_start   = tile_complete | tile_owner == DROP | (tile_in_flight & tile_final);
  assign ref_core_needed  = ref_owner == CORE | (ref_may_start & core_running);
  assign tile_core_needed = tile_owner == CORE | (tile_may_start & core_running);
  assign ref_edge_needed  = ref_owner != CORE | ref_may_start;
  assign tile_edge_needed = tile_owner != CORE | tile_may_start;
  assign ref_edge_ready   = ref_may_start ? edge_ref_start : edge_ref_continue;
  assign tile_edge_ready  = tile_may_start ? edge_tile_start : edge_tile_continue;

  // a stream that is two frames ahead waits at its next start until the other stream
  // takes one of the owners that it recorded. a start in flight may still open one.
  logic ref_queue_full;
  logic tile_queue_full;

  assign ref_queue_full  = pending_for_tile & (pending_count == 2'd2 | (pending_count == 2'd1 & ref_in_flight));
  assign tile_queue_full = ~pending_for_tile & (pending_count == 2'd2 | (pending_count == 2'd1 & tile_in_flight));

  assign ref_ready  = (~ref_core_needed | core_ref_ready) & (~ref_edge_needed | ref_edge_ready)
                    & ~(ref_may_start & ref_queue_full);
  assign tile_ready = (~tile_core_needed | core_tile_ready) & (~tile_edge_needed | tile_edge_ready) & tile_spaced
                    & ~(tile_may_start & tile_queue_full);

  // owner of each tile last word, oldest first, so the vectors merge in order
  logic [7:0] slot_core;
  logic [7:0] slot_lost;
  logic [2:0] head;
  logic [2:0] tail;
  logic [3:0] count;
  logic       head_valid;
  logic       head_core;
  logic       head_live;
  logic       vector_push;
  logic       vector_pop;

  assign head_valid  = count != 4'd0;
  assign head_core   = slot_core[head];
  assign head_live   = head_valid & ~slot_lost[head];
  assign vector_push = tile_last & tile_owner != DROP;

  assign mv_valid      = head_live & (head_core ? core_mv_valid : edge_mv_valid);
  assign mv_data       = head_core ? core_mv_data : edge_mv_data;
  // the core's stream flow control follows this ready, so it is held low only while an
  // older edge vector waits; a younger core vector cannot be due before it
  assign core_mv_ready = ~(head_live & ~head_core & edge_mv_valid) & mv_ready;
  assign edge_mv_ready = head_live & ~head_core & mv_ready;
  assign vector_pop    = head_valid & (slot_lost[head] | (mv_valid & mv_ready));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_core <= '0;
      slot_lost <= '0;
      head      <= '0;
      tail      <= '0;
      count     <= '0;
    end else begin
      if (!core_running) begin
        slot_lost <= slot_lost | slot_core;
      end
      if (vector_push) begin
        slot_core[tail] <= tile_owner == CORE;
        slot_lost[tail] <= 1'b0;
        tail            <= tail + 3'd1;
      end
      if (vector_pop) begin
        head <= head + 3'd1;
      end
      count <= count + {3'd0, vector_push} - {3'd0, vector_pop};
    end
  end

  assign vectors_owed = count;

  // status for the sequencer and the bist start
  logic pending_core;

  assign pending_core   = (pending_count != 2'd0 && pending[0] == CORE) || (pending_count == 2'd2 && pending[1] == CORE);
  assign core_active    = tile_owner_q == CORE;
  // a stream has passed once the core's frame on it is complete, the next frame goes to the edge stage
  assign streams_passed = (ref_owner != CORE || ref_complete) && (tile_owner != CORE || tile_complete) && !pending_core;
  assign frame_open     = (ref_owner != DROP && !ref_complete) || (tile_owner != DROP && !tile_complete) || pending_count != 2'd0;

endmodule
