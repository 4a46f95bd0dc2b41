// Transaction-level reference of the receive checks
`timescale 1ns/1fs

package hex_reference;

  localparam int REQ_NONE = 0;
  localparam int REQ_MEMRD = 1;
  localparam int REQ_MEMWR = 2;
  localparam int REQ_CONFLICT = 3;

  // Transmit opcodes and header kinds, as in the specification
  localparam int OP_MEMRD = 1;
  localparam int OP_MEMWR = 2;
  localparam int OP_BIRSP = 3;
  localparam int OP_BICONFLICT = 4;
  localparam int KIND_CMP = 1;
  localparam int KIND_ACK = 2;
  localparam int KIND_DRS = 3;
  localparam int KIND_BISNP = 4;
  localparam int KIND_BAD = 15;

  localparam int CODE_DATA = 1;
  localparam int CODE_META = 2;
  localparam int CODE_NOT_IN_FLIGHT = 3;
  localparam int CODE_WRONG_RESPONSE = 4;
  localparam int CODE_BAD_HEADER = 5;
  localparam int CODE_CREDIT_OVERFLOW = 6;
  localparam int CODE_SNOOP_OVERFLOW = 7;

  // The line is always checked, as 0 where none applies, and the meta fields where they apply
  typedef struct {
    int code;
    int tag;
    int line;
    int expected_meta;
    int received_meta;
    bit check_tag;
    bit check_expected;
    bit check_received;
    realtime key;
  } record_t;

  typedef struct {
    realtime time_ns;
    int op;
    int tag;
    int line;
    int meta;
    int response;
    logic [511:0] data;
    bit claimed;
  } tx_event_t;

  typedef struct {
    realtime key;
    int kind;
    int tag;
    int meta;
    int line;
    int snoop_type;
    int bi_id;
    logic [511:0] data;
    int seq;
    int slot;
  } commit_t;

  typedef struct {
    int line;
    int snoop_type;
    int bi_id;
    int conflict_tag;
  } held_t;

  typedef struct {
    int bi_id;
    int response;
    realtime since;
  } answer_t;

  typedef struct {
    realtime time_ns;
    longint halves_ok;
    longint halves_ok_extra;
    longint halves_bad;
    longint fec_count;
    int expected;
    bit pending;
  } link_point_t;

  class hex_reference_model;

    // Bench settings
    realtime processing_delay = 4.0;
    realtime answer_timeout = 40000.0;
    realtime conflict_slack = 4000.0;
    bit verbose = 0;

    int failures = 0;

    // Tag and line state
    int tag_kind[256];
    int tag_line[256];
    int tag_expected_meta[256];
    bit tag_checked[256];
    logic [511:0] tag_expected_data[256];
    logic [511:0] shadow_data[512];
    int shadow_meta[512];
    bit shadow_valid[512];
    int line_tag[512];
    held_t held[$];
    answer_t expected_birsp[$];

    // Counters since the last core reset
    longint reads;
    longint writes;
    longint drs_count;
    longint ndr_count;
    longint snoops;
    longint conflicts;
    longint replays;
    longint errors;
    longint discarded;
    record_t expected_records[$];

    // Event queues
    tx_event_t tx_queue[$];
    commit_t commit_queue[$];
    realtime commit_key_floor = 0.0;
    realtime first_issue_after_reset = -1.0;
    bit discard_before_issue = 0;

    // Link model of the flit check
    bit link_exact = 1;
    bit link_expected_valid = 0;
    int link_expected = 0;
    bit link_pending = 0;
    bit link_consumed = 0;
    longint link_halves_ok = 0;
    longint link_halves_ok_extra = 0;
    longint link_halves_bad = 0;
    longint link_fec = 0;
    longint link_failures = 0;
    link_point_t link_history[$];

    function new();
      clear_state();
    endfunction

    function void fail(string message);
      failures++;
      $display("BENCH FAIL reference %0.1f ns: %s", $realtime, message);
    endfunction

    function void clear_state();
      for (int t = 0; t < 256; t++) begin
        tag_kind[t] = REQ_NONE;
        tag_line[t] = 0;
        tag_expected_meta[t] = 0;
        tag_checked[t] = 0;
        tag_expected_data[t] = '0;
      end
      for (int l = 0; l < 512; l++) begin
        shadow_valid[l] = 0;
        line_tag[l] = -1;
      end
      held.delete();
      expected_birsp.delete();
      reads = 0;
      writes = 0;
      drs_count = 0;
      ndr_count = 0;
      snoops = 0;
      conflicts = 0;
      replays = 0;
      errors = 0;
      expected_records.delete();
      tx_queue.delete();
      link_expected_valid = 0;
      link_pending = 0;
      link_consumed = 0;
      link_halves_ok = 0;
      link_halves_ok_extra = 0;
      link_halves_bad = 0;
      link_fec = 0;
      link_history.delete();
    endfunction

    // Core reset: the block forgets every tag and starts discarding
    function void core_reset();
      clear_state();
      commit_queue.delete();
      discard_before_issue = 1;
      first_issue_after_reset = -1.0;
    endfunction

    // Record one transmit message as it moves
    function void record_tx(int op, int tag, int line, int meta, int response, logic [511:0] data, realtime time_ns);
      tx_event_t event_record;
      event_record.time_ns = time_ns;
      event_record.op = op;
      event_record.tag = tag;
      event_record.line = line;
      event_record.meta = meta;
      event_record.response = response;
      event_record.data = data;
      event_record.claimed = 0;
      tx_queue.push_back(event_record);
      if ((op == OP_MEMRD || op == OP_MEMWR) && first_issue_after_reset < 0.0) begin
        first_issue_after_reset = time_ns;
      end
    endfunction

    function void record_replay(int seq, realtime time_ns);
      replays++;
      check_replay_sequence(seq, time_ns);
    endfunction

    // Decode the headers of a flit at its first send
    function void add_flit(logic [2047:0] flit, int seq, realtime key0, realtime key1);
      int drs_index = 0;
      int positions[6] = '{1, 2, 3, 5, 6, 7};
      for (int slot = 0; slot < 8; slot++) begin
        int beat = (slot < 4) ? 0 : 4;
        logic [31:0] word = flit[256 * beat + 32 * (1 + slot % 4) +: 32];
        int kind = word[31:28];
        commit_t item;
        if (kind == 0) begin
          continue;
        end
        item.kind = kind;
        item.tag = word[7:0];
        item.meta = word[9:8];
        item.line = word[8:0];
        item.snoop_type = word[9];
        item.bi_id = word[17:10];
        item.data = '0;
        item.seq = seq;
        item.slot = slot;
        item.key = (slot < 4) ? key0 : key1;
        if (kind == KIND_DRS) begin
          if (slot >= 4 || drs_index >= 3) begin
            item.kind = KIND_BAD;
          end else begin
            item.data[255:0] = flit[256 * positions[2 * drs_index] +: 256];
            item.data[511:256] = flit[256 * positions[2 * drs_index + 1] +: 256];
            item.key = (drs_index == 0) ? key0 : key1;
            drs_index++;
          end
        end else if (kind != KIND_CMP && kind != KIND_ACK && kind != KIND_BISNP) begin
          item.kind = KIND_BAD;
        end
        commit_queue.push_back(item);
      end
    endfunction

    // Advance: commit what is due, then the older transmit events
    function void step(realtime now);
      realtime limit;
      while (commit_queue.size() > 0 && commit_queue[0].key + processing_delay <= now) begin
        if (!try_commit(commit_queue[0], now)) begin
          break;
        end
        void'(commit_queue.pop_front());
      end
      limit = now - processing_delay;
      if (commit_queue.size() > 0 && commit_queue[0].key < limit) begin
        limit = commit_queue[0].key;
      end
      process_tx_before(limit);
      match_expected_birsp();
    endfunction

    function void process_tx_before(realtime limit);
      while (tx_queue.size() > 0 && tx_queue[0].time_ns < limit) begin
        tx_event_t event_record = tx_queue.pop_front();
        apply_tx(event_record);
      end
    endfunction

    function void apply_tx(tx_event_t event_record);
      int tag = event_record.tag;
      int line = event_record.line;
      case (event_record.op)
        OP_MEMRD, OP_MEMWR: begin
          if (tag_kind[tag] != REQ_NONE) begin
            fail($sformatf("tag %0d issued while in flight", tag));
          end
          if (line_tag[line] != -1) begin
            fail($sformatf("line %0d issued while tag %0d is in flight on it", line, line_tag[line]));
          end
          if (held_index(line) >= 0) begin
            fail($sformatf("line %0d issued while its snoop is held", line));
          end
          tag_line[tag] = line;
          line_tag[line] = tag;
          if (event_record.op == OP_MEMRD) begin
            reads++;
            tag_kind[tag] = REQ_MEMRD;
            tag_expected_meta[tag] = shadow_meta[line];
            tag_checked[tag] = shadow_valid[line];
            tag_expected_data[tag] = shadow_data[line];
          end else begin
            writes++;
            tag_kind[tag] = REQ_MEMWR;
            shadow_data[line] = event_record.data;
            shadow_meta[line] = event_record.meta;
            shadow_valid[line] = 1;
          end
        end
        OP_BICONFLICT: begin
          conflicts++;
          if (!event_record.claimed) begin
            fail($sformatf("BIConflict tag %0d line %0d answers no committed snoop", tag, line));
          end
          if (tag_kind[tag] != REQ_NONE) begin
            fail($sformatf("BIConflict tag %0d issued while in flight", tag));
          end
          tag_kind[tag] = REQ_CONFLICT;
          tag_line[tag] = line;
        end
        OP_BIRSP: begin
          if (!event_record.claimed) begin
            int found = -1;
            for (int i = 0; i < expected_birsp.size(); i++) begin
              if (expected_birsp[i].bi_id == event_record.tag) begin
                found = i;
                break;
              end
            end
            if (found < 0) begin
              fail($sformatf("BIRsp BI-ID %0d answers no committed snoop", event_record.tag));
            end else begin
              if (expected_birsp[found].response != event_record.response) begin
                fail($sformatf("BIRsp BI-ID %0d has response %0d, expected %0d", event_record.tag,
                               event_record.response, expected_birsp[found].response));
              end
              expected_birsp.delete(found);
            end
          end
        end
        default: begin
          fail($sformatf("transmit opcode %0d", event_record.op));
        end
      endcase
    endfunction

    // Claim transmitted BIRsps for resolved snoops as they appear
    function void match_expected_birsp();
      for (int i = expected_birsp.size() - 1; i >= 0; i--) begin
        int index = find_tx(OP_BIRSP, expected_birsp[i].bi_id, -1, expected_birsp[i].since);
        if (index >= 0) begin
          if (tx_queue[index].response != expected_birsp[i].response) begin
            fail($sformatf("BIRsp BI-ID %0d has response %0d, expected %0d", expected_birsp[i].bi_id,
                           tx_queue[index].response, expected_birsp[i].response));
          end
          tx_queue[index].claimed = 1;
          expected_birsp.delete(i);
        end
      end
    endfunction

    // First unclaimed transmit event of an opcode, by BI-ID (tag) or line
    function int find_tx(int op, int tag, int line, realtime after);
      for (int i = 0; i < tx_queue.size(); i++) begin
        if (tx_queue[i].op == op && !tx_queue[i].claimed && tx_queue[i].time_ns >= after) begin
          if ((tag < 0 || tx_queue[i].tag == tag) && (line < 0 || tx_queue[i].line == line)) begin
            return i;
          end
        end
      end
      return -1;
    endfunction

    function int held_index(int line);
      for (int i = 0; i < held.size(); i++) begin
        if (held[i].line == line) begin
          return i;
        end
      end
      return -1;
    endfunction

    function void add_record(int code, int tag, int line, int expected_meta, int received_meta, bit check_tag,
                             bit check_expected, bit check_received, realtime key);
      record_t record;
      record.code = code;
      record.tag = tag;
      record.line = line;
      record.expected_meta = expected_meta;
      record.received_meta = received_meta;
      record.check_tag = check_tag;
      record.check_expected = check_expected;
      record.check_received = check_received;
      record.key = key;
      errors++;
      expected_records.push_back(record);
      if (verbose) begin
        $display("reference: record code %0d tag %0d line %0d", code, tag, line);
      end
    endfunction

    // Injected credit overflow, which the device knows and the flits cannot show
    function void expect_credit_overflow(realtime key);
      add_record(CODE_CREDIT_OVERFLOW, 0, 0, 0, 0, 1, 0, 0, key);
    endfunction

    function void retire(int tag);
      if (tag_kind[tag] == REQ_MEMRD || tag_kind[tag] == REQ_MEMWR) begin
        line_tag[tag_line[tag]] = -1;
      end
      tag_kind[tag] = REQ_NONE;
    endfunction

    // Commit one message; 0 while a snoop still waits for its answer
    function bit try_commit(commit_t item, realtime now);
      int tag = item.tag;
      if (item.key > commit_key_floor) begin
        commit_key_floor = item.key;
      end
      process_tx_before(commit_key_floor);
      // A BISnp is no response, so it takes effect during the clear and RESPONSE_WAIT as well
      if (discard_before_issue && item.kind != KIND_BISNP &&
          (first_issue_after_reset < 0.0 || item.key < first_issue_after_reset)) begin
        discarded++;
        return 1;
      end
      case (item.kind)
        KIND_DRS: begin
          drs_count++;
          if (tag_kind[tag] == REQ_NONE) begin
            add_record(CODE_NOT_IN_FLIGHT, tag, 0, 0, item.meta, 1, 0, 1, item.key);
          end else if (tag_kind[tag] != REQ_MEMRD) begin
            add_record(CODE_WRONG_RESPONSE, tag, tag_line[tag], 0, item.meta, 1, 0, 1, item.key);
          end else begin
            if (tag_checked[tag] && item.data != tag_expected_data[tag]) begin
              add_record(CODE_DATA, tag, tag_line[tag], tag_expected_meta[tag], item.meta, 1, 1, 1, item.key);
            end else if (tag_checked[tag] && item.meta != tag_expected_meta[tag]) begin
              add_record(CODE_META, tag, tag_line[tag], tag_expected_meta[tag], item.meta, 1, 1, 1, item.key);
            end
            retire(tag);
          end
        end
        KIND_CMP: begin
          ndr_count++;
          if (tag_kind[tag] == REQ_NONE) begin
            add_record(CODE_NOT_IN_FLIGHT, tag, 0, 0, 0, 1, 0, 0, item.key);
          end else if (tag_kind[tag] != REQ_MEMWR) begin
            add_record(CODE_WRONG_RESPONSE, tag, tag_line[tag], 0, 0, 1, 0, 0, item.key);
          end else begin
            retire(tag);
          end
        end
        KIND_ACK: begin
          ndr_count++;
          if (tag_kind[tag] == REQ_NONE) begin
            add_record(CODE_NOT_IN_FLIGHT, tag, 0, 0, 0, 1, 0, 0, item.key);
          end else if (tag_kind[tag] != REQ_CONFLICT) begin
            add_record(CODE_WRONG_RESPONSE, tag, tag_line[tag], 0, 0, 1, 0, 0, item.key);
          end else begin
            resolve_conflict(tag, item.key);
            retire(tag);
          end
        end
        KIND_BISNP: begin
          return commit_snoop(item, now);
        end
        default: begin
          add_record(CODE_BAD_HEADER, 0, 0, 0, 0, 0, 0, 0, item.key);
        end
      endcase
      return 1;
    endfunction

    function void resolve_conflict(int tag, realtime key);
      int line = tag_line[tag];
      int index = -1;
      int result;
      answer_t answer;
      // Take the oldest entry. A snoop committed here after this Ack's key may already hold the tag again,
      // since the block reuses a BIConflict tag once its Ack has retired it.
      for (int i = 0; i < held.size(); i++) begin
        if (held[i].conflict_tag == tag && index < 0) begin
          index = i;
        end
      end
      if (index < 0) begin
        fail($sformatf("BIConflictAck tag %0d has no held snoop", tag));
        return;
      end
      result = held[index].snoop_type ? 3 : 0;
      if (line_tag[line] != -1) begin
        if (tag_kind[line_tag[line]] == REQ_MEMRD) begin
          tag_expected_meta[line_tag[line]] = result;
          shadow_meta[line] = result;
        end
      end else begin
        shadow_meta[line] = result;
      end
      answer.bi_id = held[index].bi_id;
      answer.response = held[index].snoop_type;
      answer.since = key;
      expected_birsp.push_back(answer);
      held.delete(index);
    endfunction

    // A BISnp takes the answer that the block gave, if the timing allows it
    function bit commit_snoop(commit_t item, realtime now);
      int line = item.line;
      int conflict_index;
      int answer_index;
      int request_index = -1;
      held_t entry;
      if (held_index(line) >= 0 || held.size() >= 4) begin
        snoops++;
        add_record(CODE_SNOOP_OVERFLOW, item.bi_id, line, 0, 0, 1, 0, 0, item.key);
        return 1;
      end
      conflict_index = find_tx(OP_BICONFLICT, -1, line, 0.0);
      answer_index = find_tx(OP_BIRSP, item.bi_id, -1, 0.0);
      if (line_tag[line] != -1) begin
        if (answer_index >= 0 && (conflict_index < 0 || answer_index < conflict_index)) begin
          fail($sformatf("BISnp line %0d BI-ID %0d answered by BIRsp while tag %0d is in flight", line,
                         item.bi_id, line_tag[line]));
          tx_queue[answer_index].claimed = 1;
          snoops++;
          return 1;
        end
      end else begin
        if (answer_index >= 0 && (conflict_index < 0 || answer_index < conflict_index)) begin
          if (tx_queue[answer_index].response != item.snoop_type) begin
            fail($sformatf("BIRsp BI-ID %0d response %0d for snoop type %0d", item.bi_id,
                           tx_queue[answer_index].response, item.snoop_type));
          end
          tx_queue[answer_index].claimed = 1;
          shadow_meta[line] = item.snoop_type ? 3 : 0;
          snoops++;
          return 1;
        end
        if (conflict_index >= 0) begin
          for (int i = 0; i < tx_queue.size(); i++) begin
            if ((tx_queue[i].op == OP_MEMRD || tx_queue[i].op == OP_MEMWR) && tx_queue[i].line == line &&
                tx_queue[i].time_ns <= tx_queue[conflict_index].time_ns + conflict_slack) begin
              request_index = i;
              break;
            end
          end
          if (request_index < 0) begin
            fail($sformatf("BIConflict line %0d with no request in flight", line));
          end else begin
            tx_event_t request = tx_queue[request_index];
            tx_queue.delete(request_index);
            if (request_index < conflict_index) begin
              conflict_index--;
            end
            apply_tx(request);
          end
        end
      end
      if (conflict_index < 0) begin
        if (now - item.key > answer_timeout) begin
          fail($sformatf("BISnp line %0d BI-ID %0d got no answer", line, item.bi_id));
          return 1;
        end
        return 0;
      end
      tx_queue[conflict_index].claimed = 1;
      entry.line = line;
      entry.snoop_type = item.snoop_type;
      entry.bi_id = item.bi_id;
      entry.conflict_tag = tx_queue[conflict_index].tag;
      held.push_back(entry);
      snoops++;
      return 1;
    endfunction

    // Restart the link model from the next good copy, after losses it could not see
    function void link_resync();
      link_exact = 1;
      link_expected_valid = 0;
      link_pending = 0;
      link_consumed = 0;
    endfunction

    // Flit check model over the copies that the block receives
    function void link_copy(int seq, bit half0_good, bit half1_good, bit fec_bad, realtime key1);
      bit half0_accepted = 0;
      link_point_t point;
      if (!half0_good) begin
        link_halves_bad++;
        if (!link_pending && link_expected_valid) begin
          link_pending = 1;
          link_failures++;
        end
      end else if (!link_expected_valid) begin
        link_expected_valid = 1;
        link_expected = seq;
        half0_accepted = 1;
      end else if (link_pending) begin
        if (seq == link_expected) begin
          link_pending = 0;
          if (link_consumed) begin
            link_halves_ok_extra++;
          end else begin
            half0_accepted = 1;
          end
        end
      end else if (seq != link_expected) begin
        link_pending = 1;
        link_failures++;
      end else begin
        half0_accepted = 1;
      end
      if (half0_accepted) begin
        link_halves_ok++;
      end
      if (!half1_good) begin
        link_halves_bad++;
        if (!link_pending && link_expected_valid) begin
          link_pending = 1;
          link_failures++;
          if (half0_accepted) begin
            link_consumed = 1;
          end
        end
      end else if (!link_pending && link_expected_valid && seq == link_expected && (half0_accepted || link_consumed)) begin
        link_halves_ok++;
        link_consumed = 0;
        link_expected = (link_expected + 1) % 1024;
        if (fec_bad) begin
          link_fec++;
        end
      end
      point.time_ns = key1;
      point.halves_ok = link_halves_ok;
      point.halves_ok_extra = link_halves_ok_extra;
      point.halves_bad = link_halves_bad;
      point.fec_count = link_fec;
      point.expected = link_expected;
      point.pending = link_pending;
      link_history.push_back(point);
      while (link_history.size() > 4096) begin
        void'(link_history.pop_front());
      end
    endfunction

    function link_point_t link_at(realtime time_ns);
      link_point_t point;
      point.time_ns = 0.0;
      point.halves_ok = 0;
      point.halves_ok_extra = 0;
      point.halves_bad = 0;
      point.fec_count = 0;
      point.expected = 0;
      point.pending = 0;
      foreach (link_history[i]) begin
        if (link_history[i].time_ns <= time_ns) begin
          point = link_history[i];
        end
      end
      return point;
    endfunction

    // A replay asks for the expected flit as the link stood shortly before
    function void check_replay_sequence(int seq, realtime time_ns);
      bit matched = 0;
      link_point_t earlier;
      if (!link_exact) begin
        return;
      end
      earlier = link_at(time_ns - 80.0);
      if (earlier.expected == seq) begin
        matched = 1;
      end
      foreach (link_history[i]) begin
        if (link_history[i].time_ns > time_ns - 80.0 && link_history[i].time_ns <= time_ns &&
            link_history[i].expected == seq) begin
          matched = 1;
        end
      end
      if (!matched) begin
        fail($sformatf("replay from %0d, the expected flit was %0d", seq, earlier.expected));
      end
    endfunction

    // Every tag retired, every snoop answered, nothing waiting
    function void check_drained();
      for (int t = 0; t < 256; t++) begin
        if (tag_kind[t] != REQ_NONE) begin
          fail($sformatf("tag %0d still in flight after the drain", t));
        end
      end
      if (held.size() != 0) begin
        fail($sformatf("%0d snoops still held after the drain", held.size()));
      end
      if (expected_birsp.size() != 0) begin
        fail($sformatf("%0d BIRsp never sent, first BI-ID %0d", expected_birsp.size(), expected_birsp[0].bi_id));
      end
      if (commit_queue.size() != 0) begin
        fail($sformatf("%0d messages not committed after the drain", commit_queue.size()));
      end
      foreach (tx_queue[i]) begin
        if (tx_queue[i].op == OP_BIRSP && !tx_queue[i].claimed) begin
          fail($sformatf("BIRsp BI-ID %0d answers no snoop", tx_queue[i].tag));
        end
      end
      if (link_exact && link_pending) begin
        fail("link model still waits for a replay after the drain");
      end
    endfunction

  endclass

endpackage
