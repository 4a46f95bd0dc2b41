// Type 3 memory device model behind the four lanes
`timescale 1ns/1fs

package hex_device_pkg;

  import hex_bench_pkg::*;
  import hex_reference::*;

  localparam int RING = 256;
  localparam int KEEP = 256;

  typedef struct {
    int op;
    int tag;
    int line;
    int meta;
    line_t data;
    realtime ready;
    bit old;
  } request_t;

  typedef struct {
    int kind;
    int tag;
    int line;
    int meta;
    line_t data;
    bit old;
  } response_t;

  typedef struct {
    flit_t data;
    realtime start;
    bit skp;
    int seq;
  } entry_t;

  typedef struct {
    bit valid;
    bit start;
    bit skp;
    logic [63:0] data;
  } lane_beat_t;

  typedef struct {
    longint entry;
    int beat;
    int skp_beats;
    bit in_flit;
    int idle_run;
    bit started;
  } lane_cursor_t;

  typedef struct {
    bit used;
    int line;
    int snoop_type;
    realtime key;
    longint position;
    bit placed;
    bit conflict;
    bit overflow;
    realtime ack_key;
    bit ack_placed;
    bit request_after;
    realtime request_time;
    int request_tag;
  } snoop_t;

  typedef struct {
    int line;
    int snoop_type;
    bit force_rules;
  } snoop_order_t;

  // Flit of the bench's own choice: a response named by kind and tag, or a BISnp by line and type, per slot
  typedef struct {
    int kind[8];
    int tag[8];
    int line[8];
    int snoop_type[8];
  } planned_flit_t;

  class hex_device;

    // Link timing
    realtime core_period = 1.0;
    realtime lane_period[4] = '{1.0, 1.0, 1.0, 1.0};
    realtime stream_period = 1.0;
    realtime skew[4] = '{0.0, 0.0, 0.0, 0.0};
    realtime skew_max = 0.0;
    realtime skew_spread = 0.0;
    realtime build_ahead = 4.0;
    int skp_interval = 32;
    bit link_started = 0;

    // Behaviour knobs
    int latency_min = 24;
    int latency_max = 48;
    int conflict_latency = 0;
    bit hold_on_snoop = 1;
    bit serve_paused = 0;
    bit output_paused = 0;
    bit return_at_receipt = 0;
    bit credit_hold[3] = '{0, 0, 0};
    int snoop_per_thousand = 0;
    int snoop_limit = 4;
    bit drs_pairing = 0;
    bit macro0_cmp_only = 0;
    bit corrupt_read_data = 0;
    int corrupt_meta_count = 0;
    int drop_replay_requests = 0;
    int inject_credit_overflow = -1;
    int fourth_drs_tag = -1;
    int window_base = 0;
    realtime snoop_timeout = 20000.0;
    int replay_delay = 0;
    int replay_timeout = 512;
    longint replays_started = 0;
    realtime last_replay_start = -1.0;
    int delayed_replays = 0;
    int ndr_first_slot = 0;
    int snoop_type_fixed = -1;
    bit mark_split_flit = 0;
    bit mark_found = 0;
    longint marked_entry = -1;
    int drs_first_slot = 0;
    bit snoop_reads = 0;
    int snoop_write_per_thousand = 0;

    // Requests in arrival order
    realtime request_times[$];
    int request_lines[$];

    // BISnp aimed at the issue of known lines
    bit probe_armed = 0;
    realtime probe_first_time = 0.0;
    int probe_delta = 0;
    int probe_offsets[$];
    int probe_lines[$];
    int probe_placed = 0;

    hex_random random;
    hex_reference_model reference;
    int failures = 0;

    // Memory and queues
    line_t memory_data[512];
    int memory_meta[512];
    request_t input_queue[$];
    response_t output_queue[$];
    snoop_order_t snoop_orders[$];
    logic [255:0] directed_flits[$];
    planned_flit_t planned_flits[$];
    realtime planned_starts[$];
    line_t planned_data[3];

    // Stream and replay store
    entry_t ring[RING];
    longint built_entries = 0;
    realtime next_start = 20.0;
    int entries_since_skp = 1000000;
    flit_t store[1024];
    bit store_fec_bad[1024];
    int next_seq = 0;
    longint new_flits = 0;
    bit replaying = 0;
    int replay_seq = 0;
    realtime scheduled_replay_time[$];
    int scheduled_replay_seq[$];
    int corrupt_plan[int];
    int corrupt_next_new = 0;
    int corrupt_next_replay = 0;
    int fec_next_new = 0;
    lane_cursor_t cursor[4];

    // Transmit checks
    bit tag_busy[256];
    int tag_op[256];
    realtime tag_release[256];
    int line_owner[512];
    realtime line_release[512];
    longint line_release_position[512];
    realtime line_receive_time[512];
    int line_snoop[512];
    snoop_t snoops[256];
    int outstanding_snoops = 0;
    int next_bi_id = 0;
    longint consumed[3];
    longint granted[3];
    longint pending_return[3];
    longint credit_gift[3] = '{0, 0, 0};
    bit request_seen = 0;
    int tags_in_flight = 0;
    int requests_in_flight = 0;
    int max_tags_in_flight = 0;
    int max_outstanding = 256;
    longint requests_since_enable = 0;

    // Statistics
    longint stat_flits = 0;
    longint stat_full_flits = 0;
    longint stat_drs = 0;
    longint stat_ndr = 0;
    longint stat_snoops = 0;
    longint stat_filler = 0;
    longint received_reads = 0;
    longint received_writes = 0;
    longint received_conflicts = 0;
    longint received_birsp = 0;
    longint replay_requests = 0;
    realtime replay_times[$];
    int replay_seqs[$];
    realtime birsp_delay_max = 0.0;
    realtime start_time[RING][4];
    int starts_seen[RING];
    longint starts_entry[RING];
    realtime skew_seen_max = 0.0;
    realtime skew_seen_min = 1000.0;
    longint skew_flits = 0;
    longint skew_flits_held = 0;
    realtime last_birsp_time[512];
    longint stat_request_after_birsp = 0;
    longint stat_conflict_behind_request = 0;
    longint conflicts_on_line[512];
    longint birsp_on_line[512];
    longint stat_conflict_answers = 0;

    function new(int seed, hex_reference_model reference_model);
      random = new(seed);
      reference = reference_model;
      for (int l = 0; l < 512; l++) begin
        memory_data[l] = random.line_data();
        memory_meta[l] = META_A;
        line_owner[l] = -1;
        line_release[l] = 0.0;
        line_release_position[l] = 0;
        line_receive_time[l] = 0.0;
        line_snoop[l] = -1;
        last_birsp_time[l] = -1000.0;
        conflicts_on_line[l] = 0;
        birsp_on_line[l] = 0;
      end
      for (int t = 0; t < 256; t++) begin
        tag_busy[t] = 0;
        tag_op[t] = 0;
        tag_release[t] = 0.0;
        snoops[t].used = 0;
      end
      for (int k = 0; k < RING; k++) begin
        starts_entry[k] = -1;
        starts_seen[k] = 0;
      end
      for (int n = 0; n < 4; n++) begin
        cursor[n].entry = 0;
        cursor[n].beat = 0;
        cursor[n].skp_beats = 0;
        cursor[n].in_flit = 0;
        cursor[n].idle_run = 0;
        cursor[n].started = 0;
      end
      for (int c = 0; c < 3; c++) begin
        consumed[c] = 0;
        granted[c] = 0;
        pending_return[c] = 0;
      end
    endfunction

    function void fail(string message);
      failures++;
      $display("BENCH FAIL device %0.1f ns: %s", $realtime, message);
    endfunction

    // Stream period: no lane may fall behind, and the core must keep up
    function void set_timing(realtime core, realtime lane0, realtime lane1, realtime lane2, realtime lane3,
                             realtime skew0, realtime skew1, realtime skew2, realtime skew3);
      realtime slowest;
      realtime skew_min;
      core_period = core;
      lane_period[0] = lane0;
      lane_period[1] = lane1;
      lane_period[2] = lane2;
      lane_period[3] = lane3;
      skew[0] = skew0;
      skew[1] = skew1;
      skew[2] = skew2;
      skew[3] = skew3;
      slowest = core * 1024.0 / 1025.0;
      skew_max = skew[0];
      skew_min = skew[0];
      for (int n = 0; n < 4; n++) begin
        if (lane_period[n] > slowest) begin
          slowest = lane_period[n];
        end
        if (skew[n] > skew_max) begin
          skew_max = skew[n];
        end
        if (skew[n] < skew_min) begin
          skew_min = skew[n];
        end
      end
      skew_spread = skew_max - skew_min;
      stream_period = slowest * 1.00005;
    endfunction

    function realtime half_key(realtime start, int half);
      realtime fastest = lane_period[0];
      for (int n = 1; n < 4; n++) begin
        if (lane_period[n] < fastest) begin
          fastest = lane_period[n];
        end
      end
      return start + skew_max + (4.0 * half + 3.5) * fastest;
    endfunction

    // Credits as loaded when the generator is enabled
    function void enable(int credit_init, int outstanding);
      consumed[CLASS_REQ] = 0;
      consumed[CLASS_RWD] = 0;
      consumed[CLASS_BIRSP] = 0;
      granted[CLASS_REQ] = credit_init & 8'hFF;
      granted[CLASS_RWD] = (credit_init >> 8) & 8'hFF;
      granted[CLASS_BIRSP] = (credit_init >> 16) & 8'hFF;
      max_outstanding = outstanding;
      requests_since_enable = 0;
    endfunction

    // Core reset: old requests are served at once, their answers wait
    function void core_reset();
      while (input_queue.size() > 0) begin
        request_t request = input_queue.pop_front();
        serve(request, 1);
      end
      foreach (output_queue[i]) begin
        output_queue[i].old = 1;
      end
      for (int t = 0; t < 256; t++) begin
        tag_busy[t] = 0;
        snoops[t].used = 0;
      end
      for (int l = 0; l < 512; l++) begin
        line_owner[l] = -1;
        line_snoop[l] = -1;
        line_release[l] = 0.0;
      end
      outstanding_snoops = 0;
      snoop_orders.delete();
      for (int c = 0; c < 3; c++) begin
        consumed[c] = 0;
        granted[c] = 0;
        pending_return[c] = 0;
      end
      request_seen = 0;
      tags_in_flight = 0;
      requests_in_flight = 0;
      output_paused = 1;
    endfunction

    function int old_responses();
      int count = 0;
      foreach (output_queue[i]) begin
        if (output_queue[i].old) begin
          count++;
        end
      end
      return count;
    endfunction

    // Message taken from a transmit beat
    function void receive(tx_message_t message);
      realtime now = message.time_ns;
      int tag = message.tag;
      int line = message.line;
      request_t request;
      case (message.op)
        OP_MEMRD, OP_MEMWR, OP_BICONFLICT: begin
          spend((message.op == OP_MEMWR) ? CLASS_RWD : CLASS_REQ);

          // Keep a Req credit for a BIConflict. The count here is the most the block can hold, so a miss is certain.
          if (message.op == OP_MEMRD && granted[CLASS_REQ] - consumed[CLASS_REQ] < 1) begin
            fail($sformatf("MemRd tag %0d line %0d spent the last Req credit (%0d granted, %0d spent), none is left for a BIConflict",
                           tag, line, granted[CLASS_REQ], consumed[CLASS_REQ]));
          end
          if (tag_busy[tag] && !(tag_release[tag] > 0.0 && now > tag_release[tag])) begin
            fail($sformatf("tag %0d reused while in flight (opcode %0d)", tag, message.op));
          end
          if (tag_busy[tag]) begin
            release_tag(tag);
          end
          tag_busy[tag] = 1;
          tag_op[tag] = message.op;
          tag_release[tag] = 0.0;
          tags_in_flight++;
          if (message.op != OP_BICONFLICT) begin
            requests_in_flight++;
          end
          if (requests_in_flight > max_tags_in_flight) begin
            max_tags_in_flight = requests_in_flight;
          end
          if (requests_in_flight > max_outstanding) begin
            fail($sformatf("%0d requests in flight, MAX_OUTSTANDING is %0d", requests_in_flight, max_outstanding));
          end
        end
        OP_BIRSP: begin
          spend(CLASS_BIRSP);
        end
        default: begin
        end
      endcase
      request.op = message.op;
      request.tag = tag;
      request.line = line;
      request.meta = message.meta;
      request.data = message.data;
      request.old = 0;
      request.ready = now + core_period * random.range(latency_min, latency_max);
      case (message.op)
        OP_MEMRD, OP_MEMWR: begin
          request_seen = 1;
          requests_since_enable++;
          if (message.op == OP_MEMRD) begin
            received_reads++;
          end else begin
            received_writes++;
          end
          if (line_owner[line] >= 0 && !(line_release[line] > 0.0 && now > line_release[line])) begin
            fail($sformatf("line %0d requested by tag %0d while tag %0d is in flight on it", line, tag,
                           line_owner[line]));
          end
          if (line_snoop[line] >= 0 && snoops[line_snoop[line]].conflict &&
              !(snoops[line_snoop[line]].ack_placed && now > snoops[line_snoop[line]].ack_key)) begin
            fail($sformatf("line %0d requested while its snoop is held", line));
          end
          if (line_snoop[line] >= 0 && !snoops[line_snoop[line]].conflict && now > snoops[line_snoop[line]].key) begin
            snoops[line_snoop[line]].request_after = 1;
            snoops[line_snoop[line]].request_time = now;
            snoops[line_snoop[line]].request_tag = tag;
          end
          if (now - last_birsp_time[line] < 50.0) begin
            stat_request_after_birsp++;
          end
          request_times.push_back(now);
          request_lines.push_back(line);
          line_owner[line] = tag;
          line_release[line] = 0.0;
          line_receive_time[line] = now;
          if (return_at_receipt) begin
            pending_return[(message.op == OP_MEMWR) ? CLASS_RWD : CLASS_REQ]++;
          end
          input_queue.push_back(request);

          // Snoop the line just taken, so that the request waits here for the BIRsp
          if (message.op == OP_MEMRD && snoop_reads ||
              message.op == OP_MEMWR && snoop_write_per_thousand > 0 && snoop_orders.size() < 2 &&
              random.chance(snoop_write_per_thousand)) begin
            snoop_order_t order;
            order.line = line;
            order.snoop_type = 0;
            order.force_rules = 0;
            snoop_orders.push_back(order);
          end
        end
        OP_BICONFLICT: begin
          received_conflicts++;
          check_conflict(tag, line, now);
          if (conflict_latency > 0) begin
            request.ready = now + core_period * conflict_latency;
          end
          if (return_at_receipt) begin
            pending_return[CLASS_REQ]++;
          end
          input_queue.push_back(request);
        end
        OP_BIRSP: begin
          received_birsp++;
          answer_snoop(message.tag, message.response, now);
          pending_return[CLASS_BIRSP]++;
        end
        default: begin
          fail($sformatf("opcode %0d received", message.op));
        end
      endcase
    endfunction

    function void spend(int credit_class);
      consumed[credit_class]++;
      if (consumed[credit_class] > granted[credit_class]) begin
        fail($sformatf("credit class %0d overrun: %0d spent, %0d granted", credit_class, consumed[credit_class],
                       granted[credit_class]));
      end
    endfunction

    function void release_tag(int tag);
      tag_busy[tag] = 0;
      tags_in_flight--;
      if (tag_op[tag] != OP_BICONFLICT) begin
        requests_in_flight--;
      end
    endfunction

    // Retire what the block has certainly seen by now
    function void release_due(realtime now);
      for (int t = 0; t < 256; t++) begin
        if (tag_busy[t] && tag_release[t] > 0.0 && now > tag_release[t]) begin
          release_tag(t);
        end
      end
    endfunction

    // BIConflict needs a snoop on the line and a request in flight at its commit
    function void check_conflict(int tag, int line, realtime now);
      int id = line_snoop[line];
      if (id < 0 || snoops[id].overflow) begin
        fail($sformatf("BIConflict for line %0d with no snoop outstanding", line));
        return;
      end
      if (snoops[id].conflict) begin
        fail($sformatf("second BIConflict for line %0d", line));
      end
      snoops[id].conflict = 1;
      if (!(line_owner[line] >= 0 && (line_release[line] == 0.0 ||
                                      line_release_position[line] > snoops[id].position))) begin
        fail($sformatf("BIConflict for line %0d, which had no request in flight ahead of it", line));
      end else if (line_receive_time[line] > snoops[id].key) begin
        stat_conflict_behind_request++;
      end
      conflicts_on_line[line]++;
    endfunction

    function void answer_snoop(int id, int response, realtime now);
      int line;
      if (!snoops[id].used) begin
        fail($sformatf("BIRsp BI-ID %0d with no snoop outstanding", id));
        return;
      end
      if (snoops[id].overflow) begin
        fail($sformatf("BIRsp BI-ID %0d answers a snoop that overflowed", id));
        return;
      end
      line = snoops[id].line;
      if (response != snoops[id].snoop_type) begin
        fail($sformatf("BIRsp BI-ID %0d response %0d for snoop type %0d", id, response, snoops[id].snoop_type));
      end
      if (snoops[id].conflict && !(snoops[id].ack_placed && now > snoops[id].ack_key)) begin
        fail($sformatf("BIRsp BI-ID %0d before its BIConflictAck", id));
      end
      if (!snoops[id].placed || now <= snoops[id].key) begin
        fail($sformatf("BIRsp BI-ID %0d before its BISnp", id));
      end
      if (!snoops[id].conflict && snoops[id].request_after) begin
        fail($sformatf("request tag %0d for line %0d left at %0.1f ns, ahead of the BIRsp for BI-ID %0d (BISnp at the block from %0.1f ns, %0d of %0d BIRsp credits used)",
                       snoops[id].request_tag, line, snoops[id].request_time, id, snoops[id].key, consumed[CLASS_BIRSP],
                       granted[CLASS_BIRSP]));
      end
      if (now - snoops[id].key > birsp_delay_max) begin
        birsp_delay_max = now - snoops[id].key;
      end
      if (snoops[id].conflict) begin
        stat_conflict_answers++;
      end
      memory_meta[line] = snoops[id].snoop_type ? META_S : META_I;
      last_birsp_time[line] = now;
      birsp_on_line[line]++;
      snoops[id].used = 0;
      if (line_snoop[line] == id) begin
        line_snoop[line] = -1;
      end
      outstanding_snoops--;
    endfunction

    function void serve(request_t request, bit old);
      response_t response;
      response.tag = request.tag;
      response.line = request.line;
      response.old = old;
      response.meta = 0;
      response.data = '0;
      case (request.op)
        OP_MEMRD: begin
          response.kind = KIND_DRS;
          response.meta = memory_meta[request.line];
          response.data = memory_data[request.line];
          if (corrupt_read_data) begin
            int bit_index = random.below(512);
            response.data[bit_index] ^= 1'b1;
          end else if (corrupt_meta_count > 0) begin
            corrupt_meta_count--;
            response.meta = (response.meta == META_S) ? META_I : META_S;
          end
        end
        OP_MEMWR: begin
          response.kind = KIND_CMP;
          memory_data[request.line] = request.data;
          memory_meta[request.line] = request.meta;
        end
        default: begin
          response.kind = KIND_ACK;
        end
      endcase
      if (!old && !return_at_receipt) begin
        pending_return[(request.op == OP_MEMWR) ? CLASS_RWD : CLASS_REQ]++;
      end
      output_queue.push_back(response);
    endfunction

    // Requests whose latency has passed, except those held behind a snoop
    function void serve_due(realtime now);
      if (serve_paused) begin
        return;
      end
      for (int i = 0; i < input_queue.size(); i++) begin
        request_t request = input_queue[i];
        if (request.ready > now) begin
          continue;
        end
        if (request.op != OP_BICONFLICT && hold_on_snoop && line_snoop[request.line] >= 0 &&
            !snoops[line_snoop[request.line]].overflow) begin
          continue;
        end
        input_queue.delete(i);
        i--;
        serve(request, 0);
      end
    endfunction

    function void tick(realtime now);
      release_due(now);
      serve_due(now);
      while (next_start_of_build() - build_ahead <= now) begin
        build_entry();
      end
      while (scheduled_replay_time.size() > 0 && scheduled_replay_time[0] <= now) begin
        void'(scheduled_replay_time.pop_front());
        start_replay(scheduled_replay_seq.pop_front());
      end
      for (int id = 0; id < 256; id++) begin
        if (snoops[id].used && !snoops[id].overflow && snoops[id].placed && now - snoops[id].key > snoop_timeout) begin
          fail($sformatf("BISnp BI-ID %0d line %0d unanswered for %0.0f ns", id, snoops[id].line, now - snoops[id].key));
          snoops[id].key = now;
        end
      end
    endfunction

    function realtime next_start_of_build();
      return next_start + ((entries_since_skp + 1 >= skp_interval) ? stream_period : 0.0);
    endfunction

    // Replay request from the block
    function void replay_request(int seq, realtime now);
      int distance;
      if (replay_seqs.size() > 0 && replay_seqs[replay_seqs.size() - 1] == seq && last_replay_start <
          replay_times[replay_times.size() - 1] && now - replay_times[replay_times.size() - 1] <
          (replay_timeout - 2) * core_period) begin
        fail($sformatf("replay request from %0d repeated after %0.0f cycles, REPLAY_TIMEOUT is %0d", seq,
                       (now - replay_times[replay_times.size() - 1]) / core_period, replay_timeout));
      end
      replay_requests++;
      replay_times.push_back(now);
      replay_seqs.push_back(seq);
      $display("device: replay request from %0d at %0.1f ns, next new flit %0d", seq, now, next_seq);
      if (drop_replay_requests > 0) begin
        drop_replay_requests--;
        $display("device: replay request from %0d dropped at %0.1f ns", seq, now);
        return;
      end
      distance = (next_seq - seq + 1024) % 1024;
      if (distance > KEEP || (distance > new_flits)) begin
        fail($sformatf("replay from %0d, which was never sent or is no longer kept (next %0d)", seq, next_seq));
        return;
      end
      if (replay_delay > 0 && delayed_replays > 0) begin
        delayed_replays--;
        scheduled_replay_time.push_back(now + replay_delay * core_period);
        scheduled_replay_seq.push_back(seq);
        return;
      end
      start_replay(seq);
    endfunction

    function void start_replay(int seq);
      if (seq == next_seq) begin
        return;
      end
      $display("device: replay from %0d at %0.1f ns", seq, $realtime);
      replays_started++;
      last_replay_start = $realtime;
      replaying = 1;
      replay_seq = seq;
    endfunction

    function void build_entry();
      entry_t entry;
      int mask = 0;
      bit fec_bad = 0;
      entry.skp = (entries_since_skp + 1 >= skp_interval);
      entry.start = next_start_of_build();
      entries_since_skp = entry.skp ? 0 : entries_since_skp + 1;
      next_start = entry.start + 8.0 * stream_period;
      if (replaying) begin
        entry.seq = replay_seq;
        entry.data = store[replay_seq];
        replay_seq = (replay_seq + 1) % 1024;
        if (replay_seq == next_seq) begin
          replaying = 0;
        end
        mask = corrupt_next_replay;
        corrupt_next_replay = 0;
      end else begin
        entry.seq = next_seq;
        fec_bad = (fec_next_new > 0);
        if (fec_bad) begin
          fec_next_new--;
        end
        entry.data = new_flit(next_seq, entry.start, fec_bad);
        store[next_seq] = entry.data;
        store_fec_bad[next_seq] = fec_bad;
        reference.add_flit(entry.data, next_seq, half_key(entry.start, 0), half_key(entry.start, 1));
        next_seq = (next_seq + 1) % 1024;
        new_flits++;
        if (mark_found) begin
          marked_entry = built_entries;
          mark_found = 0;
          mark_split_flit = 0;
        end
        if (corrupt_next_new != 0) begin
          corrupt_plan[entry.seq] = corrupt_next_new;
          corrupt_next_new = 0;
        end
      end
      if (corrupt_plan.exists(entry.seq)) begin
        mask |= corrupt_plan[entry.seq];
        corrupt_plan.delete(entry.seq);
      end
      if (mask[0]) begin
        entry.data[256 * 0 + 224] ^= 1'b1;
      end
      if (mask[1]) begin
        entry.data[256 * 4 + 224] ^= 1'b1;
      end
      reference.link_copy(entry.seq, !mask[0], !mask[1], store_fec_bad[entry.seq], half_key(entry.start, 1));
      ring[built_entries % RING] = entry;
      built_entries++;
    endfunction

    // Ack only after every served completion on its line
    function bit line_has_earlier(int line, int earlier);
      for (int i = 0; i < earlier; i++) begin
        if (output_queue[i].line == line && output_queue[i].kind != KIND_ACK) begin
          return 1;
        end
      end
      return 0;
    endfunction

    function flit_t new_flit(int seq, realtime start, bit fec_bad);
      flit_t flit = '0;
      logic [31:0] slots[8];
      bit slot_used[8];
      int drs_count = 0;
      line_t drs_data[3];
      logic [31:0] credit_word = '0;
      longint position_base = new_flits * 8;
      realtime key0 = half_key(start, 0);
      realtime key1 = half_key(start, 1);
      int chosen[$];
      bit directed = 0;
      int ndr_count = 0;
      for (int s = 0; s < 8; s++) begin
        slots[s] = '0;
        slot_used[s] = 0;
      end

      // Place a directed flit verbatim, with BI-IDs and snoop table entries for its BISnp
      if (directed_flits.size() > 0) begin
        directed = 1;
        for (int s = 0; s < 8; s++) begin
          slots[s] = directed_flits[0][32 * s +: 32];
          slot_used[s] = (slots[s] != 0);
          if (slots[s][31:28] == KIND_BISNP) begin
            int id = register_snoop(slots[s][8:0], slots[s][9], 1, (s < 4) ? key0 : key1, position_base + s);
            slots[s][17:10] = id[7:0];
          end
          if (slots[s][31:28] == KIND_DRS && drs_count < 3 && s < 4) begin
            drs_data[drs_count] = random.line_data();
            drs_count++;
          end
        end
        void'(directed_flits.pop_front());
      end

      // Place planned flits in consecutive flit times, the whole group ahead of the next SKP ordered set
      if (!directed && planned_flits.size() > 0 && entries_since_skp + planned_flits.size() - 1 < skp_interval) begin
        directed = 1;
        place_planned(planned_flits.pop_front(), slots, slot_used, position_base, key0, key1);
        for (int s = 0; s < 4; s++) begin
          if (slots[s][31:28] == KIND_DRS && drs_count < 3) begin
            drs_data[drs_count] = planned_data[drs_count];
            drs_count++;
          end
        end
        planned_starts.push_back(start);
      end

      // Pick up to three DRS, from slot drs_first_slot on
      if (!directed && !output_paused) begin
        for (int i = 0; i < output_queue.size() && drs_count < 3 && drs_first_slot + drs_count < 4; i++) begin
          if (output_queue[i].kind != KIND_DRS) begin
            continue;
          end
          if (drs_pairing && drs_count == 1) begin
            int first = chosen[0];
            if (output_queue[i].tag[7] != output_queue[first].tag[7] ||
                output_queue[i].line[0] != output_queue[first].line[0]) begin
              continue;
            end
          end
          chosen.push_back(i);
          drs_count++;
        end
        if (drs_pairing && drs_count == 1) begin
          for (int i = chosen[0] + 1; i < output_queue.size() && drs_count < 3 && drs_first_slot + drs_count < 4;
               i++) begin
            if (output_queue[i].kind == KIND_DRS) begin
              chosen.push_back(i);
              drs_count++;
            end
          end
        end
        foreach (chosen[k]) begin
          header_t header;
          response_t response = output_queue[chosen[k]];
          header.kind = KIND_DRS;
          header.tag = response.tag;
          header.meta = response.meta;
          header.line = 0;
          header.snoop_type = 0;
          header.bi_id = 0;
          slots[drs_first_slot + k] = encode_header(header);
          slot_used[drs_first_slot + k] = 1;
          drs_data[k] = response.data;
          if (!response.old) begin
            set_release(response.tag, response.line, (k == 0) ? key0 : key1, position_base + drs_first_slot + k);
          end
        end

        // Bad fourth DRS behind three good ones
        if (fourth_drs_tag >= 0 && drs_count == 3 && drs_first_slot == 0) begin
          header_t header;
          header.kind = KIND_DRS;
          header.tag = fourth_drs_tag;
          header.meta = 0;
          header.line = 0;
          header.snoop_type = 0;
          header.bi_id = 0;
          slots[3] = encode_header(header);
          slot_used[3] = 1;
          fourth_drs_tag = -1;
        end

        // Fill the other slots with NDR in queue order
        for (int i = 0; i < output_queue.size(); i++) begin
          int slot = -1;
          header_t header;
          bit taken = 0;
          foreach (chosen[k]) begin
            if (chosen[k] == i) begin
              taken = 1;
            end
          end
          if (taken || output_queue[i].kind == KIND_DRS) begin
            continue;
          end
          if (output_queue[i].kind == KIND_ACK && line_has_earlier(output_queue[i].line, i)) begin
            continue;
          end
          if (macro0_cmp_only && output_queue[i].tag[7]) begin
            continue;
          end
          for (int s = (output_queue[i].kind == KIND_ACK) ? 4 : ndr_first_slot; s < 8; s++) begin
            if (!slot_used[s]) begin
              slot = s;
              break;
            end
          end
          if (slot < 0) begin
            break;
          end
          header.kind = output_queue[i].kind;
          header.tag = output_queue[i].tag;
          header.meta = 0;
          header.line = 0;
          header.snoop_type = 0;
          header.bi_id = 0;
          slots[slot] = encode_header(header);
          slot_used[slot] = 1;
          chosen.push_back(i);
          ndr_count++;
          if (!output_queue[i].old) begin
            set_release(output_queue[i].tag, output_queue[i].line, (slot < 4) ? key0 : key1, position_base + slot);
            if (output_queue[i].kind == KIND_ACK) begin
              mark_ack(output_queue[i].line, (slot < 4) ? key0 : key1);
            end
          end
        end
        chosen.sort();
        for (int k = chosen.size() - 1; k >= 0; k--) begin
          output_queue.delete(chosen[k]);
        end
      end

      // Snoops in the spare slots
      if (!directed && probe_armed) begin
        place_probe(slots, slot_used, position_base, start, key1);
      end else if (!directed) begin
        place_snoops(slots, slot_used, position_base, key0, key1);
      end

      // Flit word, credit word, data beats
      flit[31:0] = seq;
      for (int c = 0; c < 3; c++) begin
        longint count = 0;
        if (!credit_hold[c]) begin
          count = pending_return[c];
          if (count > 255 - (granted[c] - consumed[c])) begin
            count = 255 - (granted[c] - consumed[c]);
          end
          if (count < 0) begin
            count = 0;
          end
        end
        if (credit_gift[c] > 0 && count + credit_gift[c] <= 255 - (granted[c] - consumed[c])) begin
          count += credit_gift[c];
          credit_gift[c] = 0;
        end
        if (inject_credit_overflow == c) begin
          count = 255;
          inject_credit_overflow = -1;
          reference.expect_credit_overflow(key1);
        end else begin
          pending_return[c] -= count;
        end
        granted[c] += count;
        credit_word[8 * c +: 8] = count[7:0];
      end
      flit = set_flit_word(flit, 4, 0, credit_word);
      for (int s = 0; s < 8; s++) begin
        flit = set_flit_word(flit, (s < 4) ? 0 : 4, 1 + s % 4, slots[s]);
      end
      for (int b = 1; b < 8; b++) begin
        if (b != 4) begin
          flit[256 * b +: 256] = {random.next(), random.next(), random.next(), random.next(), random.next(), random.next(), random.next(),
                                  random.next()};
        end
      end
      for (int k = 0; k < drs_count; k++) begin
        flit[256 * drs_data_beat(k, 0) +: 256] = drs_data[k][255:0];
        flit[256 * drs_data_beat(k, 1) +: 256] = drs_data[k][511:256];
      end

      // Flit for the split-half scenario: two DRS and a Cmp in half 1
      if (mark_split_flit && drs_count >= 2) begin
        for (int s = 4; s < 8; s++) begin
          if (slots[s][31:28] == KIND_CMP) begin
            mark_found = 1;
          end
        end
      end

      // Statistics of the window
      stat_flits++;
      stat_drs += drs_count;
      stat_ndr += ndr_count;
      if (drs_count == 3) begin
        stat_full_flits++;
      end
      return seal_flit(flit, fec_bad);
    endfunction

    // Responses of a planned flit come from the output queue, so they keep every rule of the served ones. A
    // BIConflictAck goes only behind every served completion of its line, and a BISnp only while fewer than four
    // are unanswered and none is on its line.
    function void place_planned(planned_flit_t plan, ref logic [31:0] slots[8], ref bit slot_used[8],
                               input longint position_base, input realtime key0, input realtime key1);
      int drs_count = 0;
      int taken[$];
      for (int s = 0; s < 8; s++) begin
        header_t header;
        realtime key = (s < 4) ? key0 : key1;
        int index = -1;
        if (plan.kind[s] == KIND_EMPTY) begin
          continue;
        end
        header.kind = plan.kind[s];
        header.tag = 0;
        header.meta = 0;
        header.line = 0;
        header.snoop_type = 0;
        header.bi_id = 0;
        if (plan.kind[s] == KIND_BISNP) begin
          if (outstanding_snoops >= 4 || line_snoop[plan.line[s]] >= 0) begin
            fail($sformatf("planned BISnp on line %0d with %0d unanswered", plan.line[s], outstanding_snoops));
            continue;
          end
          header.line = plan.line[s];
          header.snoop_type = plan.snoop_type[s];
          header.bi_id = register_snoop(plan.line[s], plan.snoop_type[s], 0, key, position_base + s);
        end else begin
          foreach (output_queue[i]) begin
            if (output_queue[i].kind == plan.kind[s] && output_queue[i].tag == plan.tag[s] && !output_queue[i].old) begin
              index = i;
            end
          end
          if (index < 0) begin
            fail($sformatf("planned response kind %0d tag %0d not served", plan.kind[s], plan.tag[s]));
            continue;
          end
          if (plan.kind[s] == KIND_DRS && (s >= 4 || drs_count == 3)) begin
            fail($sformatf("planned DRS tag %0d in slot %0d after %0d DRS", plan.tag[s], s, drs_count));
            continue;
          end
          if (plan.kind[s] == KIND_ACK) begin
            foreach (output_queue[i]) begin
              bit placed = 0;
              foreach (taken[k]) begin
                if (taken[k] == i) begin
                  placed = 1;
                end
              end
              if (output_queue[i].line == output_queue[index].line && output_queue[i].kind != KIND_ACK && !placed) begin
                fail($sformatf("planned BIConflictAck of line %0d ahead of the completion of tag %0d",
                               output_queue[index].line, output_queue[i].tag));
              end
            end
          end
          header.tag = plan.tag[s];
          if (plan.kind[s] == KIND_DRS) begin
            header.meta = output_queue[index].meta;
            planned_data[drs_count] = output_queue[index].data;
            key = (drs_count == 0) ? key0 : key1;
            drs_count++;
          end
          set_release(plan.tag[s], output_queue[index].line, key, position_base + s);
          if (plan.kind[s] == KIND_ACK) begin
            mark_ack(output_queue[index].line, key);
          end
          taken.push_back(index);
        end
        slots[s] = encode_header(header);
        slot_used[s] = 1;
      end
      taken.sort();
      for (int k = taken.size() - 1; k >= 0; k--) begin
        output_queue.delete(taken[k]);
      end
    endfunction

    function void set_release(int tag, int line, realtime key, longint position);
      if (tag_busy[tag] && tag_release[tag] == 0.0) begin
        tag_release[tag] = key;
      end
      if (line_owner[line] == tag && line_release[line] == 0.0) begin
        line_release[line] = key;
        line_release_position[line] = position;
      end
    endfunction

    function void mark_ack(int line, realtime key);
      int id = line_snoop[line];
      if (id >= 0) begin
        snoops[id].ack_placed = 1;
        snoops[id].ack_key = key;
      end
    endfunction

    function int free_bi_id();
      for (int k = 0; k < 256; k++) begin
        int id = (next_bi_id + k) % 256;
        if (!snoops[id].used) begin
          next_bi_id = (id + 1) % 256;
          return id;
        end
      end
      return -1;
    endfunction

    // Snoop table entry of a BISnp about to be sent, marked as overflow if it breaks the rules
    function int register_snoop(int line, int snoop_type, bit force_rules, realtime key, longint position);
      int id = free_bi_id();
      if (id < 0) begin
        return -1;
      end
      snoops[id].used = 1;
      snoops[id].line = line;
      snoops[id].snoop_type = snoop_type;
      snoops[id].key = key;
      snoops[id].position = position;
      snoops[id].placed = 1;
      snoops[id].conflict = 0;
      snoops[id].ack_placed = 0;
      snoops[id].ack_key = 0.0;
      snoops[id].request_after = 0;
      snoops[id].overflow = force_rules && (outstanding_snoops >= 4 || line_snoop[line] >= 0);
      if (!snoops[id].overflow) begin
        line_snoop[line] = id;
        outstanding_snoops++;
      end
      stat_snoops++;
      return id;
    endfunction

    // BISnp m goes in slot 4 + m, on the line that reached the port probe_delta + 2m cycles after this
    // flit's start, counted on the learned burst. So the four cover four consecutive delays.
    function void place_probe(ref logic [31:0] slots[8], ref bit slot_used[8], input longint position_base,
                              input realtime start, input realtime key1);
      int base = int'((start - probe_first_time) / core_period);
      probe_armed = 0;
      for (int m = 0; m < 4; m++) begin
        int wanted = base + probe_delta + 2 * m;
        int index = -1;
        header_t header;
        int id;
        foreach (probe_offsets[k]) begin
          if (probe_offsets[k] == wanted) begin
            index = k;
          end
        end
        if (index < 0 || slot_used[4 + m] || outstanding_snoops >= 4 || line_snoop[probe_lines[index]] >= 0) begin
          continue;
        end
        id = register_snoop(probe_lines[index], m % 2, 0, key1, position_base + 4 + m);
        if (id < 0) begin
          continue;
        end
        header.kind = KIND_BISNP;
        header.tag = 0;
        header.meta = 0;
        header.line = probe_lines[index];
        header.snoop_type = m % 2;
        header.bi_id = id;
        slots[4 + m] = encode_header(header);
        slot_used[4 + m] = 1;
        probe_placed++;
      end
    endfunction

    // Directed snoops first, then random ones at the set rate
    function void place_snoops(ref logic [31:0] slots[8], ref bit slot_used[8], input longint position_base,
                               input realtime key0, input realtime key1);
      for (int s = 7; s >= 3; s--) begin
        snoop_order_t order;
        bit have = 0;
        if (slot_used[s]) begin
          continue;
        end
        if (snoop_orders.size() > 0) begin
          order = snoop_orders[0];
          if (order.force_rules || (outstanding_snoops < 4 && line_snoop[order.line] < 0)) begin
            void'(snoop_orders.pop_front());
            have = 1;
          end
        end else if (request_seen && !output_paused && snoop_per_thousand > 0 && outstanding_snoops < snoop_limit &&
                     random.chance(snoop_per_thousand)) begin
          order.line = random.below(512);
          order.snoop_type = (snoop_type_fixed >= 0) ? snoop_type_fixed : random.below(2);
          order.force_rules = 0;
          have = (line_snoop[order.line] < 0);
        end
        if (have) begin
          header_t header;
          int id = register_snoop(order.line, order.snoop_type, order.force_rules, (s < 4) ? key0 : key1,
                                  position_base + s);
          if (id < 0) begin
            return;
          end
          header.kind = KIND_BISNP;
          header.tag = 0;
          header.meta = 0;
          header.line = order.line;
          header.snoop_type = order.snoop_type;
          header.bi_id = id;
          slots[s] = encode_header(header);
          slot_used[s] = 1;
          return;
        end
      end
    endfunction

    // Next beat of a lane at its clock edge
    function lane_beat_t lane_next(int n, realtime now);
      lane_beat_t out;
      entry_t entry;
      out.valid = 0;
      out.start = 0;
      out.skp = 0;
      out.data = {random.next(), random.next()};

      // Skip what a stopped lane missed
      if (cursor[n].in_flit && cursor[n].entry < built_entries &&
          now > ring[cursor[n].entry % RING].start + skew[n] + 10.0 * stream_period) begin
        cursor[n].in_flit = 0;
        cursor[n].entry++;
        cursor[n].skp_beats = 0;
      end
      while (!cursor[n].in_flit && cursor[n].entry < built_entries &&
             (cursor[n].entry + RING <= built_entries ||
              now > ring[cursor[n].entry % RING].start + skew[n] + 2.0 * stream_period)) begin
        cursor[n].entry++;
        cursor[n].skp_beats = 0;
      end
      if (cursor[n].entry >= built_entries) begin
        if (link_started) begin
          fail($sformatf("lane %0d found no flit built", n));
        end
        return out;
      end
      entry = ring[cursor[n].entry % RING];
      if (cursor[n].in_flit) begin
        out.valid = 1;
        out.data = entry.data[256 * cursor[n].beat + 64 * n +: 64];
        cursor[n].beat++;
        if (cursor[n].beat == 8) begin
          cursor[n].in_flit = 0;
          cursor[n].entry++;
          cursor[n].skp_beats = 0;
        end
        cursor[n].idle_run = 0;
      end else if (entry.skp && cursor[n].skp_beats == 0) begin
        out.valid = 1;
        out.skp = 1;
        cursor[n].skp_beats++;
      end else if (now >= entry.start + skew[n]) begin
        out.valid = 1;
        out.start = 1;
        out.data = entry.data[64 * n +: 64];
        measure_skew(cursor[n].entry, n, now);
        cursor[n].in_flit = 1;
        cursor[n].beat = 1;
        link_started = 1;
        cursor[n].started = 1;
        cursor[n].idle_run = 0;
      end else if (entry.skp && cursor[n].skp_beats < 4) begin
        out.valid = 1;
        out.skp = 1;
        cursor[n].skp_beats++;
      end else begin
        stat_filler++;
        cursor[n].idle_run++;
        if (cursor[n].idle_run > 1 && cursor[n].started) begin
          fail($sformatf("lane %0d idle for %0d cycles between flits", n, cursor[n].idle_run));
        end
      end
      return out;
    endfunction

    // Spread of beat 0 of one flit across the lanes, at the pins
    function void measure_skew(longint entry_index, int n, realtime now);
      int slot = entry_index % RING;
      realtime earliest;
      realtime latest;
      if (starts_entry[slot] != entry_index) begin
        starts_entry[slot] = entry_index;
        starts_seen[slot] = 0;
      end
      start_time[slot][n] = now;
      starts_seen[slot]++;
      if (starts_seen[slot] == 4) begin
        earliest = start_time[slot][0];
        latest = start_time[slot][0];
        for (int k = 1; k < 4; k++) begin
          if (start_time[slot][k] < earliest) begin
            earliest = start_time[slot][k];
          end
          if (start_time[slot][k] > latest) begin
            latest = start_time[slot][k];
          end
        end
        skew_flits++;

        // Count the flits that held the set skew, to the 1 fs time step
        if (latest - earliest >= skew_spread - 1.0e-6) begin
          skew_flits_held++;
        end
        if (latest - earliest > skew_seen_max) begin
          skew_seen_max = latest - earliest;
        end
        if (latest - earliest < skew_seen_min) begin
          skew_seen_min = latest - earliest;
        end
      end
    endfunction

    // Tags that the device has received and not yet answered
    function int unanswered_count();
      int count = 0;
      for (int t = 0; t < 256; t++) begin
        if (tag_busy[t] && tag_release[t] == 0.0) begin
          count++;
        end
      end
      return count;
    endfunction

    function bit idle();
      return input_queue.size() == 0 && output_queue.size() == 0 && outstanding_snoops == 0 &&
             snoop_orders.size() == 0 && directed_flits.size() == 0 && planned_flits.size() == 0 && !replaying;
    endfunction

    // Every snoop answered and every BIConflict justified
    function void check_drained();
      if (outstanding_snoops != 0) begin
        fail($sformatf("%0d snoops unanswered after the drain", outstanding_snoops));
      end
      if (input_queue.size() != 0 || output_queue.size() != 0) begin
        fail($sformatf("device still holds %0d requests and %0d responses", input_queue.size(), output_queue.size()));
      end
    endfunction

    // Serve one held request at once; a request on a line with a BISnp unanswered stays held
    function bit serve_now(int tag);
      request_t request;
      foreach (input_queue[i]) begin
        if (input_queue[i].tag == tag && !input_queue[i].old) begin
          request = input_queue[i];
          if (request.op != OP_BICONFLICT && hold_on_snoop && line_snoop[request.line] >= 0) begin
            return 0;
          end
          input_queue.delete(i);
          serve(request, 0);
          return 1;
        end
      end
      return 0;
    endfunction

    // Tags for directed tests
    function int served_tag(int kind, int line_bank, int macro);
      foreach (output_queue[i]) begin
        if (output_queue[i].kind == kind && !output_queue[i].old &&
            (line_bank < 0 || output_queue[i].line[0] == line_bank) && (macro < 0 || output_queue[i].tag[7] == macro)) begin
          return i;
        end
      end
      return -1;
    endfunction

    function int free_tag();
      for (int t = 0; t < 256; t++) begin
        if (!tag_busy[t]) begin
          return t;
        end
      end
      return -1;
    endfunction

  endclass

  hex_device device;

endpackage
