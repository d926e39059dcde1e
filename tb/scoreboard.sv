package bench_scoreboard;

  import bowerbird_pkg::*;
  import reference_model::*;
  import neighbour_models::*;

  class fragment_record;
    int number;
    request_expectation expectation;
    int beat;
    line_t line;
    bit coherent;
    line_data_t data;
    byte_mask_t enables;
    int cycle;
    bit can_hit;                         // first coherent fragment of its line since a fill
    bit exact;                           // filter outcome predicted exactly
    bit predicted_hit;
    presence_t predicted_targets;
    int predicted_way;
    entry_t cleared_entry;               // entry that the predicted hit cleared
    presence_t holders;                  // sockets holding the line, or about to, at the beat
    snoop_record snoop;
    write_record write;
  endclass

  class eviction_record;
    line_t line;
    presence_t targets;
    int after_cycle;                     // beats taken from this cycle on are ordered after it
    bit predicted;
    bit follows;                         // made while an older eviction of the line had not sent its snoop
    snoop_record snoop;
  endclass

  class set_group;
    fragment_record members [$];
  endclass

  class line_state;
    fragment_record pending [$];
    eviction_record evictions [$];
    write_record writes [$];
    bit can_hit;
  endclass

  class scoreboard extends set_monitor;

    filter_model filter;
    memory_image expected_memory;
    completion_model completions;
    peer_sockets peers;
    mesh_requester requester;
    read_tracker tracker;
    memory_controller memory;

    line_state lines [line_t];
    set_group unresolved [int];             // predicted hits not yet snooped, by slice and set
    fragment_record unacknowledged [int];
    request_expectation current_request;
    bit keep_writes;
    int open_cycle;                      // ports last opened after a reset or BIST

    int upcoming_cycle;
    line_t upcoming [int][$];

    int beats;
    int fragments_pending;
    int evictions_open;
    int dirty_held;                      // dirty lines answered and not yet written south
    int invalidate_snoops;
    int eviction_snoops;
    int evictions_predicted;
    int owed_back_invalidates [SLICES][EVICTIONS];   // by slice and eviction-buffer entry
    int writebacks;
    int merges;
    int updates;
    int memory_writes;
    bit update_seen;

    function new(peer_sockets peers, mesh_requester requester, read_tracker tracker, memory_controller memory);
      this.peers = peers;
      this.requester = requester;
      this.tracker = tracker;
      this.memory = memory;
      filter = new();
      expected_memory = new();
      completions = new();
      keep_writes = 0;
      open_cycle = 0;
      beats = 0;
      invalidate_snoops = 0;
      eviction_snoops = 0;
      evictions_predicted = 0;
      foreach (owed_back_invalidates[slice, entry])
        owed_back_invalidates[slice][entry] = 0;
      writebacks = 0;
      merges = 0;
      updates = 0;
      memory_writes = 0;
      upcoming_cycle = -1;
      clear();
    endfunction

    // Channel reset: the filter is swept, transfers are dropped, and memory
    // keeps what it was sent.
    function void clear();
      filter.clear();
      completions.clear();
      lines.delete();
      unresolved.delete();
      unacknowledged.delete();
      current_request = null;
      fragments_pending = 0;
      evictions_open = 0;
      dirty_held = 0;
      update_seen = 0;
      expected_memory.lines = memory.image.lines;
    endfunction

    // BIST leaves every entry invalid.
    function void filter_erased();
      filter.clear();
      foreach (lines[l])
        lines[l].can_hit = 0;
    endfunction

    function line_state state_of(line_t line);
      if (!lines.exists(line))
        lines[line] = new();
      return lines[line];
    endfunction

    function int max(int left, int right);
      return (left > right) ? left : right;
    endfunction

    function int set_key(line_t line);
      return slice_of(line) * SETS + set_of(line);
    endfunction

    function set_group group_of(line_t line);
      int key;
      key = set_key(line);
      if (!unresolved.exists(key))
        unresolved[key] = new();
      return unresolved[key];
    endfunction

    function void resolve(fragment_record fragment);
      set_group group;
      group = group_of(fragment.line);
      foreach (group.members[i])
        if (group.members[i] == fragment) begin
          group.members.delete(i);
          break;
        end
    endfunction

    // A set is busy for an update while a beat of another line of the set is
    // on its way to the filter, so that the order of the two stays fixed.
    virtual function bit busy(line_t line);
      int key;
      line_t lines_ahead [$];
      set_group group;
      line_t nearby [$];
      key = set_key(line);
      group = group_of(line);
      foreach (group.members[i])
        if (group.members[i].line != line)
          return 1;
      if (upcoming_cycle != current_cycle) begin
        upcoming.delete();
        requester.upcoming_lines(160, lines_ahead);
        foreach (lines_ahead[i])
          upcoming[set_key(lines_ahead[i])].push_back(lines_ahead[i]);
        upcoming_cycle = current_cycle;
      end
      if (upcoming.exists(key)) begin
        nearby = upcoming[key];
        foreach (nearby[i])
          if (nearby[i] != line)
            return 1;
      end
      return 0;
    endfunction

    function bit eviction_finished(eviction_record eviction);
      if (eviction.snoop == null)
        return 0;
      if (eviction.snoop.answered != eviction.snoop.targets)
        return 0;
      return eviction.snoop.dirty == '0 || eviction.snoop.written;
    endfunction

    function void prune_evictions(line_state state);
      for (int i = 0; i < state.evictions.size(); i++)
        if (eviction_finished(state.evictions[i])) begin
          state.evictions.delete(i);
          evictions_open--;
          i--;
        end
    endfunction

    // BEATS
    function void beat_taken(mesh_request request, int beat, int cycle);
      fragment_record fragment;
      line_state state;
      if (beat == 0)
        current_request = completions.start(request.number, request.tag, request.beats, cycle);
      fragment = new();
      fragment.number = beats;
      fragment.expectation = current_request;
      fragment.beat = beat;
      fragment.line = request.line(beat);
      fragment.coherent = request.coherent;
      fragment.data = request.data[beat];
      fragment.enables = request.enables[beat];
      fragment.cycle = cycle;
      fragment.can_hit = 0;
      fragment.exact = 1;
      fragment.predicted_hit = 0;
      fragment.predicted_targets = '0;
      fragment.predicted_way = -1;
      fragment.holders = '0;
      fragment.snoop = null;
      fragment.write = null;
      current_request.beats_taken++;
      beats++;
      fragments_pending++;

      state = state_of(fragment.line);
      if (fragment.coherent)
        look_up(fragment, state);

      // After 16 cycles of waiting two beats of the update's line may be
      // parked, and one after them may enter the ingress register, where it
      // is held, and no further one.
      if (tracker.valid && tracker.current.line == fragment.line &&
          cycle - max(tracker.current.offer_cycle, open_cycle) > 18) begin
        tracker.current.late_beats++;
        if (tracker.current.late_beats > 3)
          report_error($sformatf("beat of line %h taken while an update of the line has waited %0d cycles",
                                 fragment.line, cycle - max(tracker.current.offer_cycle, open_cycle)));
      end
      state.pending.push_back(fragment);
    endfunction

    function void look_up(fragment_record fragment, line_state state);
      presence_t presence;
      set_group group;
      fragment.can_hit = state.can_hit;
      state.can_hit = 0;
      fragment.exact = !filter.is_uncertain(fragment.line);
      fragment.predicted_way = filter.find_way(fragment.line);
      if (fragment.predicted_way >= 0)
        fragment.cleared_entry =
          filter.entries[slice_of(fragment.line)][set_of(fragment.line)][fragment.predicted_way];
      fragment.predicted_hit = filter.fragment(fragment.line, presence);
      fragment.predicted_targets = presence;
      fragment.holders = peers.holders(fragment.line);
      if (fragment.predicted_hit) begin
        group = group_of(fragment.line);
        group.members.push_back(fragment);
      end
    endfunction

    // A beat parked or held in the ingress register goes to the filter
    // after the update, so its lookup is taken back and done again after it.
    function void take_back(fragment_record fragment, line_state state);
      int slice;
      int set;
      slice = slice_of(fragment.line);
      set = set_of(fragment.line);
      state.can_hit = fragment.can_hit;
      if (!fragment.predicted_hit)
        return;
      resolve(fragment);
      if (filter.valid_entry(filter.entries[slice][set][fragment.predicted_way]))
        filter.mark_uncertain(fragment.line);
      else
        filter.entries[slice][set][fragment.predicted_way] = fragment.cleared_entry;
    endfunction

    // UPDATES
    function void update_taken(update_intent intent, int cycle);
      line_state state;
      fragment_record held [$];
      bit evicted;
      line_t victim;
      presence_t victim_presence;
      int cleared [$];
      set_group group;
      eviction_record eviction;
      line_state victim_state;
      updates++;
      update_seen = 1;
      if (intent.kind == 2'b11)
        return;
      state = state_of(intent.line);
      prune_evictions(state);
      // Once the update has waited 16 cycles, a beat that may still be in the
      // ingress register (the last one taken) and every beat taken after the
      // 16 cycles reach the filter after it.
      foreach (state.pending[i])
        if (state.pending[i].snoop == null && cycle - intent.offer_cycle >= 16 &&
            (state.pending[i].cycle - intent.offer_cycle >= 16 || state.pending[i].number == beats - 1))
          held.push_back(state.pending[i]);
        else
          report_error($sformatf("update of line %h taken while the write of its beat from cycle %0d is live",
                                 intent.line, state.pending[i].cycle));
      for (int i = held.size() - 1; i >= 0; i--)
        if (held[i].coherent)
          take_back(held[i], state);
      foreach (state.evictions[i])
        if (state.evictions[i].snoop != null)
          report_error($sformatf("update of line %h taken while its eviction from cycle %0d awaits %s",
                                 intent.line, state.evictions[i].snoop.cycle,
                                 state.evictions[i].snoop.answered != state.evictions[i].snoop.targets ?
                                 "responses" : "its writeback"));

      group = group_of(intent.line);
      if (intent.kind != UPDATE_CLEAN_DROP && !filter.is_uncertain(intent.line)) begin
        foreach (group.members[i])
          if (group.members[i].line != intent.line)
            cleared.push_back(group.members[i].predicted_way);
        if (cleared.size() > 0 && !filter.allocation_order_free(intent.line, cleared)) begin
          filter.mark_uncertain(intent.line);
          foreach (group.members[i])
            group.members[i].exact = 0;
        end
      end

      filter.update(intent.line, intent.socket, intent.kind, evicted, victim, victim_presence);
      if (evicted && !filter.is_uncertain(victim)) begin
        eviction = new();
        eviction.line = victim;
        eviction.targets = victim_presence;
        eviction.after_cycle = cycle;
        eviction.predicted = 1;
        eviction.snoop = null;
        victim_state = state_of(victim);
        eviction.follows = 0;
        foreach (victim_state.evictions[i])
          if (victim_state.evictions[i].snoop == null)
            eviction.follows = 1;
        victim_state.evictions.push_back(eviction);
        evictions_predicted++;
        evictions_open++;
      end
      if (intent.kind != UPDATE_CLEAN_DROP)
        state.can_hit = 1;
      foreach (held[i])
        if (held[i].coherent)
          look_up(held[i], state);
    endfunction

    // SNOOPS
    function void snoop_seen(snoop_record snoop, int cycle);
      line_state state;
      fragment_record fragment;
      eviction_record eviction;
      state = state_of(snoop.line);
      if (!snoop.eviction) begin
        invalidate_snoops++;
        fragment = null;
        foreach (state.pending[i])
          if (state.pending[i].coherent && state.pending[i].can_hit && state.pending[i].snoop == null) begin
            fragment = state.pending[i];
            break;
          end
        if (fragment == null) begin
          report_error($sformatf("invalidate snoop of line %h to %b with no write of the line that can hit",
                                 snoop.line, snoop.targets));
          return;
        end
        fragment.snoop = snoop;
        snoop.fragment = fragment.number;
        resolve(fragment);
        if (fragment.exact && !fragment.predicted_hit)
          report_error($sformatf("invalidate snoop of line %h to %b, but the filter holds no entry for it",
                                 snoop.line, snoop.targets));
        else if (fragment.exact && snoop.targets != fragment.predicted_targets)
          report_error($sformatf("invalidate snoop of line %h to %b, but the filter records %b",
                                 snoop.line, snoop.targets, fragment.predicted_targets));
        return;
      end

      eviction_snoops++;
      eviction = null;
      foreach (state.evictions[i])
        if (state.evictions[i].snoop == null) begin
          eviction = state.evictions[i];
          break;
        end
      if (eviction == null) begin
        if (!filter.is_uncertain(snoop.line))
          report_error($sformatf("back-invalidate of line %h to %b with no eviction of the line due",
                                 snoop.line, snoop.targets));
        eviction = new();
        eviction.line = snoop.line;
        eviction.targets = snoop.targets;
        eviction.after_cycle = cycle + 1;
        eviction.predicted = 0;
        eviction.follows = 0;
        state.evictions.push_back(eviction);
        evictions_open++;
      end else if (snoop.targets != eviction.targets)
        report_error($sformatf("back-invalidate of line %h to %b, but the victim entry records %b",
                               snoop.line, snoop.targets, eviction.targets));

      // An eviction made behind an older one of its line owes its snoop
      // until that one has all its answers. The tag's index field names the
      // eviction-buffer entry that owed it.
      if (eviction.follows) begin
        foreach (state.evictions[i]) begin
          if (state.evictions[i] == eviction)
            break;
          if (state.evictions[i].snoop == null ||
              state.evictions[i].snoop.answered != state.evictions[i].snoop.targets)
            report_error($sformatf("back-invalidate of line %h left before the older eviction of the line was answered",
                                   snoop.line));
        end
        owed_back_invalidates[snoop.tag[1:0]][snoop.tag[4:3]]++;
      end
      eviction.snoop = snoop;
    endfunction

    // RESPONSES
    function void response_delivered(peer_response response);
      if (response.dirty)
        dirty_held++;
      if (response.snoop.eviction)
        prune_evictions(state_of(response.snoop.line));
    endfunction

    // MEMORY WRITES
    function void memory_write(write_record write, int cycle);
      line_state state;
      fragment_record fragment;
      eviction_record eviction;
      line_data_t expected_data;
      byte_mask_t expected_mask;
      snoop_record last;
      memory_writes++;
      state = state_of(write.line);
      prune_evictions(state);
      if (keep_writes)
        state.writes.push_back(write);

      if (write.writeback) begin
        eviction = null;
        foreach (state.evictions[i])
          if (state.evictions[i].snoop != null && state.evictions[i].snoop.dirty != '0 &&
              !state.evictions[i].snoop.written) begin
            eviction = state.evictions[i];
            break;
          end
        if (eviction == null) begin
          report_error($sformatf("writeback of line %h with no dirty eviction of the line", write.line));
          return;
        end
        // The dirty line goes south as soon as it is in, because a target that
        // the read tracker invalidated can still owe a clean answer.
        writebacks++;
        if ((eviction.snoop.answered & eviction.snoop.dirty) != eviction.snoop.dirty)
          report_error($sformatf("writeback of line %h before its dirty back-invalidate response", write.line));
        if (write.mask != '1)
          report_error($sformatf("writeback of line %h with mask %h", write.line, write.mask));
        if (write.data != eviction.snoop.dirty_data)
          report_error($sformatf("writeback of line %h carries %h, the dirty response held %h",
                                 write.line, write.data, eviction.snoop.dirty_data));
        eviction.snoop.written = 1;
        dirty_held--;
        expected_memory.write(write.line, eviction.snoop.dirty_data, '1);
        prune_evictions(state);
        return;
      end

      if (state.pending.size() == 0) begin
        report_error($sformatf("memory write of line %h with no write of the line pending", write.line));
        return;
      end
      fragment = state.pending[0];
      foreach (state.evictions[i])
        if (state.evictions[i].after_cycle <= fragment.cycle)
          report_error($sformatf("write of line %h from cycle %0d overtook the eviction of the line from cycle %0d",
                                 write.line, fragment.cycle, state.evictions[i].after_cycle));

      if (fragment.coherent) begin
        if (fragment.snoop != null && fragment.snoop.answered != fragment.snoop.targets)
          report_error($sformatf("write of line %h reached memory before every invalidate response", write.line));
        if (fragment.snoop == null && fragment.exact && fragment.predicted_hit)
          report_error($sformatf("write of line %h reached memory without the invalidate snoop to %b",
                                 write.line, fragment.predicted_targets));
        for (int s = 0; s < SOCKETS; s++) begin
          if (!fragment.holders[s])
            continue;
          last = null;
          if (peers.last_snoop.exists(peers.key(write.line, s)))
            last = peers.last_snoop[peers.key(write.line, s)];
          if (last == null || last.cycle < fragment.cycle || !last.answered[s])
            report_error($sformatf("write of line %h reached memory before socket %0d, a holder at the beat, gave it up",
                                   write.line, s));
        end
      end

      expected_data = fragment.data;
      expected_mask = fragment.enables;
      if (fragment.snoop != null && fragment.snoop.dirty != '0) begin
        dirty_held--;
        expected_data = merge_bytes(fragment.snoop.dirty_data, fragment.data, fragment.enables);
        expected_mask = '1;
        if (fragment.enables != '1)
          merges++;
      end
      if (write.mask != expected_mask)
        report_error($sformatf("write of line %h has mask %h, expected %h", write.line, write.mask, expected_mask));
      else if (!equal_under_mask(write.data, expected_data, expected_mask))
        report_error($sformatf("write of line %h carries %h, expected %h under mask %h",
                               write.line, write.data, expected_data, expected_mask));
      expected_memory.write(write.line, expected_data, expected_mask);

      fragment.write = write;
      write.fragment = fragment.number;
      unacknowledged[fragment.number] = fragment;
      void'(state.pending.pop_front());
      fragments_pending--;
      resolve(fragment);
    endfunction

    function void memory_ack(write_record write, int cycle);
      fragment_record fragment;
      if (write.fragment < 0)
        return;
      if (!unacknowledged.exists(write.fragment))
        return;
      fragment = unacknowledged[write.fragment];
      unacknowledged.delete(write.fragment);
      fragment.expectation.writes_acknowledged++;
      fragment.expectation.last_ack_cycle = cycle;
    endfunction

    function void direct_writeback(line_t line, line_data_t data);
      expected_memory.write(line, data, '1);
    endfunction

    // COMPLETIONS
    function void completion_offered(logic [63:0] data, int cycle);
      string message;
      message = completions.check(data);
      if (message != "")
        report_error(message);
    endfunction

    function void completion_taken();
      completions.retire();
    endfunction

    // DRAIN
    function int outstanding();
      return fragments_pending + evictions_open + completions.open.size() + unacknowledged.size();
    endfunction

    function void final_check();
      line_state state;
      line_data_t actual;
      line_data_t expected;
      int mismatches;
      foreach (lines[l]) begin
        state = lines[l];
        prune_evictions(state);
        if (state.pending.size() > 0)
          report_error($sformatf("line %h still has %0d writes that never reached memory", l, state.pending.size()));
        foreach (state.evictions[i])
          report_error($sformatf("eviction of line %h to %b from cycle %0d never %s", l, state.evictions[i].targets,
                                 state.evictions[i].after_cycle,
                                 state.evictions[i].snoop == null ? "sent its back-invalidate" : "finished"));
      end
      if (completions.open.size() > 0)
        report_error($sformatf("%0d requests never completed, first tag %h", completions.open.size(),
                               completions.open[0].tag));
      if (unacknowledged.size() > 0)
        report_error($sformatf("%0d memory writes never acknowledged", unacknowledged.size()));
      mismatches = 0;
      foreach (expected_memory.lines[l]) begin
        actual = memory.image.read(l);
        expected = expected_memory.lines[l];
        if (actual != expected) begin
          mismatches++;
          if (mismatches <= 3)
            report_error($sformatf("memory line %h holds %h, expected %h", l, actual, expected));
        end
      end
      foreach (memory.image.lines[l])
        if (!expected_memory.lines.exists(l)) begin
          mismatches++;
          if (mismatches <= 3)
            report_error($sformatf("memory line %h was written but no write of it was expected", l));
        end
      if (mismatches > 3)
        report_error($sformatf("%0d memory lines differ from the reference image", mismatches));
    endfunction

  endclass

endpackage
