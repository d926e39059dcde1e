// Lookup pipeline: issue, way macros, read register, compare and entry action.
module slice_lookup
  import bowerbird_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            enable,

  // HEAD OF THE INPUT QUEUE
  input  logic                            head_valid,
  input  logic                            head_update,
  input  logic                            head_coherent,
  input  logic [LINE_BITS-1:0]            head_line,
  input  logic [6:0]                      head_slot,
  input  logic [1:0]                      head_kind,
  input  logic [2:0]                      head_socket,
  input  logic [EVICTIONS-1:0]            head_evictions,     // evictions of the head's line
  input  logic                            head_follows,       // an older fragment of the line is queued
  input  logic [4:0]                      head_predecessor,
  input  logic                            line_blocked,
  input  logic                            hold,
  output logic                            issue,

  // RESERVATIONS
  input  logic                            fill_arrival,
  output logic                            fill_room,
  input  logic                            fragment_release,
  input  logic [4:0]                      fragment_release_index,
  input  logic                            eviction_release,
  input  logic [1:0]                      eviction_release_index,

  // NRU ARRAY
  output logic [7:0]                      nru_read_set,
  input  logic [WAYS-1:0]                 nru_read_bits,
  output logic                            nru_write,
  output logic [7:0]                      nru_write_set,
  output logic [WAYS-1:0]                 nru_write_bits,

  // BIST SIDE OF THE COLLARS
  input  logic                            collar_active,
  input  logic                            collar_enable,
  input  logic                            collar_write,
  input  logic [7:0]                      collar_address,
  input  logic [ENTRY_BITS-1:0]           collar_data,
  output logic [WAYS-1:0][ENTRY_BITS-1:0] read_data,

  // ACTION
  output logic                            action_result,
  output logic                            action_allocate,
  output logic                            action_snoop,
  output logic [EVICTIONS-1:0]            action_evictions,
  output logic                            action_follows,
  output logic [4:0]                      action_predecessor,
  output logic                            action_deferred,
  output logic                            action_evict,
  output logic [LINE_BITS-1:0]            action_line,
  output logic [6:0]                      action_slot,
  output logic [SOCKETS-1:0]              action_targets
);

  localparam int FRAGMENT_COUNT_BITS = $clog2(FRAGMENT_QUEUE_DEPTH + 1);
  localparam int EVICTION_COUNT_BITS = $clog2(EVICTIONS + 1);
  localparam int FILL_MARGIN = 3;      // fills that may still be on their way

  // READ STAGE
  logic                            read_valid;
  logic                            read_update;
  logic                            read_coherent;
  logic [LINE_BITS-1:0]            read_line;
  logic [6:0]                      read_slot;
  logic [1:0]                      read_kind;
  logic [2:0]                      read_socket;
  logic                            read_reserved;
  logic [EVICTIONS-1:0]            read_evictions;
  logic                            read_follows;
  logic [4:0]                      read_predecessor;
  logic [7:0]                      read_set;

  // COMPARE STAGE
  logic                            compare_valid;
  logic                            compare_update;
  logic                            compare_coherent;
  logic [LINE_BITS-1:0]            compare_line;
  logic [6:0]                      compare_slot;
  logic [1:0]                      compare_kind;
  logic [2:0]                      compare_socket;
  logic                            compare_reserved;
  logic [EVICTIONS-1:0]            compare_evictions;
  logic                            compare_follows;
  logic [4:0]                      compare_predecessor;
  logic [7:0]                      compare_set;
  logic [WAYS-1:0][ENTRY_BITS-1:0] compare_entries;   // read register
  logic [WAYS-1:0]                 compare_nru;

  // ACTION STAGE
  logic                            action_write;
  logic [WAYS-1:0]                 action_way;
  logic [7:0]                      action_set;
  logic [ENTRY_BITS-1:0]           action_entry;
  logic                            action_nru;
  logic [WAYS-1:0]                 action_nru_bits;

  // RESERVATIONS
  logic [FRAGMENT_COUNT_BITS-1:0]  fragment_reserved;
  logic [FRAGMENT_COUNT_BITS-1:0]  fragment_reserved_kept;   // after misses and releases
  logic [FRAGMENT_COUNT_BITS-1:0]  fragment_reserved_next;
  logic [EVICTION_COUNT_BITS-1:0]  eviction_reserved;
  logic [EVICTION_COUNT_BITS-1:0]  eviction_reserved_next;

  // ISSUE
  logic [7:0]                      head_set;
  logic       set_conflict;
  logic       fragment_room;
  logic       head_reserve;

  assign head_set = {head_line[9:4], head_line[1:0]};
  assign head_reserve = head_coherent | (~head_update & ((head_evictions != '0) | head_follows));

  // The head waits while a lookup of its set is in the read or compare
  // stage, since that lookup may still write the set. A noncoherent head
  // waits too, because an update ahead of it may evict its line. The cycle of
  // an entry write blocks every issue, as the macros have a single port, and
  // an eviction allocated then is seen by the next head. A fragment that has
  // reserved a fragment-queue entry holds its set until the entry is written,
  // because two fragments of one line that follow the same eviction would
  // otherwise both park, finish together and leave in either order.
  assign set_conflict = (read_valid & (read_update | read_reserved) & (read_set == head_set))
                      | (compare_valid & (compare_update | compare_reserved) & (compare_set == head_set))
                      | (action_allocate & (action_set == head_set));
  assign fragment_room = fragment_reserved < FRAGMENT_COUNT_BITS'(FRAGMENT_QUEUE_DEPTH);

  assign issue = enable
               & head_valid
               & ~action_write
               & ~set_conflict
               & ~line_blocked
               & ~hold
               & (fragment_room | ~head_reserve);

  // WAY MACROS
  // The macros read the head's set before the hazard checks settle, which
  // keeps the line compares off the macro input paths, and they read for any
  // head, which keeps the head's kind (read from the input queue's entries)
  // off the chip enables. A read that does not issue, or that belongs to a
  // noncoherent fragment, is dropped.
  logic [WAYS-1:0] func_enable;
  logic [7:0]      func_address;

  assign func_address = action_write ? action_set : head_set;

  for (genvar way = 0; way < WAYS; way++) begin : g_way
    assign func_enable[way] = action_write ? action_way[way] : head_valid;

    filter_way_ram u_ram (
      .clk          (clk),
      .bist_active  (collar_active),
      .func_enable  (func_enable[way]),
      .func_write   (action_write),
      .func_address (func_address),
      .func_data    (action_entry),
      .bist_enable  (collar_enable),
      .bist_write   (collar_write),
      .bist_address (collar_address),
      .bist_data    (collar_data),
      .read_data    (read_data[way])
    );
  end

  // ENTRIES ALREADY RETIRED
  // A fragment of a line under eviction carries the eviction entries that it
  // must follow, and drops each one as it retires. It drops the older
  // fragment of its line in the same way.
  logic [EVICTIONS-1:0] retiring;

  assign retiring = eviction_release ? (EVICTIONS'(1) << eviction_release_index) : '0;

  // READ STAGE REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n)
      read_valid <= 1'b0;
    else
      read_valid <= issue;
  end

  always_ff @(posedge clk) begin
    read_update <= head_update;
    read_coherent <= head_coherent;
    read_line <= head_line;
    read_slot <= head_slot;
    read_kind <= head_kind;
    read_socket <= head_socket;
    read_reserved <= head_reserve;
    read_evictions <= head_evictions & ~retiring;
    read_follows <= head_follows & ~(fragment_release & (fragment_release_index == head_predecessor));
    read_predecessor <= head_predecessor;
  end

  assign read_set = {read_line[9:4], read_line[1:0]};
  assign nru_read_set = read_set;

  // COMPARE STAGE REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n)
      compare_valid <= 1'b0;
    else
      compare_valid <= read_valid;
  end

  always_ff @(posedge clk) begin
    compare_update <= read_update;
    compare_coherent <= read_coherent;
    compare_line <= read_line;
    compare_slot <= read_slot;
    compare_kind <= read_kind;
    compare_socket <= read_socket;
    compare_reserved <= read_reserved;
    compare_evictions <= read_evictions & ~retiring;
    compare_follows <= read_follows & ~(fragment_release & (fragment_release_index == read_predecessor));
    compare_predecessor <= read_predecessor;
    compare_entries <= read_data;
    compare_nru <= nru_read_bits;
  end

  assign compare_set = {compare_line[9:4], compare_line[1:0]};

  // TAG COMPARE
  logic [TAG_BITS-1:0]   compare_tag;
  logic [WAYS-1:0]       way_valid;
  logic [WAYS-1:0]       way_match;
  logic                  hit;
  logic [ENTRY_BITS-1:0] hit_entry;
  logic [1:0]            hit_state;
  logic [SOCKETS-1:0]    hit_presence;

  assign compare_tag = compare_line[LINE_BITS-1:10];

  for (genvar way = 0; way < WAYS; way++) begin : g_compare
    assign way_valid[way] = compare_entries[way][9:8] != STATE_INVALID;
    assign way_match[way] = way_valid[way] & (compare_entries[way][ENTRY_BITS-1:10] == compare_tag);
  end

  assign hit = |way_match;

  always_comb begin
    hit_entry = '0;
    for (int way = 0; way < WAYS; way++) begin
      hit_entry = hit_entry | (compare_entries[way] & {ENTRY_BITS{way_match[way]}});
    end
  end

  assign hit_state = hit_entry[9:8];
  assign hit_presence = hit_entry[SOCKETS-1:0];

  // VICTIM SELECT
  // Lowest invalid way, else lowest way with its NRU bit clear. An update
  // never leaves all eight bits set, so way 0 as the last resort is only
  // reached from a corrupted NRU word.
  logic [WAYS-1:0]       victim_pool;
  logic [WAYS-1:0]       victim_way;
  logic [ENTRY_BITS-1:0] victim_entry;
  logic                  victim_valid;
  logic [LINE_BITS-1:0]  victim_line;

  assign victim_valid = &way_valid;
  assign victim_pool = (victim_valid ? ~compare_nru : ~way_valid) | {{(WAYS-1){1'b0}}, &compare_nru & victim_valid};
  assign victim_way = victim_pool & (~victim_pool + 1'b1);

  always_comb begin
    victim_entry = '0;
    for (int way = 0; way < WAYS; way++) begin
      victim_entry = victim_entry | (compare_entries[way] & {ENTRY_BITS{victim_way[way]}});
    end
  end

  // The victim shares set and slice with the update, so its line takes the
  // low ten bits from the update's line.
  assign victim_line = {victim_entry[ENTRY_BITS-1:10], compare_line[9:0]};

  // UPDATE
  logic [SOCKETS-1:0]    socket_bit;
  logic [SOCKETS-1:0]    remaining;
  logic                  holder;
  logic                  fill;
  logic                  allocate;
  logic                  evict;
  logic [ENTRY_BITS-1:0] update_entry;
  logic                  update_changed;
  logic [ENTRY_BITS-1:0] allocate_entry;
  logic                  update_write;

  assign socket_bit = SOCKETS'(1) << compare_socket;
  assign remaining = hit_presence & ~socket_bit;
  assign holder = |(hit_presence & socket_bit);

  always_comb begin
    case (compare_kind)
      UPDATE_SHARED_FILL: begin
        update_entry = {compare_tag, STATE_SHARED, hit_presence | socket_bit};
        update_changed = ~((hit_state == STATE_SHARED) & holder);
      end
      UPDATE_OWNED_FILL: begin
        update_entry = {compare_tag, STATE_OWNED, socket_bit};
        update_changed = ~((hit_state == STATE_OWNED) & (hit_presence == socket_bit));
      end
      UPDATE_CLEAN_DROP: begin
        update_entry = ((hit_state == STATE_SHARED) & (|remaining)) ? {compare_tag, STATE_SHARED, remaining} : '0;
        update_changed = holder;
      end
      default: begin
        update_entry = hit_entry;
        update_changed = 1'b0;
      end
    endcase
  end

  assign allocate_entry = {compare_tag, compare_kind[0] ? STATE_OWNED : STATE_SHARED, socket_bit};
  assign fill = compare_update & ~compare_kind[1];
  assign allocate = fill & ~hit;
  assign evict = allocate & victim_valid;
  assign update_write = compare_update & ((hit & update_changed) | allocate);

  // ENTRY WRITE AND NRU
  logic                  fragment_hit;
  logic                  fragment_park;
  logic [WAYS-1:0]       write_way;
  logic [ENTRY_BITS-1:0] write_entry;
  logic [WAYS-1:0]       nru_marked;
  logic [WAYS-1:0]       nru_next;

  logic                  compare_ahead;
  logic                  follows_now;

  assign follows_now = compare_follows & ~(fragment_release & (fragment_release_index == compare_predecessor));
  assign compare_ahead = ((compare_evictions & ~retiring) != '0) | follows_now;
  assign fragment_hit = compare_coherent & hit;
  assign fragment_park = ~compare_update & compare_ahead;
  assign write_way = hit ? way_match : victim_way;
  assign write_entry = ~compare_update ? '0 : hit ? update_entry : allocate_entry;
  assign nru_marked = compare_nru | write_way;
  assign nru_next = (&nru_marked) ? write_way : nru_marked;

  // ACTION REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      action_write <= 1'b0;
      action_nru <= 1'b0;
      action_result <= 1'b0;
      action_allocate <= 1'b0;
      action_snoop <= 1'b0;
      action_evict <= 1'b0;
    end else begin
      action_write <= compare_valid & (fragment_hit | update_write);
      action_nru <= compare_valid & update_write;
      action_result <= compare_valid & ~compare_update & ~fragment_hit & ~fragment_park;
      action_allocate <= compare_valid & (fragment_hit | fragment_park);
      action_snoop <= compare_valid & fragment_hit & ~compare_ahead;
      action_evict <= compare_valid & evict;
    end
  end

  always_ff @(posedge clk) begin
    action_way <= write_way;
    action_set <= compare_set;
    action_entry <= write_entry;
    action_nru_bits <= nru_next;
    action_line <= evict ? victim_line : compare_line;
    action_slot <= compare_slot;
    action_targets <= evict ? victim_entry[SOCKETS-1:0] : fragment_hit ? hit_presence : '0;
    action_evictions <= compare_evictions & ~retiring;
    action_follows <= follows_now;
    action_predecessor <= compare_predecessor;
    action_deferred <= fragment_hit & compare_ahead;
  end

  assign nru_write = action_nru;
  assign nru_write_set = action_set;
  assign nru_write_bits = action_nru_bits;

  // RESERVATIONS
  // A coherent fragment, or any fragment of a line under eviction, reserves a
  // fragment-queue entry when it issues, and a fill reserves an
  // eviction-buffer entry when it enters the slice, because whether they need
  // one is known only after the compare. A fragment that neither hits nor
  // still follows an eviction, or a fill without a victim, gives its
  // reservation back there. Fills are admitted only while the eviction buffer
  // can take a victim for each of them, so a fill never waits at the head of
  // the input queue for eviction room.
  logic fragment_miss;
  logic fill_kept;

  assign fragment_miss = compare_valid & compare_reserved & ~fragment_hit & ~fragment_park;
  assign fill_kept = compare_valid & fill & ~evict;

  // The issue decision settles last in the cycle, so misses and releases are
  // taken off the count first, and a new reservation only selects between
  // that count and the count plus one.
  assign fragment_reserved_kept = fragment_reserved
                                - FRAGMENT_COUNT_BITS'(fragment_miss)
                                - FRAGMENT_COUNT_BITS'(fragment_release);
  assign fragment_reserved_next = (issue & head_reserve) ? fragment_reserved_kept + 1'b1 : fragment_reserved_kept;

  assign eviction_reserved_next = eviction_reserved
                                + EVICTION_COUNT_BITS'(fill_arrival)
                                - EVICTION_COUNT_BITS'(fill_kept)
                                - EVICTION_COUNT_BITS'(eviction_release);
  assign fill_room = eviction_reserved_next <= EVICTION_COUNT_BITS'(EVICTIONS - FILL_MARGIN);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fragment_reserved <= '0;
      eviction_reserved <= '0;
    end else begin
      fragment_reserved <= fragment_reserved_next;
      eviction_reserved <= eviction_reserved_next;
    end
  end

  // CHECKS
  assert property (@(posedge clk) disable iff (!rst_n) eviction_reserved_next <= EVICTION_COUNT_BITS'(EVICTIONS));
  assert property (@(posedge clk) disable iff (!rst_n) !(compare_valid && (compare_update || compare_coherent)) || (way_match & (way_match - 1'b1)) == '0);

endmodule
