// Front end and clipper replay

module tiler_tb_frontend
  import tiler_tb_pkg::*;
(
  input  logic         clk,
  input  longint       cycle,
  input  logic         reset,
  input  logic         go,
  input  logic         probe,

  output logic         vtx_valid = 1'b0,
  input  logic         vtx_ready,
  output logic [127:0] vtx_data = '0,
  output logic [6:0]   vtx_slot = '0,

  output logic         prim_valid = 1'b0,
  input  logic         prim_ready,
  output logic [63:0]  prim_data = '0,

  input  logic         clip_valid,
  output logic         clip_ready = 1'b0,
  input  logic [127:0] clip_data,
  input  logic         clip_format,
  input  logic         clip_last,

  output logic         finished = 1'b0,
  output int           accepted = 0
);

  int vertex_item = -1;
  int packet_item = -1;
  int next_vertex = -1;
  int next_packet = -1;
  int first_open = 0;
  int first_open_vertex = 0;
  int idle_next = 0;
  longint idle_release = -1;
  int marker_next = 1;
  int accepted_count = 0;
  bit probe_vertex = 0;
  bit probe_packet = 0;

  // Probe a reset with an ignored packet and a vertex that the replay overwrites before use
  localparam logic [63:0] PROBE_PACKET = {3'd5, 61'd0};
  localparam logic [127:0] PROBE_VERTEX = {32'h3f80_0000, 96'd0};

  // Mark the vertex on the port as the front end's own, for verif/tiler_vertex_rule.sv
  logic own_vertex = 1'b0;

  // Break the park rule once with +break_vertex_rule, by presenting the probe vertex as soon as
  // an early vertex has been taken into the park register
  bit break_rule = 0;
  bit rule_broken = 0;

  initial break_rule = $test$plusargs("break_vertex_rule");

  // Track accepted clipped triangles
  int clip_queue[$];
  bit clip_started = 0;
  int clip_beats = 0;
  int clip_vertex = -1;
  int clip_packet = -1;
  int clip_left = 0;

  // Watch the packets behind each clipped triangle
  localparam longint VERTEX_STEPS = 14;
  longint clip_vertex_lead = -1;
  int     clip_behind = 0;
  bit     packet_taken = 0;
  bit     clip_crowded = 0;

  // Watch the vertices around each vertex-state write
  longint vertex_times[$];
  int     state_in_flight = -1;
  int     state_item = -1;
  bit     state_crowded = 0;

  // Watch each early vertex behind its clipped triangle
  int     early_item = -1;
  longint early_shown = -1;
  longint early_rise = -1;
  longint early_taken = -1;
  int     early_met = 0;

  // Watch the readers of a parked vertex until the next vertex of the front end's own
  int     park_vertex = -1;
  longint park_reader = -1;
  longint vertex_shown = -1;
  bit     park_crossed = 0;
  bit     park_recycled = 0;

  function automatic int next_of_type(int from, int kind, int limit);
    for (int i = from; i < limit; i++)
      if (item_type(i) == kind) return i;
    return -1;
  endfunction

  function automatic void restart();
    foreach (accepted_at[i]) accepted_at[i] = -1;
    vertex_item = -1;
    packet_item = -1;
    next_vertex = next_of_type(0, TYPE_VERTEX, end_index);
    next_packet = next_of_type(0, TYPE_PACKET, end_index);
    first_open = 0;
    first_open_vertex = 0;
    idle_next = 0;
    idle_release = -1;
    marker_next = 1;
    clip_queue.delete();
    clip_started = 0;
    clip_beats = 0;
    clip_vertex = -1;
    clip_packet = -1;
    clip_left = 0;
    accepted_count = 0;
    vertex_times.delete();
    state_item = -1;
    clip_behind = 0;
    early_item = -1;
    early_shown = -1;
    early_rise = -1;
    early_taken = -1;
    early_met = 0;
    park_vertex = -1;
    park_reader = -1;
    vertex_shown = -1;
    probe_vertex = probe;
    probe_packet = probe;
  endfunction

  function automatic string describe();
    string text;
    text = $sformatf("front end: %0d of %0d items accepted, first open item %0d", accepted_count,
                     vertex_count + packet_count, first_open);
    if (vertex_item >= 0) text = {text, $sformatf(", vertex item %0d presented", vertex_item)};
    else if (next_vertex >= 0) text = {text, $sformatf(", next vertex item %0d", next_vertex)};
    if (packet_item >= 0) text = {text, $sformatf(", packet item %0d presented", packet_item)};
    else if (next_packet >= 0) text = {text, $sformatf(", next packet item %0d", next_packet)};
    if (clip_queue.size() > 0)
      text = {text, $sformatf(", clipped triangle item %0d has %0d of 3 beats", clip_queue[0], clip_beats)};
    if (idle_next < idle_items.size() && first_open > idle_items[idle_next])
      text = {text, $sformatf(", idle item %0d running", idle_items[idle_next])};
    return text;
  endfunction

  // Note the last vertex and the packets behind a clipped triangle
  function automatic void watch_clip(int i);
    longint last = -1;
    if (clip_queue.size() > 0 && !clip_started) begin
      clip_behind++;
      return;
    end
    if (response_end[i] < 0) return;
    last = accepted_at[first_wait[i]];
    if (accepted_at[second_wait[i]] > last) last = accepted_at[second_wait[i]];
    if (accepted_at[third_wait[i]] > last) last = accepted_at[third_wait[i]];
    clip_vertex_lead = cycle - last;
    clip_behind = 0;
  endfunction

  // Check the ports as clip_valid rises for a triangle with an early vertex.
  // The vertex must be waiting at the port from the cycle after the state
  // write's acceptance, since vtx_ready stays low until the write is applied.
  // The block may take it in the cycle in which clip_valid rises.
  function automatic void check_early(int head);
    int v = early_vertex[head];
    int write;
    string state;
    if (v < 0) return;
    write = third_wait[v];
    early_rise = cycle;
    if (accepted_at[write] < 0 || accepted_at[write] < accepted_at[head])
      state = $sformatf("vertex-state write item %0d not accepted", write);
    else if (!vtx_valid || vtx_slot != item_aux(v)[6:0] || vtx_data != items[v][127:0] ||
             (vertex_item != v && early_taken != cycle))
      state = $sformatf("vertex item %0d not presented", v);
    else if (early_shown != accepted_at[write] + 1)
      state = $sformatf("vertex item %0d presented from cycle %0d, not from the cycle after write item %0d was accepted in cycle %0d",
                        v, early_shown, write, accepted_at[write]);
    if (state.len() > 0) begin
      fail($sformatf("cycle %0d: clip_valid rose for triangle item %0d with %0s; the early vertex missed its timing",
                     cycle, head, state));
      return;
    end
    $display("[%0d] clip_valid for item %0d (accepted in cycle %0d): vertex-state write item %0d accepted in cycle %0d, early vertex item %0d presented from cycle %0d and %0s",
             cycle, head, accepted_at[head], write, accepted_at[write], v, early_shown,
             early_taken == cycle ? "accepted in this cycle" : "waiting");
    early_met++;
  endfunction

  // Check that the triangles held behind a clipped triangle in the case were
  // accepted, or are presented, as clip_valid rises, so that the clipper's
  // vertices come after their reads. A held vertex must have been accepted.
  function automatic void check_held(int head);
    for (int i = beat_start[head] + 3; i < answer_start[head]; i++) begin
      if (item_type(i) == TYPE_VERTEX && accepted_at[i] < 0) begin
        fail($sformatf("cycle %0d: clip_valid rose for triangle item %0d before held vertex item %0d was accepted; the case missed its timing",
                       cycle, head, i));
        return;
      end
      if (accepted_at[i] < 0 && packet_item != i) begin
        fail($sformatf("cycle %0d: clip_valid rose for triangle item %0d before held packet item %0d was presented; the case missed its timing",
                       cycle, head, i));
        return;
      end
      $display("[%0d] clip_valid for item %0d: held %0s item %0d %0s", cycle, head,
               item_type(i) == TYPE_VERTEX ? "vertex" : "packet", i,
               accepted_at[i] >= 0 ? $sformatf("accepted in cycle %0d", accepted_at[i]) : "presented");
    end
  endfunction

  // Note each vertex written into a slot of a held clipped triangle after its acceptance
  function automatic void report_rewrites(int head);
    logic [63:0] packet = item_packet(head);
    if (!item_aux(head)[AUX_HELD_CLIP]) return;
    for (int i = head + 1; i < beat_start[head]; i++)
      if (is_vertex(i) && (item_aux(i)[6:0] == packet[6:0] || item_aux(i)[6:0] == packet[13:7] ||
                           item_aux(i)[6:0] == packet[20:14]))
        $display("[%0d] clip_valid for held item %0d (accepted in cycle %0d): slot %0d rewritten by %0s item %0d in cycle %0d, %0d cycles after it",
                 cycle, head, accepted_at[head], item_aux(i)[6:0],
                 item_type(i) == TYPE_CLIP_VERTEX ? "clip vertex" : "vertex", i, accepted_at[i],
                 accepted_at[i] - accepted_at[head]);
  endfunction

  // Time an early vertex's acceptance from the rise of clip_valid
  function automatic void accept_early(int i);
    int head = early_clip[i];
    early_taken = cycle;
    park_vertex = i;
    park_reader = -1;
    if (early_rise >= 0)
      $display("[%0d] early vertex item %0d accepted, %0d cycles after clip_valid rose for item %0d",
               cycle, i, cycle - early_rise, head);
    else if (!clip_valid)
      fail($sformatf("cycle %0d: early vertex item %0d accepted before clip_valid rose for triangle item %0d; the early vertex missed its timing",
                     cycle, i, head));
    if (break_rule && !rule_broken && next_vertex >= 0) begin
      rule_broken = 1;
      probe_vertex = 1;
      $display("[%0d] breaking the park rule: probe vertex for slot %0d presented while early vertex item %0d is parked",
               cycle, item_aux(next_vertex)[6:0], i);
    end
  endfunction

  // Note a reader of the parked vertex that is accepted after the first clip's answer, while
  // another clipped triangle accepted ahead of the state write is still unanswered
  function automatic void watch_park_reader(int i);
    logic [63:0] packet = item_packet(i);
    int slot = int'(item_aux(park_vertex)[6:0]);
    int write = third_wait[park_vertex];
    if (!names_slots(packet) || (packet[6:0] != 7'(slot) && packet[13:7] != 7'(slot) && packet[20:14] != 7'(slot)))
      return;
    if (park_reader < 0) park_reader = cycle;
    if (accepted_at[response_end[early_clip[park_vertex]]] < 0) return;
    foreach (clip_queue[k])
      if (accepted_at[clip_queue[k]] < accepted_at[write] && !park_crossed) begin
        park_crossed = 1;
        $display("[%0d] packet item %0d reads parked vertex item %0d after the answer to triangle item %0d, ahead of the answer to triangle item %0d",
                 cycle, i, park_vertex, early_clip[park_vertex], clip_queue[k]);
      end
  endfunction

  // Note the front end's first vertex after a park when it recycles the slot of a packet accepted
  // behind a reader of the parked vertex, and had to wait at the port
  function automatic void watch_park_recycle(int i);
    int reader = second_wait[i];
    if (park_reader >= 0 && reader >= 0 && accepted_at[reader] > park_reader && cycle - vertex_shown >= 2 &&
        !park_recycled) begin
      park_recycled = 1;
      $display("[%0d] vertex item %0d recycles slot %0d after %0d cycles at the port, %0d cycles after packet item %0d, which follows a reader of parked vertex item %0d",
               cycle, i, item_aux(i)[6:0], cycle - vertex_shown, cycle - accepted_at[reader], reader, park_vertex);
    end
    park_vertex = -1;
  endfunction

  // Record an accepted item
  function automatic void accept(int i);
    if (item_type(i) == TYPE_PACKET) watch_clip(i);
    if (item_type(i) == TYPE_PACKET && park_vertex >= 0) watch_park_reader(i);
    if (item_type(i) == TYPE_VERTEX && park_vertex >= 0 && early_clip[i] < 0) watch_park_recycle(i);
    if (is_vertex(i)) begin
      vertex_times.push_back(cycle);
      if (vertex_times.size() > 8) void'(vertex_times.pop_front());
    end
    if (item_type(i) == TYPE_PACKET && is_vertex_state(item_packet(i))) begin
      state_in_flight = 0;
      foreach (vertex_times[k])
        if (cycle - vertex_times[k] <= VERTEX_STEPS) state_in_flight++;
      state_item = i;
    end
    if (early_clip[i] >= 0) accept_early(i);
    accepted_at[i] = cycle;
    accepted_count++;
    if (clip_queue.size() > 0 && i >= answer_start[clip_queue[0]] && i <= response_end[clip_queue[0]]) begin
      clip_left--;
      if (clip_left == 0) begin
        void'(clip_queue.pop_front());
        clip_started = 0;
        clip_beats = 0;
      end
    end
  endfunction

  // Check one clip beat
  function automatic void take_clip_beat();
    int line;
    int head;
    if (!clip_valid) return;
    if (clip_queue.size() == 0) begin
      fail($sformatf("cycle %0d: clip_valid with no clipped triangle accepted", cycle));
      return;
    end
    head = clip_queue[0];
    if (!clip_started) begin
      check_early(head);
      check_held(head);
      report_rewrites(head);
      $display("[%0d] clip_valid for item %0d: its last vertex accepted %0d cycles before it, %0d packets accepted behind it, %0s",
               cycle, head, clip_vertex_lead, clip_behind,
               packet_item >= 0 ? "one presented and waiting" : packet_taken ? "one presented and accepted" : "none presented");
      if (clip_vertex_lead <= VERTEX_STEPS && clip_behind >= 5 && (packet_item >= 0 || packet_taken)) clip_crowded = 1;
    end
    clip_started = 1;
    if (!clip_ready) return;

    if (clip_beats == 3) begin
      fail($sformatf("cycle %0d: fourth clip beat before triangle item %0d was answered", cycle, head));
      return;
    end
    line = beat_start[head] + clip_beats;
    if (clip_data !== items[line][127:0] || clip_format !== item_aux(line)[0] || clip_last !== item_aux(line)[1]) begin
      fail($sformatf("cycle %0d: clip beat %0d of triangle item %0d is %h format %b last %b, expected %h format %b last %b",
                     cycle, clip_beats, head, clip_data, clip_format, clip_last,
                     items[line][127:0], item_aux(line)[0], item_aux(line)[1]));
      return;
    end
    clip_beats++;

    // Start the answer after three beats
    if (clip_beats == 3) begin
      clip_vertex = next_of_type(answer_start[head], TYPE_CLIP_VERTEX, response_end[head] + 1);
      clip_packet = next_of_type(answer_start[head], TYPE_CLIP_PACKET, response_end[head] + 1);
      clip_left = response_end[head] - answer_start[head] + 1;
    end
  endfunction

  // Advance pointers and idles
  function automatic void advance();
    while (first_open < end_index && (!sendable(first_open) || accepted_at[first_open] >= 0))
      first_open++;
    while (first_open_vertex < end_index &&
           (item_type(first_open_vertex) != TYPE_VERTEX || accepted_at[first_open_vertex] >= 0))
      first_open_vertex++;

    while (idle_next < idle_items.size()) begin
      int k = idle_items[idle_next];
      if (first_open < k) break;
      if (idle_release < 0) idle_release = cycle + longint'(items[k][31:0]);
      if (cycle < idle_release) break;
      idle_next++;
      idle_release = -1;
    end

    while (marker_next <= PHASES && (phase_item[marker_next] < 0 || first_open > phase_item[marker_next])) begin
      if (phase_item[marker_next] >= 0)
        $display("[%0d] phase marker %0d passed, %0d items accepted", cycle, marker_next, accepted_count);
      marker_next++;
    end
  endfunction

  function automatic bit slot_free(int i);
    return i < 0 || accepted_at[i] >= 0;
  endfunction

  // Apply the front-end rules to item i.
  // A recycled slot's vertex goes out in the fourth cycle after the packet that last named the slot,
  // and a vertex-state write also waits for every earlier vertex of the front end's own, which would
  // otherwise take the new state. It need not wait for a clipper's vertex, which uses the state of its
  // clipped triangle.
  function automatic bit may_present(int i);
    if (idle_next < idle_items.size() && i > idle_items[idle_next]) return 0;

    if (is_vertex(i)) begin
      if (!slot_free(first_wait[i]) || !slot_free(third_wait[i])) return 0;
      if (second_wait[i] >= 0 && (accepted_at[second_wait[i]] < 0 || cycle < accepted_at[second_wait[i]] + 3)) return 0;
      return 1;
    end

    if (is_vertex_state(item_packet(i))) return first_open_vertex > i;
    return slot_free(first_wait[i]) && slot_free(second_wait[i]) && slot_free(third_wait[i]);
  endfunction

  // Hold new vertices while a clipped triangle is accepted and not answered: a vertex still
  // waiting when clip_valid rises could not be withdrawn and would block the clipper's vertices.
  // An early vertex of the head triangle and a vertex held behind it are the exceptions, and go
  // out before clip_valid rises. A held vertex also waits for its clipped triangle.
  function automatic int vertex_candidate();
    if (clip_queue.size() > 0) begin
      if (clip_beats == 3) return clip_vertex;
      if (!clip_started && next_vertex >= 0 &&
          (early_clip[next_vertex] == clip_queue[0] || held_of[next_vertex] == clip_queue[0])) return next_vertex;
      return -1;
    end
    if (next_vertex >= 0 && held_of[next_vertex] >= 0) return -1;
    return next_vertex;
  endfunction

  function automatic int packet_candidate();
    if (clip_started) return clip_beats == 3 ? clip_packet : -1;
    return next_packet;
  endfunction

  // Check clip beat stability
  clip_stable: assert property (@(posedge clk) disable iff (reset)
      clip_valid && !clip_ready |=> clip_valid && $stable(clip_data) && $stable(clip_format) && $stable(clip_last))
    else fail($sformatf("cycle %0d: clip beat changed or dropped before clip_ready", cycle));

  always @(posedge clk) begin
    if (reset) begin
      restart();
      finished <= 1'b0;
      accepted <= 0;
      vtx_valid <= 1'b0;
      prim_valid <= 1'b0;
      clip_ready <= 1'b0;
    end else begin
      int candidate;

      // Note the first cycle that shows an early vertex
      if (vtx_valid && vertex_item >= 0 && early_clip[vertex_item] >= 0 && vertex_item != early_item) begin
        early_item = vertex_item;
        early_shown = cycle;
        early_rise = -1;
        early_taken = -1;
      end

      // Take the cycle's transfers
      if (probe_vertex && vtx_valid && vtx_ready) begin
        probe_vertex = 0;
        $display("[%0d] probe vertex accepted", cycle);
      end
      if (probe_packet && prim_valid && prim_ready) begin
        probe_packet = 0;
        $display("[%0d] probe packet accepted", cycle);
      end
      if (vertex_item >= 0 && vtx_ready) begin
        accept(vertex_item);
        vertex_item = -1;
      end
      packet_taken = packet_item >= 0 && prim_ready;
      if (packet_item >= 0 && prim_ready) begin
        accept(packet_item);
        if (response_end[packet_item] >= 0) clip_queue.push_back(packet_item);
        packet_item = -1;
      end
      take_clip_beat();
      advance();

      // Present the next vertex
      candidate = go && vertex_item < 0 && !probe_vertex ? vertex_candidate() : -1;
      if (candidate >= 0 && may_present(candidate)) begin
        vertex_item = candidate;
        vertex_shown = cycle + 1;
        if (item_type(candidate) == TYPE_VERTEX)
          next_vertex = next_of_type(candidate + 1, TYPE_VERTEX, end_index);
        else
          clip_vertex = next_of_type(candidate + 1, TYPE_CLIP_VERTEX, response_end[clip_queue[0]] + 1);
      end

      // Note a vertex after a vertex-state write presented in the next cycle
      if (state_item >= 0) begin
        if (vertex_item > state_item) begin
          $display("[%0d] vertex item %0d presented in the cycle after vertex-state write item %0d, %0d vertices in the vertex stage",
                   cycle, vertex_item, state_item, state_in_flight);
          if (state_in_flight >= VERTEX_STEPS / 2) state_crowded = 1;
        end
        state_item = -1;
      end

      // Present the next packet
      candidate = go && packet_item < 0 && !probe_packet ? packet_candidate() : -1;
      if (candidate >= 0 && may_present(candidate)) begin
        packet_item = candidate;
        if (item_type(candidate) == TYPE_PACKET)
          next_packet = next_of_type(candidate + 1, TYPE_PACKET, end_index);
        else
          clip_packet = next_of_type(candidate + 1, TYPE_CLIP_PACKET, response_end[clip_queue[0]] + 1);
      end

      // Drive the ports
      vtx_valid <= vertex_item >= 0 || probe_vertex;
      own_vertex <= probe_vertex || vertex_item >= 0 && item_type(vertex_item) == TYPE_VERTEX;
      if (probe_vertex) begin
        vtx_data <= PROBE_VERTEX;
        vtx_slot <= next_vertex >= 0 ? item_aux(next_vertex)[6:0] : 7'd0;
      end else if (vertex_item >= 0) begin
        vtx_data <= items[vertex_item][127:0];
        vtx_slot <= item_aux(vertex_item)[6:0];
      end else if (idle_noise) begin
        vtx_data <= {$urandom, $urandom, $urandom, $urandom};
        vtx_slot <= 7'($urandom);
      end
      prim_valid <= packet_item >= 0 || probe_packet;
      if (probe_packet) prim_data <= PROBE_PACKET;
      else if (packet_item >= 0) prim_data <= item_packet(packet_item);
      else if (idle_noise) prim_data <= {$urandom, $urandom};
      clip_ready <= clip_gap == 0 || $urandom_range(99) >= clip_gap;
      finished <= first_open >= end_index && clip_queue.size() == 0;
      accepted <= accepted_count;
    end
  end

endmodule
