package neighbour_models;

  import bowerbird_pkg::*;
  import reference_model::*;

  typedef class read_tracker;

  // ERROR LOG
  int error_count = 0;
  int current_cycle = 0;
  int error_print_limit = 30;            // +error_limit=N

  function automatic void report_error(string message);
    error_count++;
    if (error_count <= error_print_limit)
      $display("ERROR cycle %0d: %s", current_cycle, message);
    if (error_count == error_print_limit + 1)
      $display("ERROR cycle %0d: further errors are counted but not printed", current_cycle);
  endfunction

  // RANDOM SOURCE
  class random_source;

    logic [63:0] state;

    function new(logic [63:0] seed);
      state = seed ^ 64'h5851_f42d_4c95_7f2d;
      if (state == '0)
        state = 64'h1;
      void'(next());
    endfunction

    function logic [63:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state;
    endfunction

    function int below(int limit);
      if (limit <= 1)
        return 0;
      return int'(next() % 64'(limit));
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

    function line_data_t data();
      line_data_t value;
      for (int i = 0; i < 8; i++)
        value[64*i +: 64] = next();
      return value;
    endfunction

  endclass

  // BYTE ENABLES
  function automatic byte_mask_t byte_range(int first, int last);
    byte_mask_t mask;
    mask = '0;
    for (int i = first; i <= last; i++)
      mask[i] = 1'b1;
    return mask;
  endfunction

  // MESH REQUESTER
  class mesh_request;
    int number;
    logic [39:0] address;
    int length;
    bit coherent;
    logic [15:0] tag;
    int beats;
    int first_position;                  // beats taken since reset before this request
    line_data_t data [$];
    byte_mask_t enables [$];

    function line_t line(int beat);
      return line_t'(address[39:6]) + line_t'(beat);
    endfunction
  endclass

  class mesh_requester;

    random_source random;
    mesh_request pending [$];
    int beat;
    int requests_made;
    int beats_planned;
    int beats_taken;
    logic [15:0] tag_base;

    bit valid;
    logic [127:0] header;
    line_data_t data;
    byte_mask_t enable;
    bit paused;
    int gap;                             // idle cycles after each request
    int gap_left;
    bit header_noise;                    // noise in the header of later beats and reserved bits

    function new(random_source random);
      this.random = random;
      tag_base = 16'(random.next());
      requests_made = 0;
      header_noise = 1;
      clear();
    endfunction

    function void clear();
      pending.delete();
      beat = 0;
      beats_planned = 0;
      beats_taken = 0;
      valid = 0;
      header = '0;
      data = '0;
      enable = '0;
      paused = 0;
      gap = 0;
      gap_left = 0;
    endfunction

    // Enables cover the addressed bytes, and sparse ones leave some out.
    function mesh_request add(logic [39:0] address, int length, bit coherent, bit sparse = 0);
      mesh_request request;
      int first_byte;
      int last_byte;
      request = new();
      request.number = requests_made;
      request.address = address;
      request.length = length;
      request.coherent = coherent;
      request.tag = tag_base + 16'(requests_made);
      request.beats = ((int'(address[5:0]) + length - 1) >> 6) + 1;
      request.first_position = beats_planned;
      for (int k = 0; k < request.beats; k++) begin
        byte_mask_t mask;
        first_byte = (k == 0) ? int'(address[5:0]) : 0;
        last_byte = (k == request.beats - 1) ? (int'(address[5:0]) + length - 1) % 64 : 63;
        mask = byte_range(first_byte, last_byte);
        if (sparse)
          mask &= random.next() | random.next();
        request.data.push_back(random.data());
        request.enables.push_back(mask);
      end
      requests_made++;
      beats_planned += request.beats;
      pending.push_back(request);
      return request;
    endfunction

    function void set_enables(mesh_request request, int beat_index, byte_mask_t mask);
      request.enables[beat_index] = mask;
    endfunction

    function int beats_waiting();
      int count;
      count = -beat;
      foreach (pending[i])
        count += pending[i].beats;
      return count;
    endfunction

    // Lines of the beats still to be offered, up to the horizon
    function void upcoming_lines(int horizon, ref line_t lines [$]);
      int left;
      int index;
      left = horizon;
      index = beat;
      lines.delete();
      foreach (pending[i]) begin
        for (int k = (i == 0) ? index : 0; k < pending[i].beats && left > 0; k++) begin
          lines.push_back(pending[i].line(k));
          left--;
        end
        if (left == 0)
          break;
      end
    endfunction

    function bit taken(output mesh_request request, output int beat_index);
      request = pending[0];
      beat_index = beat;
      beats_taken++;
      valid = 0;
      beat++;
      if (beat == request.beats) begin
        void'(pending.pop_front());
        beat = 0;
        gap_left = gap;
      end
      return 1;
    endfunction

    // The header is read on the first beat only, so later beats carry noise
    // there, and reserved header bits always do.
    function void drive();
      mesh_request request;
      if (valid || paused || pending.size() == 0)
        return;
      if (gap_left > 0) begin
        gap_left--;
        return;
      end
      request = pending[0];
      valid = 1;
      header = header_noise ? {random.next(), random.next()} : '0;
      if (beat == 0 || !header_noise) begin
        header[39:0] = request.address;
        header[51:40] = 12'(request.length - 1);
        header[52] = request.coherent;
        header[71:56] = request.tag;
      end
      data = request.data[beat];
      enable = request.enables[beat];
    endfunction

  endclass

  // COMPLETION SINK
  class completion_sink;

    random_source random;
    int ready_percent;
    bit ready;

    function new(random_source random);
      this.random = random;
      ready_percent = 100;
      ready = 0;
    endfunction

    function void drive();
      ready = random.chance(ready_percent);
    endfunction

  endclass

  // MEMORY CONTROLLER
  class write_record;
    int number;
    line_t line;
    logic [7:0] tag;
    bit writeback;
    line_data_t data;
    byte_mask_t mask;
    int cycle;
    int ack_due;
    int ack_cycle;
    int fragment;                        // scoreboard fragment number, -1 for a writeback
  endclass

  class memory_controller;

    random_source random;
    memory_image image;
    write_record waiting [$];
    int writes;

    int credit_total;
    int credit_latency_min;
    int credit_latency_max;
    int ack_latency_min;
    int ack_latency_max;
    bit withhold_credits;
    bit withhold_acks;
    int credits_released;                // credits still granted one by one while withholding

    bit started;
    int credits_to_grant;
    int credits_granted;
    int writes_since_start;
    int credit_due [$];
    bit credit_pulse;

    bit ack_valid;
    logic [31:0] ack_data;
    write_record ack_current;

    function new(random_source random, memory_image image);
      this.random = random;
      this.image = image;
      writes = 0;
      credit_total = 24;
      credit_latency_min = 2;
      credit_latency_max = 8;
      ack_latency_min = 8;
      ack_latency_max = 60;
      withhold_credits = 0;
      withhold_acks = 0;
      credits_released = 0;
      clear();
    endfunction

    // Channel reset: written data stays, transfers and credits do not.
    function void clear();
      waiting.delete();
      credit_due.delete();
      started = 0;
      credits_to_grant = 0;
      credits_granted = 0;
      writes_since_start = 0;
      credit_pulse = 0;
      ack_valid = 0;
      ack_data = '0;
      ack_current = null;
    endfunction

    function write_record accept(logic [63:0] command, line_data_t data, byte_mask_t mask, int cycle);
      write_record write;
      write = new();
      write.number = writes;
      write.line = command[33:0];
      write.tag = command[41:34];
      write.writeback = command[42];
      write.data = data;
      write.mask = mask;
      write.cycle = cycle;
      write.ack_due = cycle + random.range(ack_latency_min, ack_latency_max);
      write.ack_cycle = -1;
      write.fragment = -1;
      writes++;
      if (command[63:43] != '0)
        report_error($sformatf("memory write command %h has reserved bits set", command));
      if (writes_since_start >= credits_granted)
        report_error($sformatf("memory write to line %h without a credit (%0d granted, %0d used)",
                               write.line, credits_granted, writes_since_start));
      writes_since_start++;
      image.write(write.line, data, mask);
      waiting.push_back(write);
      credit_due.push_back(cycle + random.range(credit_latency_min, credit_latency_max));
      return write;
    endfunction

    function write_record ack_taken(int cycle);
      write_record write;
      write = ack_current;
      write.ack_cycle = cycle;
      ack_valid = 0;
      ack_current = null;
      return write;
    endfunction

    // Credits are granted once the block shows that it is out of reset.
    function void drive(int cycle, bit block_ready);
      credit_pulse = 0;
      if (!started && block_ready) begin
        started = 1;
        credits_to_grant = credit_total;
        writes_since_start = 0;
      end
      if (started && !withhold_credits) begin
        if (credits_to_grant > 0) begin
          credit_pulse = 1;
          credits_to_grant--;
          credits_granted++;
        end else if (credit_due.size() > 0 && credit_due[0] <= cycle) begin
          void'(credit_due.pop_front());
          credit_pulse = 1;
          credits_granted++;
        end
      end else if (started && credits_released > 0 && (credits_to_grant > 0 || credit_due.size() > 0)) begin
        if (credits_to_grant > 0)
          credits_to_grant--;
        else
          void'(credit_due.pop_front());
        credit_pulse = 1;
        credits_granted++;
        credits_released--;
      end

      if (!ack_valid && !withhold_acks && waiting.size() > 0) begin
        int choice;
        int candidates [$];
        foreach (waiting[i])
          if (waiting[i].ack_due <= cycle)
            candidates.push_back(i);
        if (candidates.size() > 0) begin
          choice = candidates[random.below(candidates.size())];
          ack_current = waiting[choice];
          waiting.delete(choice);
          ack_valid = 1;
          ack_data = {24'(random.next()), ack_current.tag};
        end
      end
    endfunction

  endclass

  // PEER SOCKETS
  typedef struct {
    logic [1:0] state;
    bit dirty;
    line_data_t data;
  } holding_t;

  class snoop_record;
    int number;
    line_t line;
    presence_t targets;
    bit eviction;
    logic [20:0] tag;
    int cycle;
    presence_t answered;
    presence_t dirty;
    line_data_t dirty_data;
    int last_response_cycle;
    int fragment;                        // scoreboard fragment number, or -1
    bit written;                         // eviction writeback seen
    bit hurried;                         // answered early to keep within the limit
  endclass

  class peer_response;
    snoop_record snoop;
    int socket;
    bit dirty;
    line_data_t data;
    int ready_cycle;
  endclass

  class pending_fill;
    line_t line;
    int socket;
    logic [1:0] kind;
    line_data_t data;
    int arrival;
    bit discarded;
    int modify_percent;
    bit directed_modify;
    line_data_t modify_data;
    byte_mask_t modify_mask;
  endclass

  class peer_sockets;

    random_source random;
    memory_image memory;
    read_tracker tracker;

    holding_t holdings [bit [36:0]];
    snoop_record last_snoop [bit [36:0]];
    pending_fill fills [$];
    peer_response responses [$];
    snoop_record open_snoops [$];
    int snoops_seen;
    int fills_discarded;
    int dirty_responses;
    int early_answered;                  // invalidate snoops answered early

    int latency_min;
    int latency_max;
    int line_latency [line_t];           // fixed response latency of some lines
    int socket_latency [int];            // fixed response latency of some sockets
    bit exact_socket_latency;            // those sockets answer without the usual jitter
    int awaiting_limit;                  // invalidate snoops awaiting answers
    int awaiting_margin;                 // early answers start this far below the limit
    int awaiting;
    int awaiting_peak;
    longint awaiting_sum;                // summed every cycle, for the mean
    bit retry_discarded;

    int credit_total;
    int credit_latency_min;
    int credit_latency_max;
    bit withhold_credits;
    bit started;
    int credits_to_grant;
    int credits_granted;
    int snoops_since_start;
    int credit_due [$];
    bit credit_pulse;

    bit response_valid;
    logic [95:0] response_header;
    line_data_t response_data;
    peer_response response_current;

    function new(random_source random, memory_image memory);
      this.random = random;
      this.memory = memory;
      snoops_seen = 0;
      fills_discarded = 0;
      dirty_responses = 0;
      early_answered = 0;
      latency_min = 4;
      latency_max = 20;
      awaiting_limit = 64;
      awaiting_margin = 16;
      awaiting_peak = 0;
      awaiting_sum = 0;
      retry_discarded = 1;
      exact_socket_latency = 0;
      credit_total = 16;
      credit_latency_min = 2;
      credit_latency_max = 6;
      withhold_credits = 0;
      clear();
    endfunction

    function bit [36:0] key(line_t line, int socket);
      return {line, 3'(socket)};
    endfunction

    // Dirty lines go home through the read tracker's path before the
    // channel reset, which is asserted only with no line held by a peer.
    function void flush();
      foreach (holdings[k])
        if (holdings[k].dirty)
          memory.write(k[36:3], holdings[k].data, '1);
    endfunction

    function void clear();
      holdings.delete();
      last_snoop.delete();
      fills.delete();
      responses.delete();
      open_snoops.delete();
      credit_due.delete();
      awaiting = 0;
      started = 0;
      credits_to_grant = 0;
      credits_granted = 0;
      snoops_since_start = 0;
      credit_pulse = 0;
      response_valid = 0;
      response_header = '0;
      response_data = '0;
      response_current = null;
    endfunction

    function bit holds(line_t line, int socket);
      return holdings.exists(key(line, socket));
    endfunction

    // A read of a missing key would add it, so every read is behind a test.
    function bit owns_dirty(line_t line, int socket);
      if (!holds(line, socket))
        return 0;
      return holdings[key(line, socket)].dirty;
    endfunction

    function line_data_t data_of(line_t line, int socket);
      return holdings[key(line, socket)].data;
    endfunction

    // Sockets that hold the line or will receive a fill of it.
    function presence_t holders(line_t line);
      presence_t result;
      result = '0;
      for (int s = 0; s < SOCKETS; s++)
        if (holds(line, s))
          result[s] = 1'b1;
      foreach (fills[i])
        if (fills[i].line == line && !fills[i].discarded)
          result[fills[i].socket] = 1'b1;
      return result;
    endfunction

    function bit fill_outstanding(line_t line);
      foreach (fills[i])
        if (fills[i].line == line && !fills[i].discarded)
          return 1;
      return 0;
    endfunction

    // Shared fills of one line may be on their way together, an owned fill
    // goes alone.
    function bit fill_conflict(line_t line, int socket, logic [1:0] kind);
      foreach (fills[i])
        if (fills[i].line == line && !fills[i].discarded &&
            (kind != UPDATE_SHARED_FILL || fills[i].kind != UPDATE_SHARED_FILL || fills[i].socket == socket))
          return 1;
      return 0;
    endfunction

    function bit owner_of(line_t line, output int owner);
      for (int s = 0; s < SOCKETS; s++) begin
        if (!holds(line, s))
          continue;
        if (holdings[key(line, s)].state == STATE_OWNED) begin
          owner = s;
          return 1;
        end
      end
      owner = -1;
      return 0;
    endfunction

    function void add_fill(pending_fill fill);
      fills.push_back(fill);
    endfunction

    // Tracker settlement ahead of an update. Dirty data goes to memory over
    // the tracker's own path and is returned for the reference image.
    function void settle(line_t line, int socket, logic [1:0] kind, ref line_data_t written [$]);
      holding_t holding;
      for (int s = 0; s < SOCKETS; s++) begin
        if (!holds(line, s))
          continue;
        holding = holdings[key(line, s)];
        if (kind == UPDATE_OWNED_FILL && s != socket) begin
          if (holding.dirty) begin
            memory.write(line, holding.data, '1);
            written.push_back(holding.data);
          end
          holdings.delete(key(line, s));
        end else if (kind == UPDATE_SHARED_FILL && holding.state == STATE_OWNED) begin
          if (holding.dirty) begin
            memory.write(line, holding.data, '1);
            written.push_back(holding.data);
          end
          holding.state = STATE_SHARED;
          holding.dirty = 0;
          holdings[key(line, s)] = holding;
        end else if (kind == UPDATE_CLEAN_DROP && s == socket) begin
          if (holding.dirty) begin
            memory.write(line, holding.data, '1);
            written.push_back(holding.data);
          end
          holdings.delete(key(line, s));
        end
      end
    endfunction

    function void deliver_fills(int cycle);
      pending_fill fill;
      holding_t holding;
      for (int i = 0; i < fills.size(); i++) begin
        if (fills[i].arrival > cycle)
          continue;
        fill = fills[i];
        fills.delete(i);
        i--;
        if (fill.discarded) begin
          fills_discarded++;
          if (retry_discarded)
            tracker.retry(fill.line, fill.socket, fill.kind, cycle);
          continue;
        end
        holding.state = (fill.kind == UPDATE_OWNED_FILL) ? STATE_OWNED : STATE_SHARED;
        holding.dirty = 0;
        holding.data = fill.data;
        if (fill.kind == UPDATE_OWNED_FILL) begin
          if (fill.directed_modify) begin
            holding.data = merge_bytes(holding.data, fill.modify_data, fill.modify_mask);
            holding.dirty = 1;
          end else if (random.chance(fill.modify_percent)) begin
            holding.data = merge_bytes(holding.data, random.data(), random.next() & random.next());
            holding.dirty = 1;
          end
        end
        holdings[key(fill.line, fill.socket)] = holding;
      end
    endfunction

    // Every target answers at once, gives up its copy and forgets any fill
    // that is still on its way.
    function snoop_record accept_snoop(logic [95:0] data, int cycle);
      snoop_record snoop;
      peer_response response;
      int latency;
      int jitter;
      snoop = new();
      snoop.number = snoops_seen;
      snoop.line = data[33:0];
      snoop.targets = data[41:34];
      snoop.eviction = data[42];
      snoop.tag = data[63:43];
      snoop.cycle = cycle;
      snoop.answered = '0;
      snoop.dirty = '0;
      snoop.dirty_data = '0;
      snoop.last_response_cycle = -1;
      snoop.fragment = -1;
      snoop.written = 0;
      snoop.hurried = 0;
      snoops_seen++;
      if (data[95:64] != '0)
        report_error($sformatf("snoop %h has reserved bits set", data));
      if (snoop.targets == '0)
        report_error($sformatf("snoop of line %h has no target", snoop.line));
      if (snoops_since_start >= credits_granted)
        report_error($sformatf("snoop of line %h without a credit (%0d granted, %0d used)",
                               snoop.line, credits_granted, snoops_since_start));
      snoops_since_start++;
      credit_due.push_back(cycle + random.range(credit_latency_min, credit_latency_max));

      latency = line_latency.exists(snoop.line) ? line_latency[snoop.line] : random.range(latency_min, latency_max);
      for (int s = 0; s < SOCKETS; s++) begin
        if (!snoop.targets[s])
          continue;
        response = new();
        response.snoop = snoop;
        response.socket = s;
        response.dirty = owns_dirty(snoop.line, s);
        response.data = response.dirty ? data_of(snoop.line, s) : random.data();
        jitter = random.below(4);
        if (socket_latency.exists(s))
          response.ready_cycle = cycle + socket_latency[s] + (exact_socket_latency ? 0 : jitter);
        else
          response.ready_cycle = cycle + latency + jitter;
        if (response.dirty) begin
          dirty_responses++;
          snoop.dirty[s] = 1'b1;
          snoop.dirty_data = response.data;
        end
        holdings.delete(key(snoop.line, s));
        foreach (fills[i])
          if (fills[i].line == snoop.line && fills[i].socket == s)
            fills[i].discarded = 1;
        last_snoop[key(snoop.line, s)] = snoop;
        responses.push_back(response);
      end
      open_snoops.push_back(snoop);
      if (!snoop.eviction) begin
        awaiting++;
        if (awaiting > awaiting_peak)
          awaiting_peak = awaiting;
      end
      return snoop;
    endfunction

    function peer_response response_taken(int cycle);
      peer_response response;
      snoop_record snoop;
      response = response_current;
      snoop = response.snoop;
      snoop.answered[response.socket] = 1'b1;
      snoop.last_response_cycle = cycle;
      if (snoop.answered == snoop.targets) begin
        if (!snoop.eviction)
          awaiting--;
        foreach (open_snoops[i])
          if (open_snoops[i] == snoop) begin
            open_snoops.delete(i);
            break;
          end
      end
      response_valid = 0;
      response_current = null;
      return response;
    endfunction

    function void drive(int cycle, bit block_ready);
      int candidates [$];
      int choice;
      int early;
      awaiting_sum += longint'(awaiting);
      credit_pulse = 0;
      if (!started && block_ready) begin
        started = 1;
        credits_to_grant = credit_total;
        snoops_since_start = 0;
      end
      if (started && !withhold_credits) begin
        if (credits_to_grant > 0) begin
          credit_pulse = 1;
          credits_to_grant--;
          credits_granted++;
        end else if (credit_due.size() > 0 && credit_due[0] <= cycle) begin
          void'(credit_due.pop_front());
          credit_pulse = 1;
          credits_granted++;
        end
      end

      // Early answers
      // From the margin below the limit the sockets answer the oldest
      // invalidate snoops at once, one more for each further snoop, and the
      // link sends those answers first. The margin covers a stretch of
      // snoop_rsp_ready low, in which the block can still send snoops while
      // no answer can retire one.
      early = awaiting - (awaiting_limit - awaiting_margin) + 1;
      foreach (open_snoops[i]) begin
        if (early <= 0)
          break;
        if (open_snoops[i].eviction)
          continue;
        if (!open_snoops[i].hurried) begin
          open_snoops[i].hurried = 1;
          early_answered++;
          foreach (responses[j])
            if (responses[j].snoop == open_snoops[i] && responses[j].ready_cycle > cycle)
              responses[j].ready_cycle = cycle;
        end
        early--;
      end

      // Next answer
      if (response_valid || responses.size() == 0)
        return;
      choice = -1;
      foreach (responses[i])
        if (responses[i].snoop.hurried && responses[i].ready_cycle <= cycle) begin
          choice = i;
          break;
        end
      if (choice < 0) begin
        foreach (responses[i])
          if (responses[i].ready_cycle <= cycle) begin
            candidates.push_back(i);
            if (candidates.size() == 4)
              break;
          end
        if (candidates.size() == 0)
          return;
        choice = candidates[random.below(candidates.size())];
      end
      response_current = responses[choice];
      responses.delete(choice);
      response_valid = 1;
      response_header = 96'({random.next(), random.next()});
      response_header[33:0] = response_current.snoop.line;
      response_header[36:34] = 3'(response_current.socket);
      response_header[37] = response_current.dirty;
      response_header[63:43] = response_current.snoop.tag;
      response_data = response_current.data;
    endfunction

    function bit idle();
      return responses.size() == 0 && !response_valid && open_snoops.size() == 0;
    endfunction

  endclass

  // READ TRACKER
  class update_intent;
    line_t line;
    int socket;
    logic [1:0] kind;
    int fill_delay;
    int modify_percent;
    bit directed_modify;
    line_data_t modify_data;
    byte_mask_t modify_mask;
    int earliest_cycle;
    int stream_position;                 // beat that the fill is planned ahead of, or -1
    int offer_position;                  // offered once this many beats are taken
    int offer_cycle;
    int taken_cycle;
    int late_beats;                      // beats of its line taken after it waited 16 cycles
    line_data_t fill_data;
  endclass

  virtual class set_monitor;
    virtual function bit busy(line_t line);
      return 0;
    endfunction
  endclass

  class read_tracker;

    random_source random;
    peer_sockets peers;
    memory_image memory;
    set_monitor monitor;

    update_intent planned [$];
    update_intent queue [$];
    update_intent side_queue [$];        // background traffic of lines that peers only read
    update_intent current;
    update_intent history [$];
    line_data_t direct_writes [$];
    line_t direct_lines [$];

    bit valid;
    logic [63:0] data;
    int taken_count;
    int fill_delay_min;
    int fill_delay_max;
    int modify_percent;

    line_t background_lines [$];
    int background_percent;
    int background_share;
    int background_owned_percent;
    int background_drop_percent;
    int reserved_percent;
    bit keep_history;

    function new(random_source random, peer_sockets peers, memory_image memory);
      this.random = random;
      this.peers = peers;
      this.memory = memory;
      monitor = null;
      taken_count = 0;
      fill_delay_min = 20;
      fill_delay_max = 80;
      modify_percent = 70;
      background_percent = 0;
      background_share = 15;
      background_owned_percent = 30;
      background_drop_percent = 30;
      reserved_percent = 0;
      keep_history = 0;
      clear();
    endfunction

    function void clear();
      planned.delete();
      queue.delete();
      side_queue.delete();
      direct_writes.delete();
      direct_lines.delete();
      current = null;
      valid = 0;
      data = '0;
    endfunction

    function update_intent make(line_t line, int socket, logic [1:0] kind);
      update_intent intent;
      intent = new();
      intent.line = line;
      intent.socket = socket;
      intent.kind = kind;
      intent.fill_delay = random.range(fill_delay_min, fill_delay_max);
      intent.modify_percent = modify_percent;
      intent.directed_modify = 0;
      intent.modify_data = '0;
      intent.modify_mask = '0;
      intent.earliest_cycle = 0;
      intent.stream_position = -1;
      intent.offer_position = 0;
      intent.offer_cycle = -1;
      intent.taken_cycle = -1;
      intent.late_beats = 0;
      return intent;
    endfunction

    function update_intent add(line_t line, int socket, logic [1:0] kind);
      update_intent intent;
      intent = make(line, socket, kind);
      queue.push_back(intent);
      return intent;
    endfunction

    function update_intent plan(line_t line, int socket, logic [1:0] kind, int position, int offer_position);
      update_intent intent;
      intent = make(line, socket, kind);
      intent.stream_position = position;
      intent.offer_position = offer_position;
      planned.push_back(intent);
      return intent;
    endfunction

    // A socket whose fill was discarded asks again, unless the tracker is
    // already far behind.
    function void retry(line_t line, int socket, logic [1:0] kind, int cycle);
      update_intent intent;
      if (queue.size() >= 12)
        return;
      intent = make(line, socket, kind);
      intent.earliest_cycle = cycle + random.range(10, 60);
      queue.push_back(intent);
    endfunction

    // An update waits while a fill of its line that it conflicts with is on
    // its way, and a socket that already holds a shared copy needs no shared
    // fill.
    function bit eligible(update_intent intent, int cycle);
      if (intent.earliest_cycle > cycle)
        return 0;
      if (intent.kind == 2'b11)
        return 1;
      if (intent.kind == UPDATE_CLEAN_DROP ? peers.fill_outstanding(intent.line) :
          peers.fill_conflict(intent.line, intent.socket, intent.kind))
        return 0;
      if (monitor != null && monitor.busy(intent.line))
        return 0;
      return 1;
    endfunction

    function bit needed(update_intent intent);
      int owner;
      if (intent.kind == UPDATE_SHARED_FILL)
        return !peers.holds(intent.line, intent.socket);
      if (intent.kind == UPDATE_OWNED_FILL)
        return !(peers.owner_of(intent.line, owner) && owner == intent.socket);
      if (intent.kind == UPDATE_CLEAN_DROP)
        return peers.holds(intent.line, intent.socket);
      return 1;
    endfunction

    function void background(int cycle);
      line_t line;
      int socket;
      if (background_lines.size() == 0 || !random.chance(background_percent) || side_queue.size() > 4)
        return;
      line = background_lines[random.below(background_lines.size())];
      socket = random.below(SOCKETS);
      if (random.chance(reserved_percent))
        side_queue.push_back(make(line, socket, 2'b11));
      else if (peers.holds(line, socket)) begin
        if (random.chance(background_drop_percent))
          side_queue.push_back(make(line, socket, UPDATE_CLEAN_DROP));
      end else
        side_queue.push_back(make(line, socket, random.chance(background_owned_percent) ?
                                                UPDATE_OWNED_FILL : UPDATE_SHARED_FILL));
    endfunction

    function void drive(int cycle, int stream_taken);
      update_intent intent;
      line_data_t written [$];
      background(cycle);
      if (valid)
        return;
      intent = null;

      while (planned.size() > 0 && planned[0].stream_position < stream_taken)
        void'(planned.pop_front());

      // Background updates get a fixed share of the offers.
      if (side_queue.size() > 0 && random.chance(background_share))
        for (int i = 0; i < side_queue.size(); i++)
          if (eligible(side_queue[i], cycle)) begin
            intent = side_queue[i];
            side_queue.delete(i);
            if (!needed(intent)) begin
              intent = null;
              i--;
              continue;
            end
            break;
          end

      for (int i = 0; i < planned.size() && i < 16 && intent == null; i++)
        if (planned[i].offer_position <= stream_taken && eligible(planned[i], cycle)) begin
          intent = planned[i];
          planned.delete(i);
          break;
        end

      if (intent == null)
        for (int i = 0; i < queue.size() && i < 8; i++)
          if (eligible(queue[i], cycle)) begin
            intent = queue[i];
            queue.delete(i);
            if (!needed(intent)) begin
              intent = null;
              i--;
              continue;
            end
            break;
          end

      if (intent == null || !needed(intent))
        return;

      if (intent.kind != 2'b11) begin
        peers.settle(intent.line, intent.socket, intent.kind, written);
        foreach (written[i]) begin
          direct_writes.push_back(written[i]);
          direct_lines.push_back(intent.line);
        end
      end
      current = intent;
      current.offer_cycle = cycle + 1;
      valid = 1;
      data = random.next();
      data[33:0] = intent.line;
      data[36:34] = 3'(intent.socket);
      data[38:37] = intent.kind;
    endfunction

    // The transfer is the permission to read memory, so the fill carries
    // what memory holds at this edge.
    function update_intent taken(int cycle);
      update_intent intent;
      pending_fill fill;
      intent = current;
      intent.taken_cycle = cycle;
      valid = 0;
      current = null;
      taken_count++;
      if (keep_history)
        history.push_back(intent);
      if (intent.kind == UPDATE_SHARED_FILL || intent.kind == UPDATE_OWNED_FILL) begin
        fill = new();
        fill.line = intent.line;
        fill.socket = intent.socket;
        fill.kind = intent.kind;
        fill.data = memory.read(intent.line);
        fill.arrival = cycle + intent.fill_delay;
        fill.discarded = 0;
        fill.modify_percent = intent.modify_percent;
        fill.directed_modify = intent.directed_modify;
        fill.modify_data = intent.modify_data;
        fill.modify_mask = intent.modify_mask;
        intent.fill_data = fill.data;
        peers.add_fill(fill);
      end
      return intent;
    endfunction

    function bit idle();
      return !valid && queue.size() == 0 && side_queue.size() == 0;
    endfunction

  endclass

endpackage
