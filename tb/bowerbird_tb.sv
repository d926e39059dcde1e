module bowerbird_tb;

  import bowerbird_pkg::*;
  import reference_model::*;
  import neighbour_models::*;
  import bench_scoreboard::*;

  // CLOCKS AND RESETS
  real clk_period_ns = 1.0;
  real apb_period_ns = 10.0;
  bit clk_running = 1;
  logic clk = 1'b0;
  logic apb_clk = 1'b0;
  logic rst_n = 1'b1;
  logic apb_rst_n = 1'b1;

  // DESIGN PORTS
  logic                   mesh_req_valid = 1'b0;
  logic                   mesh_req_ready;
  logic [127:0]           mesh_req_header = '0;
  logic [511:0]           mesh_req_data = '0;
  logic [63:0]            mesh_req_byte_enable = '0;
  logic                   mesh_cpl_valid;
  logic                   mesh_cpl_ready = 1'b0;
  logic [63:0]            mesh_cpl_data;
  logic                   snoop_valid;
  logic [95:0]            snoop_data;
  logic                   snoop_credit = 1'b0;
  logic                   snoop_rsp_valid = 1'b0;
  logic                   snoop_rsp_ready;
  logic [95:0]            snoop_rsp_header = '0;
  logic [511:0]           snoop_rsp_data = '0;
  logic                   mem_wr_valid;
  logic [63:0]            mem_wr_command;
  logic [511:0]           mem_wr_data;
  logic [63:0]            mem_wr_mask;
  logic                   mem_wr_credit = 1'b0;
  logic                   mem_ack_valid = 1'b0;
  logic                   mem_ack_ready;
  logic [31:0]            mem_ack_data = '0;
  logic                   tracker_update_valid = 1'b0;
  logic                   tracker_update_ready;
  logic [63:0]            tracker_update_data = '0;
  logic                   apb_psel = 1'b0;
  logic                   apb_penable = 1'b0;
  logic                   apb_pwrite = 1'b0;
  logic [11:0]            apb_paddr = '0;
  logic [31:0]            apb_pwdata = '0;
  logic [31:0]            apb_prdata;
  logic                   apb_pready;
  logic                   apb_pslverr;
  logic                   test_mode = 1'b0;
  logic                   scan_enable = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;
  logic [575:0]           pass_in = '0;
  logic [575:0]           pass_out;

  bowerbird dut (
    .clk                  (clk),
    .rst_n                (rst_n),
    .mesh_req_valid       (mesh_req_valid),
    .mesh_req_ready       (mesh_req_ready),
    .mesh_req_header      (mesh_req_header),
    .mesh_req_data        (mesh_req_data),
    .mesh_req_byte_enable (mesh_req_byte_enable),
    .mesh_cpl_valid       (mesh_cpl_valid),
    .mesh_cpl_ready       (mesh_cpl_ready),
    .mesh_cpl_data        (mesh_cpl_data),
    .snoop_valid          (snoop_valid),
    .snoop_data           (snoop_data),
    .snoop_credit         (snoop_credit),
    .snoop_rsp_valid      (snoop_rsp_valid),
    .snoop_rsp_ready      (snoop_rsp_ready),
    .snoop_rsp_header     (snoop_rsp_header),
    .snoop_rsp_data       (snoop_rsp_data),
    .mem_wr_valid         (mem_wr_valid),
    .mem_wr_command       (mem_wr_command),
    .mem_wr_data          (mem_wr_data),
    .mem_wr_mask          (mem_wr_mask),
    .mem_wr_credit        (mem_wr_credit),
    .mem_ack_valid        (mem_ack_valid),
    .mem_ack_ready        (mem_ack_ready),
    .mem_ack_data         (mem_ack_data),
    .tracker_update_valid (tracker_update_valid),
    .tracker_update_ready (tracker_update_ready),
    .tracker_update_data  (tracker_update_data),
    .apb_clk              (apb_clk),
    .apb_rst_n            (apb_rst_n),
    .apb_psel             (apb_psel),
    .apb_penable          (apb_penable),
    .apb_pwrite           (apb_pwrite),
    .apb_paddr            (apb_paddr),
    .apb_pwdata           (apb_pwdata),
    .apb_prdata           (apb_prdata),
    .apb_pready           (apb_pready),
    .apb_pslverr          (apb_pslverr),
    .test_mode            (test_mode),
    .scan_enable          (scan_enable),
    .scan_in              (scan_in),
    .scan_out             (scan_out),
    .pass_in              (pass_in),
    .pass_out             (pass_out)
  );

  // REGISTER MAP
  localparam logic [11:0] ID_OFFSET = 12'h000;
  localparam logic [11:0] CONTROL_OFFSET = 12'h004;
  localparam logic [11:0] STATUS_OFFSET = 12'h008;
  localparam logic [11:0] FAIL_SLICES_OFFSET = 12'h00c;
  localparam logic [11:0] FAIL_TOP_OFFSET = 12'h010;
  localparam logic [11:0] BIST_CYCLES_OFFSET = 12'h014;
  localparam logic [31:0] ID_VALUE = 32'h4248_0001;
  localparam int INIT_DONE = 0;
  localparam int BIST_BUSY = 1;
  localparam int BIST_DONE = 2;
  localparam int BIST_PASS = 3;
  localparam int UPDATE_SEEN = 4;
  localparam int INGRESS_BEATS = 1;      // a beat taken at the mesh port and not yet given a slot

  // ENVIRONMENT
  string test_name;
  string next_test_name;
  logic [63:0] seed;
  random_source random;
  memory_image memory_contents;
  mesh_requester requester;
  completion_sink sink;
  peer_sockets peers;
  read_tracker tracker;
  memory_controller memory;
  scoreboard board;
  bit environment_ready = 0;

  int cycle = 0;
  int release_cycle = 0;
  int first_ready_cycle;
  int first_beat_cycle;
  bit completion_waiting = 0;
  int merge_room = 0;
  logic [63:0] completion_last = '0;
  logic [575:0] pass_history [3];
  int pass_driven = 0;
  bit reset_output_check = 0;
  bit trace = 0;                         // +trace prints every transfer

  int window_first_beat = -1;
  int window_last_beat = -1;
  int window_start_cycle = -1;
  int window_end_cycle = -1;
  longint window_awaiting_start = 0;
  longint window_awaiting_end = 0;
  int window_awaiting_peak = 0;
  int window_taken [$];                  // beats taken by the end of each window cycle
  int window_update_cycles = 0;          // window cycles with an update on offer
  int stall_length = 0;                  // cycles since a refused beat was first offered
  int window_stall_longest = 0;
  int window_stall_end = -1;
  int run_stall_longest = 0;
  logic [39:0] stream_pointer = 40'h01_0000_0000;
  int fresh_tag = 0;
  int beats_to_slice [SLICES] = '{default: 0};
  int writes_from_slice [SLICES] = '{default: 0};
  int last_write_slice = -1;

  // CLOCK GENERATION
  initial begin
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    forever begin
      #(clk_period_ns * 0.5ns);
      if (clk_running)
        clk = ~clk;
      else
        clk = 1'b0;
    end
  end

  // The APB clock is a little slower than 10 ns so that its phase against
  // the core clock drifts through the run.
  initial begin
    #(3.3ns);
    forever begin
      #(apb_period_ns * 0.501ns);
      apb_clk = ~apb_clk;
    end
  end

  // CYCLE STEP
  // Inputs change on the falling edge of clk and outputs are sampled just
  // before the rising edge, so that no transfer depends on the order in which
  // the simulator runs processes woken by the same edge.
  always @(negedge clk) begin
    if (environment_ready) begin
      mesh_req_valid = requester.valid;
      mesh_req_header = requester.header;
      mesh_req_data = requester.data;
      mesh_req_byte_enable = requester.enable;
      mesh_cpl_ready = sink.ready;
      snoop_credit = peers.credit_pulse;
      snoop_rsp_valid = peers.response_valid;
      snoop_rsp_header = peers.response_header;
      snoop_rsp_data = peers.response_data;
      mem_wr_credit = memory.credit_pulse;
      mem_ack_valid = memory.ack_valid;
      mem_ack_data = memory.ack_data;
      tracker_update_valid = tracker.valid;
      tracker_update_data = tracker.data;
      pass_in = pass_history[0];
    end
  end

  always @(negedge clk) begin
    mesh_request request;
    int beat;
    update_intent intent;
    write_record write;
    logic [575:0] pass_next;

    #(clk_period_ns * 0.4ns);
    cycle++;
    current_cycle = cycle;

    // Pass-through
    if (pass_driven >= 3 && pass_out !== pass_history[2])
      report_error($sformatf("pass_out %h, expected %h from two cycles before", pass_out, pass_history[2]));
    pass_next = {random.next(), random.next(), random.next(), random.next(), random.next(),
                 random.next(), random.next(), random.next(), random.next()};
    pass_history[2] = pass_history[1];
    pass_history[1] = pass_history[0];
    pass_history[0] = pass_next;
    pass_driven++;

    if (!rst_n) begin
      if (reset_output_check && (mesh_req_ready || mesh_cpl_valid || snoop_valid || snoop_rsp_ready ||
                                 mem_wr_valid || mem_ack_ready || tracker_update_ready))
        report_error("a ready or valid output is high while rst_n is low");
      completion_waiting = 0;
    end else if (environment_ready) begin

      // Port opening after reset
      if (mesh_req_ready && first_ready_cycle < 0) begin
        first_ready_cycle = cycle;
        board.open_cycle = cycle;
      end

      // Completions
      if (completion_waiting && (!mesh_cpl_valid || mesh_cpl_data != completion_last))
        report_error("completion withdrawn or changed before it was taken");
      if (mesh_cpl_valid && !completion_waiting)
        board.completion_offered(mesh_cpl_data, cycle);
      if (mesh_cpl_valid && sink.ready) begin
        if (trace)
          $display("TRACE %0d completion %h", cycle, mesh_cpl_data);
        board.completion_taken();
      end
      completion_waiting = mesh_cpl_valid && !sink.ready;
      completion_last = mesh_cpl_data;

      // South port
      if (mem_wr_valid) begin
        if (trace)
          $display("TRACE %0d write %h mask %h", cycle, mem_wr_command, mem_wr_mask);
        write = memory.accept(mem_wr_command, mem_wr_data, mem_wr_mask, cycle);
        board.memory_write(write, cycle);
        if (!write.writeback) begin
          writes_from_slice[slice_of(write.line)]++;
          last_write_slice = slice_of(write.line);
        end
      end
      if (memory.ack_valid && mem_ack_ready) begin
        if (trace)
          $display("TRACE %0d ack %h", cycle, memory.ack_data);
        board.memory_ack(memory.ack_taken(cycle), cycle);
      end else if (memory.ack_valid && cycle - release_cycle > 8)
        report_error("mem_ack_ready low out of reset");

      // West port
      // The ready is registered, so the block keeps one line in hand for a
      // dirty response that it took without seeing its header, and a line is
      // freed some cycles after its write goes south. A refusal counts as
      // wrong only after three cycles with at most 2 dirty lines held.
      merge_room = (board.dirty_held < 3) ? ((merge_room == 3) ? 3 : merge_room + 1) : 0;
      peers.deliver_fills(cycle);
      if (peers.response_valid && snoop_rsp_ready) begin
        if (trace)
          $display("TRACE %0d response line %h socket %0d dirty %0d held %0d", cycle,
                   peers.response_current.snoop.line, peers.response_current.socket, peers.response_current.dirty,
                   board.dirty_held);
        board.response_delivered(peers.response_taken(cycle));
      end else if (peers.response_valid && merge_room == 3 && cycle - release_cycle > 8)
        report_error($sformatf("snoop_rsp_ready low while at most %0d dirty lines await their writes",
                               board.dirty_held));
      else if (peers.response_valid && trace)
        $display("TRACE %0d response refused, %0d dirty lines held", cycle, board.dirty_held);
      if (snoop_valid) begin
        if (trace)
          $display("TRACE %0d snoop %h", cycle, snoop_data);
        board.snoop_seen(peers.accept_snoop(snoop_data, cycle), cycle);
      end

      // Port stalls and update offers
      if (first_ready_cycle >= 0 && requester.valid && !mesh_req_ready) begin
        stall_length++;
        if (stall_length > run_stall_longest)
          run_stall_longest = stall_length;
        if (window_start_cycle >= 0 && window_end_cycle < 0 && stall_length > window_stall_longest) begin
          window_stall_longest = stall_length;
          window_stall_end = cycle;
        end
      end else
        stall_length = 0;
      if (window_start_cycle >= 0 && window_end_cycle < 0 && tracker.valid)
        window_update_cycles++;

      // East port
      if (tracker.valid && tracker_update_ready) begin
        if (trace)
          $display("TRACE %0d update line %h socket %0d kind %0d", cycle, tracker.current.line,
                   tracker.current.socket, tracker.current.kind);
        intent = tracker.taken(cycle);
        board.update_taken(intent, cycle);
      end

      // Mesh requests
      if (requester.valid && mesh_req_ready) begin
        void'(requester.taken(request, beat));
        if (trace)
          $display("TRACE %0d beat %0d of request %0d line %h", cycle, beat, request.number,
                   request.line(beat));
        board.beat_taken(request, beat, cycle);
        beats_to_slice[slice_of(request.line(beat))]++;
        if (first_beat_cycle < 0)
          first_beat_cycle = cycle;
        if (requester.beats_taken == window_first_beat) begin
          window_start_cycle = cycle;
          window_awaiting_start = peers.awaiting_sum;
        end
        if (requester.beats_taken == window_last_beat) begin
          window_end_cycle = cycle;
          window_awaiting_end = peers.awaiting_sum;
        end
      end
      if (window_start_cycle >= 0 && window_end_cycle < 0 && peers.awaiting > window_awaiting_peak)
        window_awaiting_peak = peers.awaiting;
      if (window_start_cycle >= 0 && (window_end_cycle < 0 || window_end_cycle == cycle))
        window_taken.push_back(requester.beats_taken);

      // Next drive
      memory.drive(cycle, mem_ack_ready);
      peers.drive(cycle, snoop_rsp_ready);
      requester.drive();
      tracker.drive(cycle, requester.beats_taken);
      sink.drive();
      while (tracker.direct_writes.size() > 0)
        board.direct_writeback(tracker.direct_lines.pop_front(), tracker.direct_writes.pop_front());
    end
  end

  // APB MASTER
  // The master drives on the falling edge of apb_clk and samples just before
  // the rising edge, because a process resumed on a clock edge may see the
  // values that the edge has already updated.
  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] value,
                              output logic [31:0] read_data, output bit error, output int waits,
                              output bit completed);
    waits = 0;
    completed = 0;
    read_data = '0;
    error = 0;
    @(negedge apb_clk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = value;
    @(negedge apb_clk);
    if (apb_rst_n) begin
      apb_penable = 1'b1;
      forever begin
        #(apb_period_ns * 0.45ns);
        if (!apb_rst_n)
          break;
        if (apb_pready) begin
          completed = 1;
          read_data = apb_prdata;
          error = apb_pslverr;
          @(negedge apb_clk);
          break;
        end
        waits++;
        if (waits > 64) begin
          report_error($sformatf("APB access to %h never ended", address));
          break;
        end
        @(negedge apb_clk);
      end
    end
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] value, output bit error);
    int waits;
    bit completed;
    apb_transfer(0, address, '0, value, error, waits, completed);
    if (!completed)
      report_error($sformatf("APB read of %h was dropped", address));
    if (address == ID_OFFSET && waits != 0)
      report_error($sformatf("APB read of ID took %0d wait cycles", waits));
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] value, output bit error);
    logic [31:0] unused;
    int waits;
    bit completed;
    apb_transfer(1, address, value, unused, error, waits, completed);
    if (!completed)
      report_error($sformatf("APB write of %h was dropped", address));
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask,
                             input string what);
    logic [31:0] value;
    bit error;
    apb_read(address, value, error);
    if (error)
      report_error($sformatf("%s: read of %h ended with apb_pslverr", what, address));
    else if ((value & mask) != (expected & mask))
      report_error($sformatf("%s: read %h from %h, expected %h under %h", what, value, address, expected, mask));
  endtask

  // An access to a core register while the core is in reset ends in its
  // first access cycle with an error.
  task automatic expect_refused_at_once(input bit write, input logic [11:0] address, input string what);
    logic [31:0] value;
    bit error;
    int waits;
    bit completed;
    apb_transfer(write, address, 32'h1, value, error, waits, completed);
    if (!completed || !error || waits != 0)
      report_error($sformatf("%s: access to %h ended after %0d wait cycles with apb_pslverr %0d",
                             what, address, waits, error));
  endtask

  // In the first cycle after a reset the access either still sees the core
  // reset and ends at once with an error, or is served; a few cycles later
  // it must be served.
  task automatic status_after_release(input string what, output logic [31:0] status);
    logic [31:0] value;
    bit error;
    int waits;
    bit completed;
    status = '0;
    for (int attempt = 0; attempt < 12; attempt++) begin
      apb_transfer(0, STATUS_OFFSET, '0, value, error, waits, completed);
      if (!completed)
        report_error($sformatf("%s: STATUS read dropped", what));
      else if (!error) begin
        status = value;
        if (status[31:5] != '0 || status[BIST_BUSY] || status[BIST_DONE])
          report_error($sformatf("%s: STATUS %h after the reset", what, status));
        return;
      end else if (waits != 0)
        report_error($sformatf("%s: STATUS read refused after %0d wait cycles", what, waits));
    end
    report_error($sformatf("%s: STATUS still refused 12 accesses after the reset ended", what));
  endtask

  // HELPERS
  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  function automatic void reset_neighbours();
    peers.flush();
    peers.clear();
    memory.clear();
    requester.clear();
    tracker.clear();
    board.clear();
  endfunction

  task automatic core_reset_assert();
    @(posedge clk);
    #(clk_period_ns * 0.3ns);
    rst_n = 1'b0;
    reset_neighbours();
    #(clk_period_ns * 0.05ns);
    check_outputs_low("rst_n fall");
  endtask

  function automatic void check_outputs_low(string what);
    if (mesh_req_ready || mesh_cpl_valid || snoop_valid || snoop_rsp_ready || mem_wr_valid ||
        mem_ack_ready || tracker_update_ready)
      report_error($sformatf("%s: ready and valid outputs not all low at once (%b%b%b%b%b%b%b)", what,
                             mesh_req_ready, mesh_cpl_valid, snoop_valid, snoop_rsp_ready, mem_wr_valid,
                             mem_ack_ready, tracker_update_ready));
  endfunction

  task automatic core_reset_release();
    @(posedge clk);
    #(clk_period_ns * 0.4ns);
    rst_n = 1'b1;
    release_cycle = cycle;
    first_ready_cycle = -1;
    first_beat_cycle = -1;
  endtask

  // The ports open within 300 cycles of the release. A beat and an update
  // offered from the release are taken by then.
  task automatic wait_ports_open(update_intent intent = null);
    wait_cycles(302);
    if (first_ready_cycle >= 0 && first_ready_cycle - release_cycle < 256)
      report_error($sformatf("mesh_req_ready rose %0d cycles after the release, before the init sweep could end",
                             first_ready_cycle - release_cycle));
    if (requester.beats_taken > 0 && first_beat_cycle - release_cycle > 301)
      report_error($sformatf("first beat after the reset taken %0d cycles after the release",
                             first_beat_cycle - release_cycle));
    if (requester.valid && requester.beats_taken == 0)
      report_error("beat offered from the reset release not taken within 300 cycles");
    if (intent != null && (intent.taken_cycle < 0 || intent.taken_cycle - release_cycle > 301))
      report_error("update offered from the reset release not taken within 300 cycles");
    if (first_beat_cycle >= 0 && first_beat_cycle != first_ready_cycle)
      report_error($sformatf("first beat after the reset taken at cycle %0d, mesh_req_ready first high at %0d",
                             first_beat_cycle, first_ready_cycle));
  endtask

  task automatic start_up();
    rst_n = 1'b0;
    apb_rst_n = 1'b0;
    repeat (4) @(posedge clk);
    reset_output_check = 1;
    @(posedge apb_clk);
    @(posedge apb_clk);
    #(apb_period_ns * 0.3ns);
    apb_rst_n = 1'b1;
    core_reset_release();
    wait_ports_open();
  endtask

  function automatic bit quiet();
    return requester.pending.size() == 0 && !requester.valid && tracker.idle() && peers.idle() &&
           peers.fills.size() == 0 && memory.waiting.size() == 0 && !memory.ack_valid && board.outstanding() == 0;
  endfunction

  task automatic drain(int limit);
    tracker.planned.delete();
    tracker.background_percent = 0;
    for (int i = 0; i < limit; i++) begin
      @(negedge clk);
      if (quiet())
        return;
    end
    report_error($sformatf("traffic did not drain within %0d cycles: %0d fragments, %0d requests, %0d evictions open",
                           limit, board.fragments_pending, board.completions.open.size(), board.evictions_open));
  endtask

  task automatic wait_taken(update_intent intent, int limit, string what);
    for (int i = 0; i < limit && intent.taken_cycle < 0; i++)
      @(negedge clk);
    if (intent.taken_cycle < 0)
      report_error($sformatf("%s: update of line %h not taken within %0d cycles", what, intent.line, limit));
  endtask

  task automatic wait_beats(int count, int limit);
    for (int i = 0; i < limit && requester.beats_taken < count; i++)
      @(negedge clk);
  endtask

  // Returns once no beat has been taken for 200 cycles.
  task automatic wait_port_stalled(int limit, string what);
    int last;
    int quiet_cycles;
    last = requester.beats_taken;
    quiet_cycles = 0;
    for (int i = 0; i < limit && quiet_cycles < 200; i++) begin
      @(negedge clk);
      if (requester.beats_taken != last) begin
        last = requester.beats_taken;
        quiet_cycles = 0;
      end else
        quiet_cycles++;
    end
    if (quiet_cycles < 200)
      report_error($sformatf("%s: the mesh port still took beats after %0d cycles", what, limit));
    if (!requester.valid)
      report_error($sformatf("%s: no beat was left waiting at the mesh port", what));
  endtask

  function automatic line_t fresh_line(int slice, int set);
    fresh_tag++;
    return line_of(slice, set, 24'h030000 + 24'(fresh_tag));
  endfunction

  function automatic logic [39:0] address_of(line_t line, int offset = 0);
    return {line, 6'(offset)};
  endfunction

  function automatic void expect_memory(line_t line, line_data_t expected, string what);
    line_data_t actual;
    actual = memory.image.read(line);
    if (actual != expected)
      report_error($sformatf("%s: memory line %h holds %h, expected %h", what, line, actual, expected));
  endfunction

  function automatic write_record write_of(line_t line, int index);
    if (board.state_of(line).writes.size() <= index)
      return null;
    return board.state_of(line).writes[index];
  endfunction

  function automatic void expect_writes(line_t line, int count, string what);
    if (board.state_of(line).writes.size() != count)
      report_error($sformatf("%s: %0d memory writes of line %h, expected %0d", what,
                             board.state_of(line).writes.size(), line, count));
  endfunction

  function automatic void expect_exact(string what);
    if (board.filter.uncertain_sets != 0)
      report_error($sformatf("%s: %0d filter sets were left without an exact prediction", what,
                             board.filter.uncertain_sets));
  endfunction

  // The line that the next allocation into a full set evicts
  function automatic line_t victim_of(int slice, int set);
    return line_of(slice, set, board.filter.entries[slice][set][board.filter.victim_way(slice, set)].tag);
  endfunction

  function automatic snoop_record snoop_since(line_t line, int socket, int cycle);
    if (!peers.last_snoop.exists(peers.key(line, socket)) || peers.last_snoop[peers.key(line, socket)].cycle < cycle)
      return null;
    return peers.last_snoop[peers.key(line, socket)];
  endfunction

  task automatic fill_set(int slice, int set, string what);
    update_intent intent;
    for (int way = 0; way < WAYS; way++)
      intent = tracker.add(fresh_line(slice, set), way, UPDATE_SHARED_FILL);
    wait_taken(intent, 400, what);
    wait_cycles(40);
  endtask

  // WORKLOAD
  // The stream keeps to the lower half of every 64 KB block, sets 0 to 127,
  // and the lines that peers read without writes use sets 128 to 255.
  function automatic void make_read_region();
    tracker.background_lines.delete();
    for (int slice = 0; slice < SLICES; slice++)
      for (int t = 0; t < 20; t++) begin
        tracker.background_lines.push_back(line_of(slice, 'h93, 24'h020000 + 24'(t)));
        tracker.background_lines.push_back(line_of(slice, 'he6, 24'h020100 + 24'(t)));
      end
  endfunction

  function automatic void plan_fills(mesh_request request);
    int position;
    int offer;
    int sockets;
    int socket;
    bit partial;
    presence_t chosen;
    update_intent intent;
    for (int beat = 0; beat < request.beats; beat++) begin
      partial = request.enables[beat] != '1;
      if (!random.chance(partial ? 60 : 22))
        continue;
      position = request.first_position + beat;
      offer = position - random.range(40, 320);
      if (partial || random.chance(45)) begin
        intent = tracker.plan(request.line(beat), random.below(SOCKETS), UPDATE_OWNED_FILL, position, offer);
        intent.modify_percent = partial ? 90 : 70;
      end else begin
        sockets = 1 + int'(random.chance(30)) + int'(random.chance(8));
        chosen = '0;
        for (int k = 0; k < sockets; k++) begin
          socket = random.below(SOCKETS);
          if (chosen[socket])
            continue;
          chosen[socket] = 1'b1;
          void'(tracker.plan(request.line(beat), socket, UPDATE_SHARED_FILL, position, offer + k));
        end
      end
    end
  endfunction

  function automatic void plan_stream_request();
    int shape;
    int offset;
    int length;
    int lines;
    bit coherent;
    mesh_request request;
    shape = random.below(100);
    coherent = random.chance(90);
    if (shape < 72) begin
      offset = 0;
      length = 4096;
    end else if (shape < 80) begin
      offset = random.range(1, 63);
      length = 4096;
    end else begin
      offset = random.range(1, 63);
      length = 4096 - offset - random.range(1, 63);
    end
    lines = ((offset + length - 1) >> 6) + 1;
    if (int'(stream_pointer[15:0]) + lines * 64 > 32768)
      stream_pointer = {stream_pointer[39:16] + 24'd1, 16'h0000};
    request = requester.add(stream_pointer + 40'(offset), length, coherent);
    stream_pointer += 40'(lines * 64);
    if (coherent)
      plan_fills(request);
  endfunction

  function automatic void plan_read_region_write();
    line_t line;
    int offset;
    int length;
    int shape;
    line = tracker.background_lines[random.below(tracker.background_lines.size())];
    shape = random.below(100);
    offset = random.range(0, 63);
    if (shape < 50)
      length = random.range(1, 64 - offset);
    else if (shape < 80) begin
      offset = 0;
      length = 64;
    end else
      length = 64 - offset + random.range(1, 64);
    void'(requester.add(address_of(line, offset), length, 1, random.chance(50)));
  endfunction

  function automatic void plan_stream(int requests, int short_every);
    for (int k = 0; k < requests; k++)
      if (short_every > 0 && k % short_every == short_every - 1)
        plan_read_region_write();
      else
        plan_stream_request();
  endfunction

  function automatic void traffic_settings();
    peers.latency_min = 260;
    peers.latency_max = 460;
    peers.awaiting_limit = 64;
    peers.credit_total = 20;
    memory.credit_total = 28;
    memory.ack_latency_min = 10;
    memory.ack_latency_max = 60;
    sink.ready_percent = 85;
    tracker.fill_delay_min = 20;
    tracker.fill_delay_max = 80;
    tracker.background_percent = 6;
    tracker.background_owned_percent = 30;
    tracker.background_drop_percent = 30;
    tracker.reserved_percent = 2;
    make_read_region();
  endfunction

  function automatic void directed_settings();
    peers.latency_min = 6;
    peers.latency_max = 24;
    peers.credit_total = 12;
    memory.credit_total = 16;
    memory.ack_latency_min = 6;
    memory.ack_latency_max = 30;
    sink.ready_percent = 70;
    tracker.fill_delay_min = 8;
    tracker.fill_delay_max = 16;
    tracker.modify_percent = 0;
    board.keep_writes = 1;
  endfunction

  // TEST: WORKLOAD
  task automatic test_workload();
    int total;
    int rate;
    real awaiting_mean;
    traffic_settings();
    plan_stream(260, 7);
    total = requester.beats_planned;
    window_first_beat = 1500;
    window_last_beat = total - 300;
    start_up();
    wait_beats(total, 60000);
    drain(20000);
    if (window_start_cycle < 0 || window_end_cycle <= window_start_cycle)
      report_error("the steady window of the workload was never completed");
    else begin
      rate = (window_last_beat - window_first_beat) * 1000 / (window_end_cycle - window_start_cycle);
      awaiting_mean = real'(window_awaiting_end - window_awaiting_start) / real'(window_end_cycle - window_start_cycle);
      $display("FIGURE fragments_per_kcycle %0d", rate);
      $display("INFO steady window: %0d beats in %0d cycles from cycle %0d", window_last_beat - window_first_beat,
               window_end_cycle - window_start_cycle, window_start_cycle);
      $display("INFO invalidate snoops awaiting answers in the window: peak %0d, mean %0.1f", window_awaiting_peak,
               awaiting_mean);
      $display("INFO invalidate snoops answered early: %0d of %0d", peers.early_answered, board.invalidate_snoops);

      // The figure holds only while at most the limit awaits answers
      if (window_awaiting_peak > peers.awaiting_limit)
        report_error($sformatf("%0d invalidate snoops awaited answers in the steady window, above the limit of %0d",
                               window_awaiting_peak, peers.awaiting_limit));
    end
    $display("INFO peak of invalidate snoops awaiting answers over the run: %0d", peers.awaiting_peak);
    $display("INFO filter sets left without an exact prediction: %0d", board.filter.uncertain_sets);
  endtask

  // TEST: REWRITE WORKLOAD
  // The stream writes four 4 KB regions over and over, so a line is written
  // again about every 256 cycles while its older write can still await
  // answers for up to 463. Fills of the regions then wait behind those writes.
  localparam int REWRITE_REGIONS = 4;
  localparam logic [39:0] REWRITE_BASE = 40'h04_0000_0000;
  int rewrite_fill_permille = 2;         // +fill_permille=N sets the fills per 1,000 full beats

  // Fills are planned ahead of the beats as in the workload, but far more
  // sparsely. Most of them wait behind a write of their line, and the updates
  // after a held one wait with it, so a fill for 2 in 1,000 full beats and 6
  // in 1,000 partial ones keeps an update on offer in about 30% of cycles.
  function automatic void plan_rewrite_fills(mesh_request request);
    int position;
    int offer;
    int sockets;
    int socket;
    bit partial;
    presence_t chosen;
    update_intent intent;
    for (int beat = 0; beat < request.beats; beat++) begin
      partial = request.enables[beat] != '1;
      if (random.below(1000) >= (partial ? 3 : 1) * rewrite_fill_permille)
        continue;
      position = request.first_position + beat;
      offer = position - random.range(40, 320);
      if (partial || random.chance(45)) begin
        intent = tracker.plan(request.line(beat), random.below(SOCKETS), UPDATE_OWNED_FILL, position, offer);
        intent.modify_percent = partial ? 90 : 70;
      end else begin
        sockets = 1 + int'(random.chance(30)) + int'(random.chance(8));
        chosen = '0;
        for (int k = 0; k < sockets; k++) begin
          socket = random.below(SOCKETS);
          if (chosen[socket])
            continue;
          chosen[socket] = 1'b1;
          void'(tracker.plan(request.line(beat), socket, UPDATE_SHARED_FILL, position, offer + k));
        end
      end
    end
  endfunction

  function automatic void plan_rewrite_request();
    int shape;
    int offset;
    int length;
    logic [39:0] region;
    bit coherent;
    mesh_request request;
    region = REWRITE_BASE + 40'(random.below(REWRITE_REGIONS) * 4096);
    shape = random.below(100);
    coherent = random.chance(90);
    if (shape < 60) begin
      offset = 0;
      length = 4096;
    end else if (shape < 75) begin
      length = 64 * random.range(4, 63);
      offset = 64 * random.range(0, 64 - length / 64);
    end else begin
      offset = 64 * random.range(0, 59) + random.range(1, 63);
      length = random.range(256, 4096 - offset);
    end
    request = requester.add(region + 40'(offset), length, coherent);
    if (coherent)
      plan_rewrite_fills(request);
  endfunction

  // Fewest beats taken in any 1,000 cycles of the window
  function automatic int lowest_window(output int start);
    int lowest;
    lowest = -1;
    start = -1;
    for (int i = 0; i + 1000 < window_taken.size(); i++)
      if (lowest < 0 || window_taken[i + 1000] - window_taken[i] < lowest) begin
        lowest = window_taken[i + 1000] - window_taken[i];
        start = window_start_cycle + i + 1;
      end
    return lowest;
  endfunction

  task automatic test_rewrite_workload();
    int total;
    int rate;
    int lowest;
    int lowest_start;
    int window_cycles;
    int late_updates;
    int longest_wait;
    real awaiting_mean;
    traffic_settings();
    tracker.keep_history = 1;
    tracker.background_percent = 0;
    void'($value$plusargs("fill_permille=%d", rewrite_fill_permille));
    repeat (1000)
      plan_rewrite_request();
    total = requester.beats_planned;
    window_first_beat = 1500;
    window_last_beat = total - 300;
    start_up();
    wait_beats(total, 56000);
    drain(20000);
    if (window_start_cycle < 0 || window_end_cycle <= window_start_cycle)
      report_error("the steady window of the rewrite workload was never completed");
    else begin
      window_cycles = window_end_cycle - window_start_cycle;
      rate = (window_last_beat - window_first_beat) * 1000 / window_cycles;
      awaiting_mean = real'(window_awaiting_end - window_awaiting_start) / real'(window_cycles);
      lowest = lowest_window(lowest_start);
      $display("FIGURE fragments_per_kcycle %0d", rate);
      $display("INFO steady window: %0d beats in %0d cycles from cycle %0d", window_last_beat - window_first_beat,
               window_cycles, window_start_cycle);
      $display("INFO lowest 1000-cycle window: %0d beats from cycle %0d", lowest, lowest_start);
      $display("INFO longest mesh port stall in the window: %0d cycles, ending at cycle %0d", window_stall_longest,
               window_stall_end);
      $display("INFO update on offer in %0d%% of window cycles", window_update_cycles * 100 / window_cycles);
      $display("INFO invalidate snoops awaiting answers in the window: peak %0d, mean %0.1f", window_awaiting_peak,
               awaiting_mean);
      $display("INFO invalidate snoops answered early: %0d of %0d", peers.early_answered, board.invalidate_snoops);

      // The figure holds only while at most the limit awaits answers
      if (window_awaiting_peak > peers.awaiting_limit)
        report_error($sformatf("%0d invalidate snoops awaited answers in the steady window, above the limit of %0d",
                               window_awaiting_peak, peers.awaiting_limit));
    end

    // Updates that starved
    late_updates = 0;
    longest_wait = 0;
    foreach (tracker.history[i])
      if (tracker.history[i].taken_cycle - tracker.history[i].offer_cycle > 16) begin
        late_updates++;
        if (tracker.history[i].taken_cycle - tracker.history[i].offer_cycle > longest_wait)
          longest_wait = tracker.history[i].taken_cycle - tracker.history[i].offer_cycle;
      end
    $display("INFO updates waiting over 16 cycles: %0d of %0d, longest %0d cycles", late_updates,
             tracker.history.size(), longest_wait);
    $display("INFO longest mesh port stall over the run: %0d cycles", run_stall_longest);
    $display("INFO peak of invalidate snoops awaiting answers over the run: %0d", peers.awaiting_peak);
    $display("INFO filter sets left without an exact prediction: %0d", board.filter.uncertain_sets);
  endtask

  // TEST: BIST
  task automatic test_bist();
    logic [31:0] status;
    logic [31:0] cycles;
    bit error;
    bit busy_seen;
    int start_cycle;
    mesh_request request;
    update_intent intent;
    line_t line;
    line_t lines [$];
    logic [31:0] value;
    directed_settings();
    start_up();

    expect_read(ID_OFFSET, ID_VALUE, '1, "ID");
    apb_read(12'h018, value, error);
    if (!error || value != '0)
      report_error($sformatf("read of unmapped offset 018 gave %h with apb_pslverr %0d", value, error));
    apb_read(12'h800, value, error);
    if (!error || value != '0)
      report_error($sformatf("read of unmapped offset 800 gave %h with apb_pslverr %0d", value, error));
    expect_read(STATUS_OFFSET, 32'h1, 32'hffff_fff7, "STATUS after reset");

    start_cycle = cycle;
    apb_write(CONTROL_OFFSET, 32'h1, error);
    if (error)
      report_error("BIST start on an idle block ended with apb_pslverr");
    board.filter_erased();
    line = fresh_line(2, 40);
    request = requester.add(address_of(line), 64, 1);
    intent = tracker.add(fresh_line(3, 41), 5, UPDATE_SHARED_FILL);

    busy_seen = 0;
    status = '0;
    for (int i = 0; i < 100 && !status[BIST_DONE]; i++) begin
      apb_read(STATUS_OFFSET, status, error);
      if (error)
        report_error("STATUS read during BIST ended with apb_pslverr");
      if (status[BIST_BUSY])
        busy_seen = 1;
    end
    if (!status[BIST_DONE])
      report_error("BIST did not finish");
    if (!busy_seen)
      report_error("STATUS never showed bist_busy while BIST ran");
    expect_read(STATUS_OFFSET, 32'h0000_000d, 32'hffff_ffef, "STATUS after BIST");
    expect_read(FAIL_SLICES_OFFSET, '0, '1, "BIST_FAIL_SLICES");
    expect_read(FAIL_TOP_OFFSET, '0, '1, "BIST_FAIL_TOP");
    apb_read(BIST_CYCLES_OFFSET, cycles, error);
    if (error || cycles == 0 || cycles >= 4000)
      report_error($sformatf("BIST_CYCLES %0d with apb_pslverr %0d", cycles, error));
    $display("FIGURE bist_cycles %0d", cycles);
    board.open_cycle = start_cycle + int'(cycles);

    wait_taken(intent, 2000, "update offered during BIST");
    wait_beats(1, 2000);
    if (first_beat_cycle >= 0 && first_beat_cycle < start_cycle + int'(cycles))
      report_error($sformatf("beat offered during BIST taken at cycle %0d, before the run could end",
                             first_beat_cycle));
    if (intent.taken_cycle >= 0 && intent.taken_cycle < start_cycle + int'(cycles))
      report_error("update offered during BIST taken before the run could end");

    // Every set of every slice is empty after the run
    for (int slice = 0; slice < SLICES; slice++)
      for (int set = 0; set < SETS; set += 3)
        void'(requester.add(address_of(fresh_line(slice, set)), 64, 1));
    drain(20000);
    if (board.invalidate_snoops != 0 || board.eviction_snoops != 0)
      report_error("snoops were sent after BIST left the filter empty");

    // The filter works after the run
    for (int k = 0; k < 8; k++) begin
      lines.push_back(fresh_line(k % 4, 100 + k));
      void'(tracker.add(lines[k], k, (k % 2 == 1) ? UPDATE_OWNED_FILL : UPDATE_SHARED_FILL));
    end
    wait_cycles(200);
    foreach (lines[k])
      void'(requester.add(address_of(lines[k]), 64, 1));
    drain(5000);
    if (board.invalidate_snoops != 8)
      report_error($sformatf("%0d invalidate snoops after eight fills and writes, expected 8",
                             board.invalidate_snoops));
    expect_exact("bist");
  endtask

  // TEST: ORDERING
  task automatic test_ordering();
    line_t line;
    line_t lines [$];
    int snoops_before;
    update_intent intent;
    mesh_request first;
    mesh_request second;
    line_data_t original;
    line_data_t dirty;
    line_data_t expected;
    write_record write;
    int early;
    directed_settings();
    start_up();

    // Coherent hit, then a noncoherent write of the same line
    line = fresh_line(0, 5);
    intent = tracker.add(line, 2, UPDATE_OWNED_FILL);
    intent.directed_modify = 1;
    intent.modify_data = random.data();
    intent.modify_mask = byte_range(32, 63);
    wait_taken(intent, 200, "owned fill");
    wait_cycles(40);
    original = intent.fill_data;
    dirty = merge_bytes(original, intent.modify_data, intent.modify_mask);
    peers.latency_min = 150;
    peers.latency_max = 150;
    first = requester.add(address_of(line, 0), 16, 1);
    second = requester.add(address_of(line, 8), 16, 0);
    drain(2000);
    expect_writes(line, 2, "coherent then noncoherent");
    write = write_of(line, 0);
    if (write != null && write.mask != '1)
      report_error("coherent write over a dirty response not sent with an all-ones mask");
    write = write_of(line, 1);
    if (write != null && write.mask != byte_range(8, 23))
      report_error("noncoherent write not sent with its own enables");
    expected = merge_bytes(merge_bytes(dirty, first.data[0], byte_range(0, 15)), second.data[0], byte_range(8, 23));
    expect_memory(line, expected, "coherent hit then noncoherent write");
    peers.latency_min = 6;
    peers.latency_max = 24;

    // Two writes of one line, both missing
    line = fresh_line(1, 9);
    original = memory.image.read(line);
    first = requester.add(address_of(line, 0), 64, 1);
    second = requester.add(address_of(line, 20), 30, 1);
    drain(2000);
    expect_writes(line, 2, "two writes of one line");
    expected = merge_bytes(merge_bytes(original, first.data[0], '1), second.data[0], byte_range(20, 49));
    expect_memory(line, expected, "two writes of one line");

    // Two writes of one line, the first hitting two sharers
    line = fresh_line(3, 200);
    void'(tracker.add(line, 1, UPDATE_SHARED_FILL));
    void'(tracker.add(line, 3, UPDATE_SHARED_FILL));
    wait_cycles(60);
    original = memory.image.read(line);
    peers.latency_min = 80;
    peers.latency_max = 120;
    first = requester.add(address_of(line, 10), 40, 1);
    second = requester.add(address_of(line, 0), 20, 1);
    drain(2000);
    expect_writes(line, 2, "hit then miss of one line");
    expected = merge_bytes(original, first.data[0], byte_range(10, 49));
    expected = merge_bytes(expected, second.data[0], byte_range(0, 19));
    expect_memory(line, expected, "hit then miss of one line");
    peers.latency_min = 6;
    peers.latency_max = 24;

    // Merge of a dirty line under sparse enables
    line = fresh_line(2, 77);
    intent = tracker.add(line, 5, UPDATE_OWNED_FILL);
    intent.directed_modify = 1;
    intent.modify_data = random.data();
    intent.modify_mask = '1;
    wait_taken(intent, 200, "owned fill for the merge");
    wait_cycles(40);
    first = requester.add(address_of(line), 64, 1);
    requester.set_enables(first, 0, 64'h0f0f_00ff_8001_3c3c);
    drain(2000);
    expect_writes(line, 1, "merge");
    write = write_of(line, 0);
    expected = merge_bytes(intent.modify_data, first.data[0], 64'h0f0f_00ff_8001_3c3c);
    if (write != null && (write.mask != '1 || write.data != expected))
      report_error($sformatf("merged write carries %h under %h, expected %h under all ones",
                             write.data, write.mask, expected));
    expect_memory(line, expected, "merge");

    // Dirty response under a partial write at the end of a longer request
    line = fresh_line(0, 12);
    intent = tracker.add(line + 34'd2, 7, UPDATE_OWNED_FILL);
    intent.directed_modify = 1;
    intent.modify_data = random.data();
    intent.modify_mask = byte_range(0, 47);
    wait_taken(intent, 200, "owned fill for the tail merge");
    wait_cycles(40);
    original = intent.fill_data;
    first = requester.add(address_of(line, 3), 128 + 40 - 3, 1);
    drain(2000);
    expected = merge_bytes(original, intent.modify_data, byte_range(0, 47));
    expected = merge_bytes(expected, first.data[2], byte_range(0, 39));
    expect_memory(line + 34'd2, expected, "tail merge");

    // Noncoherent writes behind hits of their lines, one hit in every
    // fragment-queue entry of each slice. The hits are answered one after
    // another in the order of the writes, so each noncoherent write reaches
    // the head of its input queue while the hit ahead of it still waits.
    // Ahead of the hit in entry 5, 10, 15 or 20 one more line is hit and at
    // once written noncoherently, so that write meets its own hit in that
    // entry with every lower entry in use. That hit is answered first.
    for (int slice = 0; slice < SLICES; slice++) begin
      lines.delete();
      early = 5 * (slice + 1);
      for (int k = 0; k < 4 * ((FRAGMENT_QUEUE_DEPTH + 3) / 4); k++) begin
        lines.push_back(line_of(slice, 100 + k, 24'h090000 + 24'(slice)));
        intent = tracker.add(lines[k], k % SOCKETS, UPDATE_SHARED_FILL);
        peers.line_latency[lines[k]] = 100 + 16 * k;
      end
      line = line_of(slice, 100 + lines.size(), 24'h090000 + 24'(slice));
      intent = tracker.add(line, slice, UPDATE_SHARED_FILL);
      peers.line_latency[line] = 84;
      wait_taken(intent, 400, "fills ahead of the hits");
      wait_cycles(40);
      for (int k = 0; k < lines.size(); k += 4) begin
        if (early < k || early >= k + 4) begin
          void'(requester.add(address_of(lines[k]), 256, 1));
          continue;
        end
        if (early > k)
          void'(requester.add(address_of(lines[k]), 64 * (early - k), 1));
        void'(requester.add(address_of(line), 64, 1));
        void'(requester.add(address_of(line), 64, 0));
        void'(requester.add(address_of(lines[early]), 64 * (k + 4 - early), 1));
      end
      for (int k = 0; k < lines.size(); k += 4)
        void'(requester.add(address_of(lines[k]), 256, 0, 1));
      drain(3000);
      expect_writes(line, 2, "hit and noncoherent write of the line ahead of the entry");
      peers.line_latency.delete(line);

      // The hits left the entries invalid, so new writes of the lines miss
      snoops_before = board.invalidate_snoops;
      for (int k = 0; k < lines.size(); k += 4)
        void'(requester.add(address_of(lines[k]), 256, 1, 1));
      drain(3000);
      if (board.invalidate_snoops != snoops_before)
        report_error($sformatf("slice %0d: %0d invalidate snoops for lines whose entries the hits cleared", slice,
                               board.invalidate_snoops - snoops_before));
      foreach (lines[k]) begin
        expect_writes(lines[k], 3, "hit, noncoherent write and second coherent write");
        peers.line_latency.delete(lines[k]);
      end
    end

    // A noncoherent beat with no enable set
    line = fresh_line(1, 33);
    original = memory.image.read(line);
    first = requester.add(address_of(line), 64, 0);
    requester.set_enables(first, 0, '0);
    drain(2000);
    expect_writes(line, 1, "beat with no enable");
    write = write_of(line, 0);
    if (write != null && write.mask != '0)
      report_error("beat with no enable set written with a nonzero mask");
    expect_memory(line, original, "beat with no enable");

    expect_exact("ordering");
  endtask

  // TEST: UPDATES
  task automatic test_updates();
    line_t line;
    line_t lines [$];
    update_intent intent;
    update_intent intents [$];
    mesh_request request;
    write_record write;
    line_data_t dirty;
    int evictions_before;
    int snoops_before;
    int written_cycle;
    line_t victim;
    presence_t holders;
    int holder;
    int socket;
    update_intent allocation;
    snoop_record eviction;
    int held_at_send;
    directed_settings();
    start_up();

    // Update held while the write of its line waits for south credits
    memory.withhold_credits = 1;
    void'(requester.add(address_of(fresh_line(0, 60)), 2048, 1));
    line = fresh_line(1, 61);
    request = requester.add(address_of(line), 64, 1);
    wait_beats(request.first_position + 1, 500);
    intent = tracker.add(line, 1, UPDATE_SHARED_FILL);
    wait_cycles(200);
    if (intent.taken_cycle >= 0)
      report_error("update taken while the write of its line waits for south credits");
    if (board.state_of(line).writes.size() != 0)
      report_error("write sent south without a credit");
    memory.withhold_credits = 0;
    wait_taken(intent, 500, "update held behind a write");
    write = write_of(line, 0);
    if (write == null)
      report_error("update taken before the write of its line went south");
    else if (intent.taken_cycle - write.cycle > 40)
      report_error($sformatf("update taken %0d cycles after the write of its line went south",
                             intent.taken_cycle - write.cycle));
    drain(3000);

    // Back-to-back fills of one set, then evictions by the NRU rule
    peers.retry_discarded = 0;
    tracker.fill_delay_min = 4;
    tracker.fill_delay_max = 6;
    evictions_before = board.eviction_snoops;
    lines.delete();
    for (int k = 0; k < 11; k++)
      lines.push_back(fresh_line(1, 37));
    for (int k = 0; k < 8; k++)
      intents.push_back(tracker.add(lines[k], k, UPDATE_SHARED_FILL));
    intents.push_back(tracker.add(lines[8], 2, UPDATE_OWNED_FILL));
    intents.push_back(tracker.add(lines[9], 6, UPDATE_SHARED_FILL));
    intents.push_back(tracker.add(lines[2], 5, UPDATE_SHARED_FILL));
    intents.push_back(tracker.add(lines[10], 4, UPDATE_OWNED_FILL));
    foreach (intents[i])
      wait_taken(intents[i], 400, "back-to-back fill");
    wait_cycles(100);
    if (board.eviction_snoops - evictions_before != 3)
      report_error($sformatf("%0d back-invalidates after twelve fills into one set, expected 3",
                             board.eviction_snoops - evictions_before));
    snoops_before = board.invalidate_snoops;
    foreach (lines[k])
      void'(requester.add(address_of(lines[k]), 64, 1));
    drain(3000);
    if (board.invalidate_snoops - snoops_before != 8)
      report_error($sformatf("%0d invalidate snoops for the eleven lines of the set, expected 8",
                             board.invalidate_snoops - snoops_before));
    peers.retry_discarded = 1;
    tracker.fill_delay_min = 8;
    tracker.fill_delay_max = 16;

    // Entry transitions of the update table
    line = fresh_line(2, 90);
    void'(tracker.add(line, 1, UPDATE_SHARED_FILL));
    void'(tracker.add(line, 2, UPDATE_SHARED_FILL));
    void'(tracker.add(line, 1, UPDATE_CLEAN_DROP));
    void'(tracker.add(line, 3, UPDATE_SHARED_FILL));
    intent = tracker.add(line, 4, UPDATE_OWNED_FILL);
    wait_taken(intent, 300, "owned fill over sharers");
    wait_cycles(40);
    void'(requester.add(address_of(line), 64, 1));
    drain(2000);
    line = fresh_line(3, 91);
    void'(tracker.add(line, 6, UPDATE_SHARED_FILL));
    intent = tracker.add(line, 6, UPDATE_CLEAN_DROP);
    wait_taken(intent, 300, "clean drop of the last sharer");
    void'(requester.add(address_of(line), 64, 1));
    drain(2000);

    // Fill while another socket owns the line dirty
    line = fresh_line(0, 92);
    intent = tracker.add(line, 0, UPDATE_OWNED_FILL);
    intent.directed_modify = 1;
    intent.modify_data = random.data();
    intent.modify_mask = byte_range(0, 31);
    wait_taken(intent, 200, "first owner");
    wait_cycles(40);
    dirty = peers.data_of(line, 0);
    intent = tracker.add(line, 4, UPDATE_SHARED_FILL);
    wait_taken(intent, 200, "shared fill over an owner");
    if (intent.fill_data != dirty)
      report_error("shared fill did not carry the owner's data written back by the tracker");
    wait_cycles(40);
    request = requester.add(address_of(line, 16), 32, 1);
    drain(2000);
    expect_memory(line, merge_bytes(dirty, request.data[0], byte_range(16, 47)), "shared fill over an owner");

    line = fresh_line(1, 93);
    intent = tracker.add(line, 0, UPDATE_OWNED_FILL);
    intent.directed_modify = 1;
    intent.modify_data = random.data();
    intent.modify_mask = '1;
    wait_taken(intent, 200, "second owner");
    wait_cycles(40);
    dirty = intent.modify_data;
    intent = tracker.add(line, 5, UPDATE_OWNED_FILL);
    wait_taken(intent, 200, "owned fill over an owner");
    wait_cycles(40);
    if (!peers.holds(line, 5) || peers.data_of(line, 5) != dirty || peers.holds(line, 0))
      report_error("owned fill over an owner did not move the owner's data to the new owner");
    request = requester.add(address_of(line, 0), 8, 1);
    drain(2000);

    // Repeated writes of one line while an update of it waits
    line = fresh_line(2, 94);
    requester.gap = 3;
    for (int k = 0; k < 16; k++)
      void'(requester.add(address_of(line, 4 * k), 4, 1));
    wait_beats(requester.beats_taken + 2, 200);
    intent = tracker.add(line, 4, UPDATE_SHARED_FILL);
    wait_taken(intent, 400, "update against repeated writes");
    if (intent.taken_cycle >= 0 && intent.taken_cycle - intent.offer_cycle > 16 + 80)
      report_error($sformatf("update against repeated writes waited %0d cycles",
                             intent.taken_cycle - intent.offer_cycle));
    drain(3000);
    requester.gap = 0;

    // A write gone south but not yet acknowledged no longer holds an update
    memory.ack_latency_min = 400;
    memory.ack_latency_max = 400;
    line = fresh_line(3, 95);
    request = requester.add(address_of(line), 64, 1);
    wait_beats(request.first_position + 1, 200);
    intent = tracker.add(line, 6, UPDATE_OWNED_FILL);
    wait_taken(intent, 300, "update after the write went south");
    write = write_of(line, 0);
    if (write == null)
      report_error("update taken before the write went south");
    else begin
      if (write.ack_cycle >= 0)
        report_error("update of a line held until memory acknowledged its write");
      if (intent.fill_data != request.data[0])
        report_error("fill after the write went south did not carry the written data");
    end
    memory.ack_latency_min = 6;
    memory.ack_latency_max = 30;
    drain(3000);

    // Update of a victim offered one cycle later in each round, so that in
    // some round the router could take it in the cycle in which the victim's
    // back-invalidate leaves, before the live-line table holds the eviction
    fill_set(1, 120, "fills of the set for the victim updates");
    held_at_send = 0;
    for (int round = 0; round < 16; round++) begin
      victim = victim_of(1, 120);
      holders = board.filter.holders(victim);
      holder = 0;
      while (!holders[holder])
        holder++;
      socket = 0;
      while (holders[socket])
        socket++;
      peers.line_latency[victim] = 60;
      allocation = tracker.add(fresh_line(1, 120), 7, UPDATE_SHARED_FILL);
      wait_taken(allocation, 300, "allocation that evicts");
      intent = tracker.add(victim, socket, UPDATE_SHARED_FILL);
      intent.earliest_cycle = allocation.taken_cycle + round;
      wait_taken(intent, 400, "update of a victim");
      eviction = null;
      for (int i = 0; i < 300 && eviction == null; i++) begin
        eviction = snoop_since(victim, holder, allocation.taken_cycle);
        @(negedge clk);
      end
      if (eviction == null || !eviction.eviction)
        report_error($sformatf("round %0d: no back-invalidate of the victim %h", round, victim));
      else if (intent.taken_cycle == eviction.cycle)
        report_error($sformatf("round %0d: update of line %h taken in the cycle its back-invalidate left", round,
                               victim));
      else if (intent.offer_cycle <= eviction.cycle && intent.taken_cycle > eviction.cycle)
        held_at_send++;
      drain(3000);
    end
    if (held_at_send == 0)
      report_error("no update of a victim was on offer when its back-invalidate left");

    expect_exact("updates");
  endtask

  // TEST: SNOOP AGAINST AN OUTSTANDING FILL
  task automatic test_snoop_fill();
    line_t line;
    line_t lines [$];
    update_intent intent;
    update_intent other;
    mesh_request request;
    int discarded;
    int snoops_before;
    directed_settings();
    start_up();

    // Owned fill still on its way when the write snoops the socket
    line = fresh_line(0, 20);
    discarded = peers.fills_discarded;
    intent = tracker.add(line, 1, UPDATE_OWNED_FILL);
    intent.fill_delay = 300;
    wait_taken(intent, 200, "slow owned fill");
    request = requester.add(address_of(line, 4), 20, 1);
    drain(3000);
    if (peers.fills_discarded - discarded != 1)
      report_error("the socket did not discard its fill after answering the snoop");
    if (!peers.holds(line, 1))
      report_error("the socket did not get the line again after discarding its fill");
    else if (!equal_under_mask(peers.data_of(line, 1), request.data[0], byte_range(4, 23)))
      report_error("the socket's new copy misses the bytes of the write");

    // Two sharers, one fill delivered and one on its way
    line = fresh_line(1, 21);
    discarded = peers.fills_discarded;
    intent = tracker.add(line, 2, UPDATE_SHARED_FILL);
    wait_taken(intent, 200, "fast shared fill");
    wait_cycles(30);
    other = tracker.add(line, 3, UPDATE_SHARED_FILL);
    other.fill_delay = 300;
    wait_taken(other, 200, "slow shared fill");
    request = requester.add(address_of(line), 64, 1);
    drain(3000);
    if (peers.fills_discarded - discarded != 1)
      report_error("the slow sharer did not discard its fill");
    if (peers.holds(line, 3) && peers.data_of(line, 3) != request.data[0])
      report_error("the slow sharer's new copy misses the write");

    // Upgrade of a shared copy meets a write of the line
    line = fresh_line(2, 22);
    intent = tracker.add(line, 2, UPDATE_SHARED_FILL);
    wait_taken(intent, 200, "shared copy");
    wait_cycles(40);
    discarded = peers.fills_discarded;
    intent = tracker.add(line, 2, UPDATE_OWNED_FILL);
    intent.fill_delay = 300;
    wait_taken(intent, 200, "upgrade");
    request = requester.add(address_of(line, 32), 32, 1);
    drain(3000);
    if (peers.fills_discarded - discarded != 1)
      report_error("the upgrading socket did not discard its fill");

    // Snoops wait while the link withholds west credits
    lines.delete();
    for (int k = 0; k < 24; k++) begin
      lines.push_back(fresh_line(k % 4, 120 + k));
      intent = tracker.add(lines[k], k % SOCKETS, UPDATE_SHARED_FILL);
    end
    wait_taken(intent, 400, "fills ahead of the credit stall");
    wait_cycles(40);
    peers.withhold_credits = 1;
    snoops_before = board.invalidate_snoops;
    foreach (lines[k])
      void'(requester.add(address_of(lines[k]), 64, 1));
    wait_cycles(300);
    if (board.invalidate_snoops - snoops_before > peers.credit_total)
      report_error("more snoops sent than west credits granted");
    peers.withhold_credits = 0;
    drain(3000);
    if (board.invalidate_snoops - snoops_before != 24)
      report_error($sformatf("%0d invalidate snoops for 24 tracked lines", board.invalidate_snoops - snoops_before));

    expect_exact("snoop_fill");
  endtask

  // TEST: BIST REFUSAL
  task automatic test_bist_refusal();
    logic [31:0] value;
    line_t line;
    update_intent intent;
    mesh_request request;
    bit error;
    int snoops_before;
    directed_settings();
    memory.withhold_credits = 1;

    // Start refused during the init sweep
    rst_n = 1'b0;
    apb_rst_n = 1'b0;
    repeat (4) @(posedge clk);
    reset_output_check = 1;
    @(posedge apb_clk);
    #(apb_period_ns * 0.3ns);
    apb_rst_n = 1'b1;
    core_reset_release();
    status_after_release("first access after the reset", value);
    if (value[INIT_DONE])
      report_error($sformatf("STATUS %h shows init_done %0d cycles after the release", value,
                             cycle - release_cycle));
    apb_write(CONTROL_OFFSET, 32'h1, error);
    if (!error)
      report_error("BIST start accepted during the init sweep");
    if (cycle - release_cycle >= 256)
      report_error("the start during the init sweep came too late to meet it");
    wait_ports_open();
    expect_read(STATUS_OFFSET, 32'h1, 32'hffff_ffff, "STATUS after the init sweep");

    // A write waits in the write buffer for south credits
    line = fresh_line(1, 70);
    request = requester.add(address_of(line), 64, 1);
    wait_beats(1, 300);
    wait_cycles(20);
    apb_write(CONTROL_OFFSET, 32'h1, error);
    if (!error)
      report_error("BIST start accepted while a write waits in the write buffer");
    expect_read(STATUS_OFFSET, 32'h1, 32'hffff_ffe7, "STATUS after a refused start");
    memory.withhold_credits = 0;
    drain(3000);
    expect_memory(line, request.data[0], "write held across a refused BIST start");

    // Start refused against a stream of writes, which goes on undisturbed
    for (int k = 0; k < 12; k++)
      void'(requester.add(address_of(fresh_line(k % 4, 71 + k)), 64, 1));
    wait_beats(requester.beats_taken + 2, 300);
    apb_write(CONTROL_OFFSET, 32'h1, error);
    if (!error)
      report_error("BIST start accepted against traffic");
    drain(3000);

    // Start refused after an update, and the filter still snoops the holder
    line = fresh_line(2, 80);
    intent = tracker.add(line, 3, UPDATE_SHARED_FILL);
    wait_taken(intent, 200, "update ahead of BIST");
    drain(3000);
    apb_write(CONTROL_OFFSET, 32'h1, error);
    if (!error)
      report_error("BIST start accepted after an update");
    expect_read(STATUS_OFFSET, 32'h11, 32'hffff_fff7, "STATUS after a start refused for an update");
    snoops_before = board.invalidate_snoops;
    void'(requester.add(address_of(line), 64, 1));
    drain(3000);
    if (board.invalidate_snoops - snoops_before != 1)
      report_error("the filter lost socket 3 after the refused BIST start");
    expect_exact("bist_refusal");
  endtask

  // TEST: VICTIMS
  // One set of slice 1 is filled and touched by updates, with a neighbouring
  // set written in between, and every allocation into the full set must evict
  // the way that the NRU rule names.
  function automatic void expect_held(line_t line, int socket, bit held, string what);
    if (peers.holds(line, socket) != held)
      report_error($sformatf("%s: socket %0d %s line %h", what, socket, held ? "lost" : "still holds", line));
  endfunction

  task automatic apply_update(line_t line, int socket, logic [1:0] kind, string what, bit modify = 0);
    update_intent intent;
    intent = tracker.add(line, socket, kind);
    if (modify) begin
      intent.directed_modify = 1;
      intent.modify_data = random.data();
      intent.modify_mask = '1;
    end
    wait_taken(intent, 400, what);
    wait_cycles(60);
  endtask

  task automatic test_victims();
    line_t filled [8];
    line_t neighbour [3];
    line_t later [5];
    int evictions_before;
    int snoops_before;
    directed_settings();
    peers.retry_discarded = 0;
    start_up();
    evictions_before = board.eviction_snoops;

    // Eight fills take ways 0 to 7, and the last one clears the other bits
    for (int k = 0; k < 8; k++) begin
      filled[k] = fresh_line(1, 150);
      apply_update(filled[k], k, UPDATE_SHARED_FILL, "fill of the set");
    end

    // Changed entries in ways 2 and 5
    apply_update(filled[2], 6, UPDATE_SHARED_FILL, "second sharer of way 2");
    apply_update(filled[5], 3, UPDATE_OWNED_FILL, "new owner of way 5");

    // The neighbouring set takes ways 0 to 2 of its own
    for (int k = 0; k < 3; k++) begin
      neighbour[k] = fresh_line(1, 151);
      apply_update(neighbour[k], k, UPDATE_SHARED_FILL, "fill of the neighbouring set");
    end
    if (board.eviction_snoops != evictions_before)
      report_error("back-invalidate sent before the set was full");

    // Allocations evict ways 0, 1 and 3
    for (int k = 0; k < 5; k++)
      later[k] = fresh_line(1, 150);
    apply_update(later[0], 4, UPDATE_OWNED_FILL, "first allocation", 1);
    apply_update(neighbour[1], 7, UPDATE_SHARED_FILL, "second sharer in the neighbouring set");
    apply_update(later[1], 1, UPDATE_SHARED_FILL, "second allocation");
    apply_update(later[2], 2, UPDATE_OWNED_FILL, "third allocation");
    expect_held(filled[0], 0, 0, "way 0 evicted first");
    expect_held(filled[1], 1, 0, "way 1 evicted second");
    expect_held(filled[3], 3, 0, "way 3 evicted third");
    expect_held(filled[2], 2, 1, "way 2 touched");
    expect_held(filled[4], 4, 1, "way 4 untouched");

    // Way 4 is touched, way 6 is evicted and its bit alone stays set, so way 0 goes next
    apply_update(filled[4], 0, UPDATE_SHARED_FILL, "second sharer of way 4");
    apply_update(later[3], 5, UPDATE_SHARED_FILL, "fourth allocation");
    apply_update(later[4], 6, UPDATE_OWNED_FILL, "fifth allocation");
    expect_held(filled[6], 6, 0, "way 6 evicted fourth");
    expect_held(later[0], 4, 0, "way 0 evicted fifth");
    expect_held(filled[7], 7, 1, "way 7 touched last in the first round");
    expect_held(later[1], 1, 1, "way 1 touched");
    drain(3000);
    if (board.eviction_snoops - evictions_before != 5)
      report_error($sformatf("%0d back-invalidates after five allocations into the full set, expected 5",
                             board.eviction_snoops - evictions_before));

    // A write of every line snoops exactly the lines still tracked
    snoops_before = board.invalidate_snoops;
    foreach (filled[k])
      void'(requester.add(address_of(filled[k]), 64, 1));
    foreach (later[k])
      void'(requester.add(address_of(later[k]), 64, 1));
    foreach (neighbour[k])
      void'(requester.add(address_of(neighbour[k]), 64, 1));
    drain(3000);
    if (board.invalidate_snoops - snoops_before != 11)
      report_error($sformatf("%0d invalidate snoops for the lines of the two sets, expected 11",
                             board.invalidate_snoops - snoops_before));
    expect_exact("victims");
  endtask

  // TEST: VICTIMS OF EVERY SET
  // Every set of every slice is filled, touched and allocated into, so that
  // an NRU word written for the wrong set, or not written, changes some
  // victim. The sets are taken one after another, so each set starts from
  // the bits that the set before it left. A touch is a shared fill by a
  // socket that does not yet hold the line, so that the entry changes.
  // Seven allocations a set make every way from 0 to 6 the victim once and
  // roll the NRU word over on way 6, so one NRU bit stuck in any set and way
  // moves a victim or the rollover.
  function automatic line_t set_line(int slice, int set, int index);
    return line_of(slice, set, 24'h050000 + 24'(index));
  endfunction

  task automatic test_victim_sets();
    update_intent intent;
    int evictions_before;
    directed_settings();
    peers.retry_discarded = 0;
    tracker.fill_delay_min = 4;
    tracker.fill_delay_max = 8;
    start_up();
    evictions_before = board.eviction_snoops;

    // Eight fills of every set
    for (int set = 0; set < SETS; set++)
      for (int way = 0; way < WAYS; way++)
        for (int slice = 0; slice < SLICES; slice++)
          void'(tracker.add(set_line(slice, set, way), way, UPDATE_SHARED_FILL));

    // The last set of each slice is touched once more, so that the first set
    // touched next starts from other bits than its own
    for (int slice = 0; slice < SLICES; slice++)
      void'(tracker.add(set_line(slice, SETS - 1, 4), 5, UPDATE_SHARED_FILL));

    // Ways 0 to 2 touched, then allocations evict ways 3 to 6 and 0 to 2
    for (int set = 0; set < SETS; set++) begin
      for (int way = 0; way < 3; way++)
        for (int slice = 0; slice < SLICES; slice++)
          void'(tracker.add(set_line(slice, set, way), way + 1, UPDATE_SHARED_FILL));
      for (int index = 8; index < 15; index++)
        for (int slice = 0; slice < SLICES; slice++)
          intent = tracker.add(set_line(slice, set, index), (index - 2) % SOCKETS, UPDATE_SHARED_FILL);
    end

    for (int i = 0; i < 150000 && !tracker.idle(); i++)
      @(negedge clk);
    wait_taken(intent, 100, "last allocation");
    drain(3000);
    if (board.eviction_snoops - evictions_before != 7 * SETS * SLICES)
      report_error($sformatf("%0d back-invalidates after seven allocations into each of %0d full sets",
                             board.eviction_snoops - evictions_before, SETS * SLICES));
    expect_exact("victim_sets");
  endtask

  // TEST: EVICTIONS
  function automatic bit eviction_answered(line_t line, int socket);
    snoop_record snoop;
    if (!peers.last_snoop.exists(peers.key(line, socket)))
      return 0;
    snoop = peers.last_snoop[peers.key(line, socket)];
    return snoop.eviction && snoop.answered == snoop.targets;
  endfunction

  // A socket that neither holds the line nor has a fill of it on the way
  function automatic int socket_without(line_t line);
    presence_t holders;
    holders = peers.holders(line);
    for (int s = 0; s < SOCKETS; s++)
      if (!holders[s])
        return s;
    return 0;
  endfunction

  // A noncoherent write parked behind an eviction leaves its line's entry in
  // place, so a later fill evicts the line a second time. West credits are
  // withheld, so the first back-invalidate stays in the block while an owned
  // fill of the line passes it. The second eviction is then dirty and its
  // writeback shows at the south port. The first eviction's socket answers
  // late, and the second back-invalidate must wait until that answer is in.
  // Hits of other lines of the slice arrive back to back around that answer,
  // so the held back-invalidate becomes due in a cycle in which the slice
  // also makes a new snoop. The second eviction owes its back-invalidate at
  // eviction-buffer entry owed_entry. For entry 0 two neighbouring evictions
  // go ahead of the first one and are answered before the second. For a
  // higher entry the first eviction takes entry 0 alone, and owed_entry - 1
  // neighbouring allocations are offered back to back just ahead of the
  // second, inside the fills that the east port takes before it closes.
  task automatic evict_behind_parked_write(int west_credits, int slice, int burst_lead, int owed_entry);
    localparam int SET = 97;
    localparam int ANSWER = 200;         // latency of the first eviction's socket
    line_t burst [$];
    line_t line;
    line_t touched;
    int first_way;
    int first_socket;
    int dropped_way;
    int owner;
    update_intent owned;
    snoop_record first_snoop;
    snoop_record second_snoop;
    write_record first;
    write_record second;
    line_t neighbour_victims [2];
    int neighbour_sockets [2];
    int granted_before;
    int granted_start;
    update_intent neighbours [$];

    granted_start = peers.credits_granted;

    // Lines for the burst of hits, 24 lines in six 256-byte blocks
    for (int k = 0; k < 24; k++) begin
      burst.push_back(line_of(slice, k, 24'h0d1000 + 24'(slice)));
      owned = tracker.add(burst[k], 1 + k % 4, UPDATE_SHARED_FILL);
      peers.line_latency[burst[k]] = 300;
    end
    wait_taken(owned, 400, "fills of the lines hit in the burst");

    // Full sets, and the line that the next allocation evicts
    fill_set(slice, SET, "fills of the set evicted twice");
    for (int k = 0; k < 2; k++) begin
      fill_set(slice, SET + 1 + k, "fills of a neighbouring set");
      neighbour_victims[k] = victim_of(slice, SET + 1 + k);
      neighbour_sockets[k] = board.filter.victim_way(slice, SET + 1 + k);
    end
    line = victim_of(slice, SET);
    first_way = board.filter.victim_way(slice, SET);
    first_socket = first_way;            // fill_set gives way w to socket w
    dropped_way = (first_way + 1) % WAYS;
    owner = (first_socket + 3) % SOCKETS;

    // First eviction, held in the block. For entry 0 allocations into the
    // two neighbouring sets go just ahead of it, so it takes eviction-buffer
    // entry 2. The three fills are offered back to back, before the east port
    // can close on the first two evictions, so all three are taken.
    if (owed_entry == 0)
      for (int k = 0; k < 2; k++)
        void'(tracker.add(fresh_line(slice, SET + 1 + k), owner, UPDATE_SHARED_FILL));
    apply_update(fresh_line(slice, SET), owner, UPDATE_SHARED_FILL, "allocation that evicts the line");

    // Two credits let the neighbouring back-invalidates leave, and the rest
    // stay with the peers until the second eviction
    if (owed_entry == 0) begin
      granted_before = peers.credits_granted;
      peers.credits_to_grant = 2;
      for (int i = 0; i < 20 && peers.credits_granted - granted_before < 2; i++)
        @(negedge clk);
      peers.withhold_credits = 1;
      for (int i = 0; i < 300 && !(eviction_answered(neighbour_victims[0], neighbour_sockets[0]) &&
                                   eviction_answered(neighbour_victims[1], neighbour_sockets[1])); i++)
        @(negedge clk);
      for (int k = 0; k < 2; k++)
        if (!eviction_answered(neighbour_victims[k], neighbour_sockets[k]))
          report_error($sformatf("the back-invalidate of line %h was not answered on the first two credits",
                                 neighbour_victims[k]));
    end else
      peers.withhold_credits = 1;

    // A clean drop frees the next way, and an owned fill of the line takes it without a victim
    apply_update(line_of(slice, SET, board.filter.entries[slice][SET][dropped_way].tag), dropped_way,
                 UPDATE_CLEAN_DROP, "clean drop in the set evicted twice");
    owned = tracker.add(line, owner, UPDATE_OWNED_FILL);
    owned.directed_modify = 1;
    owned.modify_data = random.data();
    owned.modify_mask = '1;
    wait_taken(owned, 400, "owned fill past the first eviction");
    wait_cycles(60);

    // Touches until the line is the next victim
    for (int k = 0; k < 2 * WAYS && victim_of(slice, SET) != line; k++) begin
      touched = victim_of(slice, SET);
      apply_update(touched, socket_without(touched), UPDATE_SHARED_FILL, "touch of the set evicted twice");
    end
    if (victim_of(slice, SET) != line)
      report_error($sformatf("line %h did not become the victim of its set again", line));
    if (!peers.owns_dirty(line, owner))
      report_error($sformatf("socket %0d did not modify line %h after its owned fill", owner, line));

    // Noncoherent write, parked behind the first eviction
    void'(requester.add(address_of(line), 64, 0));
    wait_beats(requester.beats_planned, 200);
    wait_cycles(30);
    expect_writes(line, 0, "noncoherent write behind an eviction without west credits");

    // Second eviction, behind the neighbouring ones that fill the entries
    // between, then the credits
    neighbours.delete();
    for (int k = 0; k < owed_entry - 1; k++)
      neighbours.push_back(tracker.add(fresh_line(slice, SET + 1 + k), owner, UPDATE_SHARED_FILL));
    apply_update(fresh_line(slice, SET), owner, UPDATE_SHARED_FILL, "allocation that evicts the line again");
    foreach (neighbours[k])
      if (neighbours[k].taken_cycle < 0)
        report_error($sformatf("slice %0d: neighbouring allocation %0d not taken ahead of the second eviction",
                               slice, k));
    peers.socket_latency[first_socket] = ANSWER;
    peers.exact_socket_latency = 1;
    peers.credit_total = west_credits;
    peers.credits_to_grant = west_credits - (peers.credits_granted - granted_start);
    peers.withhold_credits = 0;
    for (int i = 0; i < 300 && snoop_since(line, first_socket, 0) == null; i++)
      @(negedge clk);
    first_snoop = snoop_since(line, first_socket, 0);
    if (first_snoop == null)
      report_error($sformatf("line %h: the first back-invalidate did not leave on the returned credits", line));
    else begin
      wait_cycles(first_snoop.cycle + ANSWER - burst_lead - cycle);
      for (int k = 0; k < burst.size(); k += 4)
        void'(requester.add(address_of(burst[k]), 256, 1));
    end
    drain(3000);
    peers.socket_latency.delete();
    peers.exact_socket_latency = 0;
    foreach (burst[k])
      peers.line_latency.delete(burst[k]);

    // The second back-invalidate leaves after the first is answered, and the
    // parked write reaches memory ahead of the second eviction's writeback
    first_snoop = snoop_since(line, first_socket, 0);
    second_snoop = snoop_since(line, owner, 0);
    if (first_snoop == null || second_snoop == null)
      report_error($sformatf("line %h: both back-invalidates were not seen", line));
    else if (!first_snoop.eviction || !second_snoop.eviction)
      report_error($sformatf("line %h: both back-invalidates were not seen", line));
    else if (second_snoop.cycle <= first_snoop.last_response_cycle)
      report_error($sformatf("line %h: the second back-invalidate left at cycle %0d, before the first was answered at %0d",
                             line, second_snoop.cycle, first_snoop.last_response_cycle));
    expect_writes(line, 2, "line evicted twice behind a noncoherent write");
    first = write_of(line, 0);
    second = write_of(line, 1);
    if (first != null && second != null && (first.writeback || !second.writeback))
      report_error($sformatf("line %h: the second eviction's writeback overtook the write parked behind the first",
                             line));
    expect_memory(line, owned.modify_data, "line evicted twice behind a noncoherent write");
  endtask

  // South credits are withheld behind noncoherent writes of one slice, so
  // the results of its evictions wait in egress and keep their top eviction
  // ids. Four evictions take all four ids of the slice: three are answered
  // and the fourth owner answers late. The owners modified their lines,
  // except one of the first three, chosen by slice. An eviction of another slice
  // then ends and frees its own id, and one more eviction of the slice must
  // wait for an id. Had it taken one still in use, a dirty line would go
  // south to the new victim's line. The victims share one partial tag and
  // the allocating lines have another, so that no fill waits for a victim.
  task automatic evictions_holding_every_id(int slice);
    localparam int SET = 120;
    localparam int LATE = 300;           // latency of the fourth owner
    int other;
    line_t ways [WAYS];
    line_t neighbour;
    update_intent owners [EVICTIONS];
    update_intent intent;
    update_intent last;
    snoop_record freed;
    snoop_record late;
    snoop_record back_invalidate;
    write_record write;
    string what;
    what = $sformatf("slice %0d, evictions holding every id", slice);
    other = (slice + 1) % SLICES;

    // The simulator keeps automatic variables from the previous call, so the
    // owners of clean ways are cleared here.
    foreach (owners[way])
      owners[way] = null;

    // Full sets, ways 0 to 3 mostly owned and modified
    for (int way = 0; way < WAYS; way++) begin
      ways[way] = line_of(slice, SET, 24'h0d6000 + 24'(4 * way));
      if (way < EVICTIONS && way != slice % 3) begin
        owners[way] = tracker.add(ways[way], way, UPDATE_OWNED_FILL);
        owners[way].directed_modify = 1;
        owners[way].modify_data = random.data();
        owners[way].modify_mask = '1;
      end else
        void'(tracker.add(ways[way], way, UPDATE_SHARED_FILL));
    end
    for (int way = 0; way < WAYS; way++)
      intent = tracker.add(line_of(other, SET + 1, 24'h0d6000 + 24'(way)), way, UPDATE_SHARED_FILL);
    wait_taken(intent, 400, what);
    wait_cycles(40);
    neighbour = victim_of(other, SET + 1);
    if (victim_of(slice, SET) != ways[0])
      report_error($sformatf("%s: line %h is not the next victim", what, ways[0]));
    foreach (owners[way])
      if (owners[way] != null && !peers.owns_dirty(ways[way], way))
        report_error($sformatf("%s: socket %0d did not modify line %h", what, way, ways[way]));

    // Writes of the slice left short of the south port
    memory.withhold_credits = 1;
    for (int k = 0; k < 5; k++)
      void'(requester.add(address_of(line_of(slice, 4 * k, 24'h0d7000 + 24'(slice))), 256, 0));
    wait_beats(requester.beats_planned, 500);
    wait_cycles(60);
    if (board.fragments_pending == 0)
      report_error($sformatf("%s: no write was left waiting for a south credit", what));

    // Four evictions, the last one answered late
    peers.line_latency[ways[EVICTIONS - 1]] = LATE;
    for (int k = 0; k < EVICTIONS; k++) begin
      void'(tracker.add(line_of(slice, SET, 24'h0d6041 + 24'(4 * k)), 5, UPDATE_SHARED_FILL));
      for (int i = 0; i < 300 && snoop_since(ways[k], k, 0) == null; i++)
        @(negedge clk);
      for (int i = 0; i < 300 && k < EVICTIONS - 1 && !eviction_answered(ways[k], k); i++)
        @(negedge clk);
      if (snoop_since(ways[k], k, 0) == null)
        report_error($sformatf("%s: no back-invalidate of line %h", what, ways[k]));
    end

    // The other slice's eviction ends, then one more eviction of the slice
    void'(tracker.add(line_of(other, SET + 1, 24'h0d6041), 5, UPDATE_SHARED_FILL));
    for (int i = 0; i < 300 && !eviction_answered(neighbour, 0); i++)
      @(negedge clk);
    wait_cycles(30);
    last = tracker.add(line_of(slice, SET, 24'h0d6051), 5, UPDATE_SHARED_FILL);
    wait_taken(last, 200, what);
    wait_cycles(60);
    memory.withhold_credits = 0;
    drain(5000);
    peers.line_latency.delete(ways[EVICTIONS - 1]);

    // The other slice's eviction ended, and the late owner answered, around the last allocation
    freed = snoop_since(neighbour, 0, 0);
    late = snoop_since(ways[EVICTIONS - 1], EVICTIONS - 1, 0);
    if (freed == null || freed.last_response_cycle >= last.taken_cycle)
      report_error($sformatf("%s: the eviction of line %h did not end before the last allocation", what,
                             neighbour));
    if (late == null || late.last_response_cycle <= last.taken_cycle)
      report_error($sformatf("%s: socket %0d answered before the last allocation", what, EVICTIONS - 1));

    // Each dirty line goes whole to its own line, and the clean evictions write nothing
    for (int way = 0; way <= EVICTIONS; way++) begin
      if (way == EVICTIONS || owners[way] == null) begin
        expect_writes(ways[way], 0, what);
        continue;
      end
      expect_writes(ways[way], 1, what);
      write = write_of(ways[way], 0);
      back_invalidate = snoop_since(ways[way], way, 0);
      if (write != null && back_invalidate != null &&
          (!write.writeback || write.mask != '1 || write.tag != {4'b1000, 2'(slice), back_invalidate.tag[9:8]}))
        report_error($sformatf("%s: line %h written as %s with tag %h and mask %h", what, ways[way],
                               write.writeback ? "writeback" : "fragment", write.tag, write.mask));
      expect_memory(ways[way], owners[way].modify_data, what);
    end
  endtask

  task automatic test_evictions();
    line_t line;
    line_t ways [WAYS];
    line_t stream_set [WAYS];
    line_t held [$];
    update_intent intent;
    update_intent owners [EVICTIONS];
    mesh_request requests [EVICTIONS];
    mesh_request older;
    mesh_request younger;
    line_t hit_line;
    line_t victim;
    line_data_t original;
    int snoops_before;
    int evictions_before;
    int first;
    int west_credits;
    directed_settings();
    peers.retry_discarded = 0;

    // West credits, two aside, are withheld until the first phase has made its second eviction
    west_credits = peers.credit_total;
    peers.credit_total = 0;
    start_up();
    evict_behind_parked_write(west_credits, 0, 9, 0);

    // The same in every slice, each time after a core reset that takes the
    // west credits back. The burst's hits reach the slice three in every six
    // cycles, so each slice takes it twice, three cycles apart, with the
    // back-invalidate owed at entry 0. Then every slice owes it at entries 1
    // and 2.
    for (int round = 1; round < 4 * SLICES; round++) begin
      core_reset_assert();
      wait_cycles(10);
      peers.credit_total = 0;
      core_reset_release();
      wait_ports_open();
      if (round < 2 * SLICES)
        evict_behind_parked_write(west_credits, round / 2, (round % 2 == 0) ? 9 : 12, 0);
      else
        evict_behind_parked_write(west_credits, (round - 2 * SLICES) / 2, (round % 2 == 0) ? 9 : 12,
                                  1 + round % 2);
    end

    // Owed back-invalidates by entry. The east port takes a fill only while
    // at most one eviction entry is reserved, and only one more fill can be
    // on its way then, so no more than three entries are ever in use and
    // entry 3 is never allocated. Its count is printed and not required.
    for (int slice = 0; slice < SLICES; slice++)
      for (int entry = 0; entry < EVICTIONS; entry++) begin
        $display("INFO slice %0d: %0d back-invalidates owed at eviction-buffer entry %0d", slice,
                 board.owed_back_invalidates[slice][entry], entry);
        if (entry < EVICTIONS - 1 && board.owed_back_invalidates[slice][entry] == 0)
          report_error($sformatf("slice %0d: eviction-buffer entry %0d never owed a back-invalidate", slice, entry));
      end

    for (int slice = 0; slice < SLICES; slice++) begin

      // Clean drop by one of two sharers
      line = fresh_line(slice, 30 + slice);
      void'(tracker.add(line, 1, UPDATE_SHARED_FILL));
      void'(tracker.add(line, 2, UPDATE_SHARED_FILL));
      intent = tracker.add(line, 1, UPDATE_CLEAN_DROP);
      wait_taken(intent, 300, "clean drop by one of two sharers");
      wait_cycles(30);
      snoops_before = board.invalidate_snoops;
      void'(requester.add(address_of(line), 64, 1));
      drain(2000);
      if (board.invalidate_snoops - snoops_before != 1)
        report_error($sformatf("slice %0d: %0d invalidate snoops for a line with one sharer left", slice,
                               board.invalidate_snoops - snoops_before));

      // Hits of one 4 KB write hold fragment-queue entries 0 to 14 with slow
      // answers, so the writes behind the evictions below take entries 15 up.
      // The write's sixteenth line of the slice is a miss and takes no entry.
      held.delete();
      for (int k = 0; k < 15; k++) begin
        held.push_back(line_of(slice, 64 + k, 24'h0a0000 + 24'(slice)));
        intent = tracker.add(held[k], k % SOCKETS, UPDATE_SHARED_FILL);
      end
      wait_taken(intent, 400, "fills of the lines that hold the fragment queue");
      wait_cycles(40);
      foreach (held[k])
        peers.line_latency[held[k]] = 400;
      snoops_before = board.invalidate_snoops;
      void'(requester.add(address_of(line_of(0, 64, 24'h0a0000 + 24'(slice))), 4096, 1));
      for (int i = 0; i < 1000 && board.invalidate_snoops - snoops_before < held.size(); i++)
        @(negedge clk);
      if (board.invalidate_snoops - snoops_before != held.size())
        report_error($sformatf("slice %0d: %0d invalidate snoops for %0d held lines", slice,
                               board.invalidate_snoops - snoops_before, held.size()));

      // Writes of lines whose dirty evictions are still out. A fill that
      // evicts may wait at the east port for eviction room, and the evictions
      // end in the reverse order of their snoops.
      for (int way = 0; way < WAYS; way++) begin
        ways[way] = fresh_line(slice, 180 + slice);
        intent = tracker.add(ways[way], way, (way < EVICTIONS) ? UPDATE_OWNED_FILL : UPDATE_SHARED_FILL);
        if (way < EVICTIONS) begin
          owners[way] = intent;
          intent.directed_modify = 1;
          intent.modify_data = random.data();
          intent.modify_mask = '1;
        end
      end
      wait_taken(intent, 400, "fills of the set");
      wait_cycles(40);
      for (int way = 0; way < EVICTIONS; way++)
        if (!peers.owns_dirty(ways[way], way))
          report_error($sformatf("slice %0d: the owner of way %0d did not modify its line", slice, way));
      for (int way = 0; way < EVICTIONS; way++) begin
        peers.latency_min = 100 * (EVICTIONS + 1 - way);
        peers.latency_max = peers.latency_min;
        evictions_before = board.eviction_snoops;
        void'(tracker.add(fresh_line(slice, 180 + slice), WAYS - 1 - way, UPDATE_SHARED_FILL));
        for (int i = 0; i < 1000 && board.eviction_snoops == evictions_before; i++)
          @(negedge clk);
        if (board.eviction_snoops == evictions_before)
          report_error($sformatf("slice %0d: allocation %0d into the full set sent no back-invalidate", slice, way));
        requests[way] = requester.add(address_of(ways[way], 8 * way), 16, 1);
      end
      drain(3000);
      for (int way = 0; way < EVICTIONS; way++)
        expect_memory(ways[way], merge_bytes(owners[way].modify_data, requests[way].data[0],
                                             byte_range(8 * way, 8 * way + 15)),
                      $sformatf("write after the eviction of way %0d", way));
      foreach (held[k])
        peers.line_latency.delete(held[k]);
      peers.latency_min = 6;
      peers.latency_max = 24;

      // A clean eviction ends while its slice takes misses back to back, and
      // an update of the victim's line is then taken before the stream ends
      for (int way = 0; way < WAYS; way++) begin
        stream_set[way] = fresh_line(slice, 250);
        intent = tracker.add(stream_set[way], way, UPDATE_SHARED_FILL);
      end
      wait_taken(intent, 400, "fills ahead of the stream");
      wait_cycles(40);
      first = requester.beats_planned;
      for (int k = 0; k < 160; k++)
        void'(requester.add(address_of(line_of(slice, 4 * (k % 60), 24'h080000 + 24'(8 * slice + k / 60))), 256, 1));
      wait_beats(first + 100, 1000);
      intent = tracker.add(fresh_line(slice, 250), 0, UPDATE_SHARED_FILL);
      wait_taken(intent, 200, "allocation during the stream");
      for (int i = 0; i < 300 && !eviction_answered(stream_set[0], 0); i++)
        @(negedge clk);
      if (!eviction_answered(stream_set[0], 0))
        report_error($sformatf("slice %0d: the back-invalidate of way 0 was never answered", slice));
      intent = tracker.add(stream_set[0], 1, UPDATE_SHARED_FILL);
      wait_taken(intent, 100, "update of a line whose clean eviction has been answered");
      $display("INFO slice %0d: update of an answered victim taken %0d cycles after its offer", slice,
               intent.taken_cycle - intent.offer_cycle);
      if (requester.beats_taken >= requester.beats_planned)
        report_error($sformatf("slice %0d: the stream of misses ended before the update was taken", slice));
      drain(5000);
    end

    // Two writes of a line under eviction take fragment-queue entries behind
    // it and finish in one cycle when it leaves, and the result arbiter
    // serves the lower entry first. The writes follow a hit of another line a
    // little later in each round, so that in some round the hit frees a lower
    // entry between their allocations and the younger write takes it. The
    // older write is noncoherent in every other round.
    fill_set(2, 200, "fills of the set under eviction");
    for (int round = 0; round < 64; round++) begin
      hit_line = fresh_line(2, 201);
      intent = tracker.add(hit_line, 3, UPDATE_SHARED_FILL);
      wait_taken(intent, 300, "fill of the line that hits");
      wait_cycles(30);
      victim = victim_of(2, 200);
      peers.line_latency[victim] = 150;
      peers.line_latency[hit_line] = 8;
      evictions_before = board.eviction_snoops;
      void'(tracker.add(fresh_line(2, 200), 5, UPDATE_SHARED_FILL));
      for (int i = 0; i < 300 && board.eviction_snoops == evictions_before; i++)
        @(negedge clk);
      if (board.eviction_snoops == evictions_before)
        report_error($sformatf("round %0d: the allocation into the full set sent no back-invalidate", round));
      original = memory.image.read(victim);
      void'(requester.add(address_of(hit_line), 64, 1));
      wait_cycles(8 + round / 3);
      older = requester.add(address_of(victim), 32, round % 2 == 0);
      younger = requester.add(address_of(victim, 16), 32, 1);
      drain(3000);
      expect_memory(victim, merge_bytes(merge_bytes(original, older.data[0], byte_range(0, 31)), younger.data[0],
                                        byte_range(16, 47)),
                    $sformatf("round %0d: two writes behind one eviction", round));
    end
    for (int slice = 0; slice < SLICES; slice++)
      evictions_holding_every_id(slice);
    expect_exact("evictions");
  endtask

  // TEST: SNOOP QUEUE
  // With west credits withheld every slice fills its fragment queue with hits,
  // so the snoops leave later from all queue indices. Half the lines are dirty
  // in their owner, and the writes have sparse enables, so a snoop sent with
  // the wrong slot merges into the wrong write.
  task automatic test_snoop_queue();
    line_t lines [$];
    line_t line;
    update_intent intent;
    mesh_request request;
    int snoops_before;
    int evictions_before;
    int taken_before;
    int written_before;
    int held;
    bit overfilled;
    int slice;
    int most;
    int held_base [SLICES];
    int held_by_slice [SLICES];
    int dirty_before;
    directed_settings();
    peers.retry_discarded = 0;
    start_up();

    // Two blocks of 64 lines, 32 lines per slice, every one tracked
    for (int block = 0; block < 2; block++)
      for (int k = 0; k < 64; k++)
        lines.push_back(line_of(0, 64 + 16 * block, 24'h040000) + 34'(k));
    foreach (lines[k]) begin
      if (k % 2 == 0) begin
        void'(tracker.add(lines[k], 5, UPDATE_SHARED_FILL));
        intent = tracker.add(lines[k], (k / 2) % 5, UPDATE_SHARED_FILL);
      end else begin
        intent = tracker.add(lines[k], (k / 2) % SOCKETS, UPDATE_OWNED_FILL);
        intent.directed_modify = 1;
        intent.modify_data = random.data();
        intent.modify_mask = random.next();
      end
    end
    for (int slice = 0; slice < SLICES; slice++)
      for (int way = 0; way < WAYS; way++)
        intent = tracker.add(fresh_line(slice, 210 + slice), way, UPDATE_SHARED_FILL);
    for (int i = 0; i < 4000 && !tracker.idle(); i++)
      @(negedge clk);
    wait_taken(intent, 100, "last fill");
    wait_cycles(60);

    // Writes of both blocks queue up behind the withheld credits, and the
    // back-invalidates of one allocation per slice queue up behind them
    peers.withhold_credits = 1;
    snoops_before = board.invalidate_snoops;
    evictions_before = board.eviction_snoops;
    for (int block = 0; block < 2; block++)
      void'(requester.add(address_of(lines[64 * block]), 4096, 1, 1));
    wait_cycles(600);
    for (int slice = 0; slice < SLICES; slice++)
      void'(tracker.add(fresh_line(slice, 210 + slice), 7, UPDATE_OWNED_FILL));
    wait_cycles(100);
    if (board.invalidate_snoops - snoops_before > peers.credit_total)
      report_error("more snoops sent than west credits granted");
    peers.withhold_credits = 0;
    drain(5000);
    if (board.invalidate_snoops - snoops_before != lines.size())
      report_error($sformatf("%0d invalidate snoops for %0d tracked lines", board.invalidate_snoops - snoops_before,
                             lines.size()));
    if (board.eviction_snoops - evictions_before != SLICES)
      report_error($sformatf("%0d back-invalidates for one allocation into a full set of each slice",
                             board.eviction_snoops - evictions_before));

    // Every fragment-queue entry of every slice takes a dirty answer. Each
    // slice gets four more owned lines than it has entries, because the west
    // credits still in hand let the first snoops go and free low entries.
    lines.delete();
    for (int k = 0; k < SLICES * (FRAGMENT_QUEUE_DEPTH + 4); k++) begin
      lines.push_back(line_of(0, 128, 24'h0c0000) + 34'(k));
      intent = tracker.add(lines[k], k % SOCKETS, UPDATE_OWNED_FILL);
      intent.directed_modify = 1;
      intent.modify_data = random.data();
      intent.modify_mask = random.next();
    end
    for (int i = 0; i < 4000 && !tracker.idle(); i++)
      @(negedge clk);
    wait_taken(intent, 100, "last owned fill");
    wait_cycles(60);
    peers.withhold_credits = 1;
    dirty_before = peers.dirty_responses;
    void'(requester.add(address_of(lines[0]), 64 * 64, 1, 1));
    void'(requester.add(address_of(lines[64]), 64 * (lines.size() - 64), 1, 1));
    wait_cycles(400);
    peers.withhold_credits = 0;
    drain(5000);
    if (peers.dirty_responses - dirty_before != lines.size())
      report_error($sformatf("%0d dirty answers for %0d owned lines", peers.dirty_responses - dirty_before,
                             lines.size()));

    // Every write-buffer slot fills while memory withholds south credits, and
    // the ingress register holds one more beat, which has no slot yet.
    // Credits then come back one at a time, and a freed slot takes one of the
    // waiting beats, so the buffer stays full through all its slots.
    memory.withhold_credits = 1;
    taken_before = requester.beats_taken;
    written_before = board.memory_writes;
    for (int k = 0; k < 5; k++)
      void'(requester.add(address_of(line_of(0, 0, 24'h060000 + 24'(k))), 4096, 1));
    wait_port_stalled(3000, "write buffer filling");
    held = (requester.beats_taken - taken_before) - (board.memory_writes - written_before);
    if (held != SLOTS + INGRESS_BEATS)
      report_error($sformatf("%0d writes held between the mesh and south ports when the port stopped, expected %0d",
                             held, SLOTS + INGRESS_BEATS));
    overfilled = 0;
    for (int k = 0; k < SLOTS + 16; k++) begin
      memory.credits_released = 1;
      for (int i = 0; i < 24; i++) begin
        @(negedge clk);
        held = (requester.beats_taken - taken_before) - (board.memory_writes - written_before);
        if (held > SLOTS + INGRESS_BEATS && !overfilled) begin
          overfilled = 1;
          report_error($sformatf("%0d writes held between the mesh and south ports, more than the %0d slots",
                                 held, SLOTS));
        end
      end
    end
    if (requester.beats_taken >= requester.beats_planned)
      report_error("the mesh port ran out of beats before every slot had been freed once");
    memory.credits_released = 0;
    memory.withhold_credits = 0;
    drain(5000);

    // The fragments of one slice that have not gone south stop at the slice
    // router's limit, with one more beat in the ingress register
    for (int slice = 0; slice < SLICES; slice++) begin
      memory.withhold_credits = 1;
      taken_before = requester.beats_taken;
      written_before = board.memory_writes;
      for (int k = 0; k < (FRAGMENT_LIMIT + memory.credit_total) / 4 + 2; k++)
        void'(requester.add(address_of(line_of(slice, 4 * k, 24'h070000 + 24'(slice))), 256, 1));
      wait_port_stalled(3000, "fragment limit");
      held = (requester.beats_taken - taken_before) - (board.memory_writes - written_before);
      if (held != FRAGMENT_LIMIT + INGRESS_BEATS)
        report_error($sformatf("slice %0d: the mesh port stopped with %0d beats short of the south port, expected %0d",
                               slice, held, FRAGMENT_LIMIT + INGRESS_BEATS));
      memory.withhold_credits = 0;
      drain(5000);
    end

    // With south credits withheld the slices hold different numbers of
    // fragments, and each credit then carries a write of a slice that holds
    // the most
    memory.withhold_credits = 1;
    for (int slice = 0; slice < SLICES; slice++)
      held_base[slice] = beats_to_slice[slice] - writes_from_slice[slice];
    for (int k = 0; k < 15; k++) begin
      slice = (k < 2) ? 1 : (k < 5) ? 3 : (k < 9) ? 2 : 0;
      void'(requester.add(address_of(line_of(slice, 4 * k, 24'h0b0000 + 24'(slice))), 256, 1));
    end
    wait_beats(requester.beats_planned, 2000);
    wait_cycles(100);
    for (int k = 0; k < 60; k++) begin
      most = 0;
      for (int s = 0; s < SLICES; s++) begin
        held_by_slice[s] = beats_to_slice[s] - writes_from_slice[s] - held_base[s];
        if (held_by_slice[s] > most)
          most = held_by_slice[s];
      end
      if (most == 0)
        break;
      written_before = board.memory_writes;
      memory.credits_released = 1;
      wait_cycles(24);
      if (board.memory_writes != written_before + 1)
        report_error($sformatf("one south credit carried %0d writes", board.memory_writes - written_before));
      else if (held_by_slice[last_write_slice] != most)
        report_error($sformatf("a south credit sent a write of slice %0d with %0d fragments, while one held %0d",
                               last_write_slice, held_by_slice[last_write_slice], most));
    end
    memory.credits_released = 0;
    memory.withhold_credits = 0;
    drain(5000);
    expect_exact("snoop_queue");
  endtask

  // TEST: LINE WAITS
  // In each slice an eviction's back-invalidate waits for a west credit
  // while an owned fill of its line passes it, and the new owner writes the
  // line. A write of the line then hits the new entry behind the eviction.
  // The new owner answers dirty at once and the old holder clean late, so
  // four dirty lines would fill the merge buffer ahead of the answers that
  // the evictions need. Hits of other lines ahead of those writes hold the
  // lowest fragment-queue entries of every slice, so each write's snoop is
  // held at the entry numbered held_entries.
  task automatic eviction_behind_dirty_answers(int west_credits, int held_entries);
    localparam int SET = 44;
    logic [39:0] held_base;
    line_t held [$];
    int evictions_before;
    line_t victims [SLICES];
    line_t newcomers [SLICES];
    update_intent owners [SLICES];
    mesh_request writes [SLICES];
    update_intent intent;
    line_t other;
    snoop_record back_invalidate;
    snoop_record invalidate;
    write_record write;
    line_data_t expected;
    int snoops_before;
    int granted_before;

    // Full sets, the line in way 0 owned by socket 0, and one more owned line
    for (int way = 0; way < WAYS; way++)
      for (int slice = 0; slice < SLICES; slice++) begin
        intent = tracker.add(line_of(slice, SET, 24'h0d0000 + 24'(way)), way, UPDATE_OWNED_FILL);
        if (way == 0)
          victims[slice] = intent.line;
      end
    other = line_of(0, SET + 1, 24'h0d0100);
    intent = tracker.add(other, 1, UPDATE_OWNED_FILL);
    wait_taken(intent, 1000, "owned fills of the full sets");

    // Shared lines for the hits that hold the low entries, in two 4 KB blocks
    held_base = {24'h0d2000, 16'h0000};
    for (int slice = 0; slice < SLICES; slice++)
      for (int n = 0; n < held_entries; n++) begin
        held.push_back(held_base[39:6] + 34'(16 * (n / 4) + 4 * slice + n % 4));
        intent = tracker.add(held[$], 1 + n % 4, UPDATE_SHARED_FILL);
      end
    if (held.size() > 0)
      wait_taken(intent, 1000, "fills of the lines that hold the low entries");
    wait_cycles(40);

    // A write of the other line takes the only west credit, which the link keeps
    evictions_before = board.eviction_snoops;
    granted_before = peers.credits_granted;
    snoops_before = board.invalidate_snoops;
    void'(requester.add(address_of(other), 64, 1));
    for (int i = 0; i < 300 && board.invalidate_snoops == snoops_before; i++)
      @(negedge clk);
    peers.withhold_credits = 1;
    if (board.invalidate_snoops - snoops_before != 1)
      report_error("the write of the other line sent no invalidate on the only west credit");

    // Evictions held in the block, a clean drop of the newcomer and an owned
    // fill of the evicted line by socket 5, which then writes it
    for (int slice = 0; slice < SLICES; slice++) begin
      newcomers[slice] = line_of(slice, SET, 24'h0d0010);
      intent = tracker.add(newcomers[slice], 6, UPDATE_OWNED_FILL);
    end
    wait_taken(intent, 400, "owned fill that evicts the line in way 0");
    wait_cycles(40);
    if (board.eviction_snoops != evictions_before)
      report_error("a back-invalidate left without a west credit");
    foreach (newcomers[slice])
      intent = tracker.add(newcomers[slice], 6, UPDATE_CLEAN_DROP);
    wait_taken(intent, 400, "clean drop of the newcomer");
    wait_cycles(40);
    for (int slice = 0; slice < SLICES; slice++) begin
      owners[slice] = tracker.add(victims[slice], 5, UPDATE_OWNED_FILL);
      owners[slice].directed_modify = 1;
      owners[slice].modify_data = random.data();
      owners[slice].modify_mask = '1;
    end
    foreach (owners[slice])
      wait_taken(owners[slice], 400, "owned fill past a held eviction");
    wait_cycles(60);
    foreach (victims[slice])
      if (!peers.owns_dirty(victims[slice], 5))
        report_error($sformatf("socket 5 did not modify line %h after its owned fill", victims[slice]));

    // Writes of the held lines, which miss elsewhere, then a 16-byte write of
    // each evicted line, then the credits again, with the old holder
    // answering late
    if (held_entries > 0) begin
      void'(requester.add(held_base, 4096, 1));
      void'(requester.add(held_base + 40'd4096, 4096, 1));
      wait_beats(requester.beats_planned, 600);
    end
    foreach (victims[slice])
      writes[slice] = requester.add(address_of(victims[slice], 16), 16, 1);
    wait_beats(requester.beats_planned, 200);
    wait_cycles(40);
    peers.socket_latency[0] = 60;
    peers.socket_latency[5] = 2;
    peers.credit_total = west_credits;
    peers.credits_to_grant = west_credits - (peers.credits_granted - granted_before);
    peers.withhold_credits = 0;
    drain(5000);
    peers.socket_latency.delete();
    foreach (held[k])
      expect_writes(held[k], 1, "write of a line that holds a low entry");

    // Each write follows its line's eviction and merges the dirty line
    foreach (victims[slice]) begin
      back_invalidate = snoop_since(victims[slice], 0, 0);
      invalidate = snoop_since(victims[slice], 5, 0);
      if (back_invalidate == null || invalidate == null || !back_invalidate.eviction || invalidate.eviction)
        report_error($sformatf("line %h: the back-invalidate and the invalidate were not both seen",
                               victims[slice]));
      else if (invalidate.dirty == '0)
        report_error($sformatf("line %h: socket 5 did not answer dirty", victims[slice]));
      expect_writes(victims[slice], 1, "write behind an eviction with a dirty new owner");
      write = write_of(victims[slice], 0);
      expected = merge_bytes(owners[slice].modify_data, writes[slice].data[0], writes[slice].enables[0]);
      if (write != null && (write.writeback || write.mask != '1 || write.data != expected))
        report_error($sformatf("line %h: write %s with mask %h did not merge the dirty line", victims[slice],
                               write.writeback ? "writeback" : "fragment", write.mask));
    end
  endtask

  // In each slice the line in way 0 is shared by sockets 0 and 5, and its
  // back-invalidate waits for a west credit while the read tracker
  // invalidates socket 0 and gives socket 5 an owned fill, which socket 5
  // writes. Every back-invalidate then gets a dirty answer at once and a
  // clean one from the stale target late, so the four dirty lines are in
  // the merge buffer before any eviction has all its answers.
  task automatic eviction_with_dirty_and_stale_target(int west_credits);
    localparam int SET = 52;
    localparam presence_t TARGETS = 8'b0010_0001;
    line_t victims [SLICES];
    line_t newcomers [SLICES];
    update_intent owners [SLICES];
    update_intent intent;
    line_t other;
    snoop_record back_invalidate;
    write_record write;
    int evictions_before;
    int snoops_before;
    string what;
    what = "eviction with a dirty and a stale target";

    // Shared fills of the victim by sockets 0 and 5, owned fills of the other
    // seven ways, and one owned line in the next set
    for (int slice = 0; slice < SLICES; slice++) begin
      victims[slice] = line_of(slice, SET, 24'h0d4000);
      void'(tracker.add(victims[slice], 0, UPDATE_SHARED_FILL));
      void'(tracker.add(victims[slice], 5, UPDATE_SHARED_FILL));
    end
    for (int way = 1; way < WAYS; way++)
      for (int slice = 0; slice < SLICES; slice++)
        void'(tracker.add(line_of(slice, SET, 24'h0d4000 + 24'(way)), way, UPDATE_OWNED_FILL));
    other = line_of(0, SET + 1, 24'h0d4100);
    intent = tracker.add(other, 1, UPDATE_OWNED_FILL);
    wait_taken(intent, 1000, what);
    wait_cycles(40);
    foreach (victims[slice])
      if (victim_of(slice, SET) != victims[slice] || board.filter.holders(victims[slice]) != TARGETS)
        report_error($sformatf("%s: line %h is not the next victim with holders %b", what, victims[slice],
                               TARGETS));

    // The write of the other line takes the only west credit, which the link keeps
    evictions_before = board.eviction_snoops;
    snoops_before = board.invalidate_snoops;
    void'(requester.add(address_of(other), 64, 1));
    for (int i = 0; i < 300 && board.invalidate_snoops == snoops_before; i++)
      @(negedge clk);
    peers.withhold_credits = 1;
    if (board.invalidate_snoops - snoops_before != 1)
      report_error($sformatf("%s: the write of line %h sent no invalidate on the only west credit", what, other));

    // Evictions held in the block, a clean drop of the newcomer, and an owned
    // fill of the victim by socket 5, which writes it
    for (int slice = 0; slice < SLICES; slice++) begin
      newcomers[slice] = line_of(slice, SET, 24'h0d4010);
      intent = tracker.add(newcomers[slice], 6, UPDATE_OWNED_FILL);
    end
    wait_taken(intent, 400, what);
    wait_cycles(40);
    foreach (newcomers[slice])
      intent = tracker.add(newcomers[slice], 6, UPDATE_CLEAN_DROP);
    wait_taken(intent, 400, what);
    wait_cycles(40);
    for (int slice = 0; slice < SLICES; slice++) begin
      owners[slice] = tracker.add(victims[slice], 5, UPDATE_OWNED_FILL);
      owners[slice].directed_modify = 1;
      owners[slice].modify_data = random.data();
      owners[slice].modify_mask = '1;
    end
    foreach (owners[slice])
      wait_taken(owners[slice], 400, what);
    wait_cycles(60);
    if (board.eviction_snoops != evictions_before)
      report_error($sformatf("%s: a back-invalidate left without a west credit", what));
    foreach (victims[slice])
      if (!peers.owns_dirty(victims[slice], 5) || peers.holds(victims[slice], 0))
        report_error($sformatf("%s: line %h is not held modified by socket 5 alone", what, victims[slice]));

    // Credits again, with socket 5 answering at once and socket 0 late
    peers.socket_latency[0] = 60;
    peers.socket_latency[5] = 2;
    peers.credit_total = west_credits;
    peers.credits_to_grant = west_credits - peers.credits_granted;
    peers.withhold_credits = 0;
    drain(3000);
    peers.socket_latency.delete();

    // Every answer taken, and each dirty line written back whole
    foreach (victims[slice]) begin
      back_invalidate = snoop_since(victims[slice], 0, 0);
      if (back_invalidate == null || !back_invalidate.eviction || back_invalidate.targets != TARGETS) begin
        report_error($sformatf("%s: no back-invalidate of line %h to %b", what, victims[slice], TARGETS));
        continue;
      end
      if (back_invalidate.answered != TARGETS)
        report_error($sformatf("%s: line %h, answers from %b taken, expected %b", what, victims[slice],
                               back_invalidate.answered, TARGETS));
      if (back_invalidate.dirty != 8'b0010_0000)
        report_error($sformatf("%s: line %h, socket 5 did not answer dirty", what, victims[slice]));
      expect_writes(victims[slice], 1, what);
      write = write_of(victims[slice], 0);
      if (write != null && (!write.writeback || write.mask != '1 ||
                            write.tag != {4'b1000, 2'(slice), back_invalidate.tag[9:8]}))
        report_error($sformatf("%s: line %h written as %s with tag %h and mask %h", what, victims[slice],
                               write.writeback ? "writeback" : "fragment", write.tag, write.mask));
      expect_memory(victims[slice], owners[slice].modify_data, what);
    end
  endtask

  // A write of a line whose older write awaits its answer for 300 cycles,
  // then a 4 KB write of other lines, offered back to back. Only one
  // fragment awaits answers, so the port must take one beat a cycle.
  task automatic write_behind_waiting_write(bit coherent, int index);
    localparam int BEATS = 65;
    line_t line;
    mesh_request older;
    mesh_request younger;
    int snoops_before;
    int taken_before;
    int first_cycle;
    int last_cycle;
    line = line_of(index % SLICES, 20 + index, 24'h0e0000 + 24'(index));
    apply_update(line, 2, UPDATE_OWNED_FILL, "owned fill ahead of two writes");
    peers.line_latency[line] = 300;
    snoops_before = board.invalidate_snoops;
    older = requester.add(address_of(line), 64, 1);
    for (int i = 0; i < 300 && board.invalidate_snoops == snoops_before; i++)
      @(negedge clk);
    if (board.invalidate_snoops == snoops_before)
      report_error($sformatf("line %h: the first write sent no invalidate", line));

    taken_before = requester.beats_taken;
    younger = requester.add(address_of(line, 5), 1, coherent);
    void'(requester.add({24'h0e1000 + 24'(index), 16'h0000}, 4096, 0));
    first_cycle = -1;
    last_cycle = -1;
    for (int i = 0; i < 1000 && requester.beats_taken - taken_before < BEATS; i++) begin
      @(negedge clk);
      if (first_cycle < 0 && requester.beats_taken > taken_before)
        first_cycle = cycle;
    end
    last_cycle = cycle;
    $display("INFO %s write behind a waiting write of its line: %0d beats in %0d cycles",
             coherent ? "coherent" : "noncoherent", requester.beats_taken - taken_before, last_cycle - first_cycle + 1);
    if (requester.beats_taken - taken_before < BEATS || last_cycle - first_cycle + 1 > BEATS + 5)
      report_error($sformatf("line %h: %0d beats behind a write that awaits its answer took %0d cycles, expected %0d",
                             line, requester.beats_taken - taken_before, last_cycle - first_cycle + 1, BEATS));
    drain(3000);
    peers.line_latency.delete(line);
    expect_writes(line, 2, "write behind a waiting write of its line");
    if (write_of(line, 0) != null && write_of(line, 0).fragment > write_of(line, 1).fragment)
      report_error($sformatf("line %h: the younger write reached memory first", line));
  endtask

  // A shared fill of a line waits behind a write of the line whose answer
  // comes 300 cycles after its invalidate. Thirty cycles into that wait two
  // 1-byte writes with the line's partial tag are offered, then a 4 KB write
  // of other lines, one beat a cycle. The port must go on taking a beat a
  // cycle, and the fill must reach the filter ahead of the two writes.
  task automatic update_starved_behind_write(int index, bit same_line, bit coherent);
    localparam int BEATS = 66;
    localparam int ANSWER = 300;
    line_t line;
    line_t partners [2];
    mesh_request older;
    mesh_request partner_writes [2];
    update_intent fill;
    snoop_record invalidate;
    line_data_t expected;
    int snoops_before;
    int taken_before;
    int offer_cycle;
    string what;
    what = coherent ? "coherent" : "noncoherent";
    what = {"starved update, 1-byte ", what, " writes of "};
    what = {what, same_line ? "its line" : "other lines of its partial tag"};
    line = line_of(index % SLICES, 24 + index, 24'h0e2000 + 24'(index));
    foreach (partners[k])
      partners[k] = same_line ? line : line_of(slice_of(line), set_of(line), tag_of(line) + 24'(4 * (k + 1)));
    apply_update(line, 1, UPDATE_OWNED_FILL, what);

    // The write's invalidate, answered 300 cycles after it leaves
    peers.socket_latency[1] = ANSWER;
    peers.exact_socket_latency = 1;
    snoops_before = board.invalidate_snoops;
    older = requester.add(address_of(line), 64, 1);
    for (int i = 0; i < 300 && board.invalidate_snoops == snoops_before; i++)
      @(negedge clk);
    peers.socket_latency.delete(1);
    peers.exact_socket_latency = 0;
    invalidate = snoop_since(line, 1, 0);
    if (invalidate == null) begin
      report_error($sformatf("%s: the write of line %h sent no invalidate", what, line));
      return;
    end

    // The fill at once, the beats from 31 cycles after the invalidate
    fill = tracker.add(line, 2, UPDATE_SHARED_FILL);
    wait_cycles(invalidate.cycle + 29 - cycle);
    taken_before = requester.beats_taken;
    offer_cycle = cycle + 2;
    foreach (partners[k])
      partner_writes[k] = requester.add(address_of(partners[k], 5 + 4 * k), 1, coherent);
    void'(requester.add({24'h0e3000 + 24'(index), 16'h0000}, 4096, 0));
    for (int i = 0; i < 1000 && requester.beats_taken - taken_before < BEATS; i++)
      @(negedge clk);
    $display("INFO %s: %0d beats in %0d cycles", what, requester.beats_taken - taken_before,
             cycle - offer_cycle + 1);
    if (requester.beats_taken - taken_before < BEATS || cycle - offer_cycle + 1 > BEATS + 4)
      report_error($sformatf("%s: %0d beats taken in %0d cycles from the first offer, expected %0d in at most %0d",
                             what, requester.beats_taken - taken_before, cycle - offer_cycle + 1, BEATS, BEATS + 4));
    wait_taken(fill, 1000, what);
    drain(3000);

    // The fill read memory after the older write and before the two others
    if (fill.taken_cycle >= 0 && fill.fill_data != older.data[0])
      report_error($sformatf("%s: the fill of line %h did not read the older write alone", what, line));
    if (same_line) begin
      expect_writes(line, 3, what);
      expected = older.data[0];
      foreach (partner_writes[k])
        expected = merge_bytes(expected, partner_writes[k].data[0], partner_writes[k].enables[0]);
      expect_memory(line, expected, what);
      if (coherent && snoop_since(line, 2, invalidate.cycle + 1) == null)
        report_error($sformatf("%s: socket 2 was not snooped, so the fill reached the filter after the lookups",
                               what));
    end else begin
      expect_writes(line, 1, what);
      foreach (partners[k])
        expect_writes(partners[k], 1, what);
    end
  endtask

  // Two 4 KB writes of one region of owned lines, with answers that come
  // later for each line of a slice, so that the second write's fragments
  // chain behind the first at entries that the retiring hits free in turn.
  task automatic chains_over_queue_entries(int round);
    line_t lines [$];
    update_intent intent;
    logic [39:0] base;
    base = {24'h0f0000 + 24'(round), 16'h0000};
    for (int k = 0; k < 64; k++) begin
      lines.push_back(base[39:6] + 34'(k));
      intent = tracker.add(lines[k], k % SOCKETS, UPDATE_OWNED_FILL);
      peers.line_latency[lines[k]] = 60 + 12 * ((round == 3) ? 15 - k / 4 : k / 4) + 20 * round;
    end
    wait_taken(intent, 2000, "owned fills of the region written twice");
    wait_cycles(60);
    void'(requester.add(base, (round == 1 || round == 2) ? 2048 : 4096, 1));
    void'(requester.add(base, 4096, round == 1));
    drain(5000);
    foreach (lines[k]) begin
      peers.line_latency.delete(lines[k]);
      if (board.state_of(lines[k]).writes.size() < 1)
        report_error($sformatf("line %h of the region written twice never reached memory", lines[k]));
    end
  endtask

  // Twenty hits of one slice hold entries 0 to 19, and writes of the same
  // lines chain behind them at entries 20 to 23.
  task automatic chains_at_top_entries(int slice);
    line_t lines [$];
    update_intent intent;
    logic [39:0] base;
    base = {24'h0f1000 + 24'(slice), 16'h0000} + 40'(256 * slice);
    for (int request = 0; request < 5; request++)
      for (int k = 0; k < 4; k++) begin
        lines.push_back(base[39:6] + 34'(16 * request + k));
        intent = tracker.add(lines[$], (request + k) % SOCKETS, UPDATE_OWNED_FILL);
        peers.line_latency[lines[$]] = 150;
      end
    wait_taken(intent, 2000, "owned fills of one slice's lines");
    wait_cycles(60);
    for (int pass = 0; pass < 2; pass++)
      for (int request = 0; request < 5; request++)
        void'(requester.add(base + 40'(1024 * request), 256, pass == 0));
    drain(5000);
    foreach (lines[k]) begin
      peers.line_latency.delete(lines[k]);
      expect_writes(lines[k], 2, "line written twice in one slice");
    end
  endtask

  // Hits of slice 0 await their answers for 300 cycles, so slice 0 has the
  // most fragments outstanding and egress names it first while it has no
  // result to send. One-line writes of slices 1 and 3, offered one at a
  // time, must still go south at once through the round robin.
  task automatic writes_beside_waiting_slice();
    localparam int HELD = 8;
    localparam int BOUND = 30;           // cycles from the beat to its memory write
    line_t held [$];
    line_t line;
    update_intent intent;
    int snoops_before;
    int taken_cycle;
    int longest;
    for (int k = 0; k < HELD; k++) begin
      held.push_back(line_of(0, 4 * k, 24'h0f2000));
      intent = tracker.add(held[k], 1 + k % 4, UPDATE_SHARED_FILL);
      peers.line_latency[held[k]] = 300;
    end
    wait_taken(intent, 400, "fills of the lines that slice 0 holds");
    wait_cycles(40);
    snoops_before = board.invalidate_snoops;
    foreach (held[k])
      void'(requester.add(address_of(held[k]), 64, 1));
    for (int i = 0; i < 200 && board.invalidate_snoops - snoops_before < HELD; i++)
      @(negedge clk);
    if (board.invalidate_snoops - snoops_before != HELD)
      report_error($sformatf("%0d invalidate snoops for the %0d lines that slice 0 holds",
                             board.invalidate_snoops - snoops_before, HELD));

    // Slices 1 and 3 in turn
    longest = 0;
    for (int k = 0; k < 6; k++) begin
      line = line_of((k % 2 == 0) ? 1 : 3, 4 * k + 1, 24'h0f2100);
      void'(requester.add(address_of(line, 8), 16, 0));
      wait_beats(requester.beats_planned, 100);
      taken_cycle = cycle;
      for (int i = 0; i < BOUND && board.state_of(line).writes.size() == 0; i++)
        @(negedge clk);
      if (board.state_of(line).writes.size() == 0)
        report_error($sformatf("write of line %h in slice %0d not sent within %0d cycles while slice 0 awaits answers",
                               line, slice_of(line), BOUND));
      else if (board.state_of(line).writes[0].cycle - taken_cycle > longest)
        longest = board.state_of(line).writes[0].cycle - taken_cycle;
    end
    $display("INFO writes beside a slice that awaits answers: longest %0d cycles from beat to memory write", longest);
    foreach (held[k])
      if (board.state_of(held[k]).writes.size() != 0)
        report_error($sformatf("line %h of slice 0 written before its held answer", held[k]));
    drain(3000);
    foreach (held[k])
      peers.line_latency.delete(held[k]);
  endtask

  // A second write of a line reaches the slice while the hit ahead of it
  // retires. Eleven more hits of the slice hold entries 1 to 11, so the hit
  // takes entry 0 and the second write entry 12. The hit is answered a fixed
  // time after its invalidate, and the second write is offered one cycle
  // later in each round, so that its entry is allocated before, in and after
  // the cycle in which the hit retires. Each round writes a fresh 4 KB block.
  task automatic follower_at_retiring_hit(int slice);
    localparam int ROUNDS = 12;
    localparam int ANSWER = 90;          // socket 6 answers the hit this late
    localparam int LEAD = 10;            // offer of the second write ahead of the answer
    localparam int HOLD = ANSWER + 40;   // the other hits are answered this late
    logic [39:0] base;
    line_t line;
    line_t others [$];
    update_intent intent;
    mesh_request block;
    mesh_request second;
    snoop_record invalidate;
    int offer_cycle;
    peers.socket_latency[6] = ANSWER;
    peers.exact_socket_latency = 1;
    for (int round = 0; round < ROUNDS; round++) begin
      base = {24'h0f3000 + 24'(slice), 4'(round), 12'h000};
      line = line_of(slice, 16 * round, tag_of(base[39:6]));
      others.delete();
      for (int n = 1; n < 12; n++)
        others.push_back(line_of(slice, 16 * round + n, tag_of(base[39:6])));
      void'(tracker.add(line, 6, UPDATE_SHARED_FILL));
      foreach (others[k]) begin
        intent = tracker.add(others[k], 1 + k % 4, UPDATE_SHARED_FILL);
        peers.line_latency[others[k]] = HOLD;
      end
      wait_taken(intent, 400, "fills of the block");
      wait_cycles(40);

      block = requester.add(base, 4096, 1);
      for (int i = 0; i < 200 && snoop_since(line, 6, 0) == null; i++)
        @(negedge clk);
      invalidate = snoop_since(line, 6, 0);
      if (invalidate == null) begin
        report_error($sformatf("round %0d: the write of line %h sent no invalidate", round, line));
        break;
      end
      if (invalidate.tag[7:3] != 5'd0)
        report_error($sformatf("round %0d: the hit of line %h took fragment-queue entry %0d, not 0", round, line,
                               invalidate.tag[7:3]));
      wait_cycles(invalidate.cycle + ANSWER - LEAD + round - cycle);
      if (requester.pending.size() != 0)
        report_error($sformatf("round %0d: the 4 KB write was still being taken at the offer", round));
      offer_cycle = cycle;
      second = requester.add(address_of(line, 16), 32, 1);
      for (int i = 0; i < 200 && board.state_of(line).writes.size() < 2; i++)
        @(negedge clk);
      foreach (others[k]) begin
        invalidate = snoop_since(others[k], 1 + k % 4, 0);
        if (invalidate == null || invalidate.tag[7:3] != 5'(k + 1) || invalidate.cycle + HOLD < offer_cycle + 20)
          report_error($sformatf("round %0d: line %h did not hold fragment-queue entry %0d until the offer", round,
                                 others[k], k + 1));
      end
      expect_writes(line, 2, $sformatf("round %0d: hit and second write of one line", round));
      expect_memory(line, merge_bytes(block.data[4 * slice], second.data[0], byte_range(16, 47)),
                    $sformatf("round %0d: hit and second write of one line", round));
      drain(1000);
      foreach (others[k])
        peers.line_latency.delete(others[k]);
    end
    peers.socket_latency.delete(6);
    peers.exact_socket_latency = 0;
  endtask

  task automatic test_line_waits();
    int west_credits;
    directed_settings();
    peers.retry_discarded = 0;
    west_credits = peers.credit_total;
    peers.credit_total = 1;
    start_up();
    eviction_with_dirty_and_stale_target(west_credits);

    // Snoops held at every fragment-queue entry, each after a core reset that
    // takes the west credits back
    for (int entry = 0; entry < FRAGMENT_QUEUE_DEPTH; entry++) begin
      core_reset_assert();
      wait_cycles(10);
      peers.credit_total = 1;
      core_reset_release();
      wait_ports_open();
      eviction_behind_dirty_answers(west_credits, entry);
    end

    // Sixteen west credits, all returned the cycle after use
    peers.credits_to_grant = 16 - peers.credit_total;
    peers.credit_latency_min = 1;
    peers.credit_latency_max = 1;
    memory.credit_latency_min = 1;
    memory.credit_latency_max = 1;
    memory.ack_latency_min = 2;
    memory.ack_latency_max = 6;
    sink.ready_percent = 100;
    write_behind_waiting_write(1, 0);
    write_behind_waiting_write(0, 1);
    update_starved_behind_write(2, 0, 0);
    update_starved_behind_write(3, 1, 0);
    update_starved_behind_write(4, 1, 1);
    for (int round = 0; round < 4; round++)
      chains_over_queue_entries(round);
    for (int slice = 0; slice < SLICES; slice++)
      chains_at_top_entries(slice);
    writes_beside_waiting_slice();
    follower_at_retiring_hit(2);
    expect_exact("line_waits");
  endtask

  // TEST: CORE RESET
  task automatic test_core_reset();
    logic [31:0] status;
    logic [31:0] cycles;
    bit error;
    int start_cycle;
    update_intent intent;
    mesh_request request;
    traffic_settings();
    plan_stream(40, 7);
    start_up();

    // Reset in full traffic, with the APB crossing tried while it holds
    wait_beats(1200, 20000);
    if (peers.awaiting == 0 || board.fragments_pending == 0)
      report_error("core reset test found no traffic in flight");
    core_reset_assert();
    repeat (4) @(posedge apb_clk);
    expect_refused_at_once(0, STATUS_OFFSET, "STATUS during core reset");
    expect_read(ID_OFFSET, ID_VALUE, '1, "ID during core reset");
    expect_refused_at_once(1, CONTROL_OFFSET, "BIST start during core reset");
    expect_refused_at_once(0, 12'h040, "unmapped offset during core reset");
    wait_cycles(20);
    request = requester.add(address_of(fresh_line(0, 3)), 256, 1);
    intent = tracker.add(fresh_line(1, 4), 2, UPDATE_SHARED_FILL);
    core_reset_release();
    status_after_release("first access after the core reset", status);
    wait_ports_open(intent);
    traffic_settings();
    plan_stream(12, 5);
    drain(20000);
    expect_read(STATUS_OFFSET, 32'h11, 32'hffff_fff7, "STATUS after traffic");

    // Reset with the core clock stopped
    @(negedge clk);
    clk_running = 0;
    repeat (2) @(posedge apb_clk);
    #(1.3ns);
    rst_n = 1'b0;
    reset_neighbours();
    #(0.2ns);
    check_outputs_low("rst_n fall with clk stopped");
    repeat (4) @(posedge apb_clk);
    expect_refused_at_once(0, STATUS_OFFSET, "STATUS during core reset with clk stopped");
    expect_read(ID_OFFSET, ID_VALUE, '1, "ID during core reset with clk stopped");
    expect_refused_at_once(1, CONTROL_OFFSET, "BIST start during core reset with clk stopped");
    clk_running = 1;
    wait_cycles(10);
    void'(requester.add(address_of(fresh_line(2, 5)), 192, 1));
    intent = tracker.add(fresh_line(3, 6), 7, UPDATE_OWNED_FILL);
    core_reset_release();
    status_after_release("first access after the core reset with clk stopped", status);
    wait_ports_open(intent);
    plan_stream(8, 4);
    drain(20000);

    // Reset in the middle of a BIST run, which is abandoned, then a full run
    core_reset_assert();
    wait_cycles(20);
    core_reset_release();
    status_after_release("first access after the core reset ahead of BIST", status);
    wait_ports_open();
    apb_write(CONTROL_OFFSET, 32'h1, error);
    if (error)
      report_error("BIST start after a core reset ended with apb_pslverr");
    wait_cycles(400);
    apb_read(STATUS_OFFSET, status, error);
    if (error || !status[BIST_BUSY] || status[BIST_DONE])
      report_error($sformatf("STATUS %h with apb_pslverr %0d while BIST runs", status, error));
    core_reset_assert();
    wait_cycles(20);
    core_reset_release();
    status_after_release("first access after a core reset during BIST", status);
    wait_ports_open();
    expect_read(STATUS_OFFSET, 32'h1, '1, "STATUS after a core reset during BIST");
    expect_read(FAIL_SLICES_OFFSET, '0, '1, "BIST_FAIL_SLICES after a core reset during BIST");
    expect_read(FAIL_TOP_OFFSET, '0, '1, "BIST_FAIL_TOP after a core reset during BIST");
    expect_read(BIST_CYCLES_OFFSET, '0, '1, "BIST_CYCLES after a core reset during BIST");

    start_cycle = cycle;
    apb_write(CONTROL_OFFSET, 32'h1, error);
    if (error)
      report_error("BIST start after an abandoned run ended with apb_pslverr");
    board.filter_erased();
    status = '0;
    for (int i = 0; i < 100 && !status[BIST_DONE]; i++)
      apb_read(STATUS_OFFSET, status, error);
    expect_read(STATUS_OFFSET, 32'h0000_000d, '1, "STATUS after the run that followed an abandoned one");
    expect_read(FAIL_SLICES_OFFSET, '0, '1, "BIST_FAIL_SLICES after the run that followed an abandoned one");
    expect_read(FAIL_TOP_OFFSET, '0, '1, "BIST_FAIL_TOP after the run that followed an abandoned one");
    apb_read(BIST_CYCLES_OFFSET, cycles, error);
    if (error || cycles == 0 || cycles >= 4000)
      report_error($sformatf("BIST_CYCLES %0d with apb_pslverr %0d after the run that followed an abandoned one",
                             cycles, error));
    board.open_cycle = start_cycle + int'(cycles);
    for (int k = 0; k < 8; k++)
      void'(requester.add(address_of(fresh_line(k % 4, 160 + k)), 64, 1));
    drain(3000);
  endtask

  // TEST: APB RESET
  task automatic apb_reset_during_access(input bit write, input logic [11:0] address, input int access_cycles);
    logic [31:0] value;
    bit error;
    int waits;
    bit completed;
    fork
      apb_transfer(write, address, '0, value, error, waits, completed);
      begin
        wait (apb_psel);
        repeat (1 + access_cycles) @(posedge apb_clk);
        #(apb_period_ns * 0.3ns);
        apb_rst_n = 1'b0;
      end
    join
    if (completed)
      $display("INFO access to %h ended before the APB reset could cut it", address);
    repeat (3) @(posedge apb_clk);
    #(apb_period_ns * 0.3ns);
    apb_rst_n = 1'b1;
  endtask

  task automatic test_apb_reset();
    logic [31:0] value;
    bit error;
    int waits;
    bit completed;
    int beats_before;
    traffic_settings();
    plan_stream(60, 7);
    start_up();
    wait_beats(800, 20000);

    // Read of a core register cut in its access phase
    apb_reset_during_access(0, STATUS_OFFSET, 1);
    apb_transfer(0, STATUS_OFFSET, '0, value, error, waits, completed);
    if (!completed || error || value[31:5] != '0 || !value[INIT_DONE] || value[BIST_BUSY])
      report_error($sformatf("first STATUS read after the APB reset gave %h with apb_pslverr %0d", value, error));

    // Write cut in its setup phase, then an ID read at once
    apb_reset_during_access(1, CONTROL_OFFSET, 0);
    expect_read(ID_OFFSET, ID_VALUE, '1, "ID after the APB reset");
    expect_read(STATUS_OFFSET, 32'h11, 32'hffff_fff7, "STATUS after the second APB reset");

    // Read of a core register cut late in its access phase
    apb_reset_during_access(0, FAIL_SLICES_OFFSET, 2);
    expect_read(STATUS_OFFSET, 32'h11, 32'hffff_fff7, "STATUS after the third APB reset");

    beats_before = requester.beats_taken;
    wait_cycles(200);
    if (requester.beats_taken - beats_before < 20)
      report_error($sformatf("core traffic stalled around the APB resets, %0d beats in 200 cycles",
                             requester.beats_taken - beats_before));
    wait_beats(requester.beats_planned, 40000);
    drain(20000);
  endtask

  // TEST: CORE RESET IN AN APB ANSWER
  // rst_n falls inside the apb_clk cycle in which apb_pready is already high. The access must end with
  // the core's answer or with apb_pslverr, and apb_prdata and apb_pslverr must not move between the edge
  // that raised apb_pready and the edge at which the master samples. Every change of the two is timed,
  // because the master's own sample lies half a nanosecond before that edge.
  realtime answer_change_time = 0;

  initial forever begin
    @(apb_prdata or apb_pslverr);
    answer_change_time = $realtime;
  end

  task automatic reset_in_answer(input bit write, input logic [11:0] address, input int offset_ns,
                                 input logic [31:0] expected, input string what);
    logic [31:0] value;
    bit error;
    int waits;
    bit completed;
    bit ready_seen;
    realtime ready_edge;
    realtime sample_edge;
    logic [31:0] ready_data;
    logic ready_error;
    ready_seen = 0;
    fork
      apb_transfer(write, address, 32'h1, value, error, waits, completed);
      begin
        for (int edge_count = 0; edge_count < 70 && !ready_seen; edge_count++) begin
          @(posedge apb_clk);
          ready_edge = $realtime;
          #(0.1ns);
          ready_seen = apb_psel && apb_penable && apb_pready;
        end
        if (ready_seen) begin
          ready_data = apb_prdata;
          ready_error = apb_pslverr;
          #((real'(offset_ns) - 0.1) * 1ns);
          rst_n = 1'b0;
          reset_neighbours();
          @(posedge apb_clk);
          sample_edge = $realtime;
          if (answer_change_time > ready_edge && answer_change_time < sample_edge)
            report_error($sformatf("%s: apb_prdata %h and apb_pslverr %0d at the ready edge changed %0.3f ns before the sampling edge, to %h and %0d",
                                   what, ready_data, ready_error, (sample_edge - answer_change_time) / 1ns,
                                   apb_prdata, apb_pslverr));
        end
      end
    join
    $display("INFO %s: ended with apb_prdata %h apb_pslverr %0d", what, value, error);
    if (!ready_seen || !completed)
      report_error($sformatf("%s: access to %h did not end with apb_pready", what, address));
    else if (write && !error)
      report_error($sformatf("%s: refused BIST start ended without apb_pslverr", what));
    else if (!write && !error && value !== expected)
      report_error($sformatf("%s: read %h from %h without apb_pslverr, expected %h", what, value, address,
                             expected));
    repeat (3) @(posedge apb_clk);
  endtask

  task automatic test_core_reset_answer();
    int offsets [5] = '{1, 3, 5, 7, 9};
    logic [31:0] status;
    directed_settings();
    reset_neighbours();
    start_up();

    // STATUS read
    foreach (offsets[i]) begin
      expect_read(STATUS_OFFSET, 32'h1, '1, "STATUS ahead of a core reset");
      reset_in_answer(0, STATUS_OFFSET, offsets[i], 32'h1,
                      $sformatf("STATUS read, rst_n %0d ns into the ready cycle", offsets[i]));
      core_reset_release();
      wait_ports_open();
    end

    // BIST start refused by the init sweep
    core_reset_assert();
    wait_cycles(20);
    foreach (offsets[i]) begin
      core_reset_release();
      status_after_release($sformatf("STATUS ahead of a start refusal, rst_n %0d ns", offsets[i]), status);
      if (status[INIT_DONE])
        report_error("the init sweep ended before the start could be refused");
      reset_in_answer(1, CONTROL_OFFSET, offsets[i], '0,
                      $sformatf("refused BIST start, rst_n %0d ns into the ready cycle", offsets[i]));
    end
    core_reset_release();
    wait_ports_open();
    expect_read(STATUS_OFFSET, 32'h1, '1, "STATUS after the resets in an answer");
  endtask

  // ASSERTIONS AFTER RESET
  // The slices take the core reset from a register in the spine, so a gate-level run that starts every
  // register at one gives them a released reset until the first clock edge. The design's assertions are
  // judged from the fourth edge under reset on, as the outputs are.
  initial begin
    $assertoff;
    repeat (4) @(posedge clk);
    $asserton;
  end

  // MAIN
  initial begin
    int limit_cycles;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    seed = 64'h0;
    foreach (test_name[i])
      seed = (seed << 5) ^ (seed >> 59) ^ 64'(test_name[i]);
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("error_limit=%d", error_print_limit));
    trace = $test$plusargs("trace");
    random = new(seed);
    memory_contents = new();
    requester = new(random);
    sink = new(random);
    peers = new(random, memory_contents);
    tracker = new(random, peers, memory_contents);
    peers.tracker = tracker;
    memory = new(random, memory_contents);
    board = new(peers, requester, tracker, memory);
    tracker.monitor = board;
    requester.header_noise = !$test$plusargs("quiet_header");
    for (int i = 0; i < 3; i++)
      pass_history[i] = '0;
    first_beat_cycle = -1;
    first_ready_cycle = -1;
    environment_ready = 1;
    $display("INFO test %s seed %0d period %0.3f ns", test_name, seed, clk_period_ns);

    // POWER-ON RESET EDGE
    // Both resets start released and fall 1 ps later, so that an event-driven simulator runs every
    // register's asynchronous reset, also in gate-level runs that start every register at one.
    #1ps;
    rst_n = 1'b0;
    apb_rst_n = 1'b0;

    run_test(test_name);
    if ($value$plusargs("then=%s", next_test_name)) begin
      $display("INFO then test %s", next_test_name);
      run_test(next_test_name);
    end

    finish_test();
  end

  // The bench is held to twelve runs, so a short test can follow another in one run.
  task automatic run_test(string name);
    case (name)
      "workload": test_workload();
      "rewrite_workload": test_rewrite_workload();
      "bist": begin
        test_bist();
        core_reset_assert();
        test_bist_refusal();
      end
      "ordering": test_ordering();
      "updates": test_updates();
      "snoop_fill": test_snoop_fill();
      "bist_refusal": test_bist_refusal();
      "core_reset": test_core_reset();
      "apb_reset": test_apb_reset();
      "victims": test_victims();
      "evictions": test_evictions();
      "victim_sets": test_victim_sets();
      "snoop_queue": test_snoop_queue();
      "core_reset_answer": test_core_reset_answer();
      "line_waits": test_line_waits();
      default: report_error($sformatf("unknown test %s", name));
    endcase
  endtask

  task automatic finish_test();
    if (rst_n)
      board.final_check();
    $display("INFO %0d beats, %0d memory writes, %0d invalidate and %0d back-invalidate snoops, %0d writebacks",
             board.beats, board.memory_writes, board.invalidate_snoops, board.eviction_snoops, board.writebacks);
    $display("INFO %0d updates, %0d merges under partial enables, %0d dirty responses, %0d fills discarded, %0d done",
             board.updates, board.merges, peers.dirty_responses, peers.fills_discarded, board.completions.completed);
    if (error_count == 0)
      $display("BENCH PASS");
    else begin
      $display("INFO %0d errors", error_count);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // WATCHDOG
  initial begin
    #(clk_period_ns * 200000.0ns);
    report_error("watchdog: the test did not end within 200000 cycles");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
